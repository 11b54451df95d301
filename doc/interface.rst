Knutsford-QM interface
======================

Knutsford-QM takes MPDUs from host DMA on an AXI4-Stream port, keeps them in per-TID queues, and answers each trigger
from the RX MAC with an A-MPDU of exactly the allotted length on the egress port. Block-ack results release what the
peer received, and the reporter publishes queue sizes. This document gives what is seen at the ports and registers,
fully enough to build a testbench from. The plan (Knutsford-QM plan) gives the structure behind it.
It describes releases 1.2 and 2.0, which differ from releases 1.0 and 1.1 only in the reset value of TID_MAP.
Release 2.0 comes in two speed grades, with clk_core at 900 MHz or 1 GHz, and the grades differ only in the length of
a time-base tick (Lifetime).

Byte order is little-endian everywhere: byte 0 of a 64-bit word is bits 7:0 and is the first byte on the air.

Ports
-----

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Use
   * - clk_core
     - in
     - 1
     -
     - core clock, 900 MHz, or 1 GHz in the faster grade
   * - clk_host
     - in
     - 1
     -
     - host stream clock, 500 MHz, asynchronous to clk_core
   * - clk_reg
     - in
     - 1
     -
     - register clock, 100 MHz, always on, asynchronous to both
   * - rst_core_n, rst_host_n, rst_reg_n
     - in
     - 1
     - asynchronous
     - active-low reset of each domain
   * - host_tvalid, host_tready
     - in, out
     - 1
     - clk_host
     - host stream handshake
   * - host_tdata
     - in
     - 64
     - clk_host
     - MPDU bytes
   * - host_tkeep
     - in
     - 8
     - clk_host
     - byte enables
   * - host_tlast
     - in
     - 1
     - clk_host
     - last beat of an MPDU
   * - host_tuser
     - in
     - 18
     - clk_host
     - MPDU length, TID and interface, read on the first beat
   * - trig_valid, trig_ready
     - in, out
     - 1
     - clk_core
     - trigger handshake
   * - trig_data
     - in
     - 64
     - clk_core
     - trigger word
   * - ba_valid, ba_ready
     - in, out
     - 1
     - clk_core
     - block-ack handshake
   * - ba_data
     - in
     - 64
     - clk_core
     - block-ack header or bitmap beat
   * - ba_last
     - in
     - 1
     - clk_core
     - last beat of a block-ack
   * - amp_valid
     - out
     - 1
     - clk_core
     - A-MPDU word valid (no ready)
   * - amp_data
     - out
     - 64
     - clk_core
     - A-MPDU bytes
   * - amp_keep
     - out
     - 8
     - clk_core
     - byte enables, all ones except on the last word
   * - amp_last
     - out
     - 1
     - clk_core
     - last word of a response
   * - amp_user
     - out
     - 2
     - clk_core
     - bit 0 subframe start, bit 1 retry
   * - rpt_valid, rpt_ready
     - out, in
     - 1
     - clk_core
     - report handshake
   * - rpt_data
     - out
     - 32
     - clk_core
     - report word
   * - reg_req, reg_ack
     - in, out
     - 1
     - clk_reg
     - register request and acknowledge
   * - reg_write
     - in
     - 1
     - clk_reg
     - 1 for a write
   * - reg_addr
     - in
     - 16
     - clk_reg
     - byte address, bits 1:0 ignored
   * - reg_wdata, reg_rdata
     - in, out
     - 32
     - clk_reg
     - register data
   * - scan_clk, scan_mode, scan_en
     - in
     - 1
     -
     - scan clock, test mode (static), shift enable
   * - scan_in, scan_out
     - in, out
     - 16
     - scan_clk
     - scan chains

In functional mode scan_mode and scan_en are low. The valid/ready ports follow the AXI4-Stream rule: a transfer takes
place on a rising edge where both are high, and valid with its data must be held until then.

Host stream
-----------

An MPDU is a packet of beats ending with host_tlast. host_tuser is read on the first beat only:

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 13:0
     - MPDU length in bytes, FCS included (1 to 11454)
   * - 16:14
     - TID
   * - 17
     - station interface (0 or 1)

Every beat but the last carries eight bytes (host_tkeep = 0xFF). The last beat carries the remaining one to eight
bytes from byte 0 up. A good MPDU has exactly ceil(length / 8) beats and a matching host_tkeep on its last beat.

