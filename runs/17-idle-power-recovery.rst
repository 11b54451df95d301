17 Idle power recovery, judged at placement
===========================================

Release 2.1's RTL change, laid out on release 2.0's floor plan against the 1 GHz constraints at 8 threads and judged
at the clock tree stage, on wires estimated from the placement. Two parts of the always-on branch now stop their
clocks: the register table of core_registers (8f43279) and the data buffer's read side (d10c048, with the review
fixes of 0f70f74 and the register file's read port in f52b3df). The flow stops at the clock tree; nothing was
routed, and no sign-off timing was run.

.. image:: 17-placement.png
   :width: 480

The picture is the final placement with its clock tree: the trunk in green, the table's tree in the north-east and
the data read gate's tree at the west end of the channel in cyan, and the 65 spare islands in yellow.

Why
---

Run 14's placed breakdown at 1 GHz put 2.80 of the 3.45 mW of idle standard-cell power on the always-on branch: 1.07 mW
in its tree and 0.78 mW in the registers of core_registers. Release 2.0 met the idle ratio with 0.3 points to spare
at 900 MHz.

Placements
----------

Each row is a build from a clean folder with the commit named; the figures are the flow's own at the clock tree stage
(func SS at 1 GHz for setup, FF for hold) and ``make idle_power_placed``.

.. list-table::
   :header-rows: 1

   * - Build
     - Commit
     - What it showed
   * - a
     - 8f43279, 78d482c
     - The spares stage stopped: a trig_data port buffer that global placement had left over the window RAM was out
       of reach of every free bin. Cells over a macro now count in the nearest clear bin (78d482c). The spare report on
       the clock tree's DEF then found a buffer that repair had put beside payload bank 0 32.2 to 33.6 um from a spare
       of each kind, so the islands now cover every bin clear of the macros (a949011).
   * - b
     - a949011
     - Table gate alone: idle 11.6% at 900 MHz (2.214 of 19.030 mW) and at 1 GHz, 11.1% / 11.2% with every gate
       closed; above 11.5%, so the second group was needed. Breakdown at 900 MHz: data buffer read-side registers
       0.266 mW, block-ack stage 0.218 mW.
   * - c
     - d10c048
     - Both gates: idle 10.3% / 9.9% (three-digit totals, see below). The data read gate's enable was the block's
       worst setup path, +20.2 ps, through the read side's subtraction and five hold buffers (review row D1).
   * - d
     - 0f70f74
     - Gray compare: the enable at +151.1 ps. The data register file's read clock pin, left on the always-on tree
       with its neighbours gone to the new gate, was the slowest sink at 351.4 ps.
   * - e
     - f52b3df, a018afe
     - The register file's read port on the gate's clock, and memory clock leaves at their pins. The figures below.
   * - f
     - 859d2ea
     - A tree buffer that feeds a memory leaf takes the tree's largest buffer; build e's data register file read pin
       was fed from a BUFx4 53 um away. Insertion delay met (Build f, below).

Build e against run 14
----------------------

