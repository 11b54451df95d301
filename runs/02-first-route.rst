02 First route with the stock clock tree
========================================

Run 01's placement taken through the tool's stock clock-tree builder, routing, fill and extraction (commit 6ff5e52),
to see where the block stands before the planned trunk.

.. list-table::
   :header-rows: 1

   * - Item
     - Figure
   * - Worst setup slack, slow corner, extracted
     - +129 ps
   * - Worst hold slack, fast corner
     - -3.7 ps, at one scan-input pin
   * - Router violations
     - 0
   * - Cells (with clock and hold buffers)
     - 60,967
   * - clk_core insertion delay
     - 67 to 524 ps, skew 289 ps as reported by the timer (register-to-register spread 74 to 92 ps)
   * - Utilization
     - 58%

Cause and fix. The stock builder puts the SRAM clock pins on their own tree and clocks the gates' enable registers
about 240 ps after their gates, the case of review finding R2. Both targets (350 ps insertion, 80 ps skew) are missed
by far. The planned trunk, with the enable registers at the common leaf arrival and each region's SRAMs on its
region's tree, replaces it (flow/cts.tcl). The final stage did no hold repair, which left the -3.7 ps path.

Not run: sign-off, GDS, DRC, LVS, IR drop.
