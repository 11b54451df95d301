Clock trunk
===========

clk_core reaches the block at the middle of the west edge and leaves its clock mux as one buffered spine that runs
east along the logic channel. Four regional clock gates hang on the spine (payload, assembler, queue, reporter), with
their enable registers beside them, and two always-on taps feed what must run while the regions sleep. From release
2.1 two more gates stop parts of the always-on branch (Gated sub-branches). The tree
builder only builds the local tree below each gate and each always-on tap. This note describes the trunk as built.
The specification is the plan (Knutsford-QM plan, Clock trunk), and the figures below come from the routed block.

Every table of figures in this note is written by scripts/trunk_tables.py (``make trunk_tables``) into clock_trunk_tables.rst,
from a query of the final database (scripts/trunk_query.tcl) and the logs of ``make clock_report``, ``make
gate_timing`` and ``make idle_power``. The tables in this copy come from release 2.2's layout (run 20), with the
gate timing on the parasitics of run 20's 1 GHz sign-off and the power of the 1 GHz grade's activity at SS; the tree is the
same at both grades. We regenerate them, and never edit them, whenever the block is routed again.

Root and spine
--------------

The clk_core pin drives a pin buffer, and the buffer drives the clock mux alone. The mux is placed beside the pin at
the root of the trunk, and both take the SLVT flavour, since all insertion delay passes them. The first spine buffer
stands beside the mux. The others follow east along the middle of the logic channel, the first half a pitch from the
root and then one every 100 um, up to the easternmost tap. The flow's clock tree stage places them (flow/cts.tcl),
not the tree builder.

.. include:: clock_trunk_tables.rst
   :start-after: .. begin root
   :end-before: .. end root

The spine nets are routed on M6 and M7 at minimum width with double spacing. The kit's width table has no double
width on these layers, so spacing is the only rule that we can widen. The trunk's buffers and nets are marked
don't-touch, so repair never resizes or reroutes them.

.. include:: clock_trunk_tables.rst
   :start-after: .. begin rules
   :end-before: .. end rules

Taps and gates
--------------

A gate stands at the centre of its region's registers (the point from which the farthest one is nearest), kept in
the logic channel and clear of the macros, and its clock pin hangs on the spine net of the stretch that it lies on.
The gate cell is ICGx4_ASAP7_75t_SL. Its enable register, an always-on flop, stands a micron or so beside it. The
always-on registers fall into two groups round the trunk (the input stages in the west, the register bridge and core
registers in the north-east), and each group has a tap buffer at its centroid.

Once the local trees are built, the clock tree stage moves the latest tap one stretch nearer the root for as long as
that brings its mean arrival down. It then brings every group's mean arrival at SS up to the latest group's with
delay buffers between the spine and the tap, and the ECO stage sets these again on extracted wires. The clk_host and
clk_reg trees get delay buffers behind their muxes too, so that no tree leads another in shift mode, where scan_clk
drives all three. In the table, spine stretch N is the net that spine buffer N drives.

.. include:: clock_trunk_tables.rst
   :start-after: .. begin taps
   :end-before: .. end taps

Gated sub-branches
------------------

From release 2.1 two parts of the always-on branch have gates of their own: the register table of core_registers
(u_core_registers.u_gate_table, every register but the drop counters) and the data buffer's read register and read
pointer, with the register file's read port (u_data_fifo.g_read_gate.u_gate_data_read). Each stands at a tap of the
spine at the centre of its registers, like a regional gate, and the tree builder builds a tree below it; the tap
delays treat them as groups of their own. They have no enable register. The table's enable is the synchronised core
reset ORed with the register bridge's access term, and the read gate's is the read side's reset, its pointer clearing
and its waiting entries, so each enable path starts at the registers that it serves and ends at a gate a trunk's depth
earlier (Knutsford-QM plan, Idle power recovery). The reason was run 14's placed breakdown at 1 GHz, where the
always-on branch took 2.80 of 3.45 mW of idle power, 1.07 mW of it in the branch's tree and 0.78 mW in the table's
registers.

The tables of this note describe release 2.2's routed block (run 20), in which both sub-branches are taps of their
own: the taps and gates table lists their gates, the insertion tables give them as groups (table and data_read),
and the gate timing lists their enables beside the regions'.

Region trees
------------

The tree builder builds one tree below each gate and each always-on tap, from BUFx4, BUFx8 and BUFx12f (all SLVT),
with its skew bound at 40 ps. Its upper levels carry its own rule of double spacing, and the leaves are routed with
the default rule. The memory clock pins are taken off before the tree is built, because the tree builder would give
them a tree of their own. Each then gets a leaf of its own, a BUFx12f beside the nearest leaf buffer of its region
and on the same input, so that the memory is clocked at its registers' arrival. The spare flops of the spare-cell
islands stand on their region's clock before the tree is built, so each tree balances them with the region's
registers, and they count among the sinks below. The buffer levels below count the tree buffers between the gate or
tap and a sink, memory leaves included.

