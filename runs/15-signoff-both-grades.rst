15 Whole sign-off of both grades
================================

Run 14's layout, built at 8 threads from the flow of 0ba36ff (a fresh clone of ee3d9c9 rebuilt it from an empty
build folder with a hand-off manifest equal file for file), signed off whole under both configurations with ``--record``, one
run at a time at 10 jobs: knutsford_qm_1ghz first, then knutsford_qm. runs/signoff.csv holds both runs' figures; the
rows of release 1.2's metal-only configuration, which left main, were taken out.

1 GHz (knutsford_qm_1ghz)
-------------------------

Every check passed but the rebuilt check, in 55 minutes::

    FAIL  rebuilt      14 of 15 items passed, 5 s
            fail design_1ghz.json: differs from build/flow/grade/design_1ghz.json
    PASS  slack        36 of 36 items passed, 451 s
    PASS  bench        17 of 17 items passed, 1311 s
    PASS  power        5 of 5 items passed, 1655 s
    PASS  coverage     3 of 3 items passed, 1735 s
    PASS  ir           2 of 2 items passed, 1892 s
            drop/VDD pass 2.045 % (at most 3), 14.3 mV at clock_memory_leaf_7 (100.17, 148.23)
            drop/VSS pass 2.1331 % (at most 3), 14.9 mV at u_desc_fifo.g_descriptor.u_regfile.u_macro (21.616, 61.104)
    PASS  clocks       16 of 16 items passed, 2002 s
    PASS  sdc          24 of 24 items passed, 2003 s
    PASS  equiv        6 of 6 items passed, 2060 s
    PASS  gatesim      24 of 24 items passed, 2193 s
    PASS  drc          3 of 3 items passed, 2383 s
    PASS  mutants      2 of 2 items passed, 2575 s
    PASS  rtl          7 of 7 items passed, 3024 s
    PASS  goals        5 of 5 items passed, 0 s
    SIGNOFF FAIL knutsford_qm_1ghz (not signed off): 28 passed; failed: rebuilt; not applicable: frozen, antenna,
    levels, faults, record

The committed design_1ghz.json was right; the copy that ``make built_views`` wrote named the built constraints file
(build/flow/grade/func_1ghz.sdc) where the committed one names constraints/func_1ghz.sdc. The generator now takes the
path to record (b760722), and the rebuilt check alone then passed on the same build, with its own
--out::

    PASS  rebuilt      15 of 15 items passed, 3 s

Figures: setup +82.2 ps at func SS (u_trigger_stage.word_q[18] from trig_valid), hold +17.5 ps at FF in both modes
(the grade's goal is 10 ps), power 98.7 mW at TT on the 1 GHz workload, die 45,925 um2 against 45,926 um2, mutants 28
of 30 over all modules and 17 of 20 in control logic (93.3% and 80.0% by the design's own bench alone), coverage
98.2% of lines and 96.8% of branches. The RTL check rests the same 45 of 40,440 compare points on random cycles
(u_core_registers.queue_word_q[26] and on) as in runs 09 and 13; equiv proves the netlist in full.

Gate timing on the run's parasitics (make gate_timing, equal to sign-off's within 1 ps): the four enable paths keep
544.6 to 607.7 ps of setup at SS and 282.4 to 323.3 ps of hold, and the trigger's path to the assembler enable
register keeps 622.7 ps of setup.

900 MHz (knutsford_qm)
----------------------

SIGNOFF PASS, 30 passed, in 60 minutes, the seven faults included::

    PASS  rebuilt      15 of 15 items passed, 4 s
    PASS  slack        36 of 36 items passed, 345 s
    PASS  coverage     3 of 3 items passed, 1038 s
    PASS  power        5 of 5 items passed, 1422 s
    PASS  clocks       16 of 16 items passed, 1763 s
    PASS  ir           2 of 2 items passed, 1971 s
            drop/VDD pass 1.8397 % (at most 3), 12.9 mV at clock_memory_leaf_7 (100.17, 148.23)
            drop/VSS pass 1.9566 % (at most 3), 13.7 mV at u_desc_fifo.g_descriptor.u_regfile.u_macro (21.616, 61.104)
    PASS  equiv        6 of 6 items passed, 2218 s
    PASS  gatesim      24 of 24 items passed, 2377 s
    PASS  drc          3 of 3 items passed, 2567 s
    PASS  mutants      2 of 2 items passed, 2738 s
    PASS  rtl          7 of 7 items passed, 3136 s
    PASS  goals        4 of 4 items passed, 0 s
    PASS  faults       7 of 7 items passed, 80 s
    SIGNOFF PASS knutsford_qm: 30 passed; not applicable: frozen, antenna, levels, record

Figures: setup +193.2 ps at func SS (the same trigger input path), hold +17.5 ps at FF in both modes (the same
layout, so the same hold), power 89.2 mW at TT on the 900 MHz workload, mutants 28 of 30 and 17 of 20, coverage 98.2%
of lines and 96.9% of branches, and the same 45 compare points on random cycles in the RTL check.

Gate timing on this run's parasitics: the four enable paths keep 655.6 to 718.7 ps of setup at SS, and the trigger's
path to the assembler enable register 733.7 ps.

Against release 1.2 at 900 MHz (run 12): setup +193.2 ps against +86.5 ps, hold +17.5 ps against +5.6 ps, IR 1.84%
and 1.96% against 1.64% and 1.96%, power 89.2 mW against 89.0 mW.

Own scripts on the same build
-----------------------------

.. list-table::
   :header-rows: 1

   * - Script
     - Result
   * - make scan_shift
     - 16 chains, 1,664 cycles, SCAN SHIFT PASS
   * - make xcheck
     - XCHECK PASS
   * - make clock_report
     - clk_core 282.7 to 303.3 ps at SS, skew 20.6 ps across regions; meets 350 ps and 80 ps
   * - make idle_power (900 MHz)
     - 15.7% over the idle window (3.114 of 19.843 mW), 15.2% with all gates closed
   * - make idle_power_1ghz
     - 15.2% over the idle window (3.350 of 21.997 mW), 14.9% with all gates closed
   * - make cell_report
     - 65,658 standard cells, SLVT 8.4%
   * - make spare_report
     - 71 islands, 1,349 spares, farthest cell 25.7 um
   * - make check_floorplan
     - every item passes at the floor plan (53.8%) and at scan stitching
   * - make handoff_check
     - 19 files as in views/MANIFEST

The fresh clone of ee3d9c9 ran ``make own_checks`` at 8 threads, every check and bad case included, and it passed.
