22 Release 2.2
==============

``make release THREADS=6 SIGNOFF_JOBS=10`` on a fresh clone of commit 93091d5, standing beside the specification's
locked files, with an empty build folder: synthesis at 1 GHz and the flow to GDS at 6 threads, the views of both
grades (the shift models among them), the built views and grade files, the hand-off check, the own checks and their
bad cases (idle power at both grades), then the whole sign-off run of each grade with ``--release``, 900 MHz first,
each followed by its gate-enable excerpts. It took 5,653 s (94 minutes) on this machine, its first 16 minutes beside
the CI dry run of the same commit, and ended with exit 0::

    HAND-OFF PASS: 21 files as in views/MANIFEST
    XCHECK PASS
    PASS  lock         3 of 3 items passed, 0 s
    PASS  rebuilt      17 of 17 items passed, 3 s
    PASS  slack        36 of 36 items passed, 230 s
    PASS  bench        17 of 17 items passed, 1149 s
    PASS  mutants      2 of 2 items passed, 1744 s
    PASS  goals        4 of 4 items passed, 0 s
    PASS  faults       7 of 7 items passed, 92 s
    PASS  record       27 of 27 items passed, 0 s
    SIGNOFF PASS knutsford_qm: 31 passed; not applicable: frozen, antenna, levels
    GATE TIMING func SS PASS
    PASS  lock         3 of 3 items passed, 0 s
    PASS  rebuilt      17 of 17 items passed, 4 s
    PASS  slack        36 of 36 items passed, 275 s
    PASS  bench        17 of 17 items passed, 1543 s
    PASS  mutants      2 of 2 items passed, 1855 s
    PASS  goals        5 of 5 items passed, 0 s
    PASS  record       27 of 27 items passed, 0 s
    SIGNOFF PASS knutsford_qm_1ghz: 30 passed; not applicable: frozen, antenna, levels, faults
    GATE TIMING func SS PASS

Nothing is open: signoff/pending and tb/pending are empty, and the release bars passed at both configurations, the
coverage and mutant figures of the design's own bench among them. The clone stood beside the specification's locked
files, so the lock check compared them and passed at both. The hand-off check found all 21 files, the GDS, DEF,
netlists and SPEF among them, byte for byte as in views/MANIFEST, so the flow repeats run 20's layout from a clean
checkout at 6 threads. The rebuilt checks held the committed views of both grades, the shift models, the island list,
the feed points and the generated 1 GHz constraints and design file to the fresh build, and the record checks
compared each configuration's figures with its rows of runs/signoff.csv from run 21 (equal to run 20's). The own
checks gave the figures of run 21: scan shift through 16 chains, the four-state reset check with the locked bench,
idle ratio 13.0% / 12.4% at 900 MHz and 12.7% / 12.0% at 1 GHz at SS (9.3% / 8.7% and 9.3% / 8.6% at TT), every cell
within 30 um of a spare of each kind, the lifetime run at both grades, and each bad case refused.

Not covered by the release
--------------------------

- The DRC deck ran on the windows that sign-off draws, not on the whole die.
- The 1 GHz configuration lists no [[fault]]; the 900 MHz configuration's seven faults prove the own checks on the
  same layout.
- ATPG patterns and fault coverage are not produced: no ATPG tool is available to the project.
- The timing models carry no derates or the bounds between clocks, and the shift models are written at SS and FF
  only.
- The items of the README's list of what stays open, among them the surviving mutants 12, 29, 96 and 99, the
  workload power above release 2.0's, and the bench checks that are narrower than the interface specification.
