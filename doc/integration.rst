Integration notes
=================

Knutsford-QM is hardened flat as ``knutsford_qm`` and handed over as a routed block with its views. These notes say
what the chip top must provide and what it can rely on. Port formats and behaviour are in the interface
specification (Knutsford-QM interface), and the clock trunk as built is in the clock trunk note. Release 2.2 is one
new layout (run 20), closed at 1 GHz, that serves a 900 MHz and a 1 GHz grade as releases 2.0 (run 14) and 2.1 (run
18) did, and carries eight mends of behaviour at the ports. What the top changes to take each release, and their
figures, are in Release 2.2 and Release 2.1 below, and what the grades differ in is in Release 2.0 and the 1 GHz
grade. Other figures come from the routed block of run 09 (QUEUE_COUNT 8, with spare cells), which release 1.1
rebuilds and release 1.2 changed in metal, unless they name another run.

What is delivered
-----------------

``make handoff`` collects everything into one folder with a manifest (name, size and SHA-256 of each file), and
``make handoff_check`` rebuilds the folder and compares it with the committed manifest, views/MANIFEST. Every file is
written from the final build by the flow. The note Hand-off views lists each file and where it comes from (Hand-off
list).

- Built only, never committed: the merged GDS, the routed DEF, the final netlist with and without fill, decap and tap
  cells, and the parasitics at SS, TT and FF.
- Committed in views/: the LEF abstract, the functional-mode timing models of each grade at SS, TT and FF, the
  shift-mode timing models at SS and FF (from release 2.1), the functional top constraints of each grade, the
  shift-mode top constraints of both, the scan chain description, the list of spare-cell islands and the manifest.

The memories are the kit's fakeram and fakeregfile macros. The kit has no layout for them, so they stay empty cells
in the GDS, and their timing and power come from their Liberty views, which are typical only.

Power-up and resets
-------------------

rst_core_n, rst_host_n and rst_reg_n are asynchronous, active low, and synchronised inside. The block has no
asynchronous clear, so at power-up the supplies must be up and clk_core, clk_host and clk_reg running before the
resets are released. All three must then be held low together for at least 16 cycles of the slowest running clock
(160 ns of clk_reg). They may be released in any order. Each port opens within 400 cycles of its own clock after the
last reset behind it ends, and the first transfer is then served normally. A core reset opens all four regional
gates for its duration and four cycles more, so the gated regions reset too. scan_mode and scan_en must be low
throughout.

Each reset may later be asserted alone, in traffic. What each does alone is in the interface specification (Resets).

Clocks
------

- clk_core (900 MHz, or 1 GHz in the faster grade) enters at the middle of the west edge and drives the block's own
  trunk. The top balances the block's insertion delay against the TX MAC. The limit is 350 ps at SS.
- clk_host (500 MHz) and clk_reg (100 MHz, always on) enter on the west edge. They are asynchronous to clk_core and to
  each other. Every crossing inside the block is synchronised and bounded by set_max_delay in the block's own
  constraints, and no path through a port crosses from one clock to another.
- scan_clk (100 MHz) enters on the south edge and is used in shift mode only. Each domain's clock mux selects it
  when scan_mode is high.

The table gives the insertion delay from the clock pin to the flops and memory clock pins on run 09, the clock tree
of releases 1.1 and 1.2, on the parasitics that sign-off extracts, with the 5% derate on late arrivals (``make
clock_report``). Release 2.0's figures are in its own section.

.. list-table::
   :header-rows: 1

   * - Clock
     - SS min to max
     - SS skew
     - TT min to max
     - TT skew
     - FF min to max
     - FF skew
   * - clk_core, all regions
     - 312.5 to 336.2 ps
     - 23.7 ps
     - 243.6 to 265.5 ps
     - 21.9 ps
     - 205.0 to 230.7 ps
     - 25.7 ps
   * - clk_host
     - 320.9 to 332.5 ps
     - 11.6 ps
     - 245.1 to 255.0 ps
     - 9.9 ps
     - 203.3 to 212.7 ps
     - 9.4 ps
   * - clk_reg
     - 321.4 to 324.3 ps
     - 2.9 ps
     - 251.4 to 253.7 ps
     - 2.3 ps
     - 213.6 to 216.4 ps
     - 2.8 ps

