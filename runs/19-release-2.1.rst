19 Release 2.1
==============

``make release THREADS=8 SIGNOFF_JOBS=10`` on a fresh clone of commit 1a61861, with an empty build folder: synthesis
at 1 GHz and the flow to GDS, the views of both grades (the shift models among them), the built views and grade
files, the hand-off check, the own checks and their bad cases (idle power at both grades), then the whole sign-off
run of each grade with ``--release``, 900 MHz first, each followed by its gate-enable excerpts. It took 3,777 s (63
minutes) on this machine and ended with exit 0::

    HAND-OFF PASS: 21 files as in views/MANIFEST
    PASS  lock         3 of 3 items passed, 0 s
    PASS  rebuilt      17 of 17 items passed, 2 s
    PASS  slack        36 of 36 items passed, 178 s
    PASS  clocks       16 of 16 items passed, 746 s
    PASS  rtl          7 of 7 items passed, 1261 s
    PASS  goals        4 of 4 items passed, 0 s
    PASS  faults       7 of 7 items passed, 38 s
    PASS  record       27 of 27 items passed, 0 s
    SIGNOFF PASS knutsford_qm: 31 passed; not applicable: frozen, antenna, levels
    GATE TIMING func SS PASS
    PASS  lock         3 of 3 items passed, 0 s
    PASS  rebuilt      17 of 17 items passed, 2 s
    PASS  slack        36 of 36 items passed, 195 s
    PASS  clocks       16 of 16 items passed, 811 s
    PASS  rtl          7 of 7 items passed, 1372 s
    PASS  goals        5 of 5 items passed, 0 s
    PASS  record       27 of 27 items passed, 0 s
    SIGNOFF PASS knutsford_qm_1ghz: 30 passed; not applicable: frozen, antenna, levels, faults
    GATE TIMING func SS PASS

Nothing is open: neither signoff/pending nor tb/pending exists, and the release bars passed at both configurations.
The clone stood beside the specification's locked files, so the lock check compared them and passed at both. The
hand-off check found all 21 files, the GDS, DEF, netlists and SPEF among them, byte for byte as in views/MANIFEST, so
the flow repeats run 18's layout from a clean checkout at 8 threads. The rebuilt checks held the committed views of
both grades, the shift models, the island list, the feed points and the generated 1 GHz constraints and design file
to the fresh build, and the record checks compared each configuration's figures with its rows of runs/signoff.csv
from run 18. The own checks gave the same figures as in run 18: scan shift through 16 chains, the four-state reset
check, idle ratio 9.5% / 8.9% at 900 MHz and 9.3% / 8.7% at 1 GHz, every cell within 30 um of a spare of each kind,
and each bad case refused.

Not covered by the release
--------------------------

- The DRC deck ran on the windows that sign-off draws, not on the whole die.
- Both rtl checks rest 45 of 40,463 compare points (u_core_registers.queue_word_q[26] and 44 more) on random cycles,
  as in runs 09 to 16. Equivalence with the synthesized netlist is proved in full at both grades.
- The 1 GHz configuration lists no [[fault]]; the 900 MHz configuration's seven faults prove the own checks on the
  same layout.
- ATPG patterns and fault coverage are not produced: no ATPG tool is available to the project.
- The timing models carry no derates or the bounds between clocks, and the shift models are written at SS and FF
  only.
