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
and constraints/shift.sdc. Each clock root has a clock mux that selects scan_clk when scan_mode is high, and every
clock gate takes scan_en on its test-enable pin, so every flop shifts. Uncertainty is 33 ps for setup and 8 ps for
hold on every clock.

Each reset pin goes through a two-stage synchroniser in its own domain, and the logic uses the synchronised reset
synchronously, because the kit's scan flops have no asynchronous clear. The core and register resets also pass a
synchroniser of their own in clk_host, so that host_ingress can tell all three resets low together, as at power-up,
from a host reset alone. A synchronous reset needs clock edges, so the synchronised
core reset is ORed into the four regional enables and stretched so that the gated regions see at least two reset
edges after their gates open. This also covers power-up, when the enable registers start at random. The register
table's gate takes the synchronised core reset straight into its enable (Idle power recovery).

A reset of one domain alone flushes both sides of every two-clock buffer. Each side sends the other a phase pair
{request, confirm} through a two-stage synchroniser, with the same delay as its Gray pointer. The pair steps
00, 10, 11, 01 and back to 00, one bit at a time, so a sampled pair is never a code from two phases.

.. list-table::
   :header-rows: 1

   * - State
     - Pair
     - Leaves when
   * - RUN
     - 00
     - own reset, or the other side's request is seen: go to HALT (the write side closes host_tready at once)
   * - HALT
     - 00
     - the other side shows 11: clear the pointer and go to CLEAR; else, with the side in reset or drained, go to
       REQUEST. The read side drains what was written before the stop, unless it is in reset.
   * - REQUEST
     - 10
     - the other side's request bit is seen: clear the binary and Gray pointers and go to CLEAR
   * - CLEAR
     - 10
     - own reset low, the other side's synchronised pointer at zero, and (read side) no MPDU half passed on: go to
       CONFIRM
   * - CONFIRM
     - 11
     - own reset low and the other side's confirm bit seen: go to RELEASE
   * - RELEASE
     - 01
     - the other side's confirm bit seen low: go to RUN, or to HALT with own reset high or the other side's request
       seen. The read side also goes to RUN on the other side's 01 with its own reset low. A reset that comes while
       the other side is still at 11 or 01 waits here, since HALT would take that 11 for a new request.

The read side therefore opens first, and the write side, which owns host_tready, opens only once the read side has
left its flush, so the host port never opens while the core domain is in reset or flushing. HALT requests at once
on its own reset, because the other side's 01 there is the end of an exchange that this side has already left.

The flush therefore ends only when both domains are out of reset and each side has seen the other's cleared pointer,
which closes the case of a short reset whose cleared pointer has not yet crossed. The read side counts as in reset
while the gated regions are still in reset. An MPDU cut by the flush is completed inside with zero beats and a bad
tail, so the enqueue engine drops it and frees its cells.

Units and clock regions
-----------------------

clk_core leaves its mux as one trunk. Four regional gates sit at its taps, and a small always-on branch feeds what must
see traffic while the regions sleep. Two more gates at taps stop parts of that branch while they have nothing to do:
the register table of core_registers between accesses, and the data buffer's read register while the buffer is
empty (Idle power recovery).