Both at the clock tree stage, on estimated wires, at TT for power. Run 14's power figures were read with the timer's
totals rounded to 0.1 mW, and build e's are summed cell by cell (eaaed22).

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 14 (release 2.0)
     - Build e
   * - Idle / workload, 900 MHz
     - 3.114 of 20.041 mW, 15.5%
     - 1.812 of 19.039 mW, 9.5%
   * - All gates closed / workload, 900 MHz
     - 3.012 mW, 15.0%
     - 1.688 mW, 8.9%
   * - Idle / workload, 1 GHz
     - 3.450 of 22.295 mW, 15.5%
     - 1.969 of 21.110 mW, 9.3%
   * - All gates closed / workload, 1 GHz
     - 3.269 mW, 14.7%
     - 1.836 mW, 8.7%
   * - Always-on branch, idle, 1 GHz
     - 2.802 mW (tree and top 1.065, core_registers 0.784, data buffer 0.295)
     - 1.335 mW (tree and top 0.569, core_registers 0.097, data buffer 0.049)
   * - Table and data read parts, idle, 1 GHz
     - 
     - 0.003 and 0.002 mW
   * - Setup, func SS, 1 GHz
     - +39.3 ps (trigger stage)
     - +42.5 ps (queue table byte counts)
   * - Hold, FF
     - +20.0 ps
     - +20.0 ps
   * - Gate enables, setup at SS, 1 GHz
     - 
     - table +261.6 ps, data read +190.6 ps, regions +299.6 to +645.2 ps
   * - Synthesized cells
     - 55,617
     - 55,361
   * - Cells at placement (standard cells, spares apart)
     - 60,489
     - 60,150
   * - VT shares at placement (RVT, LVT, SLVT)
     - 83.6%, 10.6%, 5.8%
     - 85.3%, 10.0%, 4.7%
   * - Spare islands
     - 71 (1,349 cells)
     - 65 (1,235 cells)

The idle breakdown of build e at 1 GHz, idle window::

    PART idle trunk         21 cells   0.134 mW   6.8%
    PART idle always_on   4381 cells   1.335 mW  67.8%
    PART idle table       2408 cells   0.003 mW   0.2%
    PART idle data_read   1033 cells   0.002 mW   0.1%
    PART idle clk_host    1209 cells   0.256 mW  13.0%
    PART idle clk_reg      453 cells   0.037 mW   1.9%
    PART idle gated      55238 cells   0.201 mW  10.2%
    PART idle always_on unit clock tree and top other                   0.569 mW
    PART idle always_on unit u_ba_stage registers                       0.242 mW
    PART idle always_on unit u_desc_fifo registers                      0.147 mW

Both ratios are under 12% at each grade in both windows, and under the 11.5% at which the plan would take a third
group. The workload's standard-cell power is below run 14's at both grades. The table's gate passes 0.0% of the core
edges in the idle window and 0.3% in the workload; the data read gate 0.0% and 98.5% (100% at 1 GHz).

The table's tree has 26 buffers and 563 clock pins (559 registers and 4 spare flops), the data read gate's 14 buffers,
212 clock pins (2 of them spare flops) and the register file's read pin.

Clock at the clock tree stage
-----------------------------

make clock_report_placed, SS, estimated wires (ps):

.. list-table::
   :header-rows: 1

   * - Group
     - Sinks (memories)
     - Mean
     - Min
     - Max
     - Skew
   * - payload
     - 2,877 (8)
     - 325.7
     - 315.8
     - 336.6
     - 20.9
   * - assembler
     - 2,134 (1)
     - 329.7
     - 326.6
     - 336.2
     - 9.6
   * - queue
     - 5,052 (5)
     - 328.9
     - 322.5
     - 346.2
     - 23.7
   * - reporter
     - 1,198
     - 332.2
     - 330.9
     - 333.4
     - 2.4
   * - table
     - 562
     - 320.1
     - 319.4
     - 320.9
     - 1.5
   * - data read
     - 212 (1)
     - 323.1
     - 320.7
     - 351.1
     - 30.5
   * - always-on
     - 611 (1)
     - 326.3
     - 322.6
     - 333.2
     - 10.5
   * - all of clk_core
     - 12,646 (16)
     - 328.0
     - 315.8
     - 351.1
     - 35.3

Skew is within its 80 ps everywhere. The insertion delay misses 350 ps by 1.1 ps at one sink, the data register
file's read clock pin (351.1 ps), so the check fails at this stage in build e; build f meets it (below). The pin faces the west band while the registers
that its gate clocks lie 25 to 80 um east of it, so its leaf hangs on a tree 48 um away. With the leaf beside the
nearest leaf of that tree the pin came at 364.8 ps; with the leaf at the pin (a018afe), at 351.1 ps. Run 14's routed block, on sign-off's extraction, came
out 282.7 to 303.3 ps where its tap target at this stage was 321.2 ps, so the routed figure is expected below the
limit; the layout will show it. If it does not, the next step is to feed this one leaf from the tree level above.
The tap target is 333.5 ps (run 14: 321.2 ps), set by the assembler's tree.

