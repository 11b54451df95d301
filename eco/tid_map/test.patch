diff -u a/tb/README.rst b/tb/README.rst
--- a/tb/README.rst
+++ b/tb/README.rst
@@ -4,7 +4,8 @@
 The testbench ``knutsford_qm_tb`` drives every functional port of ``knutsford_qm`` and checks all that it sees
 against the transaction model in ``qm_reference.sv``, which is written from the Knutsford-QM interface document alone.
 The design is instantiated once as ``dut`` with its default parameters, and nothing inside it is read. The bench
-works at any even queue count from 8 to 16 and learns the count from the reset value of TID_MAP.
+works at any even queue count from 8 to 16 and learns the count from the reset value of TID_MAP. It follows release
+1.2 of the interface document, whose reset map gives every access category a queue.
 
 How it checks
 -------------
@@ -55,9 +56,11 @@
 ----
 
 Every run starts with a self-test of the model (the delimiter vectors of the interface document, hand-computed
-budgets and report words, and a corrupted response that must be caught), then resets all three domains, reads
-TID_MAP of the 16 pairs and programs six rate-table rows. The core-reset run reads TID_MAP again after each core
-reset.
+budgets and report words, the reset map table of the interface document, and a corrupted response that must be
+caught), then resets all three domains, reads TID_MAP of the 16 pairs and programs six rate-table rows. The queue
+count is the one count from 8 to 16 whose reset map matches all 16 values exactly. Values that fit no count fail the
+run, which then goes on with twice the number of mapped TIDs of interface 0, so that the later errors show what the
+wrong map does. The core-reset run reads TID_MAP again after each core reset.
 
 With fewer than 16 queues, each part of a run first maps the pairs that it uses. A pair is mapped onto the queue of
 an empty pair of its own interface that the part does not use, and only while the host port is idle and every MPDU
@@ -66,6 +69,12 @@
 random run a fifth of the MPDUs that draw an unmapped pair keep it and are dropped. After a core reset in traffic
 the map is back at its reset value, and MPDUs of the pairs that it leaves unmapped are dropped and counted.
 
+Apart from the new reset-map rounds of the core-reset run, no run needed a change for the reset map of release 1.2.
+Every run maps the pairs that it means to fill before it sends to them, so only the TID_MAP writes before the
+traffic differ. With 8 queues the workload now writes three pairs (TIDs 2, 3 and 5 of interface 1, onto the queues
+of TIDs 0, 1 and 4) where release 1.1 wrote four (TIDs 4 and 6 of interface 0 and 5 and 6 of interface 1). Its TIDs,
+lengths, triggers and block-acks are unchanged, and all 8 queues are busy as before.
+
 .. list-table::
    :header-rows: 1
 
@@ -85,7 +94,11 @@
      - the reset alone from quiet with queues loaded, then in mid-traffic (core: during a response; host: in the
        middle of a 1500-byte MPDU; register: during a write), each followed by a host MPDU, a trigger, a block-ack
        and a register read in the first cycle after it; the core run adds a three-cycle reset while the host writes
-       short MPDUs
+       short MPDUs, and then the reset-map rounds: six core resets, each followed by MPDUs of every TID on both
+       interfaces in the first host cycles after it and before any TID_MAP write, then the queue sizes, reports,
+       DROP_UNMAPPED and a response for every mapped pair, with TID_MAP writes issued during three of the resets; a
+       map written for release 1.1 on top of the reset map, then set in the order of the interface document; best
+       effort holding TIDs 0 and 3, with the order of its report words and of its queue choice
    * - ``+test=blockack``
      - partial acknowledgement and retry flags, the retry limit, a lost block-ack followed by a shorter response,
        acknowledgements outside the sent range, five malformed block-acks, a release of one queue while another
@@ -115,7 +128,7 @@
 
 Two directed cases of the design review are placed as follows. Links of two queues in one row are covered by the
 last part of the block-ack run, where MPDUs of two queues alternate in the cell buffer and one queue is released
-while the other is enqueued. A short core-only reset during a host write is the last part of the core-reset run,
+while the other is enqueued. A short core-only reset during a host write is the third part of the core-reset run,
 which then checks that only MPDUs sent after the reset appear, numbered from 0.
 
 Two TIDs of one AC are a part of the block-ack run. TID 0 and TID 3 of interface 0 (both BE) start at the same
@@ -137,6 +150,97 @@
 (DROP_UNMAPPED 2), the unmapped pair takes the freed queue and its MPDU is sent by the next trigger, and a queue
 number at or above the count leaves a pair unmapped (``CASE unmapped_drop_remap``).
 