.. list-table::
   :header-rows: 1

   * - Unit (module)
     - Region
     - Memories
   * - host_ingress
     - clk_host
     - write side of the data and descriptor buffers
   * - ingress_reader, trigger_stage, ba_stage, region_control, time_base, register_bridge, core_registers (drop
       counters)
     - always on
     - read side of both buffers (the data buffer's pointer synchronisers and flush handshake)
   * - core_registers (register table)
     - table gate
     - none
   * - async_fifo of the data buffer (read register, read pointer)
     - data read gate
     - none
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

CONTROL holds any gate open for debug. Each enable register is loaded with the OR of its region's wake terms, its
busy level, its CONTROL bit and the core reset, so a gate is open on the edge after its region has work and closes
exactly one core cycle after the region goes idle. A trigger counts as a wake term for two cycles (trig_taken, then
resp_start). A gated unit's ready holds its value while its clock is stopped, so every sender qualifies a gated
receiver's ready with that region's enable register.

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
     - time-base tick at which the MPDU entered its queue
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
freeing an MPDU splices the MPDU's whole cell chain onto it with one row write. The link RAMs are not initialised
after a reset: the free list ends in the cells never allocated since the reset, which follow each other in index
order, so the queue table gives the next free cell without a read while the head is such a cell.

The window RAM (64x256) holds one 1024-bit window per interface and TID: row {interface, TID, seq[9:8]}, bit seq[7:0].

Queue rules
-----------

The rules below were model-checked (model/) at the smallest sizes at which requests collide, before the scoreboard
and walker RTL was written. The models found five faults in the first draft, each fixed here and kept as a bench
scenario (see Verification).

1. Every change to the queue table and the free-list head goes through one update port, one operation at a time, with
   the link-row write that belongs to it. Window read-modify-writes are atomic too.
2. A pop of the free list carries the cell that the enqueue engine read as the free head, and is refused if the head
   has moved since (an MPDU was freed in between).
3. Enqueue appends at the tail at any time, whoever owns the queue, writing the new MPDU's rows and descriptor first.
   An append to a non-empty queue writes the old tail's row whole from the tail-row cache.
4. Only the owner (response walk, release engine or expiry engine) unlinks and frees MPDUs or rewrites descriptors,
   and the walk never frees. A removal that read a null next-MPDU link is refused once the MPDU is no longer the tail
   (an append landed), and the engine reads the row again.
5. A trigger takes a queue from a running release at the release's next MPDU step. The release keeps its position and
   resumes after the response. The release and the expiry engine start only on a queue that nobody owns.
6. The response walk starts from the head-MPDU cache, skips an MPDU whose window bit is set, never sends an MPDU at or
   beyond window start plus agreement size, and stops at a null next-MPDU link.
7. The window start of a queue is its head MPDU's sequence number (the next number when the queue is empty) and moves
   with the head. Window bits are cleared as the window start passes them, and the furthest-sent mark is dropped when
   the window start passes it.
8. Each queue keeps a furthest-sent mark that never moves back. An MPDU at or before the mark is sent flagged as a
   retry.
9. A block-ack sets window bits only for MPDUs between the window start and the mark, captures the mark as the limit of
   the release that it asks for, and starts the release even with no bit set. Every good block-ack asks for a release
   of its own. Releases wait in a store of 16 in the order of their block-acks and start in that order, passing over
   one whose queue is owned; with the store full the scoreboard takes no new block-ack.
10. The release walks from the head to its limit, measured from the window start at its own start. It frees each
    acknowledged MPDU, raises the retry count of each other one, and drops an MPDU whose count reaches the retry limit.
11. The expiry engine visits every non-empty queue that nobody owns, and frees the head while it has expired, one MPDU
    per visit. The entry tick is 16 bits, so an age past 65,535 ticks is read from the queue table's record of the
    last three 32,768-tick boundaries: for each, the sequence number of the queue's last MPDU before it, and whether
    the head has passed that MPDU. A head behind all three is older than 65,536 ticks, and one behind two of them has
    wrapped when its 16-bit age reads below 32,768. Either is expired under any lifetime but 0.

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
     - trigger word registered, trig_ready falls
   * - 1
     - always on
     - TID chosen from the trigger's interface and preferred AC against the non-empty flags; resp_start registered;
       assembler, payload and queue enables set; rate-table address formed from the trigger word
   * - 2
     - first gated edge
     - head-MPDU cache of the queue registered as the first candidate with its first cell (no SRAM read); rate-table
       read; budget stage 1 (5 x UL length, (UL length + 5) mod 3, preamble and LTF time)
   * - 3
     - payload channel
     - bank address and enable registered in the bank's pair channel; rate row registered; budget stage 2 (3 x D,
       clamped at 0); first candidate's delimiter formed
   * - 4
     - payload
     - SRAM read; budget stage 3 (reciprocal product halves for the division by 18 or 20)
   * - 5
     - payload channel
     - bank output register; budget stage 4 (N_SYM)
   * - 6
     - east
     - merge chain into the east register; budget stage 5 (the two partial products of N_SYM x N_DBPS)
   * - 7
     - east
     - first row into the row buffer; budget sum and the first candidate's fit flags; first word chosen
   * - 8
     - east
     - egress register, amp_valid high

The constant divisions are exact reciprocal multiplications: floor(D / 18) = (3D x 4855) >> 18 and floor(D / 20) =
(3D x 8739) >> 19 for every D below 8192 (D is at most 6,799), and floor((L + 5) / 3) comes from the residue mod 3.
This leaves three cycles of the 11 for register stages that placement may ask for. The first candidate is shown
without an SRAM read because each queue's head descriptor is cached in flops and an MPDU is numbered by its first cell.
The walk loop (link and descriptor read, next address) prefetches the next MPDUs while one streams, and the framer
sends zero-length delimiters when the next MPDU is late, so egress has no gap. The framer alone owns the remaining
budget: it admits an MPDU subframe when it starts it, against a count that already includes every delimiter, pad and
filler sent.

A payload read sampled at edge k gives its 128 bits after edge k+3, the same for every bank, through the AND-OR merge
chain. A write accepted at edge e is seen by every read sampled at edge e or later, through forwarding from the
two-entry write buffer, so an MPDU appended just before a trigger is read correctly.

Clock trunk
-----------

The root is the clk_core pin and its mux at the middle of the west edge. The trunk is a buffered spine running east
along the logic channel on M6 and M7, at minimum width with double spacing, because the kit allows no double width on
those layers. Its buffers are placed by our script. The four regional gates sit at the trunk taps, at the centre of
their regions' sinks. Their enable registers are always-on flops beside the gates, clocked at the common leaf arrival
like every other flop. The gate's clock pin is a trunk's depth earlier than that arrival, so the enable-to-gate path
has the period less that depth (about 800 ps). The register table's gate and the data buffer's read gate also sit at
taps, but their enables come straight from the registers that they serve (Idle power recovery).

The tree builder builds each region's tree below its gate, with the SRAM clock pins of that region on the same tree as
its flops. Tap delays are then set so that every region's mean arrival matches. The targets are an insertion delay of
at most 350 ps and skew of at most 80 ps at flops and SRAM clock pins, within each region and across regions, at SS.

Floorplan
---------

The outline comes from the first synthesis: (standard-cell area + macro area) / 0.54, at 1.6:1 with the long side west
to east. The first synthesis gave 7,561 um2 of cells, and the macros take 15,596 um2, so the core is 262.2 x 164.2 um
(53.8% at the floor plan; runs/01-first-placement.rst). Scan flops then add about 900 um2, and placement with repair
ends at 57%.