The top balances clk_core against the TX MAC's registers with the mean of the block's registers, which the top
constraints list per corner (on run 09, 299.6 ps at SS, 237.0 ps at TT and 203.8 ps at FF for clk_core). That mean is
taken as sign-off takes it, without derates, which is why it lies about 20 ps below the derated figures. The timing
models hold the same insertion delay as a clock-tree path.

The parasitics are one extraction with the platform's rules and via resistances, made as sign-off makes it, and
handed over as three files. Sign-off's clocks check reports a wider skew than our clock report because it counts the
scan lockup latches at their falling edge, the edge on which a lockup latch opens. Without the six lockup latches it
gives the same figure as our report's midway arrivals (20.6 ps on run 05's database, against our late-arrival
21.6 ps). The report lists the lockup latches apart and does not judge them, since they pass data only in shift.

Port timing
-----------

Port budgets count from the mean clock arrival at the registers, so the block's insertion delay is not taken out of
them. The budgets are the same in picoseconds at both grades. Inputs are driven by BUFx4_ASAP7_75t_L and outputs see
10 fF.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Budget in and out
     - Edge
   * - host_*
     - clk_host
     - 900 ps
     - west
   * - trig_*, ba_*
     - clk_core
     - 555 ps
     - west
   * - amp_*, rpt_*
     - clk_core
     - 445 ps
     - east
   * - reg_*
     - clk_reg
     - 5 ns
     - north
   * - scan_* and every port in shift mode
     - scan_clk
     - 3 ns
     - south

The top constraints (views/knutsford_qm_func.sdc or, for the 1 GHz grade, views/knutsford_qm_1ghz_func.sdc, and
views/knutsford_qm_shift.sdc for both) give the same budgets against the clock at the block's pin: an input delay is
the budget plus the mean arrival, and an output delay is the budget less it, at SS for ``-max`` and at FF for
``-min``. They propagate every clock, because the models hold the insertion delay as a clock-tree path. At TT, and for
input hold at SS, the written delays are pessimistic by the difference of the arrivals (about 90 ps between SS and
FF). amp_* has no ready, so the TX MAC must take one word per core cycle for the whole response.

Power
-----

The block's supply pins are the VDD and VSS straps of its M8 and M9 mesh (1.6 um wide at 5.4 um per rail pair), on
M9 in the LEF. Signals stay on M2 to M7, and the LEF blocks M8 and M9 over the whole block.

The chip feeds each rail at points on a 50 um grid over the M9 straps. The block's IR analysis uses exactly those 15
points per rail (signoff/supply_points.toml, written by the power-grid stage), with the SRAM power of the grade
(Release 2.0 and the 1 GHz grade). Run 09 gave a static drop of 1.64% on VDD and 1.95% on VSS at the workload's power,
against the 3% limit. Since the drops of the block and of the chip's grid above its pins add, the block was given 2%
of the 3% limit, which leaves 1% (6.3 mV at 0.63 V) from the bumps to the block's M9 feed points. The block's drop
depends on those points: a feed farther from the straps than 50 um raises it.

Scan
----

Full scan with 16 chains, scan_in[i] to scan_out[i], 838 or 839 flops each in release 2.2 (run 20), 800 in release 2.1. views/scan_chains.txt gives every chain's
length, flop order, lockup latches and polarity at scan_out, and ``make scan_shift`` holds it to the placed netlist
and flushes every chain. In shift mode scan_mode and scan_en are high and scan_clk runs at up to 100 MHz, with 3 ns
budgets on every port. Shift mode is the same at both grades. scan_mode must be static low in functional operation,
and scan_en low. The four regional clock gates take scan_en on their test-enable pin, so every flop shifts with the
gates closed.

Regional clock gates
--------------------