.. include:: clock_trunk_tables.rst
   :start-after: .. begin trees
   :end-before: .. end trees

Insertion delay and skew
------------------------

The targets are an insertion delay of at most 350 ps and skew of at most 80 ps at SS, over the register and memory
clock pins of each region and across all of them. ``make clock_report`` measures the late arrival of the rising edge
at every clock pin, judges it at SS and lists it at the other corners. The enable registers count among the
always-on sinks.

.. include:: clock_trunk_tables.rst
   :start-after: .. begin insertion
   :end-before: .. end insertion

Gate enables
------------

Each enable register is clocked at the common leaf arrival like every other flop, while its gate's clock pin sits on
the spine, ahead of the tap and the local tree. The enable therefore has the period less that difference to reach
the gate, and this setup check is the gate-enable risk that the plan names. Hold at the gate has the same difference
in hand. ``make gate_timing`` reports both checks on the final netlist with the sign-off run's parasitics, reading
the committed constraints as sign-off reads them. Times below count from the clock edge that each belongs to: the
enable register's clock pin, the enable's arrival at the gate, and the gate's clock pin.

.. include:: clock_trunk_tables.rst
   :start-after: .. begin gates
   :end-before: .. end gates

The enable's way to its gate is not wire alone. Each enable register also drives the region_on flag that senders use
to qualify a gated receiver's ready, and repair has buffered that net, so the enable passes a few inverters on its
way.

Wake and close
--------------

A region wakes on its own work and stays open while its busy level is high. Every enable register samples the OR of
its terms at each edge: its wake terms and busy levels, its hold bit in CONTROL, and the core reset, which is
stretched so that each region sees at least three gated edges of reset. A region therefore still receives the edge at
which all its terms are first seen low, and no edge after it until a term rises again.

.. list-table::
   :header-rows: 1

   * - Region
     - Woken by
     - Also held open by
   * - payload
     - a waiting descriptor-buffer entry, a trigger
     - the queue and assembler regions' busy levels, its own busy level
   * - assembler
     - a trigger, a rate-table access
     - its own busy level
   * - queue
     - a waiting descriptor-buffer entry, a block-ack beat, a trigger, a time-base tick, a register access to its
       tables
     - its own busy level
   * - reporter
     - a change of any queue size
     - its own busy level

A trigger must find the assembler and payload regions running. The trigger stage registers the trigger at edge 0
and raises its taken flag, which is ORed into the assembler, payload and queue enables, so the three gates open for
edge 2. The registered response start holds them for edge 3, before the regions' busy levels take over. Placement
decides where the trigger register sits between the west pins and the gates, so the crossing is shared between the
input budget (555 ps from the mean clock arrival) and the path below, which has a full cycle.

.. include:: clock_trunk_tables.rst
   :start-after: .. begin trigger
   :end-before: .. end trigger

Scan shift
----------

In shift mode scan_mode switches each of the three clock muxes to scan_clk, which reaches them through a small
tree of its own, and scan_en drives the test-enable pin of every gate, so every flop shifts whatever its enable register
holds. scan_en reaches the gates through its own buffer tree. Chains that change trees pass a lockup latch.

.. include:: clock_trunk_tables.rst
   :start-after: .. begin muxes
   :end-before: .. end muxes

.. include:: clock_trunk_tables.rst
   :start-after: .. begin tests
   :end-before: .. end tests

Idle power
----------

With the four gates closed, only the spine, the always-on branch and the clk_host and clk_reg logic toggle. ``make
idle_power`` measures standard-cell power over a steady window of the bench's workload run and of its idle run, in
which clk_host runs without traffic, and the ratio of the two against the 16% limit. The ratio is judged at SS (0.63 V,
100 C, the slow cell libraries and the SS parasitics), where the specification sets its targets, and measured at TT
beside it. The idle run's time base still opens the queue and payload gates for its expiry passes. The table lists
every window that the check measures at SS, with the share of core edges that each gate passes in it. Memory power is
left out of every figure, and the memories' views are typical only.

.. include:: clock_trunk_tables.rst
   :start-after: .. begin power
   :end-before: .. end power

The table is the 1 GHz grade's. Both scripts also put every standard cell in a part (``make idle_power`` prints the
breakdown for each corner).

Agreement with sign-off
-----------------------

``make gate_timing`` fails unless its worst setup slack at SS and worst hold slack at FF, in each mode, are within 1 ps
of the sign-off run's figures for the same parasitics, and unless every section of its report is present. Register
and memory endpoints are compared apart from output ports, as sign-off lists them. The kit's clock-gate cells make
their clock arc conditional on the enable or the scan enable, and the timer then leaves most registers unclocked in
shift mode, so the sessions read copies of the sequential libraries without that condition, as sign-off does.
``make gate_timing_bad`` shows that the comparison fails on a sign-off report whose slacks are 5 ps better.

.. include:: clock_trunk_tables.rst
   :start-after: .. begin signoff
   :end-before: .. end signoff