- South row: the eight payload banks (16.72 x 84 um) as four facing pairs, MY beside R0 with a channel of about 12 um
  between them that holds their address, write and output registers. The 128-bit read result runs east as an AND-OR
  merge chain through the channels, so no 1,024-bit bundle crosses the row.
- North row, west of centre: the descriptor and link RAMs in facing pairs and the window RAM, with the walker and
  queue table in the channel under them. With a 40 um west band the queue memories end at x = 152 um, past the
  centre, so the rate table sits just east of them (x = 152 to 169 um), about 27 um east of centre.
- The logic channel between the two rows (y = 86 to 120 um, 33 to 38 um high) carries the west-to-east flow:
  enqueue data, the trigger and enable wires, the trunk and the subframe stream.
- West band: host_ingress, both two-clock buffers at mid-west, the input stages and the clock root. East band: the
  framer, the egress register and the reporter. Register pins are on the north edge east of the queue memories, scan
  pins on the south edge.
- Macro pins are all on one vertical edge (M4) and macros block M1 to M4, so macros stay R0 or MY with pins facing a
  channel.

Power
-----

M1 and M2 rails, M5 and M6 straps, and an M8 and M9 mesh with the block's supply pins on M9. Signals use M2 to M7.
For IR drop the chip feeds each rail at points on a 50 um grid over the M9 straps. SRAM power for IR is 3 mW per
256x128, 2 mW per 256x64 and 64x256, and 1 mW per other SRAM. We plan for 2% drop against the 3% limit.

.. list-table::
   :header-rows: 1

   * - Layer
     - Width
     - Pitch per rail pair
     - Note
   * - M1, M2
     - 18 nm
     - every row
     - follow the rows
   * - M5
     - 120 nm
     - 5.4 um
     - upright
   * - M6
     - 288 nm
     - 10.8 um
     - the deck allows at most 640 nm of M6 upright, so via stacks stop at 8 cut rows
   * - M8, M9
     - 1.6 um
     - 5.4 um
     - each M8 strap midway between two M6 straps, clear of the M5 to M6 vias
   * - M5 over SRAMs
     - 120 nm
     - 2.16 um
     - joins the macros' M4 supply stripes
   * - M5 over the register files
     - 120 nm
     - 0.54 um
     - the two-clock buffers' register files draw about as much as a payload bank on a sixth of its area

The first grid, with M5, M8 and M9 at 10.8 um and one memory grid for all macros, dropped 4.3% on VDD and 5.0% on VSS
at the descriptor register file, and its full-width via stacks broke M6.W.2 and V7.M7.EN.1 (runs/, run 04).

The register files' M4 supply pins stop 96 nm inside their outline, while strap offsets count from the outline. Each
register file type therefore gets its own grid, with as many straps as the pin span holds, centred on the outline (22
on the 32x46, 30 on the 64x64). With one offset for both, the east-most VDD strap over the descriptor register file
overhung the pin ends and lost all 11 of its M4 to M5 vias. The power grid stage now ends on any dropped via.

Scan
----

Full scan. Every flop is a scan flop, and ASAP7 has only SDFH with QN, so chains invert. There are 16 chains, balanced
to within 10%. A chain stays in one clock domain, or passes a DLLx1 lockup latch where it changes tree. Each synchroniser's
second stage follows its first stage (registers named meta_q) in the same chain, so a first stage drives nothing else
in shift or in capture, and no chain ends on one. Flops are swapped after the floorplan and stitched by location
after the first global placement.

Sizing
------

QUEUE_COUNT (even, 8 to 16) sizes the list state and head caches only. Windows, window starts, agreement sizes,
sequence counters and per-TID byte counts stay at 16. With fewer queues, each interface gets QUEUE_COUNT/2 queues and
TID_MAP maps pairs of interface and TID one to one onto them. A map write that names a queue held by another pair is
refused, so a list never carries two TIDs, and the window start, the walk's stop at window start plus agreement size,
the furthest-sent mark, release and expiry all keep the meaning that they have with 16 queues. The interface
specification (Registers) gives the reset map, the refusals and the remap rule.

Queue numbers are carried in 4 bits and select per-queue state by their low log2(QUEUE_COUNT) bits. A register that
holds a number past the last queue is reached by no reset, but sign-off's RTL check compares next states from any
state, and an index past the end of an array reads and writes nothing in the RTL while the netlist wraps it. With
the low bits alone the two agree. A count that is not a power of two (10, 12 or 14) would still index past the end
and would need a bound at every index.

QUEUE_COUNT is 8, the value in 8 to 16 whose placed count comes nearest 50,000 cells. We measured both ends of the
range on the frozen RTL:

.. list-table::
   :header-rows: 1

   * - QUEUE_COUNT
     - Synthesized
     - Placed
     - Final
   * - 16 (run 05)
     - 58,526
     - 63,557
     - 67,043
   * - 8 (run 07)
     - 55,230
     - 60,073
     - 63,956

A queue costs about 440 cells as placed, three times the 150 of the first trial syntheses, because each queue's head cache and
tail-row cache are wide. The corrected planned size is therefore about 60,000 cells as placed. What holds it above
50,000 is the scoreboard's clearing over the whole 1024-number window of every pair (about 6,000 cells, run 04), the
head-MPDU caches that the 11-cycle bound needs, and the register-keeping setting of synthesis (about 5%), which keeps
equal and constant registers apart so that the netlist can be proved against the RTL register by register.

