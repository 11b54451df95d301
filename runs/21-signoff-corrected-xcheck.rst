21 Sign-off of run 20's layout with the corrected four-state bench
==================================================================

The specification's locked four-state bench (tb/xcheck_tb.sv) now holds bytes 0 and 1 of the first A-MPDU word to
the IEEE 802.11 delimiter layout, {length[11:0], length[13:12], 2'b00} (0x0140 for its 20-byte MPDU), and the locked
pending list is empty. With it copied in, ``make xcheck`` passes on main's RTL, so the row that kept the 900 MHz
configuration's fault check open came out of signoff/pending, and nothing is pending.

``make signoff THREADS=6 SIGNOFF_JOBS=10 SIGNOFF_FLAGS=--record`` ran on a fresh clone of commit 3c5a8d1, standing
beside the specification's locked files, with an empty build folder: synthesis at 1 GHz and the flow to GDS at 6
threads, the views of both grades, the built views and grade files, the hand-off check, the own checks and their bad
cases, then the whole sign-off run of each grade with ``--record``, 900 MHz first, each followed by its gate-enable
excerpts. It took 6,361 s (106 minutes) with nothing else on the machine and ended with exit 0.

.. image:: 20-layout.png
   :width: 480

The layout is run 20's: the hand-off check found all 21 files, the GDS, DEF, netlists and SPEF among them, byte for
byte as in views/MANIFEST, so the picture of run 20 shows it.

Sign-off
--------

Excerpt of the two runs::

    HAND-OFF PASS: 21 files as in views/MANIFEST
    signoff 1.6d: knutsford_qm (block, asap7)
    PASS  lock         3 of 3 items passed, 0 s
    PASS  rebuilt      17 of 17 items passed, 3 s
    PASS  slack        36 of 36 items passed, 416 s
    PASS  coverage     3 of 3 items passed, 993 s
            note: lines: 98.0% by the design's own bench alone, which is what binds at a release
            note: branches: 96.4% by the design's own bench alone, which is what binds at a release
    PASS  bench        17 of 17 items passed, 1500 s
    PASS  ir           2 of 2 items passed, 1796 s
    PASS  mutants      2 of 2 items passed, 2008 s
            note: all: 93.3% by the design's own bench alone, which is what binds at a release
            note: control: 85.0% by the design's own bench alone, which is what binds at a release
    PASS  goals        4 of 4 items passed, 0 s
    PASS  faults       7 of 7 items passed, 91 s
    N/A   record       25 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS knutsford_qm: 30 passed; not applicable: frozen, antenna, levels, record
    signoff 1.6d: knutsford_qm_1ghz (block, asap7)
    PASS  lock         3 of 3 items passed, 0 s
    PASS  slack        36 of 36 items passed, 317 s
    PASS  bench        17 of 17 items passed, 1103 s
    PASS  coverage     3 of 3 items passed, 1248 s
            note: lines: 98.0% by the design's own bench alone, which is what binds at a release
            note: branches: 96.5% by the design's own bench alone, which is what binds at a release
    PASS  mutants      2 of 2 items passed, 1852 s
    N/A   record       25 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS knutsford_qm_1ghz: 29 passed; not applicable: frozen, antenna, levels, faults, record

Every check of both runs passed (the 900 MHz run's 30 and the 1 GHz run's 29). The fault check, whose row was the one
item open at 900 MHz after run 20, passed 7 of 7: each planted fault, xcheck_amp_valid_reset among them, was found
by the check that it was planted for. The figures written to runs/signoff.csv are run 20's, value for value, at
both grades, so the file did not change: setup +137.6 ps at 900 MHz and +26.6 ps at 1 GHz (func SS), hold +17.4 ps
(FF, func and shift), IR drop 1.96% at 900 MHz and 2.13% at 1 GHz (worst rail). Both runs ran main's bench, with the
case ``release_store_twelfth``: mutants 28 of 30 over all modules and 18 of 20 in control logic by all benches (17 of
20 by the design's own bench alone); survivors 12 and 29 (all), 96 and 99 (control). Coverage by the design's own
bench: 98.0% of lines, 96.4% of branches at 900 MHz and 96.5% at 1 GHz. Gate-enable setup at 1 GHz SS on the run's
parasitics: +217.6 ps (data read) to +663.5 ps (queue region), as in run 20.

Own checks
----------

Every own check and bad case of ``make signoff`` passed, each bad case refused as it must. Among them:

::

    SCAN SHIFT PASS: 16 chains, 1742 cycles
    XCHECK PASS
    PASS SLVT share 5.40% is within the limit of 32%
    clk_core meets insertion delay 350 ps and skew 80 ps in every region and across them
    RATIO idle to workload 13.0% at SS (limit 16%)        (900 MHz; TT 9.3%)
    RATIO closed to workload 12.4% at SS (limit 16%)      (900 MHz; TT 8.7%)
    RATIO idle to workload 12.7% at SS (limit 16%)        (1 GHz; TT 9.3%)
    RATIO closed to workload 12.0% at SS (limit 16%)      (1 GHz; TT 8.6%)
    SPARE REPORT PASS: every cell within 30 um of a spare of each kind
    PASS +test=lifetime_wrap +period_ns=1.111
    PASS +test=lifetime_wrap +period_ns=1.0

``make xcheck`` ran the locked bench on main's RTL and passed; its bad case (amp_valid left without a reset) failed
with 626 errors, as it must. The equivalence of the placed netlist (EQUIVALENT), the floor-plan check at both stages,
the clock-gate bad cases, the row-wait proof and its bad case, the metal-only ECO's bad case and the flush exchange's
unit bench with its two bad copies passed as in run 20. Workload standard-cell power at TT: 20.202 mW at 900 MHz and
22.161 mW at 1 GHz, as in run 20. The four-state check and the scan shift run at one period each (the 900 MHz one and
scan_clk's); the rest of the own checks that depend on the grade ran at both.

Not checked
-----------

- The DRC deck ran on 98 of the die's 486 windows that sign-off draws, not on the whole die.
- The bench's twelve runs were not drawn at 16 queues (make bench_16).
- IR at 1 GHz (2.13% on VSS) stays above the 2% share that the integration notes give the block, under the 3% limit.
