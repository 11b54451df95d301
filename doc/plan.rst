Knutsford-QM plan
=================

Knutsford-QM is the uplink queue manager and buffer-status reporter of the Wi-Fi 7 client chip. Host DMA writes MPDUs
into a 32 KB cell buffer. Sixteen queues, one per station interface and TID, hold them as linked lists. A trigger from
the RX MAC makes the block assemble an A-MPDU of exactly the allotted length for the TX MAC, block-ack results release
what the peer received, and a reporter publishes queue sizes. The block is hardened flat in ASAP7 as one level,
``knutsford_qm``, with a planned clock trunk for clk_core and four regional clock gates.

This is the specification of the block's structure, floorplan and clocking. What is seen at the ports and registers
is in the interface specification (Knutsford-QM interface), and the review of this plan in Design review.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Source
     - Period
     - Contents
   * - clk_core
     - chip PLL, pin at the middle of the west edge
     - 1.111 ns
     - everything not listed below
   * - clk_host
     - host fabric, asynchronous
     - 2.0 ns
     - host_ingress and the write side of both two-clock buffers
   * - clk_reg
     - always on, asynchronous
     - 10.0 ns
     - register_port and its side of the handshake
   * - scan_clk
     - tester, shift only
     - 10.0 ns
     - every flop in shift mode

We close two modes: func (scan_mode and scan_en low) and shift (both high), with constraints in constraints/func.sdc
and constraints/shift.sdc. Each clock root has a clock mux that selects scan_clk when scan_mode is high, and the four
clock gates take scan_en on their test-enable pin, so every flop shifts. Uncertainty is 33 ps for setup and 8 ps for
hold on every clock.

Each reset pin goes through its own two-stage synchroniser, and the logic uses the synchronised reset synchronously,
because the kit's scan flops have no asynchronous clear. A synchronous reset needs clock edges, so the synchronised
core reset is ORed into all four gate enables and stretched so that the gated regions see at least two reset edges
after their gates open. This also covers power-up, when the enable registers start at random.

A reset of one domain alone flushes both sides of every two-clock buffer. The flush runs in two handshakes:

1. The side whose domain is in reset, or that sees the other side's flush request, stops (its port closes), raises its
   own request and clears its pointers.
2. Each side waits until it sees the other's request, the other's synchronised pointer at zero, and its own domain out
   of reset. It then raises its done flag.
3. Each side restarts when it sees the other's done flag. A side never restarts while the other's synchronised
   pointer may still show a value from before the flush.

The states and their encodings are in async_fifo, and the bench's reset runs cover a short reset in mid-MPDU.

Units and clock regions
-----------------------

clk_core leaves its mux as one trunk. Four gates sit at its taps, and a small always-on branch feeds what must see
traffic while the regions sleep.

.. list-table::
   :header-rows: 1

   * - Unit (module)
     - Region
     - Memories
   * - host_ingress
     - clk_host
     - write side of the data and descriptor buffers
   * - ingress_reader, trigger_stage, ba_stage, region_control, time_base, register_bridge, core_registers
     - always on
     - read side of both buffers
   * - payload_store
     - payload
     - 8 x fakeram_256x128
   * - queue_region: enqueue_engine, queue_table, list_walker, scoreboard, release_engine, expiry_engine,
       queue_memory
     - queue
     - 2 x fakeram_256x64 (descriptors), 2 x fakeram7_256x32 (links, free list), 1 x fakeram7_64x256 (windows)
   * - response_assembler: budget, framer, delimiter CRC, egress register
     - assembler
     - 1 x fakeram7_128x64 (rate table)
   * - reporter
     - reporter
     - none
   * - register_port
     - clk_reg
     - none

The data buffer is a fakeregfile_64x64 and the descriptor buffer a fakeregfile_32x46, both behind async_fifo with Gray
pointers. Each macro type has its own wrapper (sram_256x128 and so on) and a behavioural model in macros/ that follows
the kit's view: one-cycle read, old data on a write, output undefined after a cycle with no read, and no write mask, so
a row is always written whole.

