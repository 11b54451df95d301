18 Release 2.1 laid out, closed at 1 GHz and signed off at both grades
=======================================================================

Main's RTL (release 2.1's two gated sub-branches, runs/17-idle-power-recovery.rst) laid out on release 2.0's floor
plan with clk_core at 1 GHz, at 8 threads on this machine, routed, extracted and signed off whole under both
configurations with ``--record``. Every build below started from an empty build folder or from the stage that its
change touched; the stages' databases stand in the build folder, one for each stage.

.. image:: 18-layout.png
   :width: 480

The picture is the routed block (``make image``): the clock trunk and the regional and sub-branch trees, the eight
payload banks in the south row, the queue memories and the rate table in the north, the register files at mid-west,
and the 64 spare-cell islands in yellow.

Builds
------

.. list-table::
   :header-rows: 1

   * - Build
     - Commit
     - Stage reached
     - What it showed
   * - a
     - f5dbec3
     - clock tree
     - Main as run 17 left it, rebuilt from an empty folder: the same figures as run 17's build f (setup +51.3 ps at
       func SS, 1 GHz). Port buffers measured from their pins: the trigger's data-port buffers 95 to 140 um east of
       their west-edge pins (trig_data[25] 139.1 um, 24 more at 95 to 100 um, 3 at 85 to 91 um), trig_valid's 87.1 um,
       rpt_ready's 27.0 um, rpt_valid's 21.3 um. The trigger input path kept +59.2 ps (trig_valid to
       u_trigger_stage.word_q[22]) and +122.6 ps from trig_data, on estimated wires.
   * - b
     - port buffers held (not committed alone)
     - scan stitch, stopped
     - Each port buffer put at its pin and held through global placement: the scan stitch stopped with ODB-0370,
       since a scan output's buffer, now don't-touch, has to take the chain's last flop. The stitch now releases that
       buffer while it rewires it.
   * - c
     - d6b4c0e
     - GDS, views, sign-off
     - Every port buffer within 4.9 um of its pin. The layout of record; the figures below.

