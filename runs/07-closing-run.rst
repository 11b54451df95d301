07 Closing run at eight queues
==============================

The RTL of bce3e33 (QUEUE_COUNT 8, queue numbers selecting per-queue state by their low bits) taken through the flow
to GDS at 8 threads, the views, top constraints, chain description and manifest regenerated (91cc588), then the whole
sign-off run with ``--record``: SIGNOFF PASS, 30 checks passed, and frozen, antenna, levels and record not applicable
(nothing frozen, no antenna rules in the kit's LEF, no hardened sub-block, this run wrote the record). The faults check
applies for the first time and catches all seven of the project's planted faults.

::

    PASS  rtl          6 of 6 items passed, 2476 s
    PASS  equiv        6 of 6 items passed, 2500 s
    PASS  slack        36 of 36 items passed, 1195 s
    PASS  clocks       16 of 16 items passed, 2731 s
    PASS  ir           2 of 2 items passed, 2737 s
            drop/VDD pass 1.9786 % (at most 3), 13.8 mV at clkbuf_leaf_109__014442_ (140.508, 148.23)
            drop/VSS pass 1.9521 % (at most 3), 13.7 mV at u_desc_fifo.g_descriptor.u_regfile.u_macro (21.616, 61.104)
    PASS  drc          3 of 3 items passed, 3161 s
    PASS  mutants      2 of 2 items passed, 3428 s
    PASS  goals        4 of 4 items passed, 0 s
    PASS  faults       7 of 7 items passed, 82 s
    SIGNOFF PASS knutsford_qm: 30 passed; not applicable: frozen, antenna, levels, record

Causes and fixes since run 05
-----------------------------

- Queue count. The sizing rule sets QUEUE_COUNT to 8, and a TID_MAP write that names a queue held by another pair is
  refused, so a list never carries two TIDs (design review, rows Q1 to Q5, each a bench case at 8 queues). The whole
  bench also passes at 16 (``make bench_16``, 12 of 12 runs).
- Queue numbers past the last queue (run 06). The per-queue state is selected by the low bits of the queue number,
  and sign-off's RTL check passes.
- Register file straps. Each register file type has its own strap grid fitted to its supply pins, and the power grid
  stage ends on any dropped via. Every M4 to M5 via is in place (391 on VDD, against 380 with one strap without).
- Gate rules. An extra bench binds checks into the four gates and their enable registers (tb/README.rst, Clock-gate
  checks). It catches mutant 107 (a gate held open), which survived run 05, and a trial RTL change that set the
  trigger's enables one cycle late. Mutant 109 (new in this draw) is proved to change no port (``make
  proof_row_wait``).
