12 Reset-map change in metal
============================

Release 1.2's change of the TID_MAP reset value (interface specification, Registers), made in metal on release 1.1's
routed block and signed off in its own configuration, signoff/knutsford_qm_tid_map_eco.toml. The start is run 09's
layout as the flow rebuilds it at 8 threads (build/flow11, the release 1.1 build): ``make eco_start_check`` found its
GDS, DEF, both netlists and the three SPEF files equal to the rows of release 1.1's manifest. Commands::

    make BUILD=build/flow11 ECO=eco/tid_map THREADS=8 eco_start_check metal_eco eco_synth eco_sources eco_handoff \
         eco_checks eco_paths eco_image
    signoff run signoff/knutsford_qm.toml -D flow=build/flow11 --record -j 8
    signoff run signoff/knutsford_qm_tid_map_eco.toml -D flow=build/flow11 -D eco=build/flow11/eco_tid_map --record -j 8

Edit list
---------

Each TID_MAP bit is loaded by an AO32 that takes one of two shared copies of its write-data bit, x | rst where the bit
resets to 1 and x & !rst where it resets to 0. Moving the AO32's load-value pins to the other copy changes the bit's
reset value alone. The edit list (eco/tid_map/edits) moves 37 pins of 24 AO32 cells, one cell for each of the 24 bits
that change (plan, Release 1.2: reset map by a metal-only change). Bit 4 of pairs 2, 3 and 10 takes its copy on B1
alone, and the x & !rst copy of bit 4 exists only split over two pins, so one spare AO22, wired as an AND, makes it.
The ECO stage's table::

    edit                         function spare                      island distance (um)
    tid_map_valid_kept           AO22     spare_42_AO22x1_0          42        14.15
    ECO nets routed again: _027735_ _027875_ _027881_ _028679_ _031621_ _031622_ _031623_ eco_tid_map_valid_kept
        net5449 net6065 spare_42_tie_lo_net

The spare is on island 42, the island nearest the register decode (8 um from the TID_MAP registers' middle), with
14.2 um of wire to the pins of its two input nets. Eleven nets were routed again, among them net6065, a leaf of the
synchronised core reset, and the island's tie net, which lost the AO22's two inputs. The router's DRC report was
empty, and the stage's own checks found no cell added, removed, moved or resized. The spares within reach could make
the whole change, so no cell was added. A second run of the stage from the same start gave the same DEF and netlist
byte for byte.

Timing through the change
-------------------------

``make eco_paths`` times every moved pin on the start layout, where it still sits on its old net, and on the changed
one, with the ECO stage's own extraction (setup at func SS, hold at func FF, ps). The lowest of each column:

.. list-table::
   :header-rows: 1

   * - Pins
     - Setup before
     - Setup after
     - Hold before
     - Hold after
   * - B1 moved to x & !rst (bits 0, 1, 2)
     - 639.8
     - 445.9
     - 80.8
     - 91.3
   * - A2 and A3 moved to x | rst (bits 0, 1, 2)
     - 442.9
     - 623.6
     - 88.1
     - 80.7
   * - bit 4, through the spare AND or the split pins
     - 592.2
     - 558.5
     - 103.3
     - 110.5

The worst path through a changed pin after the change has 445.9 ps of setup slack (_097230_/B1, now on net5449, to
u_core_registers.tid_map_q[10][2]) and 80.7 ps of hold (_096517_/A2 to tid_map_q[6][0]). The paths start at the
register bridge's write data and at the synchronised core reset. The block's worst slacks did not move with the
change, as sign-off shows below.

Own checks on the changed layout
--------------------------------

``make eco_checks`` ran the project's scripts on the changed layout and the patched sources::

    clk_core meets insertion delay 350 ps and skew 80 ps in every region and across them
    RATIO idle to workload 15.3% (limit 16%)
    RATIO closed to workload 14.8% (limit 16%)
    SCAN SHIFT PASS: 16 chains, 1664 cycles
    XCHECK PASS
    PASS SLVT share 4.14% is within the limit of 32%
    USED spare_42_AO22x1_0 is part of the logic and no longer counts as a spare
    SPARE REPORT PASS: every cell within 30 um of a spare of each kind

The clock report is within 0.1 ps of run 09's everywhere (clk_core 312.5 to 336.2 ps at SS, 23.7 ps across
regions, 20.0 within), the rerouted nets' coupling moving a few sinks of the reporter and always-on trees. The
workload draws 19.65 mW of standard-cell power at TT against run 09's 19.96, the idle window 3.01 mW and the
stretch with all gates closed 2.91 mW (1.13 us). The workload now sets its map with three TID_MAP writes instead of
four, so its traffic starts about 300 ns earlier and its random sequence differs; its TIDs, lengths, triggers and
block-acks are unchanged. The spare report counts the 1,234 free spares: the worst cell is 29.75 um from a spare
XOR2x1, and the AO22 kind, one short, is at most 28.5 um from any cell. The cell report still counts the used AO22
among the 1,235 spare cells, since it counts spares by name.

The bench
---------

