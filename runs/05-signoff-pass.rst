05 Whole sign-off passes
========================

The RTL of run 04 (unchanged since edfabb4) taken through the flow of commit e2bda8e to GDS at 8 threads, then the
whole sign-off run with ``--record``: SIGNOFF PASS, 29 checks passed, and frozen, antenna, levels, faults and record
not applicable (nothing frozen, no antenna rules in the kit's LEF, no hardened sub-block, no project faults, first
recording). The RTL is frozen at this run.

Causes and fixes since run 04
-----------------------------

- Scan-enable slew (383 ps against 320). scan_en is held by case analysis in the functional constraints, and the
  estimate then gave its nets no wire, so repair left the tree that timing-driven placement had built from early
  positions, with nets across the die. Placement now takes that tree down and repair builds it again with the hold
  lifted. Worst SE slew at SS is now under the worst functional pin (273 ps).
- Port buffers (trig_data[25:28]). Repair folded the inverters at these pins into an AO22. Every port's own cell is now
  kept from placement on.
- Crossings. Every synchroniser's first stage also fed another flop's scan input, and the register reset's fed a
  lockup latch. The stitcher now puts each second stage right after its first stage (39 synchronisers).
- Power grid. The M5 to M8 via stacks left M6 pads 1.5 um tall (M6.W.2, at most 640 nm upright) and one V7 row beyond
  the M7 pad (V7.M7.EN.1). The register files at the west edge drew their current through three or four stacks on
  thin M5. Stacks are now capped at 8 cut rows, the M8 and M9 mesh and the core M5 straps are at 5.4 um, and the
  register files have M5 straps at 0.54 um (plan, Power).
- Clock insertion (368 ps against 350). The region that comes out latest now takes its feed one spine stretch nearer
  the root, tap delay buffers are sized, and the ECO takes the old tap buffers out in a round of its own before the
  balance. In one trial build the balance had measured a region on nets without parasitics and padded every other
  region 65 ps too far.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Item
     - Run 04
     - Run 05
   * - Setup WNS, func SS / TT / FF (sign-off)
     - met
     - +61.5 / +265.3 / +317.2 ps
   * - Setup WNS, shift SS / TT / FF (sign-off)
     - met
     - +4525 / +4683 / +4770 ps
   * - Hold, func and shift, SS / TT / FF (sign-off)
     - met
     - +28.8 / +18.8 / +7.7 ps
   * - TNS, setup and hold, every mode and corner
     - 0
     - 0
   * - Global-route overflow
     - 0
     - 0 (122 gcell edges over the adjusted capacity, all with free tracks)
   * - Router violations; deck markers judged
     - 0; 247 in the power grid
     - 0; 0 (101 of 504 windows; 53,925 markers in the 12 rules that stock blocks break too)
   * - clk_core insertion at SS, slowest sink (own report, flow extraction)
     - 368 ps
     - 320.0 ps
   * - clk_core skew at SS, all regions
     - 42 ps
     - 21.5 ps
   * - Static IR drop, VDD / VSS
     - 4.33% / 5.01%
     - 1.87% / 1.56%, both at the descriptor register file
   * - Idle standard-cell power / workload (own report)
     - not measured
     - 3.06 / 21.17 mW, 14.5%
   * - SLVT share, final (own report)
     - 3.4% at placement
     - 4.3% (2,891 of 67,043)
   * - Cells: synthesized, placed, final
     - 58,542, 63,993, 68,650
     - 58,526, 63,557, 67,043
   * - Die and core (sign-off)
     - 
     - die 272.592 x 172.800 um (47,104 um2), core 268.272 x 168.480 um (45,198 um2)
   * - Cell and macro area, utilization of the core (sign-off)
     - 
     - 10,352 and 15,596 um2, 57.9%
   * - Power on the workload at TT (sign-off)
     - 
     - 92.85 mW, of which memories 73.9 mW

Insertion delay and skew by region, from ``make clock_report`` on the routed block (ps, flow extraction):