Build f
-------

Build e was built again from a clean folder at 8 threads on the machine of build f, and repeated build e's figures
(351.1 ps at the register file's read pin, setup +42.5 ps). Reading its data read tree: the memory leaf of the
register file's read pin hung on the net of clkbuf_2_0, a BUFx4 that the tree builder had sized for the one leaf
buffer beside it, and its wire to the new leaf at the pin is 53 um. The clock tree stage now gives each tree buffer
that feeds a memory leaf the tree's largest buffer (859d2ea); in build f that is clkbuf_2_0 of the data read tree
(BUFx4) and clkbuf_3_1 of the payload tree (BUFx8, feeding banks 0 and 1). The stages before the clock tree are
build e's. make clock_report_placed, SS, estimated wires (ps)::

    clock     group       sinks memories    mean     min     max    skew
    clk_core  payload      2877        8   325.0   311.8   337.5    25.7
    clk_core  assembler    2134        1   329.7   326.6   336.2     9.7
    clk_core  queue        5052        5   328.9   322.5   346.2    23.7
    clk_core  reporter     1198        0   332.2   330.9   333.2     2.3
    clk_core  table         562        0   320.1   319.4   320.9     1.5
    clk_core  data_read     212        1   322.7   318.7   332.5    13.8
    clk_core  always_on     611        1   326.3   322.6   333.2    10.5
    clk_core  all         12646       16   327.8   311.8   346.2    34.4
    clk_core meets insertion delay 350 ps and skew 80 ps in every region and across them

Setup at the clock tree stage, func SS at 1 GHz, +51.3 ps (u_response_assembler.u_budget_unit, was +42.5 ps in
build e); hold at FF +20.0 ps.
make idle_power_placed on build f, TT: 900 MHz 1.811 of 19.029 mW (9.5%), all gates closed 1.687 mW
(8.9%); 1 GHz 1.968 of 21.100 mW (9.3%), closed 1.835 mW (8.7%), within 0.01 mW of build e. make gate_timing_placed on build f, func SS at 1 GHz: table enable +300.7 ps, data read
enable +178.3 ps, regions +360.0 to +645.2 ps; every session (func and shift, SS and FF) passed. The cell counts and
VT shares above are build e's; build f was not measured for them. The picture is build e's.

What failed or went unchecked
-----------------------------

- Nothing was routed or extracted, and no sign-off check beyond the function, coverage, mutants and early checks
  below was run on this RTL. The routed clock report, sign-off setup and hold at both grades, IR drop and the layout
  checks come with the layout.
- Run on the final RTL (f52b3df): sign-off design and bench at both grades (12 of 12 runs each), mutants at
  900 MHz (28 of 30 and 17 of 20 caught, as in release 2.0; survivors 12 and 29 are run 05's 13 and 28 under the new
  draw's numbers, a residue digit and the tick's phase, and 96, 98 and 109 are unchanged), make gate_bad at both
  grades, the four-state reset check (on 8f43279), the floor plan check and the equivalence proof of the placed
  netlist (EQUIVALENT), the spare report on the clock tree's DEF (27.1 um, pass), make idle_power_bad. Coverage was
  last run on 0f70f74 (98.2% lines, 97.0% / 96.9% branches); the CI run covers the final RTL.
- The regional trees of build c were built mostly of BUFx12f where build b's were mostly BUFx8, which moved the
  gated regions' workload power by about 0.5 mW between builds; the tree builder's choice follows the placement.
- Review row T3 (the start term of the table's enable) was not changed, with its reason in the design review.