The block accepts one beat per host cycle for MPDUs of 17 bytes and more, whatever their mix. Back-to-back MPDUs of 1
to 16 bytes (one or two beats) may hold host_tready low for up to 4 host cycles each, because the block needs at least
two core cycles of queue work per MPDU. Apart from that, host_tready is low only in these cases:

- a domain behind the port (host or core) is in reset or the two-clock buffers are being flushed;
- the data buffer (64 beats) or the descriptor buffer (32 entries) is full, which happens only when the cell buffer
  has no room for the MPDU at the head of the descriptor buffer;
- the block is completing a short MPDU (see below).

An MPDU is dropped, counted in DROP_MALFORMED, and leaves no trace in the queues when its length is 0 or over 11454,
when host_tlast comes before or after the beat that the length gives, or when host_tkeep is wrong (not 0xFF on a beat
before the last, or not the length's byte count on the last). A short MPDU is
padded inside the block to its stated beat count, with host_tready low for the missing beats; beats after the stated
count are accepted and discarded up to host_tlast. A malformed MPDU is counted when the core side takes the descriptor
entry that the host side writes for it: at its first beat for a length of 0 or over 11454, and otherwise at the beat
that the length gives as the last, which for a short MPDU is its last padding beat (padding beats are written after
host_tlast, one per host cycle while the two-clock buffers have room). Entries are taken in MPDU order, and the count
follows that beat within 600 core cycles when the cell buffer has room. An MPDU of an interface and TID that has no
queue (only with fewer than 16 queues, see TID_MAP) is dropped and counted in DROP_UNMAPPED.

An MPDU enters its queue after its last byte is in the cell buffer, within 600 core cycles of its last beat when the
cell buffer has room. It gets the next sequence number of its interface
and TID at that moment (a 12-bit counter for each of the 16 pairs, starting at 0 after a core reset). Dropped MPDUs use
no sequence number.

Trigger
-------

A trigger is one 64-bit word. The block accepts it when trig_ready is high, which is whenever no response is being
sent and no core reset is in progress. trig_ready falls at the edge that accepts a trigger and rises again within 8
core cycles after the response's last word (within 40 cycles of acceptance for a budget of 0).

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 11:0
     - UL length (the L-SIG length of the trigger-based PPDU)
   * - 13:12
     - GI and LTF type: 0 = 1x LTF and 1.6 us GI, 1 = 2x LTF and 1.6 us GI, 2 = 4x LTF and 3.2 us GI, 3 = reserved (as 2)
   * - 16:14
     - number of LTF symbols: 0..4 stand for 1, 2, 4, 6, 8; 5..7 are taken as 8
   * - 24:17
     - RU allocation (bit 0 is B0, the 80 MHz segment; bits 7:1 the RU index)
   * - 28:25
     - MCS (0 to 13)
   * - 30:29
     - number of spatial streams less one
   * - 32:31
     - preferred AC (0 BE, 1 BK, 2 VI, 3 VO)
   * - 33
     - station interface
   * - 63:34
     - reserved, ignored

Budget
~~~~~~

The block turns the trigger into a PSDU length in bytes, the budget, with integer arithmetic in units of 0.8 us:

1. TXTIME = 5 x floor((UL length + 5) / 3) + 25.
2. Data time D = TXTIME - 50 - N_LTF x T_LTF, where T_LTF is 6, 10 or 20 for LTF types 0, 1 and 2, and N_LTF is the
   number of LTF symbols. D below 0 is taken as 0.
3. N_SYM = floor(D / T_SYM), where T_SYM is 18 for types 0 and 1 and 20 for type 2.
4. The RU size index comes from the RU index (bits 7:1 of the RU allocation): 0..36 give 0 (26-tone), 37..52 give 1
   (52), 53..60 give 2 (106), 61..64 give 3 (242), 65..66 give 4 (484), 67 gives 5 (996), 68 gives 6 (2x996), and 69
   and up give 7.
5. N_DBPS is field NSS-1 (bits 16 x n + 15 : 16 x n, n = streams less one) of rate-table row {RU size index, MCS}.
6. Budget = floor((N_SYM x N_DBPS - 16) / 8), or 0 where N_SYM x N_DBPS is below 16.

The 50 units are the HE trigger-based preamble before the HE-LTF (L-STF, L-LTF, L-SIG, RL-SIG, HE-SIG-A and HE-STF,
40 us). Packet extension and the LDPC extra symbol are not counted. The rate table is written by software; its reset
contents are undefined.

Queue choice
~~~~~~~~~~~~

Only queues of the trigger's interface are candidates. The block takes the preferred AC if one of its TIDs has a
non-empty queue, else the first non-empty AC in the order VO, VI, BE, BK. Within an AC the higher TID goes first (AC
to TID: BE 0 and 3, BK 1 and 2, VI 4 and 5, VO 6 and 7). A response carries MPDUs of one queue only. With no
non-empty queue, or a budget too small for the first MPDU, the response is padding alone.

A-MPDU egress
-------------

A response is exactly budget bytes long, sent as ceil(budget / 8) words on consecutive core cycles with amp_valid high;
amp_last marks the last word, whose amp_keep has (budget mod 8) low bits set (all eight where that is 0). A budget of
0 gives no words. The first word leaves at most 11 core cycles after the edge that accepted the trigger, counting that
edge as 0, when nothing else is in progress (amp_valid is first high after edge 11 at the latest).

The response is a sequence of 4-byte-aligned pieces:

- MPDU subframes: a delimiter, the MPDU, and zero bytes up to a multiple of 4;
- zero-length delimiters (length 0, EOF 0), sent where the next MPDU is not ready yet while at least 8 bytes remain;
  a run of them is at most 64 + 3 x n words long, n being the number of MPDUs in the queue when the trigger was
  accepted, because the walk takes up to three cycles to skip an MPDU that is acknowledged but not yet released;
- at the end, EOF padding delimiters (length 0, EOF 1) while 4 or more bytes remain, then 0 to 3 zero bytes.

The MPDU delimiter, bits as sent (B0 first; B0 is bit 0 of the first byte):

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - B0
     - EOF (0 in MPDU subframes and zero-length delimiters, 1 in EOF padding)
   * - B1
     - reserved, 0
   * - B3:B2
     - MPDU length bits 13:12 (B2 is bit 12)
   * - B15:B4
     - MPDU length bits 11:0 (B4 is bit 0)
   * - B23:B16
     - CRC-8
   * - B31:B24
     - signature 0x4E

The CRC-8 has the generator x^8 + x^2 + x + 1. The register starts at all ones, B0 to B15 are shifted in, in that
order, and the register is complemented. Its most significant bit goes to B16. The test vectors at the end give some
delimiters as bytes.

Admission. The block admits an MPDU subframe only if it fits whole in what remains of the budget (4 + length rounded up
to 4 bytes), and only if its sequence number lies below window start + agreement size (see Block-ack). The first MPDU
that does not fit ends the MPDU part: the rest of the response is EOF padding. An MPDU that was fetched but not sent
stays queued. MPDUs are sent in queue order; an MPDU that is acknowledged but not yet released is skipped. An MPDU
appended while a response of its queue is running may or may not be part of it. Bytes after the budget in the last
word, and the pad bytes after an MPDU, are zero.

amp_user bit 0 is high on the word that holds the first byte of an MPDU subframe's delimiter. bit 1 is high on that
word when the MPDU is a retransmission: its sequence number is at or before the queue's furthest-sent mark (the
furthest MPDU that any earlier response of this queue sent). Both are low on other words.