From run 09 on the block also carries 1,235 spare cells (Spare cells and ECOs), which these counts leave out. Run 09
places 60,117 cells and routes 64,384 besides them, 44 and 428 more than run 07 because the cells round the fixed
islands are legalised a little further from their global places.

Spare cells and ECOs
--------------------

A change of function found after the base layers are fixed is made in metal alone, on spare cells that the layout has
carried since its first route. The spares stand in small islands. One island holds the cells that late fixes use
most, all of them RVT like most of the block's logic:

.. list-table::
   :header-rows: 1

   * - Cell
     - Count
     - Typical use
   * - SDFHx1
     - 2
     - a new register, or a register stage added to a path
   * - XOR2x1, XNOR2x1
     - 1 each
     - an inverted or compared bit
   * - AOI22x1, OAI22x1, AO22x1
     - 1 each
     - a two-way select or an and-or term; the kit has no mux cell, so AO22 with an inverter on the select is the mux
   * - AOI21x1, OAI21x1
     - 1 each
     - a term gated by a condition
   * - NAND2x1, NOR2x1
     - 2 each
     - qualifying or combining a signal
   * - BUFx2, INVx2
     - 2 each
     - an inversion, or a buffer on a net that a change lengthens
   * - TIEHIx1
     - 1
     - a constant high
   * - TIELOx1
     - 1
     - holds every input of the island low, and gives a constant low

An island has no clock-gate cell. A gate is only of use with registers behind it, and registers moved onto a new gate
in metal would hang on a branch that the tree builder never balanced, outside the region's skew budget. A change that
needs to hold a register uses an enable through an AO22 at its input instead.

Every input of a spare is tied low by its island's low tie, and every output is left open. A spare flop has D, SI and
SE tied low and its clock pin on a tree. It takes the clock net of most of the 16 registers nearest its island, so a
spare flop in a gated region stands on that region's gated clock, the tree builder balances it with the region's
registers, and it stops when the gate closes. Islands among always-on, host or register-port logic take those clocks,
since a fix in region control, the input stages or the register port needs a register on their clock. Like every
flop of the block a spare flop has no reset pin; a change that needs a reset takes the region's synchronised reset
through a spare gate at D.

Spare flops are not on the scan chains, so the chains and their description stay as stitched whatever spares a change
uses. A change that uses a spare flop also threads it into the nearest chain in metal: its SI from the QN of the chain
flop before it, the SI of the next flop from its own QN, and SE from the scan-enable net. ``make scan_chains`` then
writes the longer chain, and ``make scan_shift`` shifts through it.

We keep every standard cell within 30 um (Manhattan) of a spare of each kind, so that a fix is a short wire on any
layer. The spares stage (flow/spares.tcl) runs after scan stitching on the globally placed cells. It first sets an
island at the centre of the cells of each unit where a late change is likeliest: the register decode
(u_core_registers), the register port, region control, the trigger stage and the reporter. It then sets islands on
free bins of 2.16 um, each where it brings the most cells within 11 bins (23.8 um between bin centres) of its own
bin, which is the rule's 13 whole bins less one for the island's extent and one for the cells', until every cell is
within reach. A bin is free where no macro, macro halo,
hard blockage or fixed cell lies; the hold bands beside the memory pins are allowed, since the pair channels need
islands of their own. An island is 1.62 um wide and six rows high, so it fits the channels' free strip.

Run 09 has 65 islands, 1,235 spare cells, 2.05% of the 60,117 other cells as placed and 1.9% of the 64,384 as routed,
with 158 um2 of cell area. ``make spare_report`` measures the final layout: the farthest cell is 29.8 um from a spare
of its kind (XOR2x1), and the likeliest units are within 19.7 to 26.7 um. The islands are fixed before placement
legalisation, which places the other cells round them, and before the clock tree. Of the spare flops, 116 are on
gated clocks (28 islands in the payload region, 18 in the queue region, 9 in the assembler and 3 in the reporter),
6 on the always-on branch of clk_core, 6 on clk_host and 2 on clk_reg. Spares are not logic, and every cell figure
from run 09 on gives them apart.

A metal-only change is made on the routed and filled database of a release. Its edit list gives each new gate by its
function and the nets of its pins, and every connection that changes. The ECO stage (flow/metal_eco.tcl) maps each new
gate onto the nearest free spare of that function, connects it, routes only the changed nets again, and writes the
database, netlist, DEF and GDS; it moves no cell and changes no master. The change's RTL and bench edits are patches
that make applies to copies. It has its own sign-off configuration with the block's limits and a [frozen] table that
keeps the base layers, with the used spares named as the exception. The start database is rebuilt from the release
commit: a clean checkout of that commit, ``make gds`` at 8 threads (THREADS=8) in an empty build folder, and
``make handoff_check``, whose manifest proves the layout byte for byte the released one. Run 10 made a trial change
this way, and run 12 release 1.2's change, whose start ``make eco_start_check`` holds to release 1.1's manifest.

Release 1.2: reset map by a metal-only change
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 1.2 changes only the reset value of TID_MAP (interface specification, Registers), so that TIDs 4 and 6 of
each interface have a queue out of reset with 8 queues. It was made on release 1.1's routed database. The RTL, bench
and scripts of 1.1 stayed as they were and rebuilt that database, and eco/tid_map of commit 07088fc holds the change:
the RTL patch (the reset function of core_registers), the bench and model patch, and the edit list. From release 2.0
on, the change is part of the RTL and bench of record, and this section describes release 1.2 as it was built.