A region wakes on its own work and stays open while its busy signal is high:

.. list-table::
   :header-rows: 1

   * - Region
     - Woken by
   * - queue
     - a waiting descriptor-buffer entry, a block-ack beat, a trigger, a time-base tick (expiry), a register access to
       its tables
   * - payload
     - a waiting descriptor-buffer entry, a trigger, and whenever the queue or assembler region is busy
   * - assembler
     - a trigger, a rate-table access
   * - reporter
     - a change of any queue size

CONTROL holds any gate open for debug. A gated unit's ready holds its value while its clock is stopped, so every
sender qualifies a gated receiver's ready with that region's enable register.

Storage
-------

The cell buffer has 512 cells of 64 bytes (9-bit cell indices). Cell c lies in payload bank c[2:0], rows
{c[8:3], 0..3}, each row 16 bytes. An MPDU is numbered by its first cell, so the MPDU index is a cell index too.

.. list-table:: Descriptor row (2 x 256x64, RAM = index[0], address = index[8:1])
   :header-rows: 1

   * - Bits
     - Field
   * - 13:0
     - length in bytes
   * - 25:14
     - sequence number
   * - 29:26
     - retry count
   * - 45:30
     - deadline in time-base ticks
   * - 54:46
     - last cell
   * - 57:55
     - TID
   * - 58
     - interface
   * - 63:59
     - zero

.. list-table:: Link row (2 x 256x32, RAM = cell[0], address = cell[8:1])
   :header-rows: 1

   * - Bits
     - Field
   * - 8:0
     - next cell
   * - 9
     - next cell valid
   * - 18:10
     - next MPDU (only in the first cell's row)
   * - 19
     - next MPDU valid
   * - 31:20
     - zero

Row c holds the cell link of cell c and, when c starts an MPDU, that MPDU's link. Both belong to whoever holds cell c:
the queue of its MPDU, or the free list. A row therefore has one owner, and a whole-row write cannot undo another
queue's update. The queue table keeps the cell link of each queue's tail row, so an append writes the old tail's row
without reading it first. There is one free list of cells, linked through the cell links. Allocation pops its head, and
freeing an MPDU splices the MPDU's whole cell chain onto it with one row write.

The window RAM (64x256) holds one 1024-bit window per interface and TID: row {interface, TID, seq[9:8]}, bit seq[7:0].

Queue rules
-----------

These rules were model-checked (model/) before the RTL was written.

1. Enqueue appends at the tail at any time. Every queue-table update, with the link-row write that belongs to it,
   goes through one update port in grant order, so an append and a release that unlinks the tail are serialized.
2. Only the queue's owner frees or unlinks MPDUs or rewrites descriptors. The owners are the response walk (which never
   frees), the release engine and the expiry engine.
3. A trigger takes a queue from a running release at the release's next MPDU step. The release resumes after the
   response. The expiry engine starts only on a queue that nobody owns.
4. The response walk sends MPDUs from the head, skips an MPDU whose window bit is set, never sends an MPDU at or beyond
   window start plus agreement size, and stops at a null next-MPDU link.
5. The window start of a queue is its head MPDU's sequence number and moves with the head.
6. Each queue keeps a furthest-sent mark, the sequence number of the furthest MPDU ever sent. It never moves back. An
   MPDU at or before the mark is sent flagged as a retry.
7. A block-ack sets window bits only for MPDUs between the window start and the mark, then asks for a release.
8. The release walks from the head to the mark. It frees each acknowledged MPDU, and raises the retry count of each
   other one, dropping it at the retry limit. Every free clears the MPDU's window bit.
9. The expiry engine visits every non-empty queue on each time-base tick and frees the head while it has expired.

Trigger to first word
---------------------