Block-ack
---------

A block-ack is a header beat and 1 to 16 bitmap beats; ba_last is high on the last beat.

.. list-table::
   :header-rows: 1

   * - Bits of the header
     - Field
   * - 11:0
     - starting sequence number (SSN)
   * - 14:12
     - TID
   * - 15
     - station interface
   * - 20:16
     - number of bitmap beats (1 to 16)
   * - 63:21
     - reserved, ignored

Bit i of bitmap beat k acknowledges sequence number (SSN + 64 k + i) mod 4096. A block-ack whose beat count does not
match its header (ba_last early or late, or a count of 0 or over 16) is ignored whole and counted in BA_MALFORMED.

The window of an interface and TID starts at the sequence number of its queue's head MPDU (window start) and covers
agreement size numbers (AGREEMENT registers). An acknowledgement counts only for an MPDU that is in the queue and was
sent (its sequence number between window start and the furthest-sent mark); others are ignored. After a good block-ack
the release frees every acknowledged MPDU up to the furthest-sent mark as it stood when the block-ack's last beat was
taken, and raises the retry count of every MPDU up to that point that is not acknowledged. MPDUs sent after the
block-ack are not touched by its release. An MPDU whose retry count reaches RETRY_LIMIT is dropped and counted in DROP_RETRY. MPDUs
after the mark are left alone.