The reset value of a register bit lives in the logic in front of it. The 80 TID_MAP bits are loaded by one AO32 each,
which selects between the bit's old value and a load value under the load enable, and a core reset forces the
enable. Synthesis gives each write-data bit two shared copies as the load value: x | rst for the bits that reset to 1
and x & !rst for the bits that reset to 0. Moving a bit's load-value pins from one copy to the other changes its
reset value and nothing else. From release 1.1's map to the new one, 24 bits change:

.. list-table::
   :header-rows: 1

   * - Interface
     - Pairs (TID)
     - Bits that change
   * - 0
     - 2 and 4
     - 1 and 4
   * - 0
     - 3 and 6
     - 0, 1 and 4
   * - 1
     - 2 and 4
     - 1, 2 and 4
   * - 1
     - 3 and 6
     - 0, 1, 2 and 4

Of these, 21 change by connections alone. Bit 4 of three pairs takes its copy on a single AO32 pin, where only the
split form (the bit and !rst on two pins) exists, so one spare AO22 with its second pair tied low makes x & !rst for
those three. The change therefore moves 37 pins, wires one spare (three pins) and routes 11 nets again, and adds,
moves or resizes no cell. The edit list names every pin and net, and equivalence against the synthesis of the
patched RTL proves it.

Every changed path starts at the register bridge's write data or at the synchronised core reset and ends at a
TID_MAP flop a few microns away. Through every moved pin the change leaves at least 446 ps of setup slack and 81 ps
of hold slack on the layout tool's extraction (run 12). The bench patch extends the core-reset run, which now also
sends every access category straight after each core reset and fails on 1.1's RTL; sign-off allows twelve runs, so
it adds none. The sustained workload sets its own map by TID_MAP writes before it sends, so it keeps its TIDs and
all eight queues busy; under the new reset map it needs three of those writes instead of four.

Speed grade 1 GHz (release 2.0)
-------------------------------

Release 2.0 adds a faster grade: clk_core at 1.000 ns in functional mode. It is a new layout from the RTL of record,
which now carries release 1.2's reset map, and one layout serves both grades. It is closed at 1 GHz and signed off
twice: as knutsford_qm at 900 MHz against the specification's limits, which do not change, and as knutsford_qm_1ghz
against that grade's own limits. A layout that meets 1 GHz meets 900 MHz in setup, hold and port timing, so the
slower grade needs no layout of its own, but each grade's power figures come from its own simulation.

What the grade changes:

- clk_core's period is 1.000 ns, with the same 33 ps setup and 8 ps hold uncertainty. clk_host, clk_reg and scan_clk
  keep their periods, and the shift constraints do not change.
- The functional constraints set clk_core's period in one variable, and the reset bound and the bound on every
  crossing between the three functional clocks follow it. At 1 GHz the longest set_max_delay is therefore 1.000 ns,
  the grade's ceiling. constraints/func_1ghz.sdc and design_1ghz.json are written from the 900 MHz files by make
  grade_files, and sign-off holds the committed copies to a fresh build.
- Port budgets stay at the specification's figures in picoseconds, because the neighbours' wires do not get shorter
  with our clock. The inputs of the trigger and block-ack ports and their ready outputs keep 445 ps inside the block,
  and the egress and report outputs 555 ps.
- SRAM power for IR is raised by 1000/900: 3.34 mW per 256x128, 2.23 mW per 256x64 and 64x256, and 1.12 mW per
  other SRAM.
- The time base still ticks every 1024 core cycles, so one tick is 1.024 us at 1 GHz against 1.138 us at 900 MHz,
  and drivers scale LIFETIME by the grade (interface specification, Lifetime).
- The bench takes the core period as a plusarg, and the 1 GHz design file runs every bench run with
  +period_ns=1.0. The clock-gate bench's runs are listed in the 1 GHz sign-off configuration, with the same
  plusarg. Power, IR and the idle ratio of each grade come from that grade's activity. The four-state reset check
  and the scan shift keep their fixed periods (1.111 ns and scan_clk): the first is a zero-delay simulation of the
  RTL, whose reset windows give more core edges at 1 GHz than at 900 MHz, and shift mode does not change.
- The idle check's shortest window with all four gates closed is 800 core cycles, most of a time-base tick at
  either grade, since the expiry pass opens the queue gate once a tick.

