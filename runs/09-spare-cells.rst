09 Spare-cell islands
=====================

The RTL of release 1.0 taken through the flow at 8 threads with the new spares stage between scan stitching and
placement (e7d68ce), the views, top constraints and manifest regenerated, then the whole sign-off run with
``--record``. Every check but faults passed, and the record in runs/signoff.csv is this run's::

    PASS  rebuilt      8 of 8 items passed, 4 s
    PASS  structure    7 of 7 items passed, 101 s
    PASS  slack        36 of 36 items passed, 892 s
    PASS  power        5 of 5 items passed, 1851 s
    PASS  clocks       16 of 16 items passed, 2382 s
    PASS  gatesim      24 of 24 items passed, 2727 s
    PASS  ir           2 of 2 items passed, 2818 s
            drop/VDD pass 1.6364 % (at most 3), 11.5 mV at clock_memory_leaf_4 (137.106, 153.09)
            drop/VSS pass 1.9539 % (at most 3), 13.7 mV at u_desc_fifo.g_descriptor.u_regfile.u_macro (21.616, 61.104)
    PASS  drc          3 of 3 items passed, 3061 s
    PASS  mutants      2 of 2 items passed, 3283 s
    PASS  rtl          7 of 7 items passed, 3749 s
    PASS  goals        4 of 4 items passed, 0 s
    FAIL  faults       6 of 7 items passed, 98 s
    SIGNOFF FAIL knutsford_qm (not signed off): 29 passed; failed: faults; not applicable: frozen, antenna, levels, record

Everything up to scan stitching is byte for byte release 1.0's (the DEFs of floorplan, pdn, global placement and scan
stitching compare equal), so the die, core, pins and their order, macro places and the power grid did not move, and
the LEF abstract came out identical to the committed one.

The fault that failed
---------------------

``scan_shift_enable_tied`` ties the scan enable of the first scan flop in the placed netlist low and expects the scan
shift test to fail. The first scan flop in the netlist is now a spare flop, which is on no chain, and the chain
script stopped on it with "spare flop spare_00_SDFHx1_0 has SE on 1'b0, which no low tie drives" instead of the
shift test's failure. The planted fault missed its target; the design was not at fault. The fault now ties the
first flop with an escaped RTL name, which is a chain flop (``u_ba_stage.count_q[0]``), and the shift test fails on
it as it must (``scan_out[6] follows no scan input``). The faults check was then run alone on the same build with its
own --out::

    PASS  faults       7 of 7 items passed, 108 s
    SIGNOFF PARTIAL knutsford_qm (not signed off): 1 passed; not run: lock, design, bench, ...

Spares in sign-off
------------------

No check needed an entry for the spares. structure found no unlisted constant output or unread input, since a spare's
output has no net. equiv proved all 12,797 registers' next states, as in run 07. rtl passed, but 45 of its 40,440
compare points (u_core_registers.queue_word_q[26] and 44 more) rest on its 64 random runs of 20,000 cycles instead of a
proof, where run 07's rtl proved every point; the RTL is unchanged, so the prover's split of the cone differs with the
netlist that repair left. The spare flops count among the clock pins (12,945 against 12,815), and one of them
(spare_53_SDFHx1_1) has the worst clock slew at TT, 30.1 ps against the limit of 60.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Item
     - Run 07 (release 1.0)
     - Run 09
   * - Setup WNS, func SS / TT / FF (sign-off)
     - +72.0 / +257.4 / +311.6 ps
     - +86.5 / +243.7 / +301.5 ps
   * - Setup WNS, shift SS / TT / FF (sign-off)
     - +4678 / +4754 / +4795 ps
     - +4667 / +4750 / +4797 ps
   * - Hold, func SS / TT / FF; shift FF (sign-off)
     - +28.3 / +18.1 / +8.4; +8.3 ps
     - +27.8 / +16.7 / +5.6; +5.6 ps
   * - TNS, setup and hold, every mode and corner
     - 0
     - 0
   * - Global-route overflow
     - 0 (83 gcell edges over the adjusted capacity, all with free tracks)
     - 0 (86 gcell edges over the adjusted capacity, all with free tracks)
   * - Router violations; deck markers judged
     - 0; 0 (98 of 486 windows)
     - 0; 0 (98 of 486 windows; 51,521 markers in the 14 rules that stock blocks break too)
   * - clk_core insertion at SS, own report on sign-off's extraction
     - 305.1 to 331.4 ps
     - 312.5 to 336.2 ps
   * - clk_core skew at SS across regions; worst within one
     - 26.3 ps; 20.3 ps
     - 23.7 ps; 20.0 ps (payload)
   * - Sign-off's clocks check: skew over the clock pins, worst slew at TT
     - 39.9 ps, 28.7 ps
     - 38.5 ps, 30.1 ps
   * - Static IR drop, VDD / VSS
     - 1.98% / 1.95%
     - 1.64% / 1.95%
   * - Idle standard-cell power / workload, whole idle window (own report, TT)
     - 3.03 / 19.76 mW, 15.3%
     - 3.03 / 19.96 mW, 15.2%
   * - The same, all four gates closed
     - 2.91 / 19.76 mW, 14.7%
     - 2.91 / 19.96 mW, 14.6%
   * - SLVT share, final (own report, spares apart)
     - 4.3%
     - 4.1% (2,668 of 64,384)
   * - Cells: synthesized, placed, final (spares apart)
     - 55,214, 60,073, 63,956
     - 55,214, 60,117, 64,384, and 1,235 spares
   * - Cell and macro area (sign-off, spares included), utilization of the core
     - 9,726 and 15,596 um2, 58.0%
     - 9,923 and 15,596 um2, 58.4%
   * - Die and core
     - 269.136 x 170.640 um (45,925 um2), core 264.816 x 166.320 um
     - the same
   * - Power on the workload at TT (sign-off)
     - 88.56 mW
     - 88.71 mW
   * - Mutants caught, all / control
     - 27 of 30 / 17 of 20
     - 28 of 30 / 17 of 20 (28 / 16 by the design's own bench)

The islands add 198 um2 of cell area with the wider legalisation around them (158 um2 of spares), and 44 cells
as placed. Setup at SS gained 14.5 ps, which is placement noise rather than a result of the spares. Hold at FF lost
2.8 ps and stays positive in every scene. The worst spare-to-cell distance on the final layout is 29.8 um
(``make spare_report``), inside the 30 um rule.

Idle power stayed at 3.03 mW (2.91 mW with all gates closed), and the workload's rose by 0.2 mW: the 116 spare flops
on gated clocks see edges only while their gates are open, and only the 14 on the always-on branch, clk_host and
clk_reg see them with the gates closed.

Not checked
-----------

- The DRC deck ran on 98 of the die's 486 windows, as sign-off draws them.
- The whole run failed its faults check as described; the check passed when run again alone, and the release run
  repeats it.