The bound is 11 clk_core cycles from trigger acceptance at the west pins to amp_valid at the east pins. Edge 0 is the
edge that samples trig_valid and trig_ready both high.

.. list-table::
   :header-rows: 1

   * - Edge
     - Where
     - Work
   * - 0
     - always on, west
     - trigger word registered
   * - 1
     - always on
     - TID chosen from the trigger's interface and preferred AC against the non-empty flags; assembler, payload and
       queue enables set
   * - 2
     - first gated edge
     - head-MPDU cache of the queue registered as the first candidate; rate-table read issued; budget arithmetic
       started
   * - 3
     - 
     - first bank read; walker issues the link read of the head
   * - 4 to 7
     - 
     - budget multiply; bank data through the merge chain; delimiter and CRC-8 from the cached length; first subframe
       checked against the budget
   * - 8
     - east
     - egress register, amp_valid high

Clock trunk
-----------

The root is the clk_core pin and its mux at the middle of the west edge. The trunk is a buffered spine running east
along the logic channel on M6 and M7, at minimum width with double spacing, because the kit allows no double width on
those layers. Its buffers are placed by our script. The four gates sit at the trunk taps, at the centre of their
regions' sinks. Their enable registers are always-on flops beside the gates, clocked at the common leaf arrival like
every other flop. The gate's clock pin is a trunk's depth earlier than that arrival, so the enable-to-gate path has the
period less that depth (about 800 ps).

The tree builder builds each region's tree below its gate, with the SRAM clock pins of that region on the same tree as
its flops. Tap delays are then set so that every region's mean arrival matches. The targets are an insertion delay of
at most 350 ps and skew of at most 80 ps at flops and SRAM clock pins, within each region and across regions, at SS.

Floorplan
---------

The outline comes from the first synthesis: (standard-cell area + macro area) / 0.54, at 1.6:1 with the long side west
to east. The macros take 15,596 um2.

- South row: the eight payload banks (16.72 x 84 um) as four facing pairs, MY beside R0 with a channel of about 12 um
  between them that holds their address, write and output registers. The 128-bit read result runs east as an AND-OR
  merge chain through the channels, so no 1,024-bit bundle crosses the row.
- North row, west of centre: the descriptor and link RAMs in facing pairs and the window RAM, with the walker and
  queue table in the channel under them. The rate table sits north of centre.
- The logic channel between the two rows carries the west-to-east flow: enqueue data, the trigger and enable wires,
  the trunk and the subframe stream.
- West band: host_ingress, both two-clock buffers at mid-west, the input stages and the clock root. East band: the
  framer, the egress register and the reporter. Register pins are on the north edge east of the queue memories, scan
  pins on the south edge.
- Macro pins are all on one vertical edge (M4) and macros block M1 to M4, so macros stay R0 or MY with pins facing a
  channel.

Power
-----

M1 and M2 rails, sparse M5 and M6 straps, and an M8 and M9 mesh with the block's supply pins on M9. Signals use M1 to
M7. Each macro's M4 supply pins are strapped by M5 over the macro. For IR drop the chip feeds each rail at points on a
50 um grid over the M9 straps. SRAM power for IR is 3 mW per 256x128, 2 mW per 256x64 and 64x256, and 1 mW per other
SRAM. We plan for 2% drop against the 3% limit.

Scan
----

Full scan. Every flop is a scan flop, and ASAP7 has only SDFH with QN, so chains invert. There are 16 chains, balanced
to within 10%. A chain stays in one clock domain, or passes a DLLx1 lockup latch where it changes tree. No chain ends on
a synchroniser's first stage (registers named meta_q). Flops are swapped after the floorplan and stitched by location
after the first global placement.

Sizing
------

QUEUE_COUNT (even, 8 to 16) sizes the list state and head caches only. Windows, window starts, agreement sizes,
sequence counters and per-TID byte counts stay at 16. With fewer queues, each interface gets QUEUE_COUNT/2 queues and
TID_MAP maps TIDs one to one onto them.