- Idle power. The check also measures the longest stretch of the idle run with all four gates closed.
- Clock report. It now reads the parasitics that sign-off extracts, at SS, TT and FF.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Item
     - Run 05 (16 queues)
     - Run 07 (8 queues)
   * - Setup WNS, func SS / TT / FF (sign-off)
     - +61.5 / +265.3 / +317.2 ps
     - +72.0 / +257.4 / +311.6 ps
   * - Setup WNS, shift SS / TT / FF (sign-off)
     - +4525 / +4683 / +4770 ps
     - +4678 / +4754 / +4795 ps
   * - Hold, func SS / TT / FF; shift FF (sign-off)
     - +28.8 / +18.8 / +7.7; +7.7 ps
     - +28.3 / +18.1 / +8.4; +8.3 ps
   * - TNS, setup and hold, every mode and corner
     - 0
     - 0
   * - Global-route overflow
     - 0 (122 gcell edges over the adjusted capacity, all with free tracks)
     - 0 (83 gcell edges over the adjusted capacity, all with free tracks)
   * - Router violations; deck markers judged
     - 0; 0 (101 of 504 windows)
     - 0; 0 (98 of 486 windows; 51,288 markers in the 14 rules that stock blocks break too)
   * - clk_core insertion at SS, own report
     - 298.5 to 320.0 ps (flow extraction)
     - 305.1 to 331.4 ps (sign-off's extraction)
   * - clk_core skew at SS across regions, own report
     - 21.5 ps
     - 26.3 ps
   * - Sign-off's clocks check: skew over the clock pins, worst slew at TT
     - 39.5 ps, 27.9 ps
     - 39.9 ps, 28.7 ps
   * - Static IR drop, VDD / VSS
     - 1.87% / 1.56%
     - 1.98% / 1.95%
   * - Idle standard-cell power / workload, whole idle window (own report)
     - 3.06 / 21.17 mW, 14.5%
     - 3.03 / 19.76 mW, 15.3%
   * - The same, all four gates closed (1.13 us between two expiry passes)
     - not measured
     - 2.91 / 19.76 mW, 14.7%
   * - SLVT share, final (own report)
     - 4.3%
     - 4.3% (2,754 of 63,956)
   * - Cells: synthesized, placed, final
     - 58,526, 63,557, 67,043
     - 55,230, 60,073, 63,956
   * - Die and core (sign-off)
     - 272.592 x 172.800 um (47,104 um2), core 268.272 x 168.480 um
     - 269.136 x 170.640 um (45,925 um2, goal at most 47,104), core 264.816 x 166.320 um
   * - Cell and macro area, utilization of the core (sign-off)
     - 10,352 and 15,596 um2, 57.9%
     - 9,726 and 15,596 um2, 58.0%
   * - Power on the workload at TT (sign-off)
     - 92.85 mW, of which memories 73.9 mW
     - 88.56 mW, of which memories 71.8 mW
   * - Mutants caught, all / control (own bench alone)
     - 27 of 30 / 17 of 20
     - 27 of 30 / 17 of 20 (27 / 16)

The idle ratio over the whole idle window rose from 14.5% to 15.3% because the workload dropped more than the idle
power did: with 8 queues the bench's sustained workload maps one TID of every access category on each interface.

Insertion delay and skew by region (``make clock_report``, late rising arrival with the 5% derate, ps):

.. list-table::
   :header-rows: 1

   * - Region
     - Sinks
     - SS min / max, skew
     - TT min / max, skew
     - FF min / max, skew
   * - payload
     - 2,835 + 8 memories
     - 305.1 / 325.4, 20.3
     - 234.9 / 252.4, 17.6
     - 197.5 / 215.0, 17.5
   * - assembler
     - 2,114 + 1
     - 318.5 / 328.5, 10.0
     - 252.9 / 262.3, 9.3
     - 217.6 / 227.8, 10.3
   * - queue
     - 5,010 + 5
     - 311.0 / 323.0, 12.0
     - 241.9 / 253.4, 11.5
     - 204.5 / 216.8, 12.2
   * - reporter
     - 1,186
     - 317.7 / 321.1, 3.4
     - 252.3 / 255.7, 3.4
     - 217.2 / 220.9, 3.7
   * - always-on
     - 1,372 + 2
     - 315.9 / 331.4, 15.5
     - 243.2 / 257.6, 14.4
     - 203.7 / 223.2, 19.5
   * - all of clk_core
     - 12,517 + 16
     - 305.1 / 331.4, 26.3
     - 234.9 / 262.3, 27.4
     - 197.5 / 227.8, 30.3

Sign-off's 39.9 ps counts the lockup latches at their falling edge (322.4 to 334.4 ps at SS in our report, which lists
them apart); the integration notes (Clocks) give the reconciliation.

Gate enables and the worst paths
--------------------------------

``make gate_timing`` on this build with this run's parasitics and the committed constraints, one mode and corner a
session, in func mode. Its worst slacks equal sign-off's in every mode and corner (setup func SS 72.04 ps, hold func
FF 8.44 ps, hold shift FF 8.29 ps). Times are counted from the clock edge that each belongs to: the enable register's
clock pin (launch), the enable's arrival at the gate, and the gate's clock pin (ps).

.. list-table::
   :header-rows: 1

   * - Gate
     - SS launch / enable / gate clock
     - SS setup
     - SS hold
     - FF launch / enable / gate clock
     - FF setup
     - FF hold
   * - payload
     - 317.9 / 446.9 / 88.6
     - 684.9
     - 306.4
     - 220.3 / 284.7 / 62.5
     - 833.7
     - 183.8
   * - assembler
     - 317.8 / 465.1 / 130.3
     - 711.4
     - 276.0
     - 218.7 / 286.9 / 95.6
     - 866.4
     - 150.5
   * - queue
     - 313.7 / 443.2 / 136.8
     - 744.0
     - 240.9
     - 203.7 / 262.0 / 95.0
     - 894.6
     - 126.4
   * - reporter
     - 317.6 / 472.2 / 186.6
     - 777.7
     - 216.3
     - 218.8 / 288.7 / 132.4
     - 918.6
     - 115.1