Four gates on the clk_core trunk stop the payload, assembler, queue and reporter regions when they are idle. Each
gate's enable register is loaded with the OR of its region's wake terms and busy level, so a gate opens on the edge
after its region has work and closes one cycle after the region goes idle. A trigger opens the assembler, payload and
queue gates on the cycle after it is registered. Software sees the gates only through CONTROL (interface
specification, Registers): bits 3:0 hold the payload, assembler, queue and reporter gates open, for debug.

The idle ratio is the standard cells' power in the idle run, with clk_reg running and clk_host running without
traffic, against that of the sustained workload, with a limit of 16%. It is judged at SS, where the specification
sets its targets, and measured at TT beside it (the figures of release 2.2 are in Release 2.2). It is given over
the whole idle window, in which the expiry pass opens the queue gate once a time-base tick, and over the stretches
with all four gates closed. On release 2.0's routed block at TT, with each grade's own activity (``make idle_power``
and ``make idle_power_1ghz``, run 14):

.. list-table::
   :header-rows: 1

   * - Grade
     - Over the idle window
     - All four gates closed
   * - 900 MHz
     - 15.7%
     - 15.2%
   * - 1 GHz
     - 15.2%
     - 14.9%

On run 09 the standard cells drew 2.91 mW with the gates closed, 14.6% of the 19.96 mW of the workload. On release
1.2's layout, with its bench, the figures were 2.91 mW and 14.8% of 19.65 mW (run 12).

Spare cells and metal-only changes
----------------------------------

The block carries 71 islands of spare cells, 1,349 cells in all, for changes of function that must not touch the
base layers. Each island is 1.62 um wide and six rows high and holds two SDFHx1, one each of XOR2x1, XNOR2x1, AOI22x1,
OAI22x1, AO22x1, AOI21x1 and OAI21x1, two each of NAND2x1, NOR2x1, BUFx2 and INVx2, a TIEHIx1, and the TIELOx1 that
holds all their inputs low. Every cell of the block lies within 30 um of a spare of each kind. The instances are
named ``spare_NN_CELL_K`` (island NN), the tie cell ``spare_NN_tie_lo`` and its net ``spare_NN_tie_lo_net``, and the
committed list views/spare_islands.txt gives each island's place and the clock of its spare flops. The plan (Spare
cells and ECOs) gives the mix, the spacing rule and how the islands are placed. Releases 1.1 and 1.2 had 65 islands,
1,235 cells.

The 142 spare flops hang on the clock tree of the registers around them: 124 on the four gated clocks, 14 on the
always-on branch of clk_core, 2 on clk_host and 2 on clk_reg. They count in the insertion delay and skew figures and
are not on the scan chains. The spares are in the GDS, the DEF, both netlists and the parasitics, and the timing
models see none of them, since their inputs are tied and their outputs open.

A metal-only change starts from the routed database of a release, rebuilt from its commit with ``make gds`` at
8 threads. Its edit list and any RTL or bench patches go in a folder under eco/, and ``make metal_eco ECO=eco/NAME``
maps the new gates onto the nearest free spares, routes the changed nets again and writes the new database, netlist,
DEF and GDS under ``$(BUILD)/eco_NAME``. The change's hand-off is written from that folder. The change gets a
sign-off configuration of its own whose [frozen] table keeps the base layers, so sign-off shows that only metal and
via layers differ. The top then takes the new netlist, parasitics and GDS, and the timing models of both grades,
which are written again from the changed layout. The LEF abstract does not change.

Release 2.2: interface mends
----------------------------

Release 2.2 (commit 93091d5) carries eight mends of behaviour at the ports on a new layout of release 2.1's floor
plan (run 20), closed at 1 GHz and signed off under both configurations with nothing open (run 21; ``make release``
from a clean checkout, run 22). What the top and its software see differently from release 2.1:

.. list-table::
   :header-rows: 1

   * - What
     - Release 2.2 against release 2.1
     - At the top
   * - MPDU delimiter on amp_data
     - the IEEE 802.11 layout: length bits 11:0 in B15:B4 and 13:12 in B3:B2 (release 2.1 sent the length in B15:B2)
     - nothing in the TX MAC, which sends the words as they come; a receiver now reads every subframe's length
   * - Host stream after a host reset
     - the rest of an MPDU cut by the reset is taken and discarded up to host_tlast, as after a core reset
     - the host DMA sends the rest of a cut MPDU, or accepts that the next MPDU it starts is discarded in its place
   * - Block-ack
     - every good block-ack starts a release of its own, served in block-ack order; with 16 releases waiting,
       ba_ready can stay low, between a block-ack's beats too, until one starts
     - the RX MAC holds a block-ack while ba_ready is low, as the stream rule asks
   * - Lifetime
     - LIFETIME 65535 now expires, and an MPDU older than 65,535 ticks is dropped as soon as LIFETIME is not 0
     - nothing
   * - TID_MAP
     - a write of a pair is refused while an MPDU of the pair is between the core's map read and its queue
     - a driver reads TID_MAP back after a remap, as the specification says
   * - Register port
     - an access cut by a register reset is never acknowledged, and no access starts for 8 clk_reg cycles after a
       register reset or a dropped request
     - the first access after a register reset is acknowledged up to 80 ns later
   * - Two-clock buffers
     - the host port opens only once the core side has left a flush, so a host reset followed closely by a core
       reset opens host_tready once
     - nothing
   * - Views
     - new layout; LEF byte for byte release 2.1's; new timing models, top constraints (table below), chains of 838
       and 839 flops, and 65 spare islands (1,235 cells)
     - replace GDS, DEF, netlists, SPEF, models, constraints, chain and island lists; no floor plan change

Mean clock arrivals in the top constraints (SS, TT, FF): clk_core 282.8, 223.8 and 192.8 ps (release 2.1: 281.7,
222.1, 190.8), clk_host 285.9, 218.2 and 181.0 ps, clk_reg 287.1, 223.6 and 189.5 ps. clk_core's insertion delay is
297.8 to 324.5 ps at SS with 26.7 ps of skew (make clock_report, run 20).

Timing. Sign-off gives +26.6 ps of setup slack at func SS at 1 GHz (+137.6 ps at 900 MHz) and +17.4 ps of hold at FF in
both modes (release 2.1: +49.0, +160.0 and +18.2 ps).

Idle power. The ratio is now judged at SS (0.63 V, 100 C), where the specification sets its targets, with TT beside
it. The memories' power views are typical only, and memory power is left out, so the figures are estimates (make
idle_power, make idle_power_1ghz, run 20):

.. list-table::
   :header-rows: 1

   * - Grade
     - Corner
     - Workload, standard cells
     - Idle window
     - All gates closed
   * - 900 MHz
     - SS
     - 16.771 mW
     - 2.182 mW, 13.0%
     - 2.080 mW, 12.4%
   * - 900 MHz
     - TT (typical)
     - 20.202 mW
     - 1.882 mW, 9.3%
     - 1.754 mW, 8.7%
   * - 1 GHz
     - SS
     - 18.353 mW
     - 2.322 mW, 12.7%
     - 2.208 mW, 12.0%
   * - 1 GHz
     - TT (typical)
     - 22.161 mW
     - 2.050 mW, 9.3%
     - 1.907 mW, 8.6%

At SS the cells leak about seven times as much as at TT, and leakage runs on in the idle window, so the ratio is
higher there; the limit is 16% at both.

IR drop. Sign-off gives 1.80% on VDD and 1.96% on VSS at 900 MHz, and 2.01% and 2.13% at 1 GHz with the raised SRAM power (run 20), against the 3% limit.

Release 2.1
-----------

Release 2.1 is a new layout of the RTL of record on release 2.0's floor plan (run 18). Two more parts of the
always-on branch stop their clocks while they have nothing to do, each behind a clock gate at a tap of the trunk: the
register table of core_registers between register accesses, and the data buffer's read side while the buffer is
empty (plan, Idle power recovery). Nothing at the ports changes, and the block still serves both grades from one
layout, closed at 1 GHz, with the two sign-off configurations of release 2.0. What the top must take again against
release 2.0:

.. list-table::
   :header-rows: 1

   * - View
     - Release 2.1 against 2.0
     - At the top
   * - GDS, DEF, netlists, SPEF
     - new layout, the same for both grades
     - replace them, and run the top's DRC, LVS and flat timing again
   * - LEF abstract
     - byte for byte release 2.0's (and 1.2's)
     - nothing, and no floor plan change
   * - Functional timing models
     - new, one set per grade at SS, TT and FF
     - read the set of the part's grade
   * - Shift-mode timing models
     - new: knutsford_qm_shift_SS.lib and knutsford_qm_shift_FF.lib, the same for both grades
     - time the chains through the block: setup at SS and hold at FF with the shift constraints
   * - Top constraints
     - new mean arrivals in every file (table below); budgets unchanged
     - read the functional file of the part's grade and the shift file
   * - Scan chain description
     - chains stitched again on the new placement, 800 flops each, 8 lockup latches
     - take the new file for the chain order
   * - Spare-cell islands
     - a new list of 64 islands (1,216 cells), placed for the new placement, every spare free
     - use the new list for any later change
   * - Software
     - round a core reset only: an access that the core has carried out before the reset takes effect is
       acknowledged after it and not repeated (interface specification, Register port)
     - a driver that resets the core writes its registers again afterwards, as the specification says

Clock latency. clk_core's insertion delay is 287.8 to 322.9 ps at SS with 35.0 ps of skew over every flop and memory
clock pin, the two new gated sub-branches included (``make clock_report``, run 18), against 282.7 to 303.3 ps and
20.6 ps in release 2.0. The top balances clk_core against the TX MAC anew with the mean arrivals that the top
constraints list:

.. list-table::
   :header-rows: 1

   * - Clock
     - SS
     - TT
     - FF
     - Release 2.0 (SS, TT, FF)
   * - clk_core
     - 281.7 ps
     - 222.1 ps
     - 190.8 ps
     - 269.5, 213.1, 183.5 ps
   * - clk_host
     - 288.4 ps
     - 220.7 ps
     - 183.3 ps
     - 274.4, 210.2, 175.0 ps
   * - clk_reg
     - 293.2 ps
     - 230.7 ps
     - 197.0 ps
     - 276.6, 216.9, 184.8 ps

Timing. Sign-off's timing at 1 GHz gives +49.0 ps of setup slack at func SS (+160.0 ps at 900 MHz) and
+18.2 ps of hold slack at FF in both modes at both grades (release 2.0: +82.2 ps and +17.5 ps). The worst setup path
is now inside the block (the queue table's byte counts from the descriptor buffer), and every port path keeps more,
so the port budgets stand as they were. The hold margin still leaves room for the 4 to 6 ps that flat timing at the
top takes off a block's hold.

Port buffers. Every input and output port's buffer now stands beside its pin, within 5 um of it; in release 2.0 the
placer had drawn the trigger's data-port buffers 95 to 140 um east of their west-edge pins and trig_valid's 87 um.
The port budgets (Port timing) are unchanged, and the trigger's inputs now keep +96.0 ps (trig_valid) and +118.0 ps (trig_data) of setup at 1 GHz.

Idle power. On the routed block at TT, with each grade's activity (``make idle_power``, ``make idle_power_1ghz``, run
18):

.. list-table::
   :header-rows: 1

   * - Grade
     - Workload, standard cells
     - Idle window
     - All gates closed
     - Release 2.0 (workload, idle, closed)
   * - 900 MHz
     - 18.86 mW
     - 1.797 mW, 9.5%
     - 1.674 mW, 8.9%
     - 19.84 mW, 15.7%, 15.2%
   * - 1 GHz
     - 20.92 mW
     - 1.954 mW, 9.3%
     - 1.822 mW, 8.7%
     - 22.00 mW, 15.2%, 14.9%

