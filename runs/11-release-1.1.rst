11 Release 1.1
==============

``make release THREADS=8 SIGNOFF_JOBS=8`` on a fresh clone of commit fe08a1e, with an empty build folder: the flow to
GDS with the spares stage, the views, the hand-off with its manifest check, the project's own checks and their bad
cases, the whole sign-off run with ``--release``, and the gate-enable excerpts. It took 5,560 s (93 minutes) on this
machine and ended with exit 0::

    HAND-OFF PASS: 15 files as in views/MANIFEST
    SPARE REPORT PASS: every cell within 30 um of a spare of each kind
    PASS  rebuilt      9 of 9 items passed, 4 s
    PASS  slack        36 of 36 items passed, 846 s
    PASS  equiv        6 of 6 items passed, 2096 s
    PASS  mutants      2 of 2 items passed, 3181 s
    PASS  rtl          7 of 7 items passed, 3652 s
    PASS  faults       7 of 7 items passed, 93 s
    PASS  record       27 of 27 items passed, 0 s
    SIGNOFF PASS knutsford_qm: 31 passed; not applicable: frozen, antenna, levels
    GATE TIMING func SS PASS

Nothing is open: there is no pending list, and the release bars passed. Frozen, antenna and levels are not
applicable (nothing frozen in the release, no antenna rules in the kit's LEF, no hardened sub-block).

The manifest check found all 15 hand-off files, the GDS, DEF, netlists, the three SPEF files and the island list
among them, byte for byte as in views/MANIFEST, which was written from run 09's build. The rebuilt check held the
committed LEF, models, top constraints, chain description, island list and supply points to the fresh build. The
flow therefore repeats exactly at 8 threads, and the release's layout is run 09's. The record check compared 27
figures with runs/signoff.csv from run 09 and found every one within its bar, and the faults check caught all seven
planted faults, the corrected scan-enable fault among them. ``make metal_eco_bad`` saw the ECO stage stop on a gate
that no island holds.

Figures
-------

The same as run 09 wherever the layout decides them: setup +86.5 ps (func SS), hold +5.6 ps (FF, both modes), IR
drop 1.64% VDD and 1.95% VSS, die 45,925 um2, 64,384 cells final and 1,235 spares, clk_core 312.5 to 336.2 ps at SS
with 23.7 ps of skew, idle 15.2% and 14.6% with all gates closed. The mutants check counts the design's own bench
alone at a release: 28 of 30 over all modules (3 more proved equivalent) and 16 of 20 in control logic, with
survivors 13, 28, 96, 98, 107 and 109 as in release 1.0.

Not covered by the release
--------------------------

- The DRC deck ran on 98 of the die's 486 windows, as sign-off draws them.
- Sign-off's RTL check rests 45 of 40,440 compare points (u_core_registers.queue_word_q[26] and 44 more) on its 64
  random runs, as in run 09; equivalence with the synthesized netlist is proved in full.
- The trial metal-only change (run 10) is not part of the release, and the release has no [frozen] table.
- ATPG patterns and fault coverage are not produced: no ATPG tool is available to the project.
- The timing models are functional-mode only, without derates or the bounds between clocks.
