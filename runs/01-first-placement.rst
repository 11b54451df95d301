01 First placement
==================

The first full synthesis of the RTL at 16 queues, taken through the floor plan, scan swap, power grid, global
placement, scan stitching and placement with repair at the slow corner (commit 6ff5e52).

Figures
-------

.. list-table::
   :header-rows: 1

   * - Item
     - Figure
   * - Cells at synthesis
     - 51,182 (12,343 registers), 7,561 um2 of cells
   * - Cells as placed (no taps, fill or decap)
     - 56,050
   * - Core
     - 262.2 x 164.2 um, aspect 1.597, 53.8% at the floor plan, 57.3% after placement
   * - Scan
     - 16 chains of 771 and 772 flops, 6 lockup latches
   * - Worst setup slack after repair
     - +80 ps with ideal clocks
   * - SLVT share
     - 2.6% at synthesis

The constraints had no on-chip-variation derates yet, so the slack is optimistic; run 03 repeats the placement with
them. The early sign-off run on this placement failed sdc (no derates; scan_out and the clock, reset and scan pins had
no budget in functional mode). The constraints were fixed, and the same placement then passed lock, placement,
exceptions, constrained and sdc in both modes.

Decisions
---------

- The floor plan follows the plan. The queue memories need about 109 um of the north row from x = 42 um, so the rate
  table sits just east of them rather than at the centre, and the logic channel comes out 33 to 38 um high.
- Queue count. Trial syntheses without the register-keeping settings gave 51,457 cells at 16 queues, 51,740 at 14 and
  50,244 at 12. The queue count moves the block by about 150 cells a queue, so 16 is kept (doc/plan.rst, Sizing);
  whether 8 should be taken as nearest 50,000 is open.

Not checked here: clock tree, routing, hold, IR drop.