.. list-table::
   :header-rows: 1

   * - Region
     - Sinks
     - SS mean / min / max
     - SS skew
     - FF mean / min / max
     - FF skew
   * - payload
     - 2,836 + 8 memories
     - 308.0 / 298.5 / 319.4
     - 20.9
     - 204.6 / 197.0 / 212.2
     - 15.3
   * - assembler
     - 2,115 + 1
     - 311.9 / 308.5 / 316.8
     - 8.4
     - 216.2 / 211.8 / 219.4
     - 7.6
   * - queue
     - 5,835 + 5
     - 306.8 / 300.8 / 319.4
     - 18.6
     - 205.6 / 200.0 / 218.1
     - 18.1
   * - reporter
     - 1,186
     - 302.9 / 300.9 / 304.6
     - 3.8
     - 211.3 / 208.6 / 212.9
     - 4.3
   * - always-on
     - 1,373 + 2
     - 312.7 / 306.1 / 320.0
     - 13.8
     - 212.5 / 199.3 / 223.3
     - 23.9
   * - all of clk_core
     - 13,345 + 16
     - 308.1 / 298.5 / 320.0
     - 21.5
     - 208.2 / 197.0 / 223.3
     - 26.3

The own report times late arrivals with the constraints' derates on the flow's extraction. Sign-off's clocks check,
on its own extraction, gives a mean clk_core arrival of 284 ps at SS, a skew of 39.5 ps over the clock pins and a
worst clock slew of 27.9 ps at TT.

Report lines::

    PASS  crossings    8 of 8 items passed, 817 s
    PASS  electrical   13 of 13 items passed, 1112 s
    PASS  slack        36 of 36 items passed, 1122 s
    PASS  ir           2 of 2 items passed, 2453 s
            drop/VDD pass 1.8723 % (at most 3), 13.1 mV at u_desc_fifo.g_descriptor.u_regfile.u_macro (21.616, 62.976)
    PASS  drc          3 of 3 items passed, 3528 s
    PASS  mutants      2 of 2 items passed, 3782 s
    SIGNOFF PASS knutsford_qm: 29 passed; not applicable: frozen, antenna, levels, faults, record

Own checks on the same build: ``make idle_power`` (RATIO idle to workload 14.5%, the queue and payload gates pass
1.7% and 1.8% of the core clock's edges in the idle window for the time base's expiry pass), ``make checks`` (scan
shift through 16 chains of 851 to 852 flops, four-state reset check, SLVT share) and ``make clock_report``, all
passing. The idle figure includes the expiry wakes; a window with all four gates shut was not measured by script.

After the bench change, on the same build (``--only design,bench,coverage,mutants,gatesim --record``; the recorded
figures did not move)::

    PASS  design       14 of 14 items passed, 55 s
    PASS  bench        17 of 17 items passed, 284 s
    PASS  coverage     3 of 3 items passed, 286 s
    PASS  gatesim      24 of 24 items passed, 864 s
    PASS  mutants      2 of 2 items passed, 1258 s

Mutants caught: 27 of 30 over all modules and 17 of 20 in control logic.

Open and unchecked
------------------

- Mutants: 87% of all and 85% of control mutants caught; survivors 6, 7, 13, 28, 96, 98 and 107 (sign-off's notes
  name them). After the run the full run of the bench gained a trigger swept across a release that drops the head of
  a full buffer, which catches 6 (design, bench, coverage, mutants and gatesim run again, below). For the others, reading the RTL
  finds no port that shows the change under the interface specification (98 was also simulated, and every run and
  seeds 2 to 8 passed on it):

  - 7 loads window_start on idle takes that start no release, but the value is only read in a release, whose start
    loads it from the same number on the same edge.
  - 13 sends a residue digit of 3 to 0, which the mod-3 adder already does.
  - 28 moves the time-base tick's phase by 32 cycles and keeps its period of 1024 cycles; the specification fixes
    only the period.
  - 96 holds the expiry engine's read_wait high, but the engine waits in the state that issued its one read until the
    read returns, so the flag is high whenever it is looked at.
  - 98 lets the fetch stage read rows past a queue's tail; the item stage never loads them, and only the arbitration
    timing of the shared RAM ports moves, which the specification leaves open.
  - 107 keeps the assembler and payload gates open, as the CONTROL register can; only idle power shows it, which the
    bench does not measure.
- The deck ran on 101 of the die's 504 windows, as sign-off draws them.
- QUEUE_COUNT stays at 16 and the block places at 63,557 cells against the estimate of about 50,000
  (signoff/pending, queue_count).
- The timing models carry functional arcs only, without the bounds between clocks.

RTL freeze
----------

The RTL is frozen at this run. Placed outline for the specification's limits: die 272.592 x 172.800 um
(47,104 um2), core 268.272 x 168.480 um (45,198 um2), 2.16 um from the die edge on every side. From here an RTL
change needs a reason from a report, a review or a failing test, named in its commit.
