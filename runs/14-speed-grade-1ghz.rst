14 First 1 GHz layout
=====================

The RTL of record with release 1.2's reset map (4a11aca), synthesized and laid out against the 1 GHz constraints
at 8 threads with the flow of 0ba36ff: the core of release 1.0 as a setting, pins from the hand-off abstract, hold
margins of 20, 15 and 20 ps and spare islands placed for 27.8 um. Judged at placement, at the clock tree, on the
routed block with sign-off's timing groups, and with the project's own scripts.

A first attempt that did not count
----------------------------------

The first flow run kept the derived pin placement of earlier releases. Its floor plan moved pins of the east edge (one
of them by 13.9 um) and put the north row of memories 48 nm lower than release 1.2's, for two reasons: the pin placer
puts pins near the cells that they connect to, which changes with the netlist, and the north row's position was
rounded down from a core top that, given as a setting, came out a rounding error below the grid line. The run was
stopped at the clock tree. The floor plan now places every pin where the committed abstract puts it and rounds the
north row with a small tolerance. After that the PINS (but for clk_core, now PLACED where it was FIXED), SPECIALNETS,
ROWS and TRACKS of the power grid stage's DEF and the places of all 16 macros equal release 1.2's, and the abstract
written from the routed block is byte for byte the committed one.

Closure
-------

Synthesis against 1.000 ns gave 55,617 cells (release 1.2: 55,214), with 8.8% LVT and 7.3% SLVT where the 900 MHz
netlist had 5.2% and 3.2%, so the synthesis tool's own threshold choice made the first lever. Utilization at the
floor plan is 53.8% on the kept core. Placement started at -86.3 ps by the flow's estimate and repair ended at
+53.3 ps with 20 ps of margin; none of the later levers (placement of the worst groups, RTL) was needed, and no
useful skew was used (the tree's skew is 20.6 ps at SS).

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup (func SS)
     - Hold (FF)
     - Cells
     - Note
   * - placement (estimate)
     - +53.3 ps, TNS 0
     -
     - 60,489 and 1,349 spares
     - 58% of the core
   * - clock tree (estimate)
     - +39.3 ps (trigger stage, from trig_valid)
     - +20.0 ps
     -
     - 59% of the core
   * - global route
     -
     -
     -
     - 80 gcell edges over the adjusted capacity, all with free tracks
   * - routed, after repair on extracted wires
     - +93.2 ps
     - +15.1 ps
     -
     - router: 0 violations
   * - ECO stage (taps on routed wires, repair)
     - +78.1 ps
     - +19.7 ps
     - 65,658 and 1,349 spares
     - 236 cells new or resized
   * - sign-off timing at 1 GHz (--only slack and others)
     - +82.2 ps
     - +17.5 ps (func and shift)
     -
     - setup, hold, corners, electrical, parasitics pass

Sign-off's worst setup paths at 1 GHz, func SS, one for each group::

     82.2  u_trigger_stage.word_q[18]/D              <- trig_valid
     97.7  u_budget_unit.s3_part_low[17]/D           <- u_budget_unit.s2_data_time_x3[0]
    105.4  u_expiry_engine.read_issued/D             <- u_expiry_engine.queue[2]
    105.7  u_queue_table.tid_bytes_q[13][15]/D       <- u_desc_fifo.buffer_q[0][16]
    107.6  u_ba_stage.entry_q[2][30]/D               <- ba_valid
    107.8  u_queue_table.mark_valid_q[1]/D           <- u_desc_fifo.buffer_q[0][16]
    109.5  u_scoreboard.commit_span_ok/D             <- u_scoreboard.queue[0]
    109.7  u_release_engine.state[0]/D               <- u_core_registers.tid_map_q[10][2]
    110.7  u_reporter.total_bytes[1][17]/D           <- u_reporter.ac_bytes[1][2][0]

These are the groups that the design review expected (G1, G6): the trigger and block-ack inputs, the budget unit,
the expiry engine, the queue table and the reporter. Every one keeps more than 80 ps.

Threshold voltages, standard cells without spares (make cell_report):

.. list-table::
   :header-rows: 1

   * - Flavour
     - Placement
     - Routed
   * - RVT
     - 50,587 (83.6%)
     - 54,966 (83.7%)
   * - LVT
     - 6,382 (10.6%)
     - 5,178 (7.9%)
   * - SLVT
     - 3,520 (5.8%)
     - 5,514 (8.4%), against 32%

The clock tree, its pads and the hold buffers of the later stages are SLVT, which is why the SLVT share rises
after placement.

Clock tree and spares
---------------------

make clock_report on the routed block with sign-off's extraction: clk_core 282.7 to 303.3 ps at SS (release 1.2:
312.5 to 336.2 ps), skew 20.6 ps across regions and at most 20.6 ps within one. The spares stage placed 71 islands
(1,349 cells, 65 in release 1.2); the farthest cell is 25.7 um from a spare BUFx2, against the 30 um rule (release
1.2: 29.75 um).

Idle power at the first placement
---------------------------------

make idle_power_placed runs the idle and workload runs on the netlist of the clock-tree stage, with wires estimated
from the placement, at each grade's period:

.. list-table::
   :header-rows: 1

   * - Grade
     - Workload
     - Idle window
     - All gates closed
   * - 900 MHz
     - 20.04 mW
     - 3.114 mW, 15.5%
     - 3.012 mW, 15.0%
   * - 1 GHz
     - 22.30 mW
     - 3.450 mW, 15.5%
     - 3.269 mW, 14.7%

The ratio did not rise with the grade as the plan expected, because the workload's power rose by about the same
share (11%) as the idle power. The idle window passes 15%, so it was broken down by part (1 GHz, idle window)::

    PART idle trunk         18 cells   0.129 mW   3.8%
    PART idle always_on   8235 cells   2.802 mW  81.6%
    PART idle clk_host    1125 cells   0.249 mW   7.2%
    PART idle clk_reg      467 cells   0.039 mW   1.1%
    PART idle gated      55435 cells   0.213 mW   6.2%
    PART idle rest        8494 cells   0.003 mW   0.1%
    PART idle always_on unit clock tree and top other    1.065 mW
    PART idle always_on unit u_core_registers registers  0.784 mW
    PART idle always_on unit u_data_fifo registers       0.295 mW
    PART idle always_on unit u_ba_stage registers        0.241 mW
    PART idle always_on unit u_desc_fifo registers       0.147 mW
    PART idle always_on unit u_register_bridge registers 0.127 mW

The trunk is 4% and clk_host and clk_reg 8%, so the trunk's buffer sizes and clk_host's idle logic, the plan's
first levers, could gain at most a few tenths of a point. The always-on branch is 82%: its leaf tree (1.07 mW) and
the clock pins of its registers, of which the register table in u_core_registers (TID_MAP, LIFETIME, agreement
sizes and the rest, 0.78 mW) changes only on a register write or a core reset. The fix that follows is a clock gate
of its own for the register table, opened by a register write and by the core reset, which would take about 1.2 mW
off the idle window (to about 10%). It is an RTL change that adds a fifth gate, which the clock structure, the
locked clock-gate bench and the idle, clock and tree scripts take as four, and the ratio passes at both grades with
0.5 points in hand, so it is not made in release 2.0. The plan lists it.
