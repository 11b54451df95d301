Design review
=============

The plan was reviewed before design work by readers who had only the requirements and the plan. Each row is a failing
case that they showed, with its fix and the bench run or flow run that covers it. A second round of cases (rows P1 to
P6) was found later by reading the plan against the requirements. Bench runs are named by their plusargs.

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
       handshake, clear, and restart only after a second handshake (see P5).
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
     - Each queue keeps a furthest-sent mark. The release stops there, and only MPDUs up to it are retries (see P4).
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
   * - P1
     - Two unrelated links share a link-RAM row. Without a write mask, one queue's whole-row write can undo another
       queue's update.
     - serious
     - An MPDU is numbered by its first cell, and there is one free list, so both links in a row have one owner. The
       queue table keeps the tail row's cell link, so an append needs no read.
     - the queue pipeline model (two queues); test=blockack (MPDUs of two queues alternate in the cell buffer, and
       one queue is released while the other is enqueued)
   * - P2
     - An MPDU that expires unsent leaves a hole that no acknowledgement fills, so the window never moves and the walk
       refuses every later MPDU.
     - serious
     - The window start is the sequence number of the queue's head MPDU and moves with the head.
     - test=agreement; the message model
   * - P3
     - Expired MPDUs of an interface that gets no triggers or block-acks are never freed, fill the cell buffer and stop
       the host stream for both interfaces.
     - serious
     - An expiry engine, woken by the always-on time base, frees expired head MPDUs of every queue.
     - test=full
   * - P4
     - After a lost block-ack, a shorter response moves the last-sent record back, so resent MPDUs are not flagged as
       retries and acknowledged ones are never released.
     - serious
     - The furthest-sent mark never moves back. Every MPDU at or before it is sent flagged as a retry, and the release
       walks to it.
     - test=blockack
   * - P5
     - A flush ends before the cleared pointers have crossed, so the core reads stale descriptors.
     - serious
     - Both sides stay stopped after clearing, and the flush ends only after a second handshake in which each side
       sees the other's synchronised pointer at zero.
     - test=reset_core (a short core-only reset while the host writes)
   * - P6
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

Speed grade 1 GHz
-----------------

The 1 GHz grade (plan, Speed grade 1 GHz) was reviewed before its first layout in two rounds. The first read the
requirements, the plan's section, both limits files and the 900 MHz records, and found five moderate faults (rows S1
to S5), fixed in the grade's limits and the plan. The second worked cases through the plan, the constraints, the
design files, the bench and the scripts, and found four moderate and five minor faults (rows G1 to G9).

