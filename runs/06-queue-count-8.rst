06 Eight queues: the RTL check finds queue numbers past the last queue
======================================================================

The first build at QUEUE_COUNT 8 (commit 98249f8 for the RTL, with the register files' strap grids of the next
commit), taken to GDS at 8 threads and through a whole sign-off run on the tree of 8f8de97. The run was stopped once
the RTL check had failed, before DRC, mutants and the faults check had reported.

What changed against run 05
---------------------------

- QUEUE_COUNT 8, by the sizing rule (plan, Sizing), and a TID_MAP write that names a queue held by another pair is
  refused.
- The outline is derived again at 54% from the smaller synthesized area: die 269.568 x 170.640 um (45,999 um2), core
  265.248 x 166.320 um.
- The register files' M5 straps are fitted to their supply pins, so no M4 to M5 via is dropped (plan, Power).

Failure
-------

::

    FAIL  rtl          4 of 6 items passed, 2466 s
            fail registers: 1098 of 12839 registers' next states differ from the RTL: u_core_registers.queue_word_q[16],
            u_core_registers.queue_word_q[17], u_core_registers.queue_word_q[18], u_core_registers.queue_word_q[19],
            u_core_registers.queue_word_q[20] and 1093 more
            error macros: 1 of 1937 macro inputs are undecided, with differences elsewhere:
            u_queue_region.u_window_ram.u_macro/addr_in[0]

The differing registers are the queue table's counts, bytes, heads and tails, the expiry engine's visit state, and
what reads them. Queue numbers are 4 bits wide everywhere, and with 16 queues every number names a queue. With 8, a
register that holds 8 to 15 indexes past the end of the per-queue arrays: the RTL then reads nothing and writes
nothing, while synthesis wraps the index onto the low three bits. No reset reaches such a state, but the check
compares next states from any state, so the two disagree. The bench, gate-level simulation and equivalence (netlist
against synthesis) all passed, since none of them leaves the reachable states.

Fix
---

The five modules that hold per-queue state (queue table, list walker, release engine, expiry engine, scoreboard)
select it by the low log2(QUEUE_COUNT) bits of the queue number, as the netlist does. Nothing changes in any state
that reset reaches, and with 16 queues the RTL is the same as before. The plan (Sizing) notes that a count that is not
a power of two would need a bound at every index.

Figures of this build
---------------------

From sign-off's report lines and from a partial run with the same build (slack, clocks, electrical and the layout
checks), all passing:

.. list-table::
   :header-rows: 1

   * - Item
     - Run 05 (16 queues)
     - Run 06 (8 queues)
   * - Setup WNS, func SS / TT / FF (sign-off)
     - +61.5 / +265.3 / +317.2 ps
     - +116.1 / +266.2 / +322.1 ps
   * - Hold, SS / TT / FF (sign-off)
     - +28.8 / +18.8 / +7.7 ps
     - +28.2 / +16.1 / +8.5 ps
   * - Cells: synthesized, placed, final
     - 58,526, 63,557, 67,043
     - 55,765, 60,951, 64,625
   * - Die area (sign-off)
     - 47,104 um2
     - 45,999 um2

Sign-off's report lines up to the stop::

    PASS  crossings    8 of 8 items passed, 375 s
    PASS  equiv        6 of 6 items passed, 602 s
    PASS  slack        36 of 36 items passed, 1032 s
    PASS  clocks       16 of 16 items passed, 1995 s
    PASS  bench        17 of 17 items passed, 2198 s
    PASS  coverage     3 of 3 items passed, 2388 s
    FAIL  rtl          4 of 6 items passed, 2466 s
    PASS  ir           2 of 2 items passed, 2577 s
    PASS  gatesim      24 of 24 items passed, 2706 s

Not run: DRC, mutants, faults, goals and record.