``make eco_bench`` built the patched bench on the patched RTL and on release 1.1's. All twelve runs passed on the
patched RTL, and the core-reset run, which now also sends every access category straight after each core reset and
holds the review's cases (design review, rows M1 to M6), failed on release 1.1's RTL as it must::

    FAIL frozen RTL +test=reset_core, as it must: BENCH FAIL (65 bench, 406 model, 0 self-test errors)
    ERROR 1375.700 ns [bench] TID_MAP after reset fits no queue count of 8 to 16 (pairs 0 to 15: 10 11 12 13 00 00
        00 00 14 15 16 17 00 00 00 00)

``make eco_bench_16`` passed all twelve runs at 16 queues.

Sign-off
--------

The base configuration, on the start layout, with ``--record``::

    PASS  rebuilt      2 of 2 items passed, 0 s
    PASS  slack        36 of 36 items passed, 1334 s
    PASS  mutants      2 of 2 items passed, 3854 s
    PASS  rtl          7 of 7 items passed
    PASS  faults       7 of 7 items passed
    SIGNOFF PASS knutsford_qm: 30 passed; not applicable: frozen, antenna, levels, record

Its 25 figures came out as run 09 recorded them, so runs/signoff.csv did not change for the base. Its rebuilt check
now holds only the island list and the feed points, since the hand-off views are the changed layout's.

The change's configuration, with ``--record``::

    PASS  rebuilt      9 of 9 items passed, 5 s
    PASS  design       14 of 14 items passed, 248 s
    PASS  frozen       14 of 14 items passed, 454 s
            note: netlist: frozen.except allows 25 changes
            note: logic: frozen.except allows 24 changes
    PASS  slack        36 of 36 items passed, 611 s
    PASS  bench        17 of 17 items passed, 2095 s
    PASS  coverage     3 of 3 items passed, 2190 s
    PASS  ir           2 of 2 items passed, 2751 s
            drop/VDD pass 1.6443 % (at most 3), 11.5 mV at clock_memory_leaf_4 (137.106, 153.09)
            drop/VSS pass 1.9563 % (at most 3), 13.7 mV at u_desc_fifo.g_descriptor.u_regfile.u_macro (21.616, 61.104)
    PASS  equiv        6 of 6 items passed, 2955 s
    PASS  gatesim      24 of 24 items passed, 3251 s
    PASS  rtl          6 of 6 items passed, 3298 s
    PASS  drc          3 of 3 items passed, 3465 s
    PASS  mutants      2 of 2 items passed, 3681 s
    PASS  goals        8 of 8 items passed, 0 s
    SIGNOFF PASS knutsford_qm_tid_map_eco: 30 passed; not applicable: antenna, levels, faults, record

frozen found no change beyond the listed cells and registers in any kept item, and every name under except matched a
change; its figures give cells_added, cells_removed, cells_moved and cells_resized as 0, which the four goals hold,
and nets_rerouted as 11. equiv proved all 12,797 registers of the changed netlist equal to the synthesis of the
patched RTL, and rtl proved every compare point against the patched RTL itself, where the base's rtl rests 45 points
(u_core_registers.queue_word_q[26] and 44 more) on its random runs as in run 09 (the release run 13 rested the same
45 at the change too). The rebuilt check held the committed
views to the ones written from the changed layout, the LEF abstract among them, which is therefore release 1.1's
byte for byte. Mutants caught 28 of 30 over all modules and 17 of 20 in control logic on the patched RTL and bench,
with survivors 13, 28, 96, 98 and 109 as before; coverage reached 98.2% of lines and 96.9% of branches.

.. list-table:: Before and after, sign-off's figures (ps, mW)
   :header-rows: 1

   * - Figure
     - Release 1.1 layout (base)
     - Release 1.2 layout
   * - Setup, func SS / TT / FF
     - +86.5 / +243.7 / +301.5
     - +86.5 / +244.5 / +301.9
   * - Setup, shift SS / TT / FF
     - +4666.8 / +4750.5 / +4797.4
     - +4666.9 / +4750.5 / +4797.5
   * - Hold, SS / TT / FF (both modes)
     - +27.8 / +16.7 / +5.6
     - +27.8 / +16.7 / +5.6
   * - IR drop VDD / VSS
     - 1.64% / 1.95%
     - 1.64% / 1.96%
   * - Power on the workload (TT)
     - 88.7
     - 89.0
   * - Wire length (um)
     - 560,287
     - 560,341

Hold at FF stays at +5.6 ps, on a path that the change does not touch (u_desc_fifo's scan path). The workload's power
rose by 0.3 mW; its sequence changed with its map writes (The bench, above), while the layout changed in 11 nets.

Not run or not checked
----------------------

- The DRC deck ran on the windows that sign-off draws, not on the whole die.
- The configuration of the change has no [[fault]] entries: the project's own checks that the faults plant against
  are the same scripts, and the base configuration's faults prove them on the start layout.
- The gate-enable excerpts (make gate_timing) were made on the base's sign-off run only; the change touches no enable
  path.
- The ECO stage's path table rests on the layout tool's extraction, which reads more capacitance than sign-off's.
