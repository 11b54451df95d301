Runs
====

One row for each layout run that decided something, newest last. Slacks are in ps at the slow corner (SS, 0.63 V,
100 C) for setup and the fast corner for hold, from the flow's own timing unless the row says sign-off. A dash means the
run did not reach that stage.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS
     - TNS
     - Hold
     - Overflow
     - DRC
     - Cells
     - Area (um2, cells + macros)
   * - 01 first placement
     - 6ff5e52
     - placement
     - +80 (ideal clocks, no derates)
     - 0
     - 
     - 
     - 
     - 56,050
     - 24,618
   * - 02 first route, stock tree
     - 6ff5e52
     - route and extraction
     - +129
     - 0
     - -3.7
     - 0
     - 0 (router)
     - 60,967
     - 
   * - 03 placement after the RTL fixes
     - b402db0
     - placement
     - +54 (ideal clocks, 5% derates)
     - 0
     - +23.9
     - 
     - 
     - 57,411
     - 24,890
   * - 04 first whole sign-off
     - 590df71
     - GDS, sign-off
     - setup and hold met (sign-off, both modes, SS, TT, FF)
     - 0
     - met
     - 0
     - 0 (router); deck: 247 in the power grid
     - 63,993 placed, 68,650 final
     - 25,826 at placement
   * - 05 whole sign-off passes, RTL freeze
     - e2bda8e
     - GDS, sign-off
     - +61.5 (sign-off, func SS)
     - 0
     - +7.7 (sign-off, FF)
     - 0
     - 0 (router); deck: 0
     - 63,557 placed, 67,043 final
     - 25,948 final

   * - 06 eight queues; RTL check fails
     - 98249f8, 8f8de97
     - GDS, sign-off stopped after rtl
     - +116.1 (sign-off, func SS)
     - 0
     - +8.5 (sign-off, FF)
     - 0
     - 0 (router); deck not run
     - 60,951 placed, 64,625 final
     - 25,396 final
   * - 07 closing run at eight queues
     - bce3e33, 91cc588
     - GDS, sign-off
     - +72.0 (sign-off, func SS)
     - 0
     - +8.3 (sign-off, FF)
     - 0
     - 0 (router); deck: 0
     - 60,073 placed, 63,956 final
     - 25,322 final
   * - 08 release 1.0, clean checkout
     - aa57a08
     - GDS, hand-off, sign-off with the release bars
     - +72.0 (sign-off, func SS)
     - 0
     - +8.3 (sign-off, FF)
     - 0
     - 0 (router); deck: 0
     - 60,073 placed, 63,956 final
     - 25,322 final
   * - 09 spare-cell islands
     - e7d68ce
     - GDS, sign-off (faults again alone after a fault's fix)
     - +86.5 (sign-off, func SS)
     - 0
     - +5.6 (sign-off, FF)
     - 0
     - 0 (router); deck: 0
     - 60,117 placed, 64,384 final, and 1,235 spares
     - 25,520 final
   * - 10 trial metal-only change on run 09
     - 616f8ef
     - ECO on the final database; frozen, rtl, equiv
     - +77.6 (flow, func SS)
     - 0
     - +10.3 (flow, FF)
     - 
     - 0 (router)
     - run 09's, one spare used
     - run 09's
   * - 11 release 1.1, clean checkout
     - fe08a1e
     - GDS, hand-off, sign-off with the release bars
     - +86.5 (sign-off, func SS)
     - 0
     - +5.6 (sign-off, FF)
     - 0
     - 0 (router); deck: 0
     - 60,117 placed, 64,384 final, and 1,235 spares
     - 25,520 final
   * - 12 reset-map change in metal on run 09
     - 92618cc
     - ECO on the final database; whole sign-off of base and change
     - +86.5 (sign-off, func SS)
     - 0
     - +5.6 (sign-off, FF)
     - 0
     - 0 (router); deck: 0
     - run 09's, one spare used
     - run 09's
   * - 13 release 1.2, clean checkout
     - 07088fc
     - GDS, ECO, hand-off, sign-off of both with the release bars
     - +86.5 (sign-off, func SS)
     - 0
     - +5.6 (sign-off, FF)
     - 0
     - 0 (router); deck: 0
     - run 09's, one spare used
     - run 09's
   * - 14 first 1 GHz layout
     - 0ba36ff, 08adbda
     - GDS, views, own scripts, sign-off timing groups at 1 GHz
     - +82.2 at 1 GHz (sign-off, func SS)
     - 0
     - +17.5 (sign-off, FF)
     - 0 (80 gcell edges over the adjusted capacity, all with free tracks)
     - 0 (router)
     - 60,489 placed, 65,658 final, and 1,349 spares
     - 25,894 final
   * - 15 whole sign-off of both grades
     - ee3d9c9, b760722
     - sign-off of both configurations with --record (1 GHz: rebuilt alone again after a generator fix)
     - +82.2 at 1 GHz, +193.2 at 900 MHz (sign-off, func SS)
     - 0
     - +17.5 (sign-off, FF)
     - 0
     - 0 (router); deck: 0
     - run 14's
     - run 14's
   * - 16 release 2.0, clean checkout
     - a5c1de7
     - GDS, hand-off, own checks, sign-off of both grades with the release bars
     - +82.2 at 1 GHz, +193.2 at 900 MHz (sign-off, func SS)
     - 0
     - +17.5 (sign-off, FF)
     - 0
     - 0 (router); deck: 0
     - run 14's
     - run 14's
   * - 17 idle power recovery, judged at placement
     - 8f43279 to 859d2ea
     - clock tree (six builds; the last, f, on 859d2ea)
     - +51.3 at 1 GHz in build f, +42.5 in build e (flow's estimate, func SS)
     - 0
     - +20.0 (flow's estimate, FF)
     - 
     - 
     - 60,150 placed, 64,814 after the tree (build e), and 1,235 spares
     - 25,769 after the tree (build e)
   * - 18 release 2.1 laid out, closed at 1 GHz, signed off at both grades
     - d6b4c0e, 16f8f90
     - GDS, hand-off, own checks, whole sign-off of both grades with --record
     - +49.0 at 1 GHz, +160.0 at 900 MHz (sign-off, func SS)
     - 0
     - +18.2 (sign-off, FF)
     - 0 (109 gcell edges over the adjusted capacity by one track, all with free tracks)
     - 0 (router); deck: 0
     - 60,110 placed, 65,174 final, and 1,216 spares
     - 25,482 final (9,886 cells + 15,596 macros)
   * - 19 release 2.1, clean checkout
     - 1a61861
     - GDS, hand-off, own checks, sign-off of both grades with the release bars
     - +49.0 at 1 GHz, +160.0 at 900 MHz (sign-off, func SS)
     - 0
     - +18.2 (sign-off, FF)
     - 0
     - 0 (router); deck: 0
     - run 18's
     - run 18's
   * - 20 interface mends laid out, signed off at both grades (build c; builds a and b in the record)
     - 4b6b040 (layout), 93b92ef
     - GDS, hand-off, own checks, whole sign-off of both grades with --record
     - +26.6 ps at 1 GHz, +137.6 at 900 MHz (sign-off, func SS)
     - 0
     - +17.4 (sign-off, FF)
     - 0 (71 gcell-edge tracks over the adjusted capacity before the ECO stage, all with free tracks)
     - 0 (router); deck: 0
     - 63,120 placed, 68,482 final, and 1,235 spares
     - 26,100 final (10,504 cells + 15,596 macros)
   * - 21 run 20's layout signed off with the corrected four-state bench, fresh clone
     - 3c5a8d1
     - GDS, hand-off, own checks, whole sign-off of both grades with --record
     - +26.6 ps at 1 GHz, +137.6 at 900 MHz (sign-off, func SS)
     - 0
     - +17.4 (sign-off, FF)
     - 0
     - 0 (router); deck: 0
     - run 20's
     - run 20's
   * - 22 release 2.2, clean checkout
     - 93091d5
     - GDS, hand-off, own checks, sign-off of both grades with the release bars
     - +26.6 ps at 1 GHz, +137.6 at 900 MHz (sign-off, func SS)
     - 0
     - +17.4 (sign-off, FF)
     - 0
     - 0 (router); deck: 0
     - run 20's
     - run 20's

Records: 01-first-placement.rst, 02-first-route.rst, 03-placement-after-fixes.rst, 04-first-signoff.rst,
05-signoff-pass.rst, 06-queue-count-8.rst,
07-closing-run.rst, 08-release-1.0.rst, 09-spare-cells.rst, 10-metal-eco-trial.rst,
11-release-1.1.rst, 12-tid-map-eco.rst, 13-release-1.2.rst, 14-speed-grade-1ghz.rst, 15-signoff-both-grades.rst, 16-release-2.0.rst, 17-idle-power-recovery.rst,
18-layout-release-2.1.rst, 19-release-2.1.rst, 20-interface-mends.rst, 21-signoff-corrected-xcheck.rst,
22-release-2.2.rst. signoff.csv holds
the main figures of the last whole sign-off run of each configuration (knutsford_qm at 900 MHz and knutsford_qm_1ghz
at 1 GHz, on the same layout from release 2.0 on; knutsford_qm_tid_map_eco was release 1.2's change);
``signoff run --record`` writes them, and the record check compares later runs with them.
