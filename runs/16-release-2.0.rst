16 Release 2.0
==============

``make release THREADS=8 SIGNOFF_JOBS=10`` on a fresh clone of commit a5c1de7, with an empty build folder: synthesis
at 1 GHz and the flow to GDS, the views of both grades, the built views and grade files, the hand-off check, the own
checks and their bad cases (idle power at both grades), then the whole sign-off run of each grade with ``--release``,
900 MHz first, each followed by its gate-enable excerpts. It took 7,941 s (132 minutes) on this machine and ended with
exit 0::

    HAND-OFF PASS: 19 files as in views/MANIFEST
    PASS  rebuilt      15 of 15 items passed, 6 s
    PASS  slack        36 of 36 items passed, 475 s
    PASS  rtl          7 of 7 items passed, 2748 s
    PASS  goals        4 of 4 items passed, 0 s
    PASS  faults       7 of 7 items passed, 68 s
    PASS  record       27 of 27 items passed, 0 s
    SIGNOFF PASS knutsford_qm: 30 passed; not applicable: lock, frozen, antenna, levels
    GATE TIMING func SS, knutsford_qm.v with SS.spef; times in ps
    GATE TIMING func SS PASS
    PASS  rebuilt      15 of 15 items passed, 5 s
    PASS  slack        36 of 36 items passed, 413 s
    PASS  rtl          7 of 7 items passed, 2767 s
    PASS  goals        5 of 5 items passed, 0 s
    PASS  record       27 of 27 items passed, 0 s
    SIGNOFF PASS knutsford_qm_1ghz: 29 passed; not applicable: lock, frozen, antenna, levels, faults
    GATE TIMING func SS, knutsford_qm.v with SS.spef; times in ps
    GATE TIMING func SS PASS

Nothing is open: there is no pending list, and the release bars passed at both configurations. The lock check had
nothing to compare in the clone, which stood where no copy of the specification's locked files lies, so it reads not
applicable there; on the main checkout, with the same files, ``signoff lock`` and the lock check of each configuration
pass (3 of 3 items each). The hand-off check found all 19 files, the GDS, DEF, netlists and SPEF among them, byte for
byte as in views/MANIFEST, so the flow repeats run 14's layout from a clean checkout at 8 threads. The rebuilt checks
held the committed views of both grades, the island list, the feed points and the generated 1 GHz constraints and
design file to the fresh build, and the record checks compared each configuration's figures with its rows of
runs/signoff.csv from run 15.

Not covered by the release
--------------------------

- The DRC deck ran on the windows that sign-off draws, not on the whole die.
- Both rtl checks rest 45 of 40,440 compare points (u_core_registers.queue_word_q[26] and 44 more) on random cycles,
  as in runs 09 to 15. Equivalence with the synthesized netlist is proved in full at both grades.
- The 1 GHz configuration lists no [[fault]]; the 900 MHz configuration's seven faults prove the own checks on the
  same layout.
- ATPG patterns and fault coverage are not produced: no ATPG tool is available to the project.
- The timing models are functional-mode only, without derates or the bounds between clocks.