+The reset-map rounds close the core-reset run and are made of six rounds and two cases. ``+test=reset_map`` runs
+them alone after the common start, which is quicker when one of them fails, but it is not one of the twelve runs of
+design.json. The first round starts from a software map (TIDs 2 and 3 of interface 0 and 5 and 7 of interface 1
+mapped by the bench), which the reset must undo. Each round loads the mapped pairs of the workload, sends one
+response, and resets the core. Once the host port has closed, one or two MPDUs for each of the 16 pairs wait at it,
+in an order drawn from the seed, and they are taken back to back as soon as it reopens (9 to 15 host cycles after
+the reset ends, in our runs at 8 and 16 queues). The round then checks:
+
+- TID_MAP of all 16 pairs, and of TID 4 on interface 0 in a read queued during the reset (0x12 with 8 queues);
+- DROP_UNMAPPED against the MPDUs of the pairs that the reset map leaves unmapped;
+- the last per-TID report of every pair, and QUEUE_BYTES of every queue;
+- one response for each mapped pair, in the order of the queue choice, that sends all its MPDUs from sequence
+  number 0, and its block-ack;
+- a trigger for every AC on both interfaces, each of which must then send padding alone, and a checkpoint.
+
+Rounds 0 and 4 reset the core for 40 and 50 ns, and round 1 for three core cycles. Rounds 2, 3 and 5 issue TID_MAP
+writes during an 80 ns reset, so that the first request is already waiting when the core leaves reset. The pairs
+that the writes name get their MPDUs only after the writes, because the document leaves a remap under traffic open.
+
+- Round 2, interface 0: before the reset TID 1 is unmapped and TID 2 holds its queue. The write that maps TID 2 onto
+  that queue must be refused, because the reset has given it back to TID 1. TID 2's MPDUs are then dropped.
+- Round 3, interface 1: TID 1 is unmapped and TID 2 is mapped onto its queue. Both writes must be taken, and TID
+  2's MPDUs are then queued and sent while TID 1's are dropped. Round 4 starts from this map.
+- Round 5, interface 0, is the example of the interface document. With 8 queues, TID 2 := 0x12 must be refused and
+  read 0 because TID 4 holds queue 2, TID 4 := 0x12 must be taken and change nothing, TID 4 := 0 must be taken
+  although TID 0 holds queue 0, and TID 2 := 0x12 must then be taken. Each write is read back before the next one.
+  TID 2's MPDUs are then queued and sent while TID 4's are dropped. With other counts the queue is the one that the
+  reset gives TID 4.
+
+With 16 queues every pair is mapped and the writes are ignored, which the rounds check as well. Each round prints a
+line such as ``CASE reset_map_round_2 ok``. On the release 1.1 RTL the core-reset run fails at the first TID_MAP
+read and on the reports of the wrongly mapped queues after its core resets, and then runs into its watchdog while it
+drains the queues ahead of the first round. Run alone, the rounds fail on the dropped MPDUs of TIDs 4 and 6, the
+queued ones of TIDs 2 and 3, the counters and the reports.
+
+Each of the two cases starts with a 40 ns core reset. The first is a driver written for release 1.1 with 8 queues,
+which sets its map on top of the reset map. It writes 0 to TIDs 0 to 3 of interface 1, then maps TIDs 4 to 7 of
+interface 0 onto queues 4 to 7, which on release 1.1 gives interface 0 all eight queues. On release 1.2 the writes
+of TIDs 6 and 7 are refused, because TIDs 4 and 6 of interface 1 still hold queues 6 and 7, and queue 2 is left to
+no pair. Each write is read back at once, and then all 16 entries must read as follows:
+
+.. list-table::
+   :header-rows: 1
+
+   * - Interface
+     - TID 0
+     - TID 1
+     - TID 2
+     - TID 3
+     - TID 4
+     - TID 5
+     - TID 6
+     - TID 7
+   * - 0
+     - 0x10
+     - 0x11
+     - 0
+     - 0
+     - 0x14
+     - 0x15
+     - 0x13
+     - 0
+   * - 1
+     - 0
+     - 0
+     - 0
+     - 0
+     - 0x16
+     - 0
+     - 0x17
+     - 0
+
+One or two MPDUs are then sent on every pair. Those of the nine unmapped pairs must be counted in DROP_UNMAPPED, and
+the other seven pairs are checked in the reports and QUEUE_BYTES and sent by one response each (``CASE
+legacy_map_writes``). The driver's map is then set in the order of the interface document. Every size is 0, every
+entry is written 0, TIDs 0 to 7 of interface 0 are mapped onto queues 0 to 7, and all 16 entries must read back
+exactly that map. MPDUs on every pair must then be queued on interface 0, with sequence numbers that go on from the
+first traffic (dropped MPDUs take none), and dropped on interface 1 (``CASE map_procedure``). With 16 queues every
+write is ignored, every entry reads its fixed value and nothing is dropped. Other counts are checked against the
+model alone.
+
+In the last case best effort holds TIDs 0 and 3 (``CASE two_tids_reset_map``). On each interface TID 1 is unmapped
+(its queue number written with bit 4 clear) and TID 3 is mapped onto the queue that TID 1 had, 4I + 1 with 8
+queues. Both entries are read back. With rpt_ready held low, an MPDU of TID 4 (700 bytes) is sent and its word waits
+at the port, and then two MPDUs of TID 3 (300 and 310 bytes) and one of TID 0 (500 bytes) enter. Once rpt_ready
+rises, the interface must report exactly TID 4, TID 0, TID 3 and a BSR word with ACI bitmap 0101, delta TID 1 and
+ACI high VI, because the changed TIDs go in ascending order. A BE trigger with room for both TIDs must send the two
+MPDUs of TID 3, the higher TID, from sequence number 0, and the next one the MPDU of TID 0. After each block-ack the
+released TID must end at size 0 and a BSR word must come last (delta TID 0, with ACI bitmap 0101 and then 0100). A
+VI trigger then empties TID 4.
+
 A trigger against a drop is the second-last part of the full run. X (1500 bytes) is the only MPDU of its queue and
 has been sent. The rest of the cell buffer is full, and twenty 17-byte MPDUs of another queue wait in the two-clock
 buffers for room. A block-ack without bits then drops X at RETRY_LIMIT 1, and a trigger for X's queue is taken 1 to
@@ -233,6 +337,32 @@
      - latency
      - first-word latency of the triggers that meet a release
 
+With 8 queues the workload run gave these figures on the release 1.1 RTL with its own bench and on the release 1.2
+RTL with this one. The traffic starts about 300 ns earlier in release 1.2, because one pair fewer is mapped first,
+so its random draws fall differently.
+
+.. list-table::
+   :header-rows: 1
+
+   * - Figure
+     - Release 1.1
+     - Release 1.2
+   * - ``host_busy_percent``
+     - 100
+     - 98
+   * - ``egress_busy_percent``
+     - 65
+     - 64
+   * - ``trigger_latency_loaded_cycles``
+     - 8
+     - 8
+   * - ``egress_bubbles``, ``ingress_stalls``
+     - 0, 0
+     - 0, 0
+   * - responses, MPDUs sent
+     - 91, 159
+     - 95, 142
+
 The buffer surely has room when the cells of every MPDU taken so far and not surely freed, of every malformed MPDU
 still in transfer, and of the MPDU being sent fit in 512 cells. Bubbles and stalls with room also fail the run,
 because the interface document rules them out.
@@ -264,10 +394,11 @@
 - The cells of an MPDU cut by a host reset count as used for 600 core cycles, as those of a malformed MPDU do.
 - A wrong ``host_tkeep`` is tested on the last beat only. AGREEMENT clamps bits 10:0. Bits that a register does
   not list read 0.
-- TID_MAP follows the interface document. Its reset value does not give the queue bits of an unmapped pair, so the
-  bench takes them from the first read. The bench never unmaps a pair with a queue number that another pair holds,
-  because the document does not say whether that write is refused, and it maps a pair only onto a queue of its own
-  interface, because the document does not say how a trigger treats a queue mapped across interfaces.
+- TID_MAP follows the interface document. An unmapped pair reads 0 after a core reset, all 32 bits, as the document
+  gives it. A write with bit 4 clear is taken whenever the pair holds no byte, even when it names a queue that another
+  pair holds, because the document tests the named queue only for a write that maps the pair. The bench maps a pair
+  only onto a queue of its own interface, because the document does not say how a trigger treats a queue mapped
+  across interfaces.
 - The bench changes LIFETIME and RETRY_LIMIT only while no queued MPDU is near the new limit (none within a tick of
   expiring, none with a raised retry count), sends a block-ack for a queue only after a response from that queue
   has ended, and pairs each RATE_LOW write with a RATE_HIGH write of the same row. A retry count that is already