Beats are accepted on consecutive cycles while ba_ready is high. ba_ready is low during a core reset, and for at most
14 cycles after the last beat of a good block-ack while the block writes up to four window rows. With 16 releases
waiting to start, the block begins work on no new block-ack until 2 cycles after one of them starts. It takes up to
three beats of a block-ack ahead of that work, so ba_ready can fall between the beats of any block-ack while 16
releases wait, and of one that starts within 14 cycles of a good block-ack's last beat. An acknowledgement that
arrives while a response of the same queue is being sent may not stop an MPDU that the response has already fetched,
which is then sent again flagged as a retry.

Retry counts saturate at 15. An MPDU is dropped when its retry count, once raised, is at or above RETRY_LIMIT (0
means no limit). Every good block-ack for a queue that has sent MPDUs starts a release of its own, even with no bit
set, so that the retry counts of the sent MPDUs rise. Releases are served one at a time, in the order in which their
block-acks' last beats were taken. A release waits while its queue is walked by a response or has expired MPDUs
dropped, and later releases of other queues can start meanwhile; one that is running when its queue comes free runs
to its end first. Releases of one queue always run in their own order. A release ends within 400 + 32 x (n + m) core
cycles of its block-ack's last beat, n being the number of MPDUs up to its mark and m the number up to the marks of
the releases already pending when it was taken, plus the time its queue, or the queue of a release ahead of it, is
walked by responses or has expired MPDUs dropped meanwhile, and the rest of any later release that runs first (at most
400 + 32 x that release's n, plus the time that release's queue is walked). The furthest-sent mark is cleared when
the head moves past it or the queue empties.

Lifetime
--------

