Design review
=============

The plan was reviewed before design work by readers who had only the requirements and the plan. Each row is a failing
case that they showed, with its fix and the bench run or flow run that covers it. A second round of cases (rows S1 to
S6) was found later by reading the plan against the requirements. Bench runs are named by their plusargs.

First round
-----------

.. list-table::
   :header-rows: 1
   :widths: 6 34 10 30 20

   * - Row
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - With 8 queues, TIDs 0 and 3 share queue 0, so one window serves two TIDs and a block-ack for TID 0 frees TID 3's
       MPDUs with the same sequence numbers.
     - serious
     - Windows, window starts, agreement sizes, sequence counters and per-TID byte counts are always kept per
       interface and TID (16 of each). TIDs map one to one onto queues and are remapped only while empty.
     - QUEUE_COUNT 8 (run 06): test=blockack and test=regs, rows Q1 to Q5; every run at 16 by make bench_16
   * - R2
     - Enable registers clocked at the gate's tap lead the region's flops by more than the 80 ps skew limit.
     - serious
     - Enable registers are always-on flops beside the gates, clocked at the common leaf arrival. The enable-to-gate
       path then has the period less the trunk depth.
     - per-region trunk report and clock-gating setup in sign-off timing (first routed run)
   * - R3
     - A core reset with all gates closed never reaches the gated regions, so queue state survives the reset.
     - serious
     - The synchronised core reset is ORed into every gate enable and held for at least two gated edges after the
       gates open.
     - test=reset_core, started with all gates closed, with a trigger and a register read in the first cycle after
   * - R4
     - A reset of one side of a two-clock buffer loses or duplicates beats, or a Gray pointer jumps by several codes.
     - serious
     - Ports are closed while any domain behind them is in reset or flushing. Both sides stop, exchange a flush
       handshake, clear, and restart only after a second handshake (see S5).
     - test=reset_host and test=reset_core in mid-traffic
   * - R5
     - The trigger carries no station interface, so one interface's MPDUs can go to the other interface's AP.
     - serious
     - The trigger word carries the interface, and only that interface's queues are candidates.
     - test=workload and test=latency with both interfaces loaded
   * - R6
     - The walk ignores the agreement size and sends past the recipient's window.
     - serious
     - Agreement size per interface and TID (AGREEMENT registers). The walk stops at window start plus agreement size.
     - test=agreement
   * - R7
     - Nothing records what a response sent, so the release cannot tell unsent MPDUs from lost ones.
     - serious
     - Each queue keeps a furthest-sent mark. The release stops there, and only MPDUs up to it are retries (see S4).
     - test=blockack
   * - R8
     - Walker and framer both spend the budget, so a zero-length delimiter makes the A-MPDU too long.
     - serious
     - The framer alone owns the remaining budget, counting every delimiter, pad and filler.
     - test=short (exact length of every response)
   * - R9
     - A long release holds off a trigger on its queue and breaks the 11-cycle bound.
     - moderate
     - A trigger takes the queue at the release's next MPDU step. The walk skips MPDUs whose window bit is set, and the
       release resumes after the response.
     - test=latency (a trigger 12 cycles after a block-ack that starts a 200-MPDU release on its queue); the queue
       pipeline model
   * - R10
     - Double-width trunk wires are illegal on M6 and M7 in this kit.
     - serious
     - The trunk is routed at minimum width with double spacing.
     - sign-off routing and DRC, run 05 (no judged marker; the deck ran on 101 of 504 windows)
   * - R11
     - Ready outputs on the 555 ps budget have about 150 ps if the budget counts from the leaf arrival.
     - moderate
     - Port budgets count from the mean clock arrival at the registers. Ready and valid outputs come straight from a
       flop beside the pin buffer.
     - sign-off output timing in func at SS, run 05 (worst output setup +222 ps)

Second round
------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 10 30 20

   * - Row
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - Two unrelated links share a link-RAM row. Without a write mask, one queue's whole-row write can undo another
       queue's update.
     - serious
     - An MPDU is numbered by its first cell, and there is one free list, so both links in a row have one owner. The
       queue table keeps the tail row's cell link, so an append needs no read.
     - the queue pipeline model (two queues); test=blockack (MPDUs of two queues alternate in the cell buffer, and
       one queue is released while the other is enqueued)
   * - S2
     - An MPDU that expires unsent leaves a hole that no acknowledgement fills, so the window never moves and the walk
       refuses every later MPDU.
     - serious
     - The window start is the sequence number of the queue's head MPDU and moves with the head.
     - test=agreement; the message model
   * - S3
     - Expired MPDUs of an interface that gets no triggers or block-acks are never freed, fill the cell buffer and stop
       the host stream for both interfaces.
     - serious
     - An expiry engine, woken by the always-on time base, frees expired head MPDUs of every queue.
     - test=full
   * - S4
     - After a lost block-ack, a shorter response moves the last-sent record back, so resent MPDUs are not flagged as
       retries and acknowledged ones are never released.
     - serious
     - The furthest-sent mark never moves back. Every MPDU at or before it is sent flagged as a retry, and the release
       walks to it.
     - test=blockack
   * - S5
     - A flush ends before the cleared pointers have crossed, so the core reads stale descriptors.
     - serious
     - Both sides stay stopped after clearing, and the flush ends only after a second handshake in which each side
       sees the other's synchronised pointer at zero.
     - test=reset_core (a short core-only reset while the host writes)
   * - S6
     - The rate table gives bytes per symbol, but the trigger fields give no symbol count, and the guard interval and
       LTF vary per trigger.
     - serious
     - The trigger word carries the GI and LTF type and the LTF count. The budget is computed from the UL length by the
       exact integer conversion in the interface specification.
     - test=short (budgets for each GI and LTF type)