diff -u a/tb/knutsford_qm_tb.sv b/tb/knutsford_qm_tb.sv
--- a/tb/knutsford_qm_tb.sv
+++ b/tb/knutsford_qm_tb.sv
@@ -410,6 +410,7 @@
   real report_ns[16][$];              // per-TID words of each queue as first presented
   int report_units[16][$];
   int report_words = 0;
+  bit [31:0] report_log[$];           // every word as taken
   int rpt_ready_percent = 100;
   int update_divider = 0;
   bit raw_read_ok = 1'b0;
@@ -669,6 +670,7 @@
 
   function automatic void take_report(bit [31:0] word);
     report_words++;
+    report_log.push_back(word);
     if (model.verbose) $display("BENCH %0.1f report 0x%08x", now_ns(), word);
     if (word[31:30] == 2'b00 && word == last_tid_word[8 * int'(word[29]) + int'(word[28:26])])
       bench_fail($sformatf("per-TID report 0x%08x repeats the last one sent", word));
@@ -1459,8 +1461,22 @@
     for (int p = 0; p < 16; p++) reg_request(REG_READ_RAW, ADDR_TID_MAP + 4 * p, 32'h0, values[p], ok);
     if (model.queue_count == 0) begin
       model.queue_count = model.count_from_map(values);
-      if (model.queue_count == 0) bench_fail("TID_MAP after reset fits no queue count of 8 to 16");
-      else $display("NOTE TID_MAP after reset gives %0d queues", model.queue_count);
+      if (model.queue_count == 0) begin
+        int mapped;
+        string listing;
+        mapped = 0;
+        listing = "";
+        for (int p = 0; p < 16; p++) begin
+          if (p < 8 && values[p][4]) mapped++;
+          listing = {listing, $sformatf(" %02x", values[p])};
+        end
+        bench_fail($sformatf("TID_MAP after reset fits no queue count of 8 to 16 (pairs 0 to 15:%s)", listing));
+
+        // The run goes on with twice the mapped TIDs of interface 0, so that later errors show what the map does
+        model.queue_count = mapped >= 4 && mapped <= 8 ? 2 * mapped : 16;
+      end else begin
+        $display("NOTE TID_MAP after reset gives %0d queues", model.queue_count);
+      end
       model.reset_map();
     end
     for (int p = 0; p < 16; p++) model.tid_map_read(p, values[p]);
@@ -3259,6 +3275,474 @@
     end
   endtask
 
+  // RESET MAP
+  // The pair whose queue a round's writes move to TID 2: TID 1 for kind 2, TID 4 for kind 3
+  function automatic int round_freed(int kind, int iface);
+    return 8 * iface + (kind == 3 ? 4 : 1);
+  endfunction
+
+  // A pair's TID_MAP after a round's writes: kind 1 is refused by the reset map, and kinds 2 and 3 move a queue
+  // to TID 2 on the round's interface. With 16 queues writes are ignored.
+  function automatic bit round_mapped(int p, int kind, int iface);
+    if (model.queue_count == 16) return 1'b1;
+    if (kind >= 2 && p == 8 * iface + 2) return 1'b1;
+    if (kind >= 2 && p == round_freed(kind, iface)) return 1'b0;
+    return reset_map_value(p, model.queue_count) >= 5'h10;
+  endfunction
+
+  bit map_writes_busy = 1'b0;
+
+  // The example of the interface document, queued during the reset: TID 2 onto the queue of TID 4 is refused, TID
+  // 4 onto its own queue is taken, and once TID 4 is unmapped TID 2 takes its queue. Each write is read back.
+  task automatic first_cycle_map_writes(int moved, int freed, string label);
+    int queue;
+    int steps[4][3];
+    queue = int'(reset_map_value(freed, model.queue_count)) & 'hF;
+    steps = '{'{moved, 'h10 | queue, 0}, '{freed, 'h10 | queue, 'h10 | queue}, '{freed, 0, 0},
+              '{moved, 'h10 | queue, 'h10 | queue}};
+    foreach (steps[i]) begin
+      bit [31:0] value;
+      bit [31:0] expected;
+      reg_write_checked(ADDR_TID_MAP + 4 * steps[i][0], 32'(steps[i][1]));
+      reg_read_checked(ADDR_TID_MAP + 4 * steps[i][0], value);
+      expected = model.queue_count == 16 ? 32'h10 | 32'(steps[i][0]) : 32'(steps[i][2]);
+      if (value != expected)
+        bench_fail($sformatf("%s: TID_MAP of pair %0d reads 0x%08x after writing 0x%02x, expected 0x%08x", label,
+                             steps[i][0], value, steps[i][1], expected));
+    end
+    map_writes_busy = 1'b0;
+  endtask
+
+  // One response for each mapped pair that was sent MPDUs, in the order of the queue choice, which must send them
+  // all from the given sequence number, then a block-ack; then a trigger for every AC must find nothing
+  task automatic send_each_pair(int sent[16], int first_seq[16], int first_iface, string label);
+    for (int side = 0; side < 2; side++) begin
+      int i;
+      int order[8];
+      i = side == 0 ? first_iface : 1 - first_iface;
+      tid_order(3, order);
+      foreach (order[t]) begin
+        int p;
+        int expected[$];
+        p = 8 * i + order[t];
+        if (!model.pair_mapped(p) || sent[p] == 0) continue;
+        expected.delete();
+        for (int k = 0; k < sent[p]; k++) expected.push_back(first_seq[p] + k);
+        run_trigger(trigger_for(queue_subframe_bytes(p) + 64, i, ac_of_tid(order[t])));
+        if (model.last_queue != p)
+          bench_fail($sformatf("%s: trigger for pair %0d served pair %0d", label, p, model.last_queue));
+        expect_sent(expected, $sformatf("%s, pair %0d", label, p));
+        core_cycles(20);
+        run_ba(p, 100);
+        wait_queue_settled(p, label);
+      end
+
+      // nothing is left for any AC
+      for (int ac = 0; ac < 4; ac++) begin
+        run_trigger(trigger_for(600, i, ac));
+        if (model.last_sent_seq.size() != 0)
+          bench_fail($sformatf("%s: interface %0d still sent %0d MPDUs", label, i, model.last_sent_seq.size()));
+      end
+    end
+  endtask
+
+  // One core reset. MPDUs of every TID of both interfaces wait at the closed host port and are taken in the
+  // first host cycles after the reset, before any TID_MAP write. Kinds 1 to 3 add TID_MAP writes issued during
+  // the reset, so that the first one waits for the core to leave reset, and the pairs that they name get their
+  // MPDUs after the writes.
+  task automatic reset_map_round(int round, real duration_ns, int kind);
+    string label;
+    int iface;
+    int moved;
+    int freed;
+    int held[$];
+    int tids[8];
+    int sent[16];
+    int first_seq[16];
+    int unmapped_sent;
+    int first_beat;
+    int pairs[$];
+    bit [31:0] value;
+    bit [31:0] expected_value;
+    label = $sformatf("reset map round %0d", round);
+    pairs = traffic_pairs();
+
+    // the example of the interface document is on interface 0
+    iface = kind == 3 ? 0 : round % 2;
+    moved = 8 * iface + 2;
+    freed = round_freed(kind, iface);
+    if (kind == 1) held = {moved};
+    if (kind >= 2) held = {moved, freed};
+    for (int p = 0; p < 16; p++) sent[p] = 0;
+    for (int p = 0; p < 16; p++) first_seq[p] = 0;
+    unmapped_sent = 0;
+    first_beat = -1;
+
+    // Before the refused write, TID 2 holds the queue of TID 1, so the reset must also return the queue's holder
+    if (kind == 1 && model.queue_count < 16) begin
+      reg_write_checked(ADDR_TID_MAP + 4 * freed, 32'(reset_map_value(freed, model.queue_count)) & 32'hF);
+      reg_write_checked(ADDR_TID_MAP + 4 * moved, 32'(reset_map_value(freed, model.queue_count)));
+      reg_check(ADDR_TID_MAP + 4 * freed);
+      reg_check(ADDR_TID_MAP + 4 * moved);
+      send_mpdu(moved / 8, moved % 8, 120);
+    end
+
+    // queued and partly sent MPDUs for the reset to clear
+    foreach (pairs[j]) if (model.pair_mapped(pairs[j])) send_mpdu(pairs[j] / 8, pairs[j] % 8, 300 + 10 * j + round);
+    wait_host_idle();
+    core_cycles(ENQUEUE_SETTLE_CYCLES + 100);
+    run_trigger(trigger_for(1500, iface, 3));
+
+    for (int t = 0; t < 8; t++) tids[t] = t;
+    for (int t = 7; t > 0; t--) begin
+      int other;
+      int swap;
+      other = rng.range(0, t);
+      swap = tids[t];
+      tids[t] = tids[other];
+      tids[other] = swap;
+    end
+    case_begin();
+
+    fork
+      core_reset_pulse(duration_ns);
+
+      // traffic and register accesses queued once the host port is closed and the model is reset
+      begin
+        for (int i = 0; i < 40 && host_tready !== 1'b0; i++) @(negedge clk_host);
+        while (core_reset_pending_model) @(posedge clk_core);
+        for (int side = 0; side < 2; side++) begin
+          int i;
+          i = side == 0 ? iface : 1 - iface;
+          foreach (tids[t]) begin
+            int p;
+            p = 8 * i + tids[t];
+            if (listed(held, p)) continue;
+            for (int k = 0; k <= (tids[t] + round) % 2; k++) begin
+              send_mpdu(i, tids[t], 40 + 37 * ((5 * p + 3 * round + k) % 23));
+              sent[p]++;
+              if (!round_mapped(p, kind, iface)) unmapped_sent++;
+            end
+          end
+        end
+        if (kind == 1) begin
+          fork
+            reg_write_checked(ADDR_TID_MAP + 4 * moved, 32'h10 | 32'(reset_map_value(freed, model.queue_count)));
+          join_none
+        end
+        if (kind == 2) begin
+          fork
+            begin
+              reg_write_checked(ADDR_TID_MAP + 4 * freed, 32'(reset_map_value(freed, model.queue_count)) & 32'hF);
+              reg_write_checked(ADDR_TID_MAP + 4 * moved, 32'h10 | 32'(reset_map_value(freed, model.queue_count)));
+            end
+          join_none
+        end
+        if (kind == 3) begin
+          map_writes_busy = 1'b1;
+          fork
+            first_cycle_map_writes(moved, freed, label);
+          join_none
+        end
+        if (kind != 0) begin
+          for (int i = 0; i < 20 && !(reg_req && reg_write); i++) @(negedge clk_reg);
+          if (rst_core_n) bench_fail($sformatf("%s: bench fault, the TID_MAP write began after the core reset", label));
+        end
+
+        // Reads queued here follow the first write. With 8 queues TID 4 of interface 0 reads 0x12.
+        reg_read_checked(ADDR_TID_MAP + 4 * 4, value);
+        if (model.queue_count == 8 && value != 32'h12)
+          bench_fail($sformatf("%s: TID_MAP of TID 4 on interface 0 reads 0x%08x, expected 0x12", label, value));
+        reg_check(ADDR_TID_MAP + 4 * moved);
+        reg_check(ADDR_TID_MAP + 4 * freed);
+      end
+
+      begin
+        while (rst_core_n) @(negedge clk_host);
+        for (int i = 0; i < 2000 && first_beat < 0; i++) begin
+          @(negedge clk_host);
+          if (rst_core_n && rst_host_n && host_tvalid && host_tready)
+            first_beat = int'(host_cycle - host_wipe_release_cycle);
+        end
+      end
+    join
+    while (map_writes_busy) @(posedge clk_reg);
+    read_map_after_reset();
+    if (first_beat < 0) bench_fail($sformatf("%s: no host beat taken after the reset", label));
+    else $display("NOTE %s: first beat taken %0d host cycles after the core reset ended", label, first_beat);
+
+    // the pairs that the writes named, after them
+    foreach (held[j]) begin
+      int p;
+      p = held[j];
+      for (int k = 0; k < 2; k++) begin
+        send_mpdu(p / 8, p % 8, 90 + 10 * k);
+        sent[p]++;
+        if (!round_mapped(p, kind, iface)) unmapped_sent++;
+      end
+    end
+    wait_host_idle();
+    core_cycles(ENQUEUE_SETTLE_CYCLES + 100);
+    model.update(now_ns());
+    for (int p = 0; p < 16; p++)
+      if (model.pair_mapped(p) != round_mapped(p, kind, iface))
+        bench_fail($sformatf("%s: bench fault, pair %0d is %0s in the model", label, p,
+                             model.pair_mapped(p) ? "mapped" : "unmapped"));
+
+    // the refused write leaves TID 2 unmapped, and the taken ones give it the queue of TID 1 or TID 4
+    if (kind != 0) begin
+      expected_value = model.queue_count == 16 ? 32'h10 | 32'(moved) : (kind == 1 ? 32'h0 :
+                       32'(reset_map_value(freed, model.queue_count)));
+      reg_read_checked(ADDR_TID_MAP + 4 * moved, value);
+      if (value != expected_value)
+        bench_fail($sformatf("%s: TID_MAP of pair %0d reads 0x%08x after the write, expected 0x%08x", label, moved,
+                             value, expected_value));
+    end
+
+    // queued and reported, unmapped ones dropped and counted
+    reg_read_checked(ADDR_DROP_UNMAPPED, value);
+    if (value != unmapped_sent)
+      bench_fail($sformatf("%s: DROP_UNMAPPED reads %0d, expected %0d", label, value, unmapped_sent));
+    for (int p = 0; p < 16; p++) check_queue(p, label);
+    for (int q = 0; q < 16; q++) reg_check(ADDR_QUEUE_BYTES + 4 * q);
+
+    // sent from sequence number 0, one pair at a time in the order of the queue choice
+    send_each_pair(sent, first_seq, iface, label);
+    checkpoint(label);
+    case_end($sformatf("reset_map_round_%0d", round));
+  endtask
+
+  // One MPDU or two on every pair, then DROP_UNMAPPED, the last report of every pair and QUEUE_BYTES
+  task automatic load_every_pair(int salt, string label, output int sent[16]);
+    int dropped;
+    bit [31:0] value;
+    dropped = 0;
+    for (int p = 0; p < 16; p++) begin
+      sent[p] = 1 + (p + salt) % 2;
+      for (int k = 0; k < sent[p]; k++) send_mpdu(p / 8, p % 8, 60 + 29 * ((7 * p + 3 * k + salt) % 31));
+      if (!model.pair_mapped(p)) dropped += sent[p];
+    end
+    wait_host_idle();
+    core_cycles(ENQUEUE_SETTLE_CYCLES + 100);
+    model.update(now_ns());
+    reg_read_checked(ADDR_DROP_UNMAPPED, value);
+    if (value != dropped) bench_fail($sformatf("%s: DROP_UNMAPPED reads %0d, expected %0d", label, value, dropped));
+    for (int p = 0; p < 16; p++) check_queue(p, label);
+    for (int q = 0; q < 16; q++) reg_check(ADDR_QUEUE_BYTES + 4 * q);
+  endtask
+
+  // A driver written for release 1.1 with 8 queues sets its map on top of the reset map: TIDs 0 to 3 of
+  // interface 1 unmapped, then TIDs 4 to 7 of interface 0 mapped onto queues 4 to 7. On release 1.2 the last two
+  // writes are refused, because TIDs 4 and 6 of interface 1 keep queues 6 and 7. The order of the interface
+  // document then sets the map that the driver wanted.
+  task automatic legacy_driver_map();
+    string label;
+    int sent[16];
+    int first_seq[16];
+    bit [31:0] value;
+    bit [31:0] expected;
+    bit [4:0] legacy_map[16];
+    label = "legacy driver";
+    legacy_map = '{5'h10, 5'h11, 5'h00, 5'h00, 5'h14, 5'h15, 5'h13, 5'h00,
+                   5'h00, 5'h00, 5'h00, 5'h00, 5'h16, 5'h00, 5'h17, 5'h00};
+    core_reset_pulse(40.0);
+    read_map_after_reset();
+    case_begin();
+
+    // each write read back at once, then the whole map; other counts than 8 and 16 follow the model alone
+    for (int step = 0; step < 8; step++) begin
+      int p;
+      p = step < 4 ? 8 + step : step;
+      reg_write_checked(ADDR_TID_MAP + 4 * p, step < 4 ? 32'h0 : 32'h10 | 32'(step));
+      reg_read_checked(ADDR_TID_MAP + 4 * p, value);
+      expected = model.queue_count == 16 ? 32'h10 | 32'(p) : (model.queue_count == 8 ? 32'(legacy_map[p]) : value);
+      if (value != expected)
+        bench_fail($sformatf("%s: TID_MAP of pair %0d reads 0x%08x after its write, expected 0x%08x", label, p, value,
+                             expected));
+    end
+    for (int p = 0; p < 16; p++) begin
+      reg_read_checked(ADDR_TID_MAP + 4 * p, value);
+      expected = model.queue_count == 16 ? 32'h10 | 32'(p) : (model.queue_count == 8 ? 32'(legacy_map[p]) : value);
+      if (value != expected)
+        bench_fail($sformatf("%s: TID_MAP of pair %0d reads 0x%08x, expected 0x%08x", label, p, value, expected));
+    end
+
+    load_every_pair(0, label, sent);
+    for (int p = 0; p < 16; p++) first_seq[p] = 0;
+    send_each_pair(sent, first_seq, 0, label);
+
+    // dropped MPDUs use no sequence number
+    for (int p = 0; p < 16; p++) first_seq[p] = model.pair_mapped(p) ? sent[p] : 0;
+    case_end("legacy_map_writes");
+
+    // every size 0, every entry written 0, the wanted map written and read back
+    case_begin();
+    model.update(now_ns());
+    for (int p = 0; p < 16; p++)
+      if (last_tid_word[p][7:0] != 0)
+        bench_fail($sformatf("%s: pair %0d reports size %0d before the map is set", label, p, last_tid_word[p][7:0]));
+    for (int p = 0; p < 16; p++) reg_write_checked(ADDR_TID_MAP + 4 * p, 32'h0);
+    for (int t = 0; t < 8; t++) reg_write_checked(ADDR_TID_MAP + 4 * t, 32'h10 | 32'(t));
+    for (int p = 0; p < 16; p++) begin
+      reg_read_checked(ADDR_TID_MAP + 4 * p, value);
+      expected = model.queue_count == 16 || p < 8 ? 32'h10 | 32'(p) : 32'h0;
+      if (value != expected)
+        bench_fail($sformatf("%s: TID_MAP of pair %0d reads 0x%08x after the map is set, expected 0x%08x", label, p,
+                             value, expected));
+    end
+    load_every_pair(1, label, sent);
+    send_each_pair(sent, first_seq, 0, label);
+    checkpoint(label);
+    case_end("map_procedure");
+  endtask
+
+  // The words of an interface taken since a mark must be exactly these
+  function automatic void expect_reports(int iface, int mark, bit [31:0] expected[$], string label);
+    bit [31:0] seen[$];
+    bit same;
+    for (int i = mark; i < report_log.size(); i++) if (report_log[i][29] == iface[0]) seen.push_back(report_log[i]);
+    same = seen.size() == expected.size();
+    foreach (expected[i]) if (same && seen[i] != expected[i]) same = 1'b0;
+    if (!same) bench_fail($sformatf("%s: interface %0d reported %p, expected %p", label, iface, seen, expected));
+  endfunction
+
+  function automatic void check_bsr_fields(bit [31:0] word, int bitmap, int delta, int high, string label);
+    if (word[31:30] != 2'b01 || word[3:0] != 4'(bitmap) || word[5:4] != 2'(delta) || word[7:6] != 2'(high))
+      bench_fail($sformatf("%s: BSR 0x%08x, expected ACI bitmap 0x%0x, delta TID %0d and ACI high %0d", label, word,
+                           bitmap, delta, high));
+  endfunction
+
+  // A release of one TID: its words end at size 0, no other TID of the interface reports, and a BSR comes last
+  task automatic check_release_reports(int iface, int mark, int tid, int tid_bytes[8], int bitmap, int delta, int high,
+                                       string label);
+    bit [31:0] seen[$];
+    core_cycles(100);
+    for (int i = mark; i < report_log.size(); i++) if (report_log[i][29] == iface[0]) seen.push_back(report_log[i]);
+    foreach (seen[i])
+      if (seen[i][31:30] == 2'b00 && int'(seen[i][28:26]) != tid)
+        bench_fail($sformatf("%s: release of TID %0d reported 0x%08x", label, tid, seen[i]));
+    if (last_tid_word[8 * iface + tid] != tid_report(iface, tid, 0))
+      bench_fail($sformatf("%s: last report of TID %0d is 0x%08x after its release", label, tid,
+                           last_tid_word[8 * iface + tid]));
+    if (seen.size() == 0 || seen[seen.size() - 1] != bsr_report(iface, tid_bytes))
+      bench_fail($sformatf("%s: release of TID %0d reported %p, expected to end with 0x%08x", label, tid, seen,
+                           bsr_report(iface, tid_bytes)));
+    check_bsr_fields(last_bsr_word[iface], bitmap, delta, high, label);
+  endtask
+
+  // Best effort holds TIDs 0 and 3 of one interface. The word of TID 4 waits at the port while TID 3 and then
+  // TID 0 are enqueued, so the words behind it must come in ascending TID order with the BSR last. A BE trigger
+  // must then walk TID 3, the higher TID, and the next one TID 0.
+  task automatic two_tids_reports(int iface, string label);
+    int p0;
+    int p3;
+    int p4;
+    int mark;
+    int tid_bytes[8];
+    p0 = 8 * iface;
+    p3 = p0 + 3;
+    p4 = p0 + 4;
+    core_cycles(100);
+    if (rpt_valid) bench_fail($sformatf("%s: bench fault, a report word waits before the case", label));
+    rpt_ready_percent = 0;
+    mark = report_log.size();
+    send_mpdu(iface, 4, 700);
+    for (int i = 0; i < 2000 && !rpt_presented; i++) @(posedge clk_core);
+    if (!rpt_presented || rpt_word != tid_report(iface, 4, 700))
+      bench_fail($sformatf("%s: first word 0x%08x, expected 0x%08x", label, rpt_word, tid_report(iface, 4, 700)));
+    send_mpdu(iface, 3, 300);
+    send_mpdu(iface, 3, 310);
+    send_mpdu(iface, 0, 500);
+    wait_host_idle();
+    core_cycles(ENQUEUE_SETTLE_CYCLES + 100);
+    rpt_ready_percent = 100;
+    core_cycles(100);
+    tid_bytes = '{500, 0, 0, 610, 700, 0, 0, 0};
+    expect_reports(iface, mark, {tid_report(iface, 4, 700), tid_report(iface, 0, 500), tid_report(iface, 3, 610),
+                                 bsr_report(iface, tid_bytes)}, label);
+    check_bsr_fields(last_bsr_word[iface], 'b0101, 1, 2, label);
+    check_queue(p0, label);
+    check_queue(p3, label);
+    check_queue(p4, label);
+
+    // a budget for both TIDs, but one queue per response
+    run_trigger(trigger_for(queue_subframe_bytes(p3) + queue_subframe_bytes(p0) + 64, iface, 0));
+    if (model.last_queue != p3)
+      bench_fail($sformatf("%s: the BE trigger walked pair %0d, expected pair %0d", label, model.last_queue, p3));
+    expect_sent({0, 1}, label);
+    core_cycles(20);
+    mark = report_log.size();
+    run_ba(p3, 100);
+    wait_queue_settled(p3, label);
+    tid_bytes = '{500, 0, 0, 0, 700, 0, 0, 0};
+    check_release_reports(iface, mark, 3, tid_bytes, 'b0101, 0, 2, label);
+
+    run_trigger(trigger_for(queue_subframe_bytes(p0) + 64, iface, 0));
+    if (model.last_queue != p0)
+      bench_fail($sformatf("%s: the second BE trigger walked pair %0d, expected pair %0d", label, model.last_queue,
+                           p0));
+    expect_sent({0}, label);
+    core_cycles(20);
+    mark = report_log.size();
+    run_ba(p0, 100);
+    wait_queue_settled(p0, label);
+    tid_bytes = '{0, 0, 0, 0, 700, 0, 0, 0};
+    check_release_reports(iface, mark, 0, tid_bytes, 'b0100, 0, 2, label);
+
+    run_trigger(trigger_for(queue_subframe_bytes(p4) + 64, iface, 2));
+    if (model.last_queue != p4)
+      bench_fail($sformatf("%s: the VI trigger walked pair %0d, expected pair %0d", label, model.last_queue, p4));
+    expect_sent({0}, label);
+    core_cycles(20);
+    mark = report_log.size();
+    run_ba(p4, 100);
+    wait_queue_settled(p4, label);
+    tid_bytes = '{0, 0, 0, 0, 0, 0, 0, 0};
+    check_release_reports(iface, mark, 4, tid_bytes, 'b0000, 0, 0, label);
+  endtask
+
+  // TID 1 unmapped and TID 3 mapped onto its queue on both interfaces, before any traffic after a core reset
+  task automatic two_tids_after_reset();
+    string label;
+    bit [31:0] value;
+    label = "two TIDs after a reset";
+    core_reset_pulse(40.0);
+    read_map_after_reset();
+    case_begin();
+    for (int iface = 1; iface >= 0; iface--) begin
+      int queue;
+      int p1;
+      int p3;
+      queue = model.queue_count / 2 * iface + 1;
+      p1 = 8 * iface + 1;
+      p3 = 8 * iface + 3;
+      reg_write_checked(ADDR_TID_MAP + 4 * p1, 32'(queue));
+      reg_write_checked(ADDR_TID_MAP + 4 * p3, 32'h10 | 32'(queue));
+      reg_read_checked(ADDR_TID_MAP + 4 * p1, value);
+      if (value != (model.queue_count == 16 ? 32'h10 | 32'(p1) : 32'(queue)))
+        bench_fail($sformatf("%s: TID_MAP of pair %0d reads 0x%08x", label, p1, value));
+      reg_read_checked(ADDR_TID_MAP + 4 * p3, value);
+      if (value != (model.queue_count == 16 ? 32'h10 | 32'(p3) : 32'h10 | 32'(queue)))
+        bench_fail($sformatf("%s: TID_MAP of pair %0d reads 0x%08x", label, p3, value));
+    end
+    for (int iface = 1; iface >= 0; iface--) two_tids_reports(iface, label);
+    checkpoint(label);
+    case_end("two_tids_reset_map");
+  endtask
+
+  task automatic test_reset_map();
+    // a software map that the first reset must undo
+    use_pairs({2, 3, 8 + 5, 8 + 7});
+    reset_map_round(0, 40.0, 0);
+    reset_map_round(1, 3.0 * core_period_ns, 0);
+    reset_map_round(2, 80.0, 1);
+    reset_map_round(3, 80.0, 2);
+    reset_map_round(4, 50.0, 0);
+    reset_map_round(5, 80.0, 3);
+    legacy_driver_map();
+    two_tids_after_reset();
+  endtask
+
   // TEST RUNNERS
   bit tests_started = 1'b0;
   bit tests_done = 1'b0;
@@ -3266,7 +3750,7 @@
   function automatic bit known_test(string name);
     return name == "workload" || name == "latency" || name == "idle" || name == "reset_core" || name == "reset_host" ||
            name == "reset_reg" || name == "blockack" || name == "agreement" || name == "short" || name == "full" ||
-           name == "regs" || name == "random";
+           name == "regs" || name == "random" || name == "reset_map";
   endfunction
 
   initial begin : unknown_test
@@ -3305,6 +3789,10 @@
     while (!tests_started) @(posedge clk_core);
     if (test_name == "reset_core" || test_name == "reset_host" || test_name == "reset_reg") begin
       test_reset(test_name == "reset_core" ? 0 : (test_name == "reset_host" ? 1 : 2));
+
+      // The reset-map rounds are part of the core-reset run because sign-off takes twelve runs at most.
+      // +test=reset_map still runs them alone.
+      if (test_name == "reset_core") test_reset_map();
       tests_done = 1'b1;
     end
   end
@@ -3357,6 +3845,14 @@
     end
   end
 
+  initial begin : run_reset_map
+    while (!tests_started) @(posedge clk_core);
+    if (test_name == "reset_map") begin
+      test_reset_map();
+      tests_done = 1'b1;
+    end
+  end
+
   // WATCHDOG
   initial begin : watchdog
     #1;
@@ -3401,6 +3897,8 @@
       "agreement": run_limit_ns = 400000.0;
       "full": run_limit_ns = 350000.0;
       "random": run_limit_ns = 250000.0;
+      "reset_core": run_limit_ns = 400000.0;
+      "reset_map": run_limit_ns = 300000.0;
       default: run_limit_ns = 100000.0;
     endcase
     initial_reset();
diff -u a/tb/qm_reference.sv b/tb/qm_reference.sv
--- a/tb/qm_reference.sv
+++ b/tb/qm_reference.sv
@@ -66,6 +66,24 @@
     return 4 + ((length + 3) & ~3);
   endfunction
 
+  // TIDs in the order in which the reset map gives them a queue
+  localparam int RESET_MAP_ORDER[8] = '{0, 1, 4, 6, 5, 7, 3, 2};
+
+  // TID_MAP of a pair after a core reset with 2N queues. The first N TIDs of the order are mapped and take
+  // the interface's N queues in increasing TID order, and the others read 0.
+  function automatic bit [4:0] reset_map_value(int pair, int queue_count);
+    int half;
+    int rank;
+    bit chosen[8];
+    half = queue_count / 2;
+    for (int t = 0; t < 8; t++) chosen[t] = 1'b0;
+    for (int i = 0; i < half && i < 8; i++) chosen[RESET_MAP_ORDER[i]] = 1'b1;
+    if (!chosen[pair % 8]) return 5'h00;
+    rank = 0;
+    for (int t = 0; t < pair % 8; t++) if (chosen[t]) rank++;
+    return 5'h10 | 5'(half * (pair / 8) + rank);
+  endfunction
+
   // TID order for the queue choice: preferred AC, then VO, VI, BE, BK; higher TID first
   function automatic void tid_order(int preferred_ac, output int order[8]);
     int ac_sequence[4];
@@ -389,7 +407,6 @@
     int next_release_id;
     int queue_count;                  // 0 until read from TID_MAP after the first reset
     bit [4:0] tid_map[16];
-    bit tid_map_known[16];
     bit queue_walked[16];
     real queue_idle_since[16];
     real last_update_ns;
@@ -509,29 +526,20 @@
     endfunction
 
     // TID MAP
-    // With 2N queues, TIDs below N of interface I map to queue N x I + TID after a core reset. The queue
-    // bits of an unmapped pair are not given for the reset value, so the first read supplies them.
+    // Until the queue count is known, every pair is taken as mapped one to one
     function void reset_map();
-      int half;
-      half = queue_count / 2;
-      for (int p = 0; p < 16; p++) begin
-        tid_map[p] = queue_count == 0 ? 5'h10 | 5'(p) : (p % 8 < half ? 5'h10 | 5'(half * (p / 8) + p % 8) : 5'h00);
-        tid_map_known[p] = queue_count == 0 || p % 8 < half;
-      end
+      for (int p = 0; p < 16; p++) tid_map[p] = queue_count == 0 ? 5'h10 | 5'(p) : reset_map_value(p, queue_count);
     endfunction
 
     // The queue count from the 16 values read after the first reset; 0 where they fit no count
     function int count_from_map(bit [31:0] values[16]);
-      int half;
-      half = 0;
-      while (half < 8 && values[half][4]) half++;
-      if (half < 4) return 0;
-      for (int p = 0; p < 16; p++) begin
-        if (values[p][31:5] != 0) return 0;
-        if (p % 8 < half && values[p][4:0] != (5'h10 | 5'(half * (p / 8) + p % 8))) return 0;
-        if (p % 8 >= half && values[p][4]) return 0;
+      for (int count = 8; count <= 16; count += 2) begin
+        bit fits;
+        fits = 1'b1;
+        for (int p = 0; p < 16; p++) if (values[p] != 32'(reset_map_value(p, count))) fits = 1'b0;
+        if (fits) return count;
       end
-      return 2 * half;
+      return 0;
     endfunction
 
     function bit pair_mapped(int p);
@@ -548,19 +556,13 @@
       return -1;
     endfunction
 
-    // A TID_MAP read: checked where the model knows the value, learnt where it does not
     function void tid_map_read(int p, bit [31:0] value);
-      if (!tid_map_known[p]) begin
-        if (value[31:4] != 0)
-          fail($sformatf("TID_MAP of pair %0d reads 0x%08x, expected an unmapped value", p, value));
-        tid_map[p] = {1'b0, value[3:0]};
-        tid_map_known[p] = 1;
-      end else if (value != 32'(tid_map[p])) begin
+      if (value != 32'(tid_map[p]))
         fail($sformatf("TID_MAP of pair %0d reads 0x%08x, expected 0x%08x", p, value, 32'(tid_map[p])));
-      end
     endfunction
 
-    // A write is taken only while the pair holds no byte and no other pair holds the queue that it names
+    // A write is taken only while the pair holds no byte and, if it sets bit 4, while no other pair holds the
+    // queue that it names. An unmapping write may name any queue.
     function void tid_map_written(int p, bit [31:0] data, real now);
       int bytes_low, bytes_high, count_low_out, count_high_out;
       int target;
@@ -574,14 +576,11 @@
       if (bytes_low != bytes_high) fail($sformatf("bench fault: TID_MAP of pair %0d written while its size is open", p));
       target = int'(data[3:0]);
       holder = queue_pair(target);
-      if (!data[4] && holder >= 0 && holder != p)
-        fail($sformatf("bench fault: TID_MAP of pair %0d unmapped with the queue of pair %0d named", p, holder));
-      if (bytes_high > 0 || (holder >= 0 && holder != p)) begin
+      if (bytes_high > 0 || (data[4] && holder >= 0 && holder != p)) begin
         if (verbose) $display("MODEL %0.1f TID_MAP of pair %0d: write 0x%02x refused", now, p, data[4:0]);
         return;
       end
       tid_map[p] = {data[4] && target < queue_count, data[3:0]};
-      tid_map_known[p] = 1;
       mark_valid[p] = 0;
       if (verbose) $display("MODEL %0.1f TID_MAP of pair %0d: 0x%02x", now, p, tid_map[p]);
     endfunction
@@ -1396,10 +1395,7 @@
       if (a >= ADDR_LIFETIME && a < ADDR_LIFETIME + 16) return 32'(lifetime[(a - ADDR_LIFETIME) / 4]);
       if (a == ADDR_RETRY_LIMIT) return 32'(retry_limit);
       if (a >= ADDR_AGREEMENT && a < ADDR_AGREEMENT + 64) return 32'(agreement[(a - ADDR_AGREEMENT) / 4]);
-      if (a >= ADDR_TID_MAP && a < ADDR_TID_MAP + 64) begin
-        known = tid_map_known[(a - ADDR_TID_MAP) / 4];
-        return 32'(tid_map[(a - ADDR_TID_MAP) / 4]);
-      end
+      if (a >= ADDR_TID_MAP && a < ADDR_TID_MAP + 64) return 32'(tid_map[(a - ADDR_TID_MAP) / 4]);
       if (is_rate(a)) begin
         int row;
         row = (a - ADDR_RATE) / 8;
@@ -1521,6 +1517,42 @@
       end
     end
 
+    // The reset map against the table of the interface document (offset of each TID's queue from N x I,
+    // -1 for unmapped), and the queue count found from it. The release 1.1 map at 8 queues and a map with
+    // one pair moved must fit no count.
+    begin
+      int table_offsets[5][8];
+      bit [31:0] values[16];
+      table_offsets = '{'{0, 1, -1, -1, 2, -1, 3, -1}, '{0, 1, -1, -1, 2, 3, 4, -1}, '{0, 1, -1, -1, 2, 3, 4, 5},
+                        '{0, 1, -1, 2, 3, 4, 5, 6}, '{0, 1, 2, 3, 4, 5, 6, 7}};
+      for (int row = 0; row < 5; row++) begin
+        int count;
+        count = 8 + 2 * row;
+        for (int p = 0; p < 16; p++) begin
+          values[p] = table_offsets[row][p % 8] < 0 ? 32'h0 :
+                      32'h10 | 32'(count / 2 * (p / 8) + table_offsets[row][p % 8]);
+          if (32'(reset_map_value(p, count)) != values[p]) begin
+            failures++;
+            $display("SELFTEST reset map with %0d queues, pair %0d: 0x%02x", count, p, reset_map_value(p, count));
+          end
+        end
+        probe = new("selftest", period_ns);
+        if (probe.count_from_map(values) != count) begin
+          failures++;
+          $display("SELFTEST reset map with %0d queues gives a count of %0d", count, probe.count_from_map(values));
+        end
+        if (count == 8) begin
+          values[5] = 32'h12;
+          if (probe.count_from_map(values) != 0) begin failures++; $display("SELFTEST moved pair gives a count"); end
+          for (int p = 0; p < 16; p++) values[p] = p % 8 < 4 ? 32'h10 | 32'(4 * (p / 8) + p % 8) : 32'h0;
+          if (probe.count_from_map(values) != 0) begin
+            failures++;
+            $display("SELFTEST release 1.1 map gives a count");
+          end
+        end
+      end
+    end
+
     // The response check must see a good response as good and a bad CRC as bad
     probe = new("selftest", period_ns);
     probe.quiet = 1;