Why the buffers moved. Each trig_data bit drives one AO32 of the trigger stage's load mux, and the trigger stage
stands at the north edge at x = 170 to 193 um, beside the response assembler and the rate table that read it. A port
buffer between the pin and that one sink costs the same wire anywhere on the line between them, so global placement
left each where its density pushed it: in the channel between the descriptor memories (x = 95 to 98 um, in the
hold band) and between the link memories (x = 138 um). The same held for trig_valid (one AND2 at x = 97 um) and for
the east-edge report handshake. The flow now puts each port buffer at its pin before global placement and holds it
there (FIRM, don't-touch), and the place stage legalises the buffers beside their pins and holds them again
(flow/global_place.tcl, flow/place.tcl). The wire into the block is then the buffer's output, which repair buffers
and sizes.

The cost showed at the clock tree stage: with the buffers at their pins the input paths at FF are shorter, so hold
repair put up to five buffers on some of them, and the worst setup path at the clock tree stage became rpt_ready to
u_reporter.sent_bsr (+10.2 ps on estimated wires, through five hold buffers), with trig_valid at +30.6 ps. Global
route with repair took it back (below). The trigger input path, before and after:

.. list-table::
   :header-rows: 1

   * - Path (1 GHz, func SS)
     - Release 2.0 (run 14/15)
     - Build a, clock tree stage
     - Build c, clock tree stage
     - Build c, routed, sign-off's extraction
   * - trig_valid to u_trigger_stage.word_q
     - +82.2 ps (sign-off; the block's worst)
     - +59.2 ps
     - +30.6 ps
     - +96.0 ps
   * - trig_data to u_trigger_stage.word_q
     - 
     - +122.6 ps
     - +81.8 ps
     - +118.0 ps

Layout of build c
-----------------

Stage by stage, the flow's own figures at 1 GHz (setup at func SS, hold at FF):

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup
     - Hold
     - Notes
   * - clock tree (estimated wires)
     - +10.2 ps (rpt_ready to u_reporter.sent_bsr)
     - +20 ps margin repaired
     - every port buffer within 4.9 um of its pin
   * - global route, before repair
     - +9.1 ps against a 10 ps margin, 5 endpoints inside it
     -
     - 109 gcell edges over the adjusted capacity by one track each, every one with free tracks; no overflow
   * - global route, after repair
     - inside the margin on every endpoint
     - 71 hold buffers
     - 11,661 cells resized (8,449 to another VT), 62 buffers in, 56 out
   * - detailed route and repair on extracted wires
     - +55.7 ps
     - +16.3 ps
     - 0 violations after the router's passes
   * - ECO stage (hold to a 20 ps margin at FF)
     - +41.5 ps
     - +20.0 ps
     - 219 hold buffers, 9 cells resized; routed again, 0 violations
   * - final (fill, reports)
     - +41.2 ps (u_queue_table.bytes_q[2][11])
     - +17.9 ps
     -

Worst setup endpoint of each unit at 1 GHz, func SS, on the final netlist with the hand-off SS parasitics (sign-off's
extraction; the flow's timer gives the block's worst, 48.9 ps, within 0.1 ps of sign-off's 49.0 ps)::

      48.9  u_queue_region.u_queue_table.bytes_q[2][11]/D     <- u_desc_fifo.buffer_q[0][5] (sign-off's worst)
      63.4  u_response_assembler.u_budget_unit.s3_part_high[27]/D
      68.5  u_response_assembler.u_subframe_framer.entry_slack[1][18]/D
      75.9  u_reporter.total_bytes[0][17]/D
      83.4  u_queue_region.u_release_engine.active/D
      88.9  u_queue_region.u_expiry_engine.state[2]/D
      89.7  u_ba_stage.entry_q[0][13]/D                       <- ba_valid
      92.6  u_queue_region.u_scoreboard.clean_from[6]/D
      92.6  u_queue_region.u_desc_ram_0.u_macro/wd_in[44]
      96.0  u_trigger_stage.word_q[20]/D                      <- trig_valid
      96.1  u_queue_region.u_list_walker.fifo_data[0][35]/D

The worst path moved from the trigger input (release 2.0) into the queue table, whose byte counts are loaded from
the descriptor buffer's head entry; it keeps 49 ps. The trigger and block-ack inputs now keep 90 ps and more.

Clock tree
----------

make clock_report on the routed block with sign-off's extraction, at SS (ps):

.. list-table::
   :header-rows: 1

   * - Group
     - Sinks (memories)
     - Min
     - Max
     - Skew
   * - payload
     - 2,873 (8)
     - 287.8
     - 309.4
     - 21.6
   * - assembler
     - 2,140 (1)
     - 307.2
     - 314.8
     - 7.7
   * - queue
     - 5,050 (5)
     - 296.9
     - 322.9
     - 26.0
   * - reporter
     - 1,194
     - 301.6
     - 305.6
     - 4.0
   * - table (gated sub-branch)
     - 560
     - 305.5
     - 309.5
     - 4.0
   * - data read (gated sub-branch)
     - 214 (1)
     - 303.8
     - 309.7
     - 6.0
   * - always-on
     - 611 (1)
     - 304.1
     - 320.5
     - 16.4
   * - all of clk_core
     - 12,642 (16)
     - 287.8
     - 322.9
     - 35.0

Every group and the whole of clk_core meet 350 ps and 80 ps. The latest sink is in the queue group at 322.9 ps, 23.3
ps inside the 346.2 ps that run 17 estimated for it on placed wires. The clock tree stage pads every tap to the
latest group's mean arrival; on the routed block the group means lie between 301.7 ps (payload) and 311.0 ps
(assembler). Release 2.0 had 282.7 to 303.3 ps and 20.6 ps of skew. clk_host 304.0 to 313.7 ps, clk_reg 313.9 to
316.0 ps.

Spares, cells and threshold voltages
------------------------------------

The spares stage placed 64 islands (1,216 cells) for the new placement; views/spare_islands.txt is that list. make
spare_report on the final DEF: every cell within 30 um of a spare of each kind, the farthest 26.6 um (an XOR2 from
clock_memory_leaf_3).

.. list-table::
   :header-rows: 1

   * - Standard cells, spares apart (make cell_report)
     - Run 14 routed (release 2.0)
     - Build c placed
     - Build c routed
   * - Cells
     - 65,658
     - 60,110
     - 65,174
   * - RVT
     - 83.7%
     - 84.0%
     - 89.2%
   * - LVT
     - 7.9%
     - 10.5%
     - 6.7%
   * - SLVT
     - 8.4%
     - 5.5%
     - 4.1% (limit 32%)

The repair at global route sized most cells again for slack and area together and moved 8,449 to another flavour,
mostly to RVT, which is why the routed block has fewer LVT and SLVT cells than the placed one.

Idle power on the routed block
------------------------------

make idle_power and make idle_power_1ghz on the final netlist with its TT parasitics:

.. list-table::
   :header-rows: 1

   * - Grade
     - Workload
     - Idle window
     - All gates closed
     - Release 2.0 routed (run 15)
   * - 900 MHz
     - 18.862 mW
     - 1.797 mW, 9.5%
     - 1.674 mW, 8.9%
     - 19.84 mW; 15.7%, 15.2%
   * - 1 GHz
     - 20.921 mW
     - 1.954 mW, 9.3%
     - 1.822 mW, 8.7%
     - 22.00 mW; 15.2%, 14.9%

Both windows are under 12% at both grades, and the workload's standard-cell power is under release 2.0's at both.
Breakdown at 1 GHz over the idle window, against run 14's at the same grade (placed, the only breakdown run 14
made)::

    Build c, routed                                          Run 14, placed
    PART idle trunk         21 cells   0.131 mW   6.7%       trunk         18 cells   0.129 mW   3.8%
    PART idle always_on   4502 cells   1.342 mW  68.7%       always_on   8235 cells   2.802 mW  81.6%
    PART idle table       2443 cells   0.003 mW   0.1%       (in always_on)
    PART idle data_read   1020 cells   0.002 mW   0.1%       (in always_on)
    PART idle clk_host    1245 cells   0.244 mW  12.5%       clk_host    1125 cells   0.249 mW   7.2%
    PART idle clk_reg      559 cells   0.039 mW   2.0%       clk_reg      467 cells   0.039 mW   1.1%
    PART idle gated      55316 cells   0.190 mW   9.7%       gated      55435 cells   0.213 mW   6.2%

Within the always-on branch the tree and top cells take 0.575 mW (run 14: 1.065), the block-ack stage 0.242 mW, the
descriptor buffer 0.140 mW, the register bridge 0.111 mW and core_registers' drop counters and ungated registers
0.097 mW (run 14: 0.784 mW for all of core_registers). The rest part counts taps, fill and decap cells, which the
routed netlist holds and the placed one did not; they draw 0.003 mW.

Sign-off
--------

``signoff run --record`` of each configuration on this build, one after the other at 10 jobs, each followed by its
gate-enable excerpts (make gate_timing); runs/signoff.csv holds both runs' figures.

900 MHz (knutsford_qm): SIGNOFF PASS, 30 passed (the seven faults included; record not applicable, since the run
wrote it), in 1,437 s::

    PASS  rebuilt      17 of 17 items passed, 2 s
    PASS  lvs          7 of 7 items passed, 145 s
    PASS  slack        36 of 36 items passed, 276 s
    PASS  routing      5 of 5 items passed, 808 s
    PASS  coverage     3 of 3 items passed, 887 s
    PASS  clocks       16 of 16 items passed, 910 s
    PASS  bench        17 of 17 items passed, 923 s
    PASS  power        5 of 5 items passed, 957 s
    PASS  equiv        6 of 6 items passed, 1026 s
    PASS  drc          3 of 3 items passed, 1037 s
    PASS  ir           2 of 2 items passed, 1059 s
            drop/VDD 1.9109 % (at most 3), 13.4 mV at clock_memory_leaf_5 (102.33, 168.21)
            drop/VSS 1.9336 % (at most 3), 13.5 mV at u_desc_fifo.g_descriptor.u_regfile.u_macro (21.616, 61.104)
    PASS  mutants      2 of 2 items passed, 1184 s
    PASS  rtl          7 of 7 items passed, 1382 s
    PASS  goals        4 of 4 items passed, 0 s
    PASS  faults       7 of 7 items passed, 46 s
    SIGNOFF PASS knutsford_qm: 30 passed; not applicable: frozen, antenna, levels, record

1 GHz (knutsford_qm_1ghz): SIGNOFF PASS, 29 passed, in 1,411 s::

    PASS  slack        36 of 36 items passed, 298 s
    PASS  ir           2 of 2 items passed
            drop/VDD 2.124 % (at most 3), 14.9 mV at clock_memory_leaf_5 (102.33, 168.21)
            drop/VSS 2.1081 % (at most 3), 14.8 mV at u_desc_fifo.g_descriptor.u_regfile.u_macro (21.616, 61.104)
    PASS  rtl          7 of 7 items passed, 1402 s
    PASS  goals        5 of 5 items passed, 0 s
    SIGNOFF PASS knutsford_qm_1ghz: 29 passed; not applicable: frozen, antenna, levels, faults, record

Figures:

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 14/15 (release 2.0)
     - 900 MHz
     - 1 GHz
   * - Setup, func SS (sign-off)
     - +193.2 ps and +82.2 ps
     - +160.0 ps
     - +49.0 ps (u_desc_fifo.buffer_q[0][5] to u_queue_table.bytes_q[2][11])
   * - Hold, FF, func and shift (sign-off)
     - +17.5 ps
     - +18.2 ps
     - +18.2 ps (payload bank 3's write data; goal 10 ps)
   * - Shift setup, SS
     - 
     - +4,692 ps
     - +4,692 ps
   * - IR drop VDD / VSS
     - 1.84 / 1.96% and 2.05 / 2.13%
     - 1.91 / 1.93%
     - 2.12 / 2.11%
   * - Power at TT on the workload, memories included (sign-off)
     - 98.7 mW at 1 GHz
     - 87.7 mW
     - 97.1 mW
   * - Mutants, all and control
     - 28/30, 17/20
     - 28/30 (93.3%), 17/20 (85%)
     - the same
   * - Coverage, lines and branches, by the design's own bench
     - 98.2%, 96.8 to 96.9%
     - 98.2%, 96.9%
     - 98.2%, 96.9%
   * - RTL check
     - 45 of 40,440 points on random cycles
     - 45 of 40,463 points on random cycles (u_core_registers.queue_word_q[26] and on)
     - the same
   * - Die
     - 45,925 um2
     - 45,925 um2 (at most 47,104)
     - 45,925 um2 (at most 45,926)

Gate enables on each run's parasitics (make gate_timing, equal to sign-off's worst slacks in every mode and corner),
setup at SS:

.. list-table::
   :header-rows: 1

   * - Gate
     - 900 MHz
     - 1 GHz
     - Hold at FF
   * - payload, assembler, queue, reporter
     - +619.2 to +745.3 ps
     - +508.2 to +634.3 ps
     - +126.9 to +184.8 ps
   * - table
     - +479.1 ps
     - +368.1 ps
     - +152.0 ps
   * - data read
     - +266.5 ps
     - +155.5 ps
     - +126.6 ps
   * - trigger to the assembler enable register
     - 
     - +532.1 ps
     - 

The table's and the data read gate's enables keep 368.1 and 155.5 ps at 1 GHz, against 300.7 and 178.3 ps at the
clock tree stage in run 17 (build f).

Own checks
----------

make own_checks at 4 threads on this build, 207 s after the idle power runs (exit 0): floor-plan check and its bad
case, equivalence of the placed netlist (EQUIVALENT), scan shift through 16 chains of 800 flops (SCAN SHIFT PASS, 1,664
cycles) and the four-state reset check (XCHECK PASS) with their bad cases, cells and SLVT share, gate_bad, the clock
report and its bad case, idle power at both grades and its bad case, the proof for mutant 109 and its bad case, the
spare report and its bad case, and the metal-only ECO's bad case. make handoff_check: HAND-OFF PASS, 21 files.
make handoff_sta read every top constraint file with its models at every corner without a warning.

CI dry run on a fresh clone of 16f8f90 (the flow, views and hand-off of this run), with the 1 GHz sign-off run
beside it: CI PASS in 669 s.

What stays open
---------------

- With the port buffers at their pins the input paths are shorter at FF, and hold repair puts up to five buffers on
  some of them (rpt_ready's path at the clock tree stage), which costs setup at SS; after routing every input path
  keeps 89.7 ps or more at 1 GHz, so no change was made for it.
- The idle power is estimated from the bench's activity with typical memory views.

