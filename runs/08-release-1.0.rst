08 Release 1.0
==============

``make release THREADS=8 SIGNOFF_JOBS=8`` on a fresh clone of commit aa57a08, with an empty build folder: the flow to
GDS, the views, the hand-off with its manifest check, the project's own checks and their bad cases, the whole
sign-off run with ``--release``, and the gate-enable excerpts. It took 4,027 s (67 minutes) on this machine and
ended with exit 0::

    HAND-OFF PASS: 14 files as in views/MANIFEST
    PASS  rtl          7 of 7 items passed, 2701 s
    PASS  mutants      2 of 2 items passed, 2435 s
    PASS  faults       7 of 7 items passed, 69 s
    PASS  record       27 of 27 items passed, 0 s
    SIGNOFF PASS knutsford_qm: 31 passed; not applicable: frozen, antenna, levels

Nothing is open: there is no pending list, and the release bars passed. Frozen, antenna and levels are not applicable
(nothing frozen, no antenna rules in the kit's LEF, no hardened sub-block). The record check compared 27 figures with
runs/signoff.csv from run 07 and found every one within its bar.

The manifest check rebuilt the hand-off folder from the clean checkout and found all 14 files, GDS, DEF, netlists and
the three SPEF files among them, byte for byte as in views/MANIFEST, which was written from run 07's build. The flow
therefore repeats exactly at 8 threads, and the release's layout is run 07's (same DEF).

Figures
-------

The same as run 07 wherever the layout decides them: setup +72.0 ps (func SS), hold +8.3 ps (shift FF), IR drop
1.98% VDD and 1.95% VSS, die 45,925 um2, 63,956 cells final, clk_core 305.1 to 331.4 ps at SS with 26.3 ps of skew,
idle 15.3% and 14.7% with all gates closed. The RTL checks were run again on aa57a08's RTL, which synthesizes to the
same netlist as run 07's: design, bench, coverage, mutants, gate-level simulation, RTL and equivalence all pass.

At a release the mutants check counts the design's own bench alone, without the clock-gate checks: 28 of 30 over all
modules (3 more proved equivalent) and 16 of 20 in control logic. Survivors are 13, 28, 96, 98, 107 and 109. The
extra bench catches 107 (runs 07 and the function runs), and 109 is proved to change no port (``make proof_row_wait``);
the others keep run 05's reasons.

Not covered by the release
--------------------------

- The DRC deck ran on 98 of the die's 486 windows, as sign-off draws them.
- ATPG patterns and fault coverage are not produced: no ATPG tool is available to the project.
- The timing models are functional-mode only, without derates or the bounds between clocks.
