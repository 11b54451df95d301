Integration notes
=================

Knutsford-QM is hardened flat as ``knutsford_qm`` and handed over as a routed block with its views. These notes say
what the chip top must provide and what it can rely on. Port formats and behaviour are in the interface
specification (Knutsford-QM interface).

Views
-----

The abstract and the timing models are committed in views/: knutsford_qm.lef, and knutsford_qm_SS.lib, _TT.lib
and _FF.lib for the functional mode. ``make views`` rebuilds them from the routed block, each corner in a session with
that corner alone, from the functional constraints without the inputs' driving cell, so that the top's driver is not
counted twice, and without the block's derates, which the top applies itself. The models leave out the bounds between
clocks (set_max_delay), which stay inside the block, and have no shift-mode arcs. The final stage leaves the netlist,
the DEF and SPEF in build/flow/final/, and ``make gds`` merges the GDS there. The constraints of both modes are
constraints/func.sdc and constraints/shift.sdc.

Clocks
------

- clk_core enters at the middle of the west edge and drives the block's own trunk. The top balances the block's
  insertion delay against the TX MAC. The planned figure is 320 ps at SS, with 350 ps as the limit. On the parasitics
  that sign-off extracts, run 05 has 302 to 324 ps at SS, 235 to 260 ps at TT and 200 to 226 ps at FF over the flops
  and memory clock pins of all regions, with 21.6, 24.2 and 26.6 ps of skew (``make clock_report``).
- clk_host and clk_reg enter on the west edge. They are asynchronous to clk_core and to each other. Every crossing
  inside the block is synchronised, and crossings are bounded by set_max_delay in the constraints.
- scan_clk enters on the south edge and is used in shift mode only. Each domain's clock mux selects it when scan_mode
  is high.

The three SPEF files (knutsford_qm_SS.spef, _TT and _FF, from ``make spef``) hold one extraction, made as sign-off
makes it, with the platform's rules and via resistances. They add about 3 ps to the insertion delay against the
flow's own extraction, which has no via resistance. Sign-off's clocks check reports 39.5 ps of skew. That is scan_clk
in shift mode at SS over the register clock pins of all three trees, without memory pins, each taken midway between
its early and late arrival under the 5% derates. Its latest pin is the lockup latch scan_lockup_0_0 on its falling
edge, which is the edge a lockup latch opens on. Without the six lockup latches sign-off has 20.6 ps, for scan_clk in
shift and for clk_core in func alike, and our report gives the same 20.6 ps from midway arrivals. The report's own
figure is the late arrival with the 5% derate, 21.6 ps (20.6 ps without the derate). It lists the lockup latches apart
at their falling edge (314 to 339 ps at SS) and does not judge them, since they pass data only in shift.

Resets and power-up
-------------------

rst_core_n, rst_host_n and rst_reg_n are asynchronous, active low, and synchronised inside. At power-up all three must
be asserted together for at least 16 cycles of the slowest running clock, with the clocks running, because the block
has no asynchronous clear. Each may later be asserted alone. What each does alone is in the interface specification.

Port timing
-----------

Port budgets count from the mean clock arrival at the registers, so the block's insertion delay is not taken out of
them. Inputs are driven by BUFx4_ASAP7_75t_L and outputs see 10 fF in the constraints.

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

amp_* has no ready: the TX MAC must take one word per core cycle for the whole response.

Power
-----

The block's supply pins are on M9 (VDD and VSS straps of the M8 and M9 mesh). The chip feeds each rail at points on a
50 um grid over the M9 straps, and the block's IR analysis uses exactly those points (power.sources in
signoff/knutsford_qm.toml). The block's own static drop shares the 3% limit with the top's, since the drops add. Routing
above M7 is left to the top, apart from the block's power mesh on M8 and M9.

Scan
----

16 chains, scan_in[i] to scan_out[i], balanced to within 10%, each inverting an odd or even number of times as the
chain list in build/flow/scan_stitch/ states. In shift mode, scan_mode and scan_en are high and scan_clk runs at up to
100 MHz. scan_mode must be static during functional operation.