IR drop. The block's static drop is 1.91% on VDD and 1.93% on VSS at 900 MHz, and 2.12% and 2.11% at 1 GHz
with the raised SRAM power (sign-off, run 18; release 2.0: 1.84% and 1.96%, 2.05% and 2.13%), against the 3%
limit.

Release 2.0 and the 1 GHz grade
-------------------------------

Release 2.0 is a new layout from the RTL of record, which now holds release 1.2's reset map. It is closed at 1 GHz
(clk_core period 1.000 ns) and has two sign-off configurations: knutsford_qm at 900 MHz, against the specification's
limits, and knutsford_qm_1ghz at 1 GHz, against that grade's own limits. A part that meets 1 GHz meets 900 MHz in
setup, hold and port timing, so one layout, one GDS and one abstract serve both grades. A part binned at 900 MHz uses
the 900 MHz files. The grades differ only in clk_core's period, and clk_host, clk_reg, scan_clk and shift mode are
the same at both.

.. list-table::
   :header-rows: 1

   * -
     - 900 MHz grade
     - 1 GHz grade
   * - clk_core period
     - 1.111 ns
     - 1.000 ns
   * - Functional top constraints
     - knutsford_qm_func.sdc
     - knutsford_qm_1ghz_func.sdc
   * - Shift top constraints
     - knutsford_qm_shift.sdc
     - knutsford_qm_shift.sdc
   * - Timing models (SS, TT, FF)
     - knutsford_qm_SS.lib, _TT.lib, _FF.lib
     - knutsford_qm_1ghz_SS.lib, _1ghz_TT.lib, _1ghz_FF.lib
   * - Crossing and reset bounds
     - 1.111 ns
     - 1.000 ns
   * - SRAM power for IR, per 256x128, per 256x64 and 64x256, per other SRAM
     - 3, 2 and 1 mW
     - 3.34, 2.23 and 1.12 mW
   * - Time-base tick (1024 core cycles)
     - 1.138 us
     - 1.024 us
   * - Longest lifetime in LIFETIME
     - 74.6 ms
     - 67.1 ms

Every model names its cell knutsford_qm, so the top reads the three models of the part's grade. The two sets are
written from the same layout, each with its grade's constraints, and differ only in small numerical ways. What the
top must take again against release 1.2:

.. list-table::
   :header-rows: 1

   * - View
     - Release 2.0 against 1.2
     - At the top
   * - GDS, DEF, netlists, SPEF
     - new layout, the same for both grades
     - replace them, and run the top's DRC, LVS and flat timing again
   * - LEF abstract
     - byte for byte release 1.2's: outline 269.136 x 170.640 um, pins and their places, macros and power grid
     - nothing, and no floor plan change
   * - Timing models
     - new, one set per grade
     - read the set of the part's grade
   * - Top constraints
     - new mean arrivals in knutsford_qm_func.sdc and knutsford_qm_shift.sdc, and a new functional file for 1 GHz
     - read the functional file of the part's grade and the shift file
   * - Scan chain description
     - chains stitched again on the new placement, 799 or 800 flops each as before
     - take the new file for the chain order
   * - Spare-cell islands
     - a new list, placed for the new placement, with every spare free
     - use the new list for any later change
   * - Software
     - TID_MAP resets to release 1.2's map, and a time-base tick lasts 1024 cycles of the grade's clock
     - drivers set LIFETIME from the part's grade

Clock latency. clk_core's insertion delay on the new layout is 282.7 to 303.3 ps at SS with 20.6 ps of skew
(``make clock_report``, run 14), against 312.5 to 336.2 ps in release 1.2. The layout is the same at both grades, and
so are these figures. The top must balance clk_core against the TX MAC anew, with the mean arrivals that the
functional top constraints list per corner. Both grades' files list the same arrivals.