.. list-table::
   :header-rows: 1
   :widths: 6 34 10 30 20

   * - Row
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - The draft 1 GHz limits allowed a die of 47,104 um2, the outline at 16 queues that no release used. A layout one
       row taller (269.136 x 172.8 um) would pass, change the LEF abstract and make the top change its floor plan.
     - moderate
     - The grade's die_area_um2 goal is at most 45,926 um2 (269.136 x 170.640 um), and the floor plan stage takes
       release 1.0's core as a setting.
     - sign-off goals at 1 GHz; the rebuilt check of the LEF abstract in both configurations; make check_floorplan
   * - S2
     - Release 1.2 holds +5.6 ps at FF, and flat timing at the top takes 4 to 6 ps off. A hold miss is shared by both
       grades.
     - moderate
     - The grade's hold_slack_ns goal is at least 10 ps, and the flow's hold margins are raised (G2).
     - sign-off slack and goals at FF in both modes and configurations
   * - S3
     - Islands fixed for run 09's placement leave a cell 29.8 um from a spare XOR2. LVT swaps and buffering at 1 GHz
       move cells, and the spare report fails.
     - moderate
     - The spare-cell stage places the islands again for the new placement, and the island list is handed off anew.
     - make spare_report on the 1 GHz layout; sign-off's rebuilt check of views/spare_islands.txt
   * - S4
     - The 900 MHz constraints bound every crossing and the resets at 1,111 ps. A 1 GHz file that changes only
       clk_core's own lines keeps a set_max_delay beyond the grade's 1.000 ns ceiling.
     - moderate
     - The functional constraints set clk_core's period once, and every crossing and reset bound follows it. The
       1 GHz file is written from the 900 MHz one and differs in that line alone.
     - sign-off sdc at 1 GHz; the rebuilt check of constraints/func_1ghz.sdc
   * - S5
     - The bench's core period defaults to 1.111 ns, so power, IR and the idle ratio at 1 GHz would come from
       900 MHz activity, and the idle ratio at 1 GHz would go unmeasured.
     - moderate
     - The 1 GHz configuration has its own design file with +period_ns=1.0 on every bench run, the clock-gate bench
       included, and idle power is measured at each grade with its own activity, first at the first 1 GHz placement.
     - sign-off power and IR at 1 GHz; make idle_power_placed, idle_power and idle_power_1ghz
   * - G1
     - The closure plan named three groups of slow paths, but on release 1.2's layout 46 endpoints in 11 groups miss
       at 1 GHz, among them the budget unit and the framer, which lie on the trigger's 11-cycle path.
     - moderate
     - The groups for placement come from the first 1 GHz placement's report, and the plan says that a register
       stage in the budget unit or the framer uses one of the three spare cycles.
     - the placement and routing reports of run 14; sign-off setup at SS; test=latency
   * - G2
     - The hold margins were to be raised with no figure. Release 1.2's last flow repair left +10.3 ps at FF where
       sign-off read +5.6 ps, so a margin of 10 ps cannot give 10 ps at sign-off.
     - moderate
     - The plan derives the margins: 20 ps after the tree, 15 ps on extracted wires and 20 ps in the last repair.
     - sign-off hold at FF, both modes, both configurations
   * - G3
     - The first idle lever, load enables on the always-on registers, saves little, because most idle cell power is
       the flops' clock-pin power; and a new clock gate would break the scripts, which count four.
     - moderate
     - The plan puts the trunk's buffer sizes and clk_host's idle logic first, and further clock gates last, through
       the wrapper with the scripts following.
     - make idle_power_placed on the first 1 GHz layout (run 14)
   * - G4
     - The islands were placed for the full 30 um reach at global placement, and runs 09 and 12 ended 29.8 um from a
       spare. The 1 GHz layout moves more cells after the islands are fixed.
     - moderate
     - The islands are placed for 27.8 um, keeping 2.2 um of the reach for later moves (72 islands in run 14, 65
       before).
     - make spare_report on the 1 GHz layout
   * - G5
     - A driver that sets LIFETIME to a time divided by the tick keeps an MPDU up to three ticks too long, and the
       longest lifetime differs by grade.
     - minor
     - The interface specification gives the rule with the three ticks taken off and the longest lifetime of each
       grade.
     - specification text; test=full and test=random (expiry)
   * - G6
     - ba_valid loads the block-ack stage's 192 entry flops and keeps about 22 ps at 1 GHz, though the plan said the
       ports had more in hand.
     - minor
     - The plan names it, and the block-ack stage stays at the west pins.
     - sign-off input timing at SS in func at 1 GHz
   * - G7
     - Nothing wrote the period into the clock-gate bench's runs, and the four-state reset check and the scan shift
       keep fixed periods.
     - minor
     - The 1 GHz configuration lists the clock-gate runs with +period_ns=1.0, and the plan says why the reset check
       and the scan shift keep their periods.
     - sign-off bench at 1 GHz; make xcheck and scan_shift
   * - G8
     - The floor plan check held utilization to 53.0 to 54.1%, which suits a derived outline. With the core kept, the
       1 GHz netlist reads 53.8%, and 1.8% of growth would fail CI on every landing.
     - minor
     - The check holds the core to the kept size and utilization within a point of 54% either way.
     - make check_floorplan in CI
   * - G9
     - The idle check wanted 1,000 ns with all gates closed. At 1 GHz a tick is 1,024 ns, and an expiry pass of more
       than about 24 cycles would fail the check with nothing wrong.
     - minor
     - The shortest closed window is 800 core cycles at either grade.
     - make idle_power_1ghz