The gate's clock pin sits on the spine, 130 to 230 ps ahead of the enable register's leaf, and every enable still has
more than 680 ps of setup slack at SS, so the trunk's depth costs the enables nothing that matters here.

The trigger's wake path runs from the trigger stage's taken flag (u_trigger_stage.taken_q) to the assembler and
payload enable registers, four cells each. Setup at SS: data at 655.5 ps against 1361.0 ps required, 705.5 ps of
slack, to the assembler enable; 640.0 ps to the payload enable. Hold at FF: 120.8 ps and 135.3 ps. Placement put the
trigger register near the assembler, so most of the west-to-east distance lies in the input budget.

::

    u_trigger_stage.taken_q$_SDFF_PP0_/CLK (SDFHx2_ASAP7_75t_R)   318.3
    u_trigger_stage.taken_q$_SDFF_PP0_/QN                        447.6
    _079307_/Y (AND3x1_ASAP7_75t_R)                              537.5
    _083242_/Y (AND4x1_ASAP7_75t_R)                              610.2
    _083243_/Y (INVx1_ASAP7_75t_R)                               653.2
    u_region_control.enable_assembler_q$_DFF_P_/D                655.5   data arrival
                                                               1361.0   data required
                                                                705.5   slack (MET)

Five worst endpoints (ps):

.. list-table::
   :header-rows: 1

   * - func, setup at SS
     - func, hold at FF
     - shift, setup at SS
     - shift, hold at FF
   * - 72.0 u_reporter.total_bytes[1][17]
     - 8.4 payload bank 6, wd_in[125]
     - 4678.0 u_payload_store.bank_output[0][24] (SI)
     - 8.3 u_trigger_stage.word_q[20]
   * - 75.8 u_queue_table.mark_valid_q[2]
     - 9.6 u_payload_store.bank_output[6][120] (SI)
     - 4706.9 u_reporter.snapshot[133] (SI)
     - 8.4 payload bank 6, wd_in[125]
   * - 77.3 u_release_engine.stop_rel[10]
     - 9.7 payload bank 4, wd_in[123]
     - 4717.1 framer row buffer rows[1][79] (SI)
     - 9.1 u_register_bridge.addr_q[11]
   * - 77.9 u_reporter.total_bytes[1][18]
     - 9.7 u_payload_store.g_bank[2].write_data[117] (SI)
     - 4727.5 u_register_port.u_ack_sync.meta_q (SI)
     - 9.6 u_payload_store.bank_output[6][120] (SI)
   * - 84.6 u_release_engine.stop_rel[9]
     - 9.8 rate table, addr_in[1]
     - 4730.2 u_desc_fifo.u_write_pointer_sync.meta_q[1] (SI)
     - 9.7 payload bank 4, wd_in[123]


Own checks on the same build
----------------------------

All pass: ``make check_floorplan`` (utilization 53.6%, core 264.82 x 166.32 um, 16 chains of 799 to 800 flops, 39
synchronisers paired), ``make checks`` (scan shift through every chain, four-state reset check, SLVT share),
``make clock_report``, ``make idle_power``, ``make handoff_check`` (14 files as in the manifest; the top constraints
read in OpenSTA at every corner in both modes without a warning), ``make proof_row_wait``, and every bad case
(``check_floorplan_bad``, ``checks_bad``, ``clock_report_bad``, ``idle_power_bad``, ``proof_row_wait_bad``).

Found after the run
-------------------

The equivalence proof of the placed netlist against the RTL (``make equiv``, which CI runs) came out inconclusive on
this RTL, with no relation found between the registers around the scoreboard's header_start. Three part-selects of
the head records (in the release engine and the scoreboard) still took the whole 4-bit queue number, so with 8 queues
a number past the last queue read past the vector. They now take the low bits like every other per-queue index
(aa57a08), and the proof passes. Synthesis gives a byte-identical netlist for the changed RTL, so this run's layout,
views and manifest stand for it; the release run repeats every check on it from a clean checkout.

Open and unchecked
------------------

- Mutant survivors: 6 (the release engine's early return, 7 in run 05's numbering), 13, 28, 96 and 98 keep the
  reasons of run 05; 109 is proved to change no port. The extra bench does not count at a release, where the
  design's own bench alone catches 27 of 30 and 16 of 20, above both bars.
- The deck ran on 98 of the die's 486 windows, as sign-off draws them.
- Paths through the memories are estimates: their timing views are typical only.
- The timing models carry functional arcs only, without derates or the bounds between clocks (views/README.rst).