What it keeps: the die of 269.136 x 170.640 um (45,925 um2; the grade's outline goal allows no more), the pins and
their order, the macro places and the power grid. The floor plan stage now takes the core of 264.816 x 166.320 um as
a setting instead of deriving it from the synthesized area, so the LEF abstract stays release 1.2's and the top takes
the faster block without a floor plan change, and utilization at the floor plan is reported from the netlist (53.8%
with the 1 GHz netlist); the floor plan check holds it within a point of 54% either way. The spare-cell stage places
its islands again for the new placement, with every cell within 30 um of a spare of each kind, and the island list is
handed off anew. The islands are placed for a reach of 27.8 um, so that the moves of repair and legalisation after
them have 2.2 um in hand; release 1.2 ended 29.75 um from a spare. The other targets stay: insertion delay at most 350 ps and skew at
most 80 ps at SS, idle power at most 16% of the workload at each grade, SLVT at most 32% of cells, static IR drop at
most 3% per rail, trigger to first word at most 11 cycles, and cells under the ceiling.

Timing budget at SS. Each row is the time that is left inside the block, from the launching edge to the capturing
edge, once the port's outside delay and the setup uncertainty are taken off. Port delays count from the clock's
mean arrival at the registers, so the tree's insertion delay does not come out of them.

.. list-table::
   :header-rows: 1

   * - Path
     - Outside delay
     - Inside, 900 MHz
     - Inside, 1 GHz
   * - register to register (clock-to-output, logic, wire, setup and the clock paths' 5% derates)
     - 
     - 1,078 ps
     - 967 ps
   * - trigger and block-ack inputs, rpt_ready
     - 555 ps (rpt_ready 445 ps)
     - 523 ps (633 ps)
     - 412 ps (522 ps)
   * - trig_ready and ba_ready
     - 555 ps
     - 523 ps
     - 412 ps
   * - egress, report and scan outputs
     - 445 ps
     - 633 ps
     - 522 ps
   * - regional gate enable, register beside the gate to the gate's enable pin
     - 
     - period less the trunk's depth, about 800 ps
     - about 690 ps
   * - crossings and resets, set_max_delay without clock latency
     - 
     - 1,111 ps
     - 1,000 ps
   * - host stream (clk_host) and register port (clk_reg)
     - 900 ps and 5 ns
     - unchanged
     - unchanged

At 900 MHz release 1.2 has +86.5 ps of setup slack at SS (run 12). Its worst paths are the reporter's byte totals,
the queue table's marks and the release engine's stop positions, all register to register in the queue and reporter
regions. Taking 111 ps off the period leaves them about 25 ps short, and we plan for 20 ps of margin, so the layout
has to find about 45 ps on those cones. On that layout 46 endpoints in 11 groups would miss at 1 GHz, among them the
budget unit (stage 2 to 3, 11 ps short), the framer's entry slack (6 ps), the expiry engine (8 ps) and the
descriptor buffer's read into the per-TID byte counts (2 ps, 152 endpoints). The groups for placement are therefore
taken from the first 1 GHz placement's report, not from this list. The budget unit and the framer work on edges 2 to 7
of the trigger's path, so a register stage there would use one of the three spare cycles of the 11-cycle bound. The
ports have more in hand, but ba_valid, which loads the block-ack stage's 192 entry flops, keeps only about 22 ps
(+133 ps at 900 MHz), so the block-ack stage stays at the west pins.

Closure levers, in this order:

1. Threshold voltage. LVT on the critical cones. LVT is unrestricted, the block is mostly RVT (91.6% at synthesis
   in release 1.2), and LVT leakage is small against the idle power. SLVT stays at most 32% of cells; the clock tree
   is SLVT already. The cell report gives each flavour's share at placement and on the routed block.
2. Sizing and buffering, by the layout tool's repair with 20 ps of setup margin at placement.
3. Placement of the worst groups: the reporter's byte totals, the queue table's marks and the release engine's stop
   positions, which were the worst at 900 MHz.
4. RTL, only with a path from a placed or routed report as its reason. Any such change keeps the bench passing and
   the 11-cycle bound.

Useful skew is not used, because the skew target binds at the flops. Hold at FF must be at least 10 ps in both
modes, since flat timing at the top takes 4 to 6 ps off a block's hold, and release 1.2 had +5.6 ps. On release 1.2
the flow's last repair left +10.3 ps at FF where sign-off read +5.6 ps, and sign-off reads some SRAM inputs up to
6 ps worse than the flow, so the last repair (the ECO stage) now aims at 20 ps, the repair on extracted wires at
15 ps and the repair after the clock tree at 20 ps, against 10, 5 and 10 before. About 800 endpoints a mode were
under 18 ps at FF in release 1.2, 139 of them in the payload pair channels, where the partly blocked bands beside the
memory pins leave room for the hold buffers. Only one endpoint was also short of setup.

The idle ratio is the target most likely to bind. Idle power is mostly the trunk and the always-on branch, which
scale with clk_core, while most of the workload's data power follows the host's 500 MHz stream and does not. It was
15.3% over the idle window at 900 MHz, so it rises towards 16% at 1 GHz (about 15.7% by scaling release 1.2's
figures). We measure it on the first 1 GHz layout with its clock tree (make idle_power_placed, on wires estimated
from the placement), and if it passes 15% we break it down into the trunk, the always-on branch, clk_host's logic and
clk_reg's logic. Most of the idle cell power is the flops' clock-pin power (1.75 of 3.03 mW at 900 MHz), which a load
enable does not reduce. The levers are therefore the sizes of the trunk's buffers, clk_host's idle logic, and last
further clock gates on the always-on branch's registers, in the RTL through the clock_gate wrapper with the test
enable on scan_en and the idle report as the reason. The idle, clock and tree scripts count four gates today and would
follow such a change.

Release 1.2 keeps building from its own commit, with its metal-only configuration. That configuration leaves main
with the merge, because its start (release 1.1's layout) can no longer be rebuilt from main. The metal-only ECO stage
and the spare-cell stage stay in the flow for the next change.

Idle power recovery (release 2.1)
---------------------------------

Release 2.0 meets the idle ratio with 0.3 points to spare at 900 MHz (15.7% over the idle window, 15.2% with all
gates closed; 15.2% and 14.9% at 1 GHz). The ratio comes from typical memory views and estimated activity, so that is
too thin a margin to hand off for a target set by battery life. Release 2.1 takes the idle power down on release 2.0's
outline by stopping the clock of the register table.

The reason is the placed breakdown of run 14 at 1 GHz over the idle window. The always-on branch is 2.80 of the
3.45 mW (82%), and within it the branch's leaf tree takes 1.07 mW and the registers of core_registers 0.78 mW. The
trunk is 4%, and the clk_host and clk_reg logic 8%. Most of the table's power is clock-pin power, which a load enable
does not save, so the table needs a clock gate, and its tree has to stop with it.

What moves:

- Every register of core_registers except the five drop counters: CONTROL's hold bits, RETRY_LIMIT, LIFETIME,
  the agreement sizes, TID_MAP, the rate-table staging (RATE_LOW, row, write data and request), the access sequence
  and the read-data registers. These change only on a register access or a core reset.
- What stays on the always-on branch: the drop counters, which the units' events set, and every register of the
  register bridge, the synchronisers, the time base, region_control's enable registers, the trigger and block-ack
  stages and the read side of the descriptor buffer. A trigger must still find the assembler and payload regions
  running on the cycle after it is registered, and no count or status bit may be lost.

The table's gate (u_core_registers.u_gate_table) is a clock_gate wrapper with its test enable on scan_en. It stands
at a tap of the spine, at the centre of the table's registers, like the regional gates, and its output is the root of
the table's own tree. The tap delays then bring every group's mean arrival to the latest one, as for the regions. A
gate at a leaf of the always-on tree would put the table's registers a gate and two or three tree levels after a
285 to 300 ps leaf, at about 390 to 430 ps at SS, past the 350 ps insertion and 80 ps skew limits, and the always-on
tree's buffers above it would keep toggling. The table's gate is not a fifth region: it has no enable register, no
CONTROL bit and no bit in the regions' status.

The enable is not registered. It is the OR of the synchronised core reset and an access term taken from the register
bridge:

.. list-table::
   :header-rows: 1

   * - Core cycle
     - Bridge
     - Table edge at its end
   * - c0
     - synchronised request seen, bridge idle, no region in reset, hold-off over (start)
     - none needed
   * - c1
     - busy, bus_valid high
     - write taken, read words and rate-table staging taken
   * - c2 (and every rate-table wait)
     - busy
     - read data registered; with the rate table, request held until the acknowledge
   * - c3
     - busy, bus_done high
     - done cleared; the bridge takes the read data and raises its acknowledge
   * - c4 on
     - acknowledge, then idle
     - gate closed

The table resets synchronously on the core reset, so every reset edge must pass, a one-cycle reset included. A
registered enable would pass only the second edge of a reset, and the writing edge of an access a cycle late. The
request from clk_reg reaches the enable only through the bridge's synchroniser. The enable path starts at always-on
registers (the reset synchroniser and the bridge) at the leaf arrival and ends at the gate, whose clock pin is a
trunk's depth earlier, so it has the period less that depth, as a regional enable has. Unlike a regional enable it
crosses tens of microns (the reset synchroniser stands in the west half, the bridge by the register pins), for which
the budget leaves several hundred picoseconds.

Rules for the bench, which the clock-gate checks hold at both grades:

- The table's enable is high in every cycle in which the synchronised core reset is high, and in every cycle from c0
  to c3 of an access, rate-table waits included. In shift the gate is open through its test enable.
- Outside a core reset the enable is low from the cycle after bus_done until the next access starts. An access
  without the rate table holds it for four cycles. Seen at the ports, the gate is closed whenever reg_ack has been
  high for a core cycle and no core reset is on, because the core side finishes before its acknowledge crosses.
- The gate is never open for 4096 cycles with every port quiet.

Targets: the idle ratio at most 12% at each grade, over the idle window and over the stretches with every gate
closed, with that grade's activity at TT, and the workload's standard-cell power no higher than release 2.0's. A
saving comes off the workload too, so 12% needs about 0.83 mW off the idle window at 900 MHz and 0.81 mW at 1 GHz.
The table's registers alone (about 0.61 mW at 900 MHz and 0.68 mW at 1 GHz) would give about 13.0% and 12.5%; with
their tree stopped as well we expect about 11.3% and 10.8%. If the placed ratio stays above 11.5% at either grade,
the block-ack input stage (0.24 mW) or the data-buffer read side (0.30 mW) gets a gate next, whichever the placed
breakdown shows to gain more once its enable is paid for. Every other target stays: setup at SS at both grades, hold
at FF at least 10 ps in both modes, insertion delay and skew, IR drop, the SLVT share, the 11-cycle bound, no bubbles
or stalls, and the outline.

The first placement with the table's gate (run 17) gave 11.6% over the idle window at both grades and 11.1% and
10.8% with every gate closed, so the second group is needed. Its breakdown at 900 MHz puts the data buffer's read-side
registers at 0.266 mW and the block-ack stage's at 0.218 mW (0.295 and 0.241 mW at 1 GHz). Of the data buffer's 242
registers on clk_core, 209 can stop, about 0.23 mW at 900 MHz and 0.26 mW at 1 GHz, so on registers alone the two
groups are close. We gate the data buffer's read side:

- It saves more, and its enable comes from the buffer's own registers. The block-ack stage loads its entry registers
  on ba_valid from the pin, so its enable would have to take ba_valid straight from the port, and at 1 GHz the
  input keeps 412 ps inside the block, less the trunk's depth at the gate.
- In async_fifo (READ_GATE, set for the data buffer only), the read register (three entries of 64 bits), its count,
  the read-in-flight flag and the read pointer with its Gray copy move behind u_data_fifo.g_read_gate.u_gate_data_read,
  209 registers. The register file's read port takes the gated clock too, since it reads only while an entry
  waits. The pointer synchronisers, the converted write pointer, the flush handshake and the cut flag keep the
  always-on clock.
- The enable is not registered either. It is the OR of the read side's reset, a flush clearing the pointers up to the
  read side's confirm, an entry written and not yet read (the registered copy of the synchronised Gray write pointer
  differs from the Gray read pointer), an entry in the read register, and a read in flight. While an entry waits the
  gate stays open whether or not the consumer pops, so the consumer's logic stays out of the enable. With the buffer
  empty and no flush the gate is closed. In the confirm and release states the pointers are already zero, so a host
  reset held for a long time, which keeps the read side waiting there, does not hold the gate open.
- The enable path has the period less the trunk's depth at the gate, as the table's has. Comparing Gray pointers keeps
  the read side's subtraction and the hold buffers on the binary read pointer's way to the register file off it. With
  the subtraction, the first placement (run 17) left this path at +20.2 ps at SS at 1 GHz, the block's worst, after
  814 ps of logic and hold buffers. We hold it at 100 ps or more at placement.
- The gate sits at a tap of the spine at the centre of its registers, with its own subtree, like the table's.
- Rules for the bench: the enable is high in every cycle in which the read side is in reset (the synchronised core
  reset or the stretched region reset), in every cycle of a flush from the first clearing of the pointers until the
  read side enters its confirm state, and in every cycle in which the data buffer
  holds an entry that the core side has not yet popped (from the cycle after the synchronised write pointer moves),
  and in shift through the test enable. With the buffer empty, no flush and no reset, it is low. Seen at the ports,
  it is never open for 4096 cycles with every port quiet.

The change is judged at placement first: synthesis, placement and the clock tree at 1 GHz on release 2.0's floor plan,
the idle ratio and its breakdown at both grades on the placed block, setup at placement with the table's enable path,
and insertion and skew with the table's registers. The clock, idle and tree scripts take the table's gate as a tap of
its own, and the idle breakdown gives the table as its own part. The layout, sign-off and release follow with the
extended clock-gate bench locked.

Layout and hand-off of release 2.1
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The layout keeps release 2.0's die, core, pins and their order, macro places and power grid, so the LEF abstract is
byte for byte release 2.0's, and it is closed at 1 GHz for both grades. One flow change goes with it. Global placement
slid each port's buffer along its net towards the logic that it feeds, since a buffer between a pin and a far sink
costs the same wire anywhere on that line: the trigger's data-port buffers stood 95 to 140 um east of their
west-edge pins, in the channels of the north memory row, and trig_valid's 87 um. The floor plan means every port
buffer to stand at its pin, so that a port's wire inside the block is its buffer's output, which repair can buffer and
size. The flow now holds each port buffer at its pin through global placement and legalises it there.

For the top, release 2.1 changes three things. The clock latency at the pin moves with the new tree (the top
constraints give the mean arrivals per corner, and the top balances clk_core again). The timing models are written
again for each grade, and shift mode gets models of its own at SS and FF, so that the top can time its chains
through the block instead of from the shift constraints alone. The idle standard-cell power falls to under 10% of
the workload's at both grades, which the chip's standby budget may take. The integration notes (Release 2.1) give the
figures.

Verification
------------

The interface specification and the reference model (tb/qm_reference.sv) came before the RTL, and the top-level
bench (tb/knutsford_qm_tb.sv) was written from the specification alone. It checks every A-MPDU word, report word and
register read against the model. Its runs are listed in tb/README.rst. The workload run gives the activity for power
and prints the three figures that the specification's goals bound: trigger_latency_cycles is printed by the latency
run (triggers from idle without contention), egress_bubbles and ingress_stalls by the workload run.

The counterexamples that the models found are bench scenarios:

.. list-table::
   :header-rows: 1

   * - Model fault
     - Scenario
     - Run
   * - The furthest-sent mark is passed by the window start, and a late block-ack sets the bit of a freed MPDU
     - SN 0 sent alone, its block-ack held until it expires, traffic on until SN 1024 is queued and sent
     - agreement (window start past an expired head; sequence numbers past 4095)
   * - A stale window bit of a freed MPDU acknowledges a later MPDU with the same bit
     - SN 0 lost and SN 1 acknowledged, SN 0 resent and acknowledged with SN 1's bit again
     - blockack
   * - A retry is counted for an MPDU sent after the block-ack that started the release
     - block-ack for SN 0 with the next trigger one cycle later, so SN 1 is sent before the release runs
     - latency (trigger during a release) and blockack
   * - A free-list pop races a free, and freed cells leak
     - block-acks and expiries during a long multi-cell enqueue, then the buffer filled to 512 cells
     - full and random
   * - A removal races an append at the tail, and the appended MPDU is lost
     - an MPDU released or expired while the next is appended, then sent on the next trigger
     - blockack and random

Our own scripts cover what the sign-off command does not measure: the scan shift through every chain, a four-state
reset check in which no control output is unknown after reset, the cells as placed and the SLVT share, the floor
plan and scan targets in CI, and the insertion delay and skew per region.
