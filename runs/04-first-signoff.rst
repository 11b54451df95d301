04 First whole sign-off run
===========================

RTL of commit 590df71 (every bench run passing) taken through the flow with the planned clock trunk and the ECO
stage to GDS, then the whole sign-off run on it. The flow scripts were those committed in 28f7444.

Flow figures
------------

.. list-table::
   :header-rows: 1

   * - Item
     - Figure
   * - Cells at synthesis
     - 58,542 (13,617 registers), against 52,551 in run 03: the scoreboard's fourth window row and its bit-by-bit
       clearing added about 6,000 cells
   * - Cells as placed, and final (no taps, fill or decap)
     - 63,993 placed, 68,650 final (the rest are clock-tree and hold buffers)
   * - Core at the floor plan
     - 268.3 x 168.5 um, aspect 1.59, 53.6% (floor-plan check)
   * - Worst setup slack after placement (ideal clocks)
     - +56.6 ps
   * - clk_core insertion delay at SS, by region (scripts/clock_report.tcl)
     - payload 326 to 347 ps, assembler 334 to 368, queue 344 to 361, reporter 327 to 330, always-on 330 to 360
   * - clk_core skew at SS
     - 42 ps over all regions, at most 34 ps within one
   * - clk_host, clk_reg insertion at SS
     - 341 to 362 ps, 324 to 336 ps

The trunk meets skew with margin but misses the 350 ps insertion limit by 18 ps at its slowest sinks (assembler,
queue and always-on). Runs of the same scripts on the RTL before the scoreboard's fourth window row had 278 to
309 ps; the queue region's clock sinks grew from 4,626 to 5,835 since (the scoreboard's fourth window row and its clearing), and its local trees got deeper. Next step: a wider trunk
buffer at the queue tap and a tap delay retuned for the assembler region, judged at CTS.

Sign-off
--------

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - lock, design, bench, rtl, equiv, size, placement, grid, routing, parasitics, corners, lvs, power
     - pass
   * - slack
     - pass, 36 of 36 items: setup and hold in func and shift at SS, TT and FF
   * - clocks, sdc, constrained, coverage
     - pass
   * - structure
     - fail: the six lockup latches and 33 unread reserved input bits were not listed (now listed with reasons in
       signoff/knutsford_qm.toml)
   * - crossings
     - fail: no [[crossing]] entries yet (now listed); the first stage of the register-domain reset synchroniser
       also feeds a lockup latch on its scan path, which the stitch must avoid
   * - electrical
     - fail: slew on 20 scan-enable pins up to 383 ps at SS (limit 320 ps), and trig_data[25:28] reach logic without
       a port buffer
   * - ir
     - fail: 4.33% on VDD and 5.01% on VSS against 3%, worst at the descriptor register file (21.6, 63.0 um) near the
       west edge, west of the first column of feed points
   * - gatesim, macros
     - pass (the bench on the synthesized and final netlists from random starts; 31 of 31 macro items)
   * - drc
     - fail, in the power grid: M6.W.2 (223 markers, M6 straps wider than 640 nm upright) and V7.M7.EN.1 (24, V7
       enclosure by M7), on 101 of the die's 504 windows; no signal-routing rule fails
   * - mutants, exceptions, goals, faults, record
     - had not reported when this record was written

Report lines::

    PASS  slack        36 of 36 items passed, 704 s
    FAIL  electrical   10 of 13 items passed, 697 s
            fail slew/func/SS: 20 pins over; worst u_rst_core_sync.sync_q$_DFF_P_/SE 0.3833 ns (at most 0.32)
            fail port_buffers: 4 ports meet logic with no buffer or pad between: trig_data[25], trig_data[26], ...
    FAIL  crossings    1 of 2 items passed, 560 s
    PASS  clocks       16 of 16 items passed, 3084 s
    PASS  coverage     3 of 3 items passed, 3086 s
    FAIL  ir           0 of 2 items passed, 3236 s
            fail drop/VDD: 4.3267 % (at most 3), 30.3 mV at u_desc_fifo.g_descriptor.u_regfile.u_macro (21.616, 62.976)
            fail drop/VSS: 5.0141 % (at most 3), 35.1 mV at u_desc_fifo.g_descriptor.u_regfile.u_macro (21.616, 62.208)

Fixes that follow: M6 straps at a width the deck allows and V7 arrays with M7 enclosure in the grid script; the
scan-enable tree needs a slew bound in placement repair; every input gets a port buffer
before repair can share it; the stitcher must put a synchroniser's second stage right after its first. None of these
was rerun yet.
