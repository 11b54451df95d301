20 Interface mends laid out and signed off at both grades
=========================================================

Release 2.1's RTL with eight faults at the ports mended (delimiter bit order, the rest of an MPDU cut by a host reset,
one release per block-ack in block-ack order, the flush exchange, ages past 65,535 ticks, TID_MAP writes against an
MPDU on its way into its queue, a short register reset), laid out anew on release 2.1's floor plan with clk_core at
1 GHz at 6 threads, and signed off whole under both configurations with ``--record``. The commit messages give each
fault, its cause and the test that failed before its mend; this record covers the layout and sign-off.

.. image:: 20-layout.png
   :width: 480

The picture is the routed block (``make image``): the clock trunk and its trees, the payload banks in the south row,
the queue memories and the rate table in the north, and the 65 spare-cell islands in yellow.

Builds
------

.. list-table::
   :header-rows: 1

   * - Build
     - RTL
     - Stage reached
     - What it showed
   * - a
     - the first mends of every fault but 6 and the flush exchange's second mend
     - GDS-less sign-off
     - Timing as release 2.1 (flow: +45.7 ps setup at func SS, +17.6 ps hold at FF). Sign-off's electrical check:
       20 pins of scan_en's buffer tree over the kit's 320 ps slew limit at SS, worst 340 ps. A dry run of the whole
       sign-off also found the idle-power fault's copy without its corner folder and the views not yet built.
   * - b
     - every mend (22dd601's RTL)
     - route, quick sign-off
     - Sign-off slack at 1 GHz +27.1 ps setup, +17.4 ps hold; electrical: 21 pins of scan_en's tree over, worst
       353 ps.
   * - c
     - the same, with the ECO stage's scan_en round (4b6b040)
     - GDS, views, sign-off
     - The layout of record; the figures below.

Why the slews were missed. scan_en is held at 0 by set_case_analysis in the functional constraints, and held in
shift mode too, so the flow's timer gives its nets no transitions: the tree was built at placement with the hold
lifted, and no repair after that saw it. On routed wires an INVx1 of the tree drove nine INVx2 leaves across 40 um
at 338 to 353 ps. Sign-off computes slews on every net, held or not. With the hold lifted the flow's timer gave the
same 340 ps as sign-off on build a, so the ECO stage now lifts it, measures each net of the tree on the extracted
wires and sizes a driver that misses one step up. On build c one round sized three INVx1 to INVx2 and routed five
nets again; setup and hold did not move by 0.01 ps.

Stage by stage on build c, the flow's own figures at 1 GHz (setup at func SS, hold at FF)::

    route, before the ECO stage   setup +40.2 ps   hold +15.2 ps   71 gcell-edge tracks over, 0 DRC after the router
    ECO taps                      setup +39.8 ps   hold +12.6 ps   25 cells, 29 nets routed again
    ECO repair (hold to 20 ps)    setup +29.7 ps   hold +17.1 ps
    ECO scan enable               setup +29.7 ps   hold +17.1 ps   3 drivers sized up, 0 DRC

Sign-off
--------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 2.1 (run 18)
     - Run 20, 900 MHz
     - Run 20, 1 GHz
   * - Setup, func SS
     - +160.0 ps, +49.0 ps
     - +137.6 ps
     - +26.6 ps
   * - Hold, FF, func and shift
     - +18.2 ps
     - +17.4 ps
     - +17.4 ps
   * - IR, VDD and VSS
     - 1.91/1.93%, 2.12/2.11%
     - 1.80/1.96%
     - 2.01% VDD, 2.13% VSS
   * - Cells synthesized, placed, final (spares apart)
     - 55,345, 60,110, 65,174
     - 58,245, 63,120, 68,482
     - the same layout
   * - VT share, final (RVT, LVT, SLVT)
     - 89.2, 6.7, 4.1%
     - 86.2, 8.5, 5.3%
     - the same layout
   * - Mutants (all, control, by the design's bench)
     - 28/30, 17/20
     - 27/30, 16/20
     - not drawn
   * - Coverage, lines and branches
     - 98.2%, 96.9%
     - 98.0%, 96.4%
     - 
   * - Bench: latency, bubbles, stalls, longest zero-length delimiter run
     - 8, 0, 0, 0 (1 at 1 GHz)
     - 8, 0, 0, 8
     - 8, 0, 0, 0

The 900 MHz run gave 29 checks passed and failed the fault check on two items. One is the open row of
signoff/pending: the locked four-state bench expects the old delimiter layout, so ``make xcheck`` fails on the clean
copy and the fault planted for it has nothing to spoil. The other, idle_power_gate_open, printed none of its FAIL lines:
``make idle_power`` now writes each corner's power step to a log and prints a summary, and under ``bash -e`` the
failing step stopped the recipe before the summary. Commit 93b92ef reads the step's status from its log; the fault
check alone, run again on the same build (``--only faults``), gave 6 of 7 items and the open row (SIGNOFF OPEN on that
check). The whole 900 MHz run was not repeated. The 1 GHz run gave SIGNOFF PASS, 29 checks passed.

The RTL check proved every output and register of the netlist equal to
the RTL (13,502 registers), where release 2.1's left 45 points to random cycles.

Clock tree, idle power, spares
------------------------------

make clock_report at SS on sign-off's extraction: all of clk_core 297.8 to 324.5 ps, skew 26.7 ps (run 18: 287.8 to
322.9 ps, 35.0 ps); the queue group, with the release store and the boundary records, has the latest sink. Every
group meets 350 ps and 80 ps.

Idle power, now judged at SS (0.63 V, 100 C) with TT beside it (make idle_power, idle_power_1ghz):

.. list-table::
   :header-rows: 1

   * - Grade, corner
     - Workload
     - Idle window
     - All gates closed
   * - 900 MHz, SS
     - 16.771 mW
     - 2.182 mW, 13.0%
     - 2.080 mW, 12.4%
   * - 900 MHz, TT
     - 20.202 mW
     - 1.882 mW, 9.3%
     - 1.754 mW, 8.7%
   * - 1 GHz, SS
     - 18.353 mW
     - 2.322 mW, 12.7%
     - 2.208 mW, 12.0%
   * - 1 GHz, TT
     - 22.161 mW
     - 2.050 mW, 9.3%
     - 1.907 mW, 8.6%

At SS the cells leak about seven times as much as at TT (0.701 against 0.095 mW in the idle window at 900 MHz), and
leakage runs on when the clocks stop, so the ratio is higher there. Release 2.1's layout, rebuilt here before the
mends, gave 12.9% and 12.3% at 900 MHz and 12.4% and 11.8% at 1 GHz at SS. The workload at TT rose from 18.86 to
20.20 mW at 900 MHz: the gated regions have 3,172 more cells (the release store and the expiry engine's records) and
drew 17.57 mW against 16.31 mW, and the workload run's traffic moved (146 host MPDUs in its window against 134),
because the register port's settle wait after reset shifts every later event of the run by 60 ns.

Spares: 65 islands (1,235 cells) placed again; every cell within 27.2 um of a spare of each kind. Chains: 16 of 838
or 839 flops, 8 lockup latches. Hand-off: 21 files, HAND-OFF PASS; the LEF abstract is byte for byte release 2.1's.

Own checks
----------

``make -k own_checks THREADS=4`` on build c: every check and bad case passed but ``make xcheck`` (1 error, the locked
bench's delimiter byte; the listed miss). Among them: the floor-plan check at both stages, equivalence of the placed
netlist (EQUIVALENT), the scan shift through 16 chains, cell and SLVT report, the clock-gate bad cases (50 fail as they
must), clock report and its bad case, idle power at both grades and corners and its bad cases, the row-wait proof and
its bad case, spare report and its bad case, the metal-only ECO's bad case, the lifetime run at both grades (both
BENCH PASS, about 4 minutes) and the flush exchange's unit bench (12 runs) with its two bad copies.

Not checked
-----------

- The whole 900 MHz sign-off was not run again after 93b92ef; only its fault check was.
- Both whole sign-off runs ran the bench before f457c2f, which adds a host reset with a register reset in an MPDU
  (it kills mutant 30 of the draw in a run on the mutant alone). The CI dry run on a fresh clone of f457c2f passed the
  bench of both grades, coverage and the mutants with it (1,058 s); the draw's figures above are from before it.
- IR at 1 GHz (2.13% on VSS) stays above the 2% share that the integration notes give the block, under the 3% limit.
- The bench's twelve runs were not drawn at 16 queues (make bench_16) on the final RTL.
- The Murphi models were run on the mended rule (model/README.rst) but check no order across queues.

After run 20: function sign-off on a later bench
------------------------------------------------

The same RTL, with the bench of commit c924403 (after f457c2f, and the case ``release_store_twelfth``), ran sign-off's
lock, design, bench, coverage and mutants for the 900 MHz configuration at 8 threads (no layout checks, no
``--record``). Excerpt::

    PASS  lock         3 of 3 items passed, 0 s
    PASS  design       14 of 14 items passed, 8 s
    PASS  bench        17 of 17 items passed, 471 s
    PASS  coverage     3 of 3 items passed, 529 s
            note: lines: 98.0% by the design's own bench alone, which is what binds at a release
            note: branches: 96.4% by the design's own bench alone, which is what binds at a release
    PASS  mutants      2 of 2 items passed, 957 s
            note: all: 93.3% by the design's own bench alone, which is what binds at a release
            note: control: 85.0% by the design's own bench alone, which is what binds at a release
    SIGNOFF PARTIAL knutsford_qm (not signed off): 5 passed; not run: gatesim, size, equiv, ...

Mutants caught: 28 of 30 over all modules (4 others proved equivalent) and 18 of 20 in control logic, the draw of run
20. Survivors: 12, 29 (all), 96 and 99 (control). Mutants 30 and 97 are caught. The CI dry run on a fresh clone of
335105d ran the same bench under both configurations (the 1 GHz one's design and bench pass, 17 of 17 bench items) with the
mutants, the lifetime run and the flow's checks: CI PASS in 873 s.