An MPDU expires once more than LIFETIME[AC] time-base ticks have passed since it entered its queue (one tick is 1024
core cycles; 0 means no limit; the register's value at the time of the check applies). An expired MPDU is dropped from
the head of its queue whatever its state, and counted in DROP_EXPIRED. It is never dropped early. The block looks for
expired MPDUs in every queue at every tick, with or without triggers. It takes the queues in turn, drops every expired
MPDU at the head of one before it goes on to the next, and drops one MPDU at a time, in at most 9 core cycles when
nothing else needs the queue lists; responses, releases and arriving MPDUs that need them in the same cycle go first.
An expired MPDU is dropped within two ticks of expiring, plus 9 core cycles for each other MPDU dropped for expiry
meanwhile and the cycles that responses, releases and arriving MPDUs take first, when its queue is not being walked by
a response or a release at the time. For example, the last of 480 MPDUs that expire together can wait 479 x 9 =
4,311 core cycles (4.2 ticks) beyond the two ticks.

A tick follows the core clock, so it is 1.138 us at 900 MHz and 1.024 us at 1 GHz, and the block itself does not
know its grade. An MPDU enters part way through a tick and is dropped up to two ticks after it expires, plus the drop
time of other MPDUs above, so it can stay up to LIFETIME + 3 ticks and that drop time. A driver that must drop MPDUs
within a time T therefore sets LIFETIME to T divided by the tick of the part's grade, rounded down, less 3: 10 ms
gives 8,786 at 900 MHz and 9,762 at 1 GHz. Where many MPDUs can expire together, it also subtracts the ticks that
their drops take. The longest lifetime that the 16-bit field holds is 74.6 ms at 900 MHz and 67.1 ms at 1 GHz.

Reports
-------

The reporter sends a per-TID word whenever that word differs from the last one sent for the same interface and TID,
and a BSR word whenever it differs from the last BSR word sent for the same interface. Within an interface, the BSR
word is presented only once every changed TID's word has been sent; the order of the per-TID words, and between
interfaces, is free. A size may change again while a word waits for rpt_ready. The word stays stable until taken,
and a later word then carries the new value. After a core reset every size is 0 and counts as already sent.

Sizes count every byte of every MPDU in the queue: unsent, sent and waiting for acknowledgement, and waiting for retry.

.. list-table:: Per-TID word (QoS Control queue size)
   :header-rows: 1

   * - Bits
     - Field
   * - 31:30
     - 0
   * - 29
     - station interface
   * - 28:26
     - TID
   * - 25:8
     - 0
   * - 7:0
     - queue size in units of 256 bytes, rounded up; 254 for more than 64768 bytes

.. list-table:: BSR word (HE BSR control information)
   :header-rows: 1

   * - Bits
     - Field
   * - 31:30
     - 1
   * - 29
     - station interface
   * - 28:26
     - 0
   * - 25:18
     - queue size all
   * - 17:10
     - queue size high
   * - 9:8
     - scaling factor
   * - 7:6
     - ACI high
   * - 5:4
     - delta TID
   * - 3:0
     - ACI bitmap (bit n for ACI n: 0 BE, 1 BK, 2 VI, 3 VO)

The ACI bitmap has a bit for each AC with a non-empty TID. Delta TID is the number of non-empty TIDs less the number of
bits set, except that with all eight TIDs non-empty the bitmap is 0 and delta TID is 3. ACI high is the highest AC with
data in the order VO, VI, BE, BK (0 when none). The scaling factor is the smallest SF of 0 to 3 with unit 16, 256,
2048 or 32768 bytes for which the total size in units, rounded up, is at most 254; sizes are taken in that unit, rounded
up and capped at 254. Queue size all is the total of the interface, queue size high that of ACI high.

Register port
-------------

A transfer is a four-phase handshake on clk_reg. The master raises reg_req with reg_write, reg_addr and reg_wdata
stable; the block raises reg_ack when the access is done (for a read, reg_rdata is valid while reg_ack is high); the
master drops reg_req; the block drops reg_ack. A register reset reaches the port at the third rising edge of clk_reg
after rst_reg_n falls, and reg_ack is low from that edge until the reset ends. Before that edge an access is
acknowledged only while its reg_req is high, so an access whose reg_req falls at the reset, as the master's does, ends
without acknowledge. An acknowledge that rose before the fall stays high until the block sees reg_req low. After a
register reset, and after an access ended without acknowledge, no access starts for 8 clk_reg cycles, so that the core
side's late answer to the old access is never taken for a new one. An access that meets a core reset waits and
completes after it, so a write issued during a core reset takes effect after the reset. An access that the core side
has already carried out when the reset takes effect, but whose reg_ack has not yet risen, is not repeated: it is
acknowledged after the reset, a write's value is lost to the reset, and a read
returns the value from before it. Either outcome can therefore follow an access issued in the last few register
cycles before a core reset, and a driver that resets the core writes its registers again afterwards. Every register is held in the core domain. Writes to read-only registers and undefined addresses do nothing,
and bits that the table does not list read 0. Undefined addresses read 0 and ignore writes.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Bits
   * - 0x0000
     - ID
     - RO
     - 0x4B510001
     - design identifier
   * - 0x0004
     - CONTROL
     - RW
     - 0
     - bits 3:0 hold the payload, assembler, queue and reporter clock gates open
   * - 0x0008
     - STATUS
     - RO
     -
     - bits 9:0 free cells, bit 16 response in progress
   * - 0x0010 + 4 x AC
     - LIFETIME[AC]
     - RW
     - 0
     - bits 15:0 lifetime in ticks, 0 for none
   * - 0x0020
     - RETRY_LIMIT
     - RW
     - 7
     - bits 3:0, 0 for none
   * - 0x0040 + 4 x (8 x interface + TID)
     - AGREEMENT
     - RW
     - 64
     - bits 10:0 agreement size; values are clamped to 64..1024
   * - 0x0080 + 4 x (8 x interface + TID)
     - TID_MAP
     - RW
     - see below
     - bit 4 mapped, bits 3:0 queue; fixed one to one with 16 queues
   * - 0x0100
     - DROP_MALFORMED
     - RO, clear on read
     - 0
     - count, saturating at 0xFFFF
   * - 0x0104
     - DROP_UNMAPPED
     - RO, clear on read
     - 0
     - count of otherwise good MPDUs
   * - 0x0108
     - DROP_EXPIRED
     - RO, clear on read
     - 0
     - count
   * - 0x010C
     - DROP_RETRY
     - RO, clear on read
     - 0
     - count
   * - 0x0110
     - BA_MALFORMED
     - RO, clear on read
     - 0
     - count
   * - 0x0200 + 4 x queue
     - QUEUE_BYTES
     - RO
     - 0
     - bits 15:0 bytes queued, bits 25:16 MPDUs queued
   * - 0x0400 + 8 x row
     - RATE_LOW
     - RW
     - undefined
     - bits 31:0 of rate-table row; a write is held until the matching RATE_HIGH write
   * - 0x0404 + 8 x row
     - RATE_HIGH
     - RW
     - undefined
     - bits 63:32; a write stores the whole row with the held low half

There is one held low half for the whole table. A RATE_HIGH write stores the row that it addresses with the held low
half, whichever row that half was written for, and two RATE_HIGH writes in a row store the same low half. A core reset
clears the held half to 0. A read of either half reads the stored row. Every counter saturates at 0xFFFF, and an
event in the cycle of a clearing read counts 1. AGREEMENT takes bits 10:0 of the written value, clamped to 64..1024,
and ignores the rest.

TID_MAP is fixed with 16 queues (queue = 8 x interface + TID), and writes to it are ignored. With fewer queues
(QUEUE_COUNT = 2N), every list still holds the MPDUs of one interface and TID alone:

- After a core reset the first N TIDs of the list 0, 1, 4, 6, 5, 7, 3, 2 are mapped on each interface, and the
  rest are unmapped and read 0. The mapped TIDs of interface I take queues N x I to N x I + N - 1 in increasing TID
  order. The reset value of TID_MAP therefore tells software, and the testbench, the queue count (see the table
  below).
- A write is taken only while the pair has no byte queued (its TID size in the reports is 0) and no MPDU past its
  second map read (below), and, if it maps the pair (bit 4 set), only if no other pair maps to the queue that it
  names. A write that fails any of these tests is ignored, and a read returns the old value.
- Any pair may map to any queue below QUEUE_COUNT. A queue is walked for the triggers of the interface of the pair
  that holds it, whatever its number.
- A write with bit 4 clear, or with a queue number at or above QUEUE_COUNT, leaves the pair unmapped, and the
  register then reads bit 4 clear with bits 3:0 as written. Such a write is taken whatever queue bits 3:0 name, since
  only a write that maps the pair is tested against the other pairs. Unmapping a pair frees its queue for another
  pair.
- The map is read twice for an MPDU, first when the core takes its first beat, and again one core cycle after the
  core has taken its last beat and claimed the MPDU for a queue. An MPDU whose pair is unmapped at
  either read is dropped and counted in DROP_UNMAPPED. It uses no sequence number. Otherwise it is appended to the
  queue that the second read names.
- From the second read until the MPDU counts in the pair's size, every write of the pair is refused, so an MPDU is
  never appended to a queue that its pair no longer maps to. A write taken before the second read moves the MPDU
  with the pair, or drops it if the write unmaps the pair.
- Software remaps a pair only after it has stopped the pair's host traffic and the pair's size has fallen to 0, and
  reads TID_MAP back, because a write can still meet the last MPDU that the host sent.

Windows, window starts, agreement sizes, sequence counters and the report sizes stay per interface and TID, so a
remap changes none of them. QUEUE_BYTES of a queue at or above QUEUE_COUNT reads 0.

The reset map gives every access category a queue from the first cycle after a core reset, so that a driver can send
before it writes TID_MAP. TIDs 0 and 1 are the user priorities of best effort and background, and 4 and 6 are those
that the usual DSCP to user priority mapping (RFC 8325, section 4) gives to most video and voice traffic. Further
queues go first to 5 (signalling) and 7 (network control), whose access categories are the least tolerant of delay,
then to 3 (low-latency data). No DSCP class is mapped to 2 there, so it is last.

.. list-table:: TID_MAP after a core reset, queue of each TID on interface I (blank: unmapped)
   :header-rows: 1

   * - QUEUE_COUNT
     - TID 0
     - TID 1
     - TID 2
     - TID 3
     - TID 4
     - TID 5
     - TID 6
     - TID 7
   * - 8
     - 4I
     - 4I + 1
     -
     -
     - 4I + 2
     -
     - 4I + 3
     -
   * - 10
     - 5I
     - 5I + 1
     -
     -
     - 5I + 2
     - 5I + 3
     - 5I + 4
     -
   * - 12
     - 6I
     - 6I + 1
     -
     -
     - 6I + 2
     - 6I + 3
     - 6I + 4
     - 6I + 5
   * - 14
     - 7I
     - 7I + 1
     -
     - 7I + 2
     - 7I + 3
     - 7I + 4
     - 7I + 5
     - 7I + 6
   * - 16
     - 8I
     - 8I + 1
     - 8I + 2
     - 8I + 3
     - 8I + 4
     - 8I + 5
     - 8I + 6
     - 8I + 7

Software that sets a map of its own must not assume the reset map, since a write that names a queue which the reset
map gives another pair is refused. A map is therefore set in this order, which gives the same result in every
release: stop the host traffic of the pairs and wait until their sizes are 0, write 0 to every TID_MAP entry, write
the wanted map, and read every entry back. Writing a map on top of the reset map does not carry over between releases.
For example, with 8 queues, mapping TID 2 of interface 0 to queue 2 is taken on release 1.1 and refused on release
1.2, where TID 4 holds queue 2.

Releases 1.0 and 1.1 reset TID_MAP differently, and drivers will meet both. There, TIDs 0 to N - 1 of interface I
map to queue N x I + TID and TIDs N to 7 are unmapped, so with 8 queues TIDs 4 to 7 (video and voice) have no queue
until software maps them, and their MPDUs are dropped and counted in DROP_UNMAPPED. With 16 queues all three releases
have the same fixed map. ID reads the same in all three. Before its first TID_MAP write after a core reset, a driver
tells release 1.2 with fewer than 16 queues by TID 2 being unmapped while TID 4 is mapped (0x00 and 0x12 for
interface 0 with 8 queues); the earlier releases map TID 2 whenever they map TID 4. Everything else in this document
holds for all three.

Resets
------

Each reset is asynchronous at its pin, synchronised inside, and acts synchronously on its domain. Each is held low for
at least one cycle of its own clock (clk_core for rst_core_n, clk_host for rst_host_n, clk_reg for rst_reg_n), with
the setup and hold time of its synchroniser's first flop beyond that; a shorter pulse may act on some edges and not
on others. While any reset is low, and until the two-clock buffers have been flushed, every port behind it is closed:
host_tready low for a host or core reset, trig_ready and ba_ready low for a core reset, reg_ack low for a register
reset.

.. list-table::
   :header-rows: 1

   * - Reset alone
     - What it does
   * - rst_core_n
     - Empties every queue and the cell buffer, clears windows, marks and sequence counters, returns every register to
       its reset value (they are held in the core domain; the rate table keeps its contents), ends any response at once
       (amp_valid falls and the response is cut short), drops a report word not yet taken, and flushes both two-clock
       buffers. An MPDU being received is dropped: the host side discards its remaining beats up to host_tlast once the
       flush is over.
   * - rst_host_n
     - Flushes both two-clock buffers. An MPDU being received is dropped; MPDUs already in queues stay.
   * - rst_reg_n
     - Ends an access in progress without acknowledge; a write whose acknowledge was not yet seen may or may not have
       taken effect. Registers keep their values. Queues, responses and reports go on.

A host reset keeps every MPDU whose last beat was accepted before it acts inside, even one still in the two-clock
buffers. A reset acts a few cycles after its pin falls, and the port takes beats until then (it closes within the times
below), so an MPDU whose first beat is taken between a reset's assertion and the port's reopening after it counts as cut
by that reset, unless a host reset keeps it as above, even when host_tready stays high through all its beats. An MPDU
cut by a host or core reset is dropped without being counted. Its remaining beats, if the host sends them after the
ports reopen, are accepted and discarded up to host_tlast. Note that the block takes every beat up to host_tlast as part
of the cut MPDU, so a host that abandons it and starts a new MPDU will have that one discarded instead. A core reset
loses every MPDU that is not yet in its queue. A register read issued during a core reset returns reset values.

With all three resets low together for at least two host cycles, as at power-up, the host side forgets any MPDU in
progress, and the next beat accepted is the first beat of an MPDU.

Ports close within 4 cycles of their own clock after their own reset is asserted, and within 12 host cycles of a core
reset. They reopen within 400 cycles of their own clock after the last reset ends, and the first transfer after that
is served normally.

Test vectors
------------

CRC-8 of delimiters (bytes 0 to 3 in the order sent):

.. list-table::
   :header-rows: 1

   * - Delimiter
     - Bytes
   * - length 0, EOF 0
     - 0x00 0x00 0x14 0x4E
   * - length 0, EOF 1
     - 0x01 0x00 0x79 0x4E
   * - length 100, EOF 0
     - 0x40 0x06 0xA4 0x4E
   * - length 1500, EOF 0
     - 0xC0 0x5D 0x1C 0x4E
   * - length 4096, EOF 0
     - 0x04 0x00 0x61 0x4E
   * - length 11454, EOF 0
     - 0xE8 0xCB 0xC4 0x4E