Idle power recovery
-------------------

The plan's section on idle power recovery (release 2.1) came with three findings from a reader who had the
requirements, that section and the block as built (rows I1 to I3). Before the first placement with the register
table's gate, a reviewer with no part in the change worked cases through the RTL, the clock tree stage and the plan,
and found two serious and three minor faults (rows T1 to T5). The first placement then called for the second group,
the data buffer's read side, and a second reviewer with no part in it did the same for that gate before its layout
(rows D1 to D4). Run 17 is the placement that judged both.

.. list-table::
   :header-rows: 1
   :widths: 6 34 10 30 20

   * - Row
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - I1
     - A gate at a leaf of the always-on tree puts the table's registers a gate and two or three tree levels after a
       285 to 300 ps leaf, at about 390 to 430 ps at SS, past 350 ps and 80 ps of skew. Tap padding only delays the
       other groups, and the tree's buffers above the gate keep toggling.
     - serious
     - The table's gate stands at a tap of the spine with its own balanced tree, and the tap delays pad the other
       taps to the latest mean.
     - make clock_report_placed on run 17 (table 319.4 to 320.9 ps at SS; build e's data register file read pin at
       351.1 ps, 1.1 ps over on estimated wires; build f, with the pin's feed at the largest buffer, 311.8 to 346.2 ps
       for all of clk_core); make clock_report on run 18's routed block (table 305.5 to 309.5 ps, data read 303.8 to
       309.7 ps, all of clk_core 287.8 to 322.9 ps, skew 35.0 ps at SS) and sign-off setup and hold at both grades
       (run 18)
   * - I2
     - The table's registers alone (0.61 mW at 900 MHz, 0.68 mW at 1 GHz) give about 13.0% and 12.5%, since a
       saving comes off the workload too.
     - moderate
     - The table's whole tree stops with its gate. Above 11.5% at either grade the block-ack stage or the data
       buffer's read side gets a gate next.
     - make idle_power_placed on run 17 at both grades, with the breakdown by part; the table's gate alone left
       11.6%, so the data buffer's read side was gated; make idle_power on run 18's routed block: 9.5% and 9.3%
   * - I3
     - A registered enable passes only the second edge of a reset, so a one-cycle core reset leaves TID_MAP, LIFETIME
       and the agreement sizes as written, and it lets an access's writing edge through a cycle late.
     - moderate
     - The enable is the OR of the synchronised core reset and an access term from the register bridge, not
       registered, and no clk_reg signal reaches it unsynchronised.
     - the table gate's rules in the clock-gate checks; test=one_cycle_reset; make gate_bad (registered enable);
       test=regs and test=random
   * - T1
     - The clock-gate checks bind a probe to every clock-gating cell and know four regions, so every bench run that
       binds them stops at time 0 on the table's gate ("belongs to no region").
     - serious
     - The checks were extended in the same change: the table's rules, and a census of every gate.
     - sign-off coverage and mutants with the clock-gate benches at both grades; make gate_bad (a copy without the
       gate fails the census)
   * - T2
     - The idle, clock, trunk and gate-timing scripts stop on a fifth gate or leave it out, so the change could not
       be judged at placement.
     - serious
     - Each script lists the block's gates and takes the gated sub-branches as parts, groups and rows of their own.
     - make idle_power_placed, clock_report_placed and gate_timing_placed on run 17; make idle_power_bad
   * - T3
     - The start term of the table's enable opens the gate a cycle before any table register changes, and brings the
       bridge's start logic onto the enable path.
     - minor
     - No change. The term opens the gate in the cycle in which the synchronised request is seen, as the plan's rule
       for the enable asks, at the cost of one gated edge an access. The enable path meets its budget with it.
     - make gate_timing_placed on run 17 (the table's enable path); make gate_timing on run 18's sign-off
       parasitics (+368.1 ps at 1 GHz SS)
   * - T4
     - The plan's trunk and reset paragraphs still gave every gate an enable register beside it and ORed the reset
       into "all four" enables.
     - minor
     - The paragraphs describe the table's gate apart from the regional gates.
     - specification text
   * - T5
     - Spare flops of islands among the table's registers take the table's gated clock, so a change to the bridge or
       the drop counters there could not use them.
     - minor
     - No change. A spare flop takes the clock of the registers round it, as in the regions, because a change there
       most likely touches those registers; a change to the always-on logic takes a spare flop from a neighbouring
       island.
     - make spare_report on run 18's layout (every cell within 26.6 um of a spare of each kind)
   * - D1
     - The data read gate's enable was the block's worst setup path at the clock tree stage at 1 GHz (+20.2 ps): the
       read side's subtraction, and the five hold buffers that the binary read pointer carries to the register file,
       lay on it.
     - moderate
     - An entry counts as waiting while a registered copy of the synchronised Gray write pointer differs from the Gray
       read pointer. The plan gives the path a budget of 100 ps at placement.
     - make gate_timing_placed on run 17 (after the fix)
   * - D2
     - A host reset held for a long time keeps the read side in its confirm state with the flush's clearing flag
       high, and the gate open throughout.
     - minor
     - The clearing term ends at the confirm state, where the pointers are already zero.
     - the data read gate's rules in the clock-gate checks; make gate_bad
   * - D3
     - The saving was taken from all 242 core registers of the data buffer, of which 33 stay on the always-on clock,
       and left out the gate's own cost.
     - minor
     - The plan gives 209 registers and about 0.23 and 0.26 mW, and the placed breakdown judges.
     - make idle_power_placed on run 17
   * - D4
     - The plan's units table, trunk section and list of what stays always on left out the data read gate.
     - minor
     - Fixed in the plan.
     - specification text

Interface mends
---------------

Eight faults at the ports of release 2.1 were mended in the RTL (delimiter bit order, the rest of an MPDU cut by a
host reset, one release per block-ack in block-ack order, the flush exchange, lifetimes past 65,535 ticks, TID_MAP
writes against an MPDU on its way into its queue, and a short register reset). Before the layout, a reviewer with no
part in the mends worked cases through the changed RTL and the interface specification, with unit benches of its own
where a case needed timing, and found one serious fault (row M1). The other mends held in the cases tried: power-up
of the flush exchange from random states, the register port's settle wait against the core side's worst latency and
a core reset during it, the release store when full and with one queue twice, expiry round the 32,768-tick
boundaries with frees in the middle and remaps, TID_MAP writes on the edges of the map read, and host resets with
the other resets.

.. list-table::
   :header-rows: 1
   :widths: 6 34 10 30 20

   * - Row
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - M1
     - rst_host_n low for 3 host cycles, then rst_core_n low for 4 core cycles about 29 ns later. The host reset's
       flush has the write side in its confirm state and the read side in its release state when the core reset
       reaches the read side. The read side waits for the write side to leave confirm; the write side then opens
       host_tready while the core domain is still in reset, and the read side starts a new exchange that clears the
       beats taken. In a unit bench, 1,496 of 9,000 pairs with the core reset 20 to 60 ns after the host reset.
     - serious
     - The flush exchange absorbs a reset that meets it in its confirm or release state, and the read side opens
       first: the write side leaves its release state only once the read side's confirm bit is low.
     - make flush_bench and flush_bench_bad (the unit bench of the two-clock buffer fails on both earlier rules);
       test=reset_host (host-first and core-first reset pairs over the flush, within the close allowance)
