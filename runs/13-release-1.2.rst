13 Release 1.2
==============

``make release THREADS=8 SIGNOFF_JOBS=8`` on a fresh clone of commit 07088fc, with an empty build folder: the flow to
GDS, the start check against release 1.1's manifest, the base's own checks and their bad cases, its whole sign-off
run with ``--release`` and the gate-enable excerpts, and beside them the reset-map change laid on the rebuilt base
with its views, hand-off check, bench, own checks and path table, then the change's whole sign-off run with
``--release``. It took 9,463 s (158 minutes) on this machine and ended with exit 0::

    ECO START PASS: 7 files as in eco/tid_map/start.MANIFEST
    HAND-OFF PASS: 15 files as in views/MANIFEST
    FAIL frozen RTL +test=reset_core, as it must: BENCH FAIL (65 bench, 406 model, 0 self-test errors)
    SIGNOFF PASS knutsford_qm: 31 passed; not applicable: frozen, antenna, levels
    GATE TIMING func SS PASS
    PASS  frozen       14 of 14 items passed, 468 s
    PASS  slack        36 of 36 items passed, 452 s
    PASS  rtl          7 of 7 items passed, 3947 s
    PASS  goals        8 of 8 items passed, 0 s
    PASS  record       27 of 27 items passed, 0 s
    SIGNOFF PASS knutsford_qm_tid_map_eco: 31 passed; not applicable: antenna, levels, faults

Nothing is open: there is no pending list, and the release bars passed at both configurations.

The start check found the rebuilt base's GDS, DEF, netlists and parasitics byte for byte as in release 1.1's
manifest, so the flow repeats release 1.1's layout from main. The ECO stage then repeated run 12's change, and the
hand-off check found all 15 files of the changed layout, the GDS, DEF, netlists and SPEF among them, byte for byte as
in views/MANIFEST. The rebuilt checks held the committed views to the change's fresh build, the LEF abstract among
them, and the island list and feed points to the base's. The record checks compared each configuration's figures
with its rows of runs/signoff.csv.

Not covered by the release
--------------------------

- The DRC deck ran on 98 of the die's 486 windows, as sign-off draws them.
- Both rtl checks rest 45 of 40,440 compare points (u_core_registers.queue_word_q[26] and 44 more) on their random
  runs, as the base's did in runs 09 and 11; the change's rtl check proved them in run 12, so the split depends on
  the prover's time under load. Equivalence with the synthesized netlists is proved in full at both.
- The change's configuration lists no [[fault]]; the base's seven faults prove the own checks on the start layout.
- ATPG patterns and fault coverage are not produced: no ATPG tool is available to the project.
- The timing models are functional-mode only, without derates or the bounds between clocks.