Sizing at 8 queues
------------------

When the sizing rule set QUEUE_COUNT to 8, the map from pairs of interface and TID to queues became live, and the
plan was read again for cases where two TIDs meet in one queue. The rows below are the cases, each a directed part of
a bench run at 8 queues that prints its CASE line.

.. list-table::
   :header-rows: 1
   :widths: 6 34 10 30 20

   * - Row
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - Q1
     - A TID_MAP write gives two pairs one queue. The walk for one TID then sends the other's MPDUs, the window start
       is the other TID's head, and the release reads the wrong window.
     - serious
     - A write that maps a pair onto a queue that another pair holds is refused, so a list never carries two TIDs.
     - test=regs, CASE map_refused_taken
   * - Q2
     - TIDs 0 and 3 (both BE) interleave in the cell buffer, and a block-ack for the TID that does not hold the oldest
       MPDU frees or retries the other TID's MPDUs.
     - serious
     - Each TID has its own queue, window and mark, and the release acts on the block-ack's TID alone.
     - test=blockack, CASE two_tids_block_ack
   * - Q3
     - A response for one TID of an AC carries MPDUs of the other TID of that AC.
     - serious
     - A trigger chooses one pair and walks its queue alone.
     - test=blockack, CASE one_tid_per_response
   * - Q4
     - One TID's MPDU expires between the other TID's, and the expiry frees the neighbours.
     - moderate
     - Expiry walks each queue's head only, and each queue holds one TID.
     - test=blockack, CASE expiry_one_tid
   * - Q5
     - A pair that has no queue loses its MPDUs silently, or takes a sequence number, and a remap while bytes are
       queued strands them.
     - moderate
     - An unmapped pair's MPDUs are dropped and counted in DROP_UNMAPPED without a sequence number, and a remap is
       taken only while the pair's size is 0.
     - test=regs, CASE unmapped_drop_remap

Reset map of release 1.2
------------------------

Before the metal-only change of release 1.2 was made, its specification (interface specification, Registers) and its
plan (Knutsford-QM plan, Release 1.2: reset map by a metal-only change) with the edit list were read against the
requirements by a reader who had no part in the change, working cases through them. The rows are its findings; the
CASE lines are parts of the test=reset_core run of the change's bench (tb/README.rst of the patched bench).

.. list-table::
   :header-rows: 1
   :widths: 6 34 10 30 20

   * - Row
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - M1
     - A driver written for release 1.1 sets its map on top of the reset map: with 8 queues it unmaps TIDs 0 to 3 of
       interface 1 and maps TIDs 4 to 7 of interface 0 to queues 4 to 7. On 1.2, TIDs 4 and 6 of interface 1 still
       hold queues 6 and 7, so two writes are refused silently, three pairs of interface 0 end unmapped and their
       MPDUs are dropped.
     - serious
     - The specification gives a way to set a map that holds in every release (stop the pairs, write 0 to every
       entry, write the map, read every entry back) and says, with an example, that a map written on top of the reset
       map does not carry over.
     - test=reset_core, CASE legacy_map_writes (the refusals and drops) and CASE map_procedure
   * - M2
     - The plan called a change to the sustained workload conditional. If the workload relied on TIDs 2 and 3 under
       the reset map, half its MPDUs would be dropped and four queues would idle, which moves the throughput and the
       activity behind the idle-power ratio.
     - moderate
     - The workload sets its own map by TID_MAP writes and keeps its TIDs; under the new reset map it needs three of
       those writes instead of four, and all eight queues stay busy. The plan says so.
     - test=workload of the change's bench (egress busy, bubbles, stalls), and make idle_power on the change's layout
       (run 12)
   * - M3
     - With one TID for each access category out of reset, no run that keeps the reset map puts two TIDs of one access
       category in the reports, so the rule that the higher TID goes first and a delta TID other than 0 go untested.
     - moderate
     - A case maps TID 3 in place of TID 1, so that best effort holds TIDs 0 and 3, and checks the report order, the
       BSR fields and which TID a best-effort response walks.
     - test=reset_core, CASE two_tids_reset_map
   * - M4
     - A TID_MAP write that waits during a core reset meets the reset map in the first cycle after it, and its outcome
       changed with the release (TID 2 to queue 2 is taken on 1.1 and refused on 1.2). No case tested it.
     - minor
     - A round issues four writes during the reset and reads each back: the refused one, one that names the pair's
       own queue, an unmap, and the map that the unmap allows; then the pairs' MPDUs are queued or dropped.
     - test=reset_core, CASE reset_map_round_5
   * - M5
     - The rule given to drivers for telling the releases apart (TID 4 reads 0x12 in 1.2 and 0 before) holds only at 8
       queues, and only before the first TID_MAP write after a reset.
     - minor
     - The specification gives the test for every queue count (TID 2 unmapped while TID 4 is mapped) and says when it
       holds. The ID register stays as it is, so that the change stays within the reset value of TID_MAP.
     - specification text; test=reset_core reads both entries after every reset
   * - M6
     - The plan listed pairs 2, 3, 4 and 6 with bits 0, 1, 2 and 4 as the bits that change, which is 32, while 24
       change, and three of them change through a spare gate rather than by connections alone.
     - minor
     - The plan gives the 24 bits as a table and says 21 change by connections and 3 through the spare.
     - equiv and frozen on the change's layout (run 12): the logic of exactly 24 registers differs from release 1.1