Timing. Sign-off's timing at 1 GHz gives +82.2 ps of setup slack at func SS and +17.5 ps of hold slack at FF in both
modes, which leaves room for the 4 to 6 ps that flat timing at the top takes off a block's hold. The port budgets
(Port timing) do not change with the grade, because the neighbours' wires do not get shorter with the block's clock,
so the 1 GHz functional file gives the ports the same delays as the 900 MHz one. The trigger-to-first-word bound stays
at 11 core cycles, which is 11.0 ns at 1 GHz against 12.2 ns at 900 MHz.

Crossings and resets. The bounds on every crossing between clk_core, clk_host and clk_reg and on the reset pins
follow clk_core's period, as the table gives. The crossing bounds lie inside the block and are met at its sign-off.
The reset pins keep their bound in the top constraints of each grade.

IR drop. The 1 GHz grade counts SRAM power raised by 1000/900, as the table gives. The block's own static drop at
each grade comes from that grade's activity, a bench run at the grade's period, and sign-off judges each against the
3% limit. The chip's share of the limit (Power) must be taken against the block's figure at the part's grade.

Lifetime. The time base ticks every 1024 core cycles at both grades, and the block does not know its grade. An MPDU
can stay up to LIFETIME + 3 ticks and the drop time of other MPDUs that expire with it, so a driver that must drop
MPDUs within a time T sets LIFETIME to T divided by the tick of the part's grade, rounded down, less 3 and less that
drop time where many MPDUs can expire together (interface specification, Lifetime). The 16-bit field holds at most
the longest lifetime in the table. A value worked out for the 1 GHz tick lets MPDUs stay about 11% longer than T in
a 900 MHz part.

Spare islands. The spares stage placed its islands again for the new placement, so island NN names another place than
in release 1.2's list, and the counts are those of Spare cells and metal-only changes. Release 1.2's change is in the
RTL of record, so every spare of release 2.0 is free.

Release 1.2
-----------

Release 1.2 was release 1.1's layout with one metal-only change: the reset value of TID_MAP, so that with 8 queues
every access category has a queue out of reset (interface specification, Registers; plan, Release 1.2: reset map by a
metal-only change). No cell was added, removed, moved or resized, and the base layers, pins, outline and power grid
were release 1.1's. The change moved 37 pins of 24 AO32 cells in the register decode onto other existing nets and
put one spare to use, spare_42_AO22x1_0, which left 1,234 free spares. It routed 11 nets again (run 12). Release 1.2
is still built from commit 07088fc, where its hand-off is written from the change's folder by ``make eco_handoff
ECO=eco/tid_map``. What the chip top had to take again:

.. list-table::
   :header-rows: 1

   * - View
     - Release 1.2 against 1.1
     - At the top
   * - GDS, DEF, netlists, SPEF
     - new; metal and vias of 11 nets, the netlist at 24 cells and one spare
     - replace them, and run the top's DRC, LVS and flat timing again
   * - LEF abstract
     - byte for byte release 1.1's
     - nothing
   * - Timing models
     - rewritten from the new layout; arcs move by a few femtoseconds
     - read the new files
   * - Top constraints, scan chain description
     - byte for byte release 1.1's
     - nothing
   * - Spare-cell islands
     - the same list; spare_42_AO22x1_0 is now logic
     - on release 1.2's layout, use another AO22 for a later change on island 42
   * - Software
     - TID_MAP resets to the new map
     - drivers set their own map as the interface specification says, which works on every release

The changed paths ran from the register bridge's write data and the synchronised core reset to TID_MAP registers a
few microns away, and no port path changed, so the top's port budgets and clock latencies stood. The clock figures of
run 09 (Clocks) held on run 12's layout to within 0.1 ps, as the clock report measured them again.

Not delivered
-------------

- ATPG patterns and a fault coverage figure. No ATPG tool is available to the project; the chains are proved by the
  scan shift test only.
- Shift-mode timing models at TT. The shift models are written at SS and FF, where the top judges setup and hold.
- Derates in the models. The top applies its own on-chip variation to the models' arcs.
- Layouts and real timing of the memories, which the kit gives as empty cells with typical views.
- A power-intent file. The block has one supply.
