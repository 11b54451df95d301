10 Trial metal-only change
==========================

A trial change of function made in metal alone on run 09's routed block, to prove the ECO procedure before a real
change needs it. The change inverts bit 0 of every register read. It lived in eco/trial and
signoff/knutsford_qm_trial.toml at commit 616f8ef and is not part of release 1.1.

Commands, on run 09's build (build/flow11, from the flow at 8 threads)::

    make BUILD=build/flow11 ECO=eco/trial metal_eco eco_synth eco_bench eco_signoff

The edit list asks for one inverter between net326, which carries the read data's bit 0 from its register, and the
port buffer output326 of reg_rdata[0]. The ECO stage took the nearest free inverter, 19.8 um of wire from the two
nets, and routed three nets again: the two signal nets and the island's tie net, which lost the inverter's input::

    edit                         function spare                      island distance (um)
    reg_rdata_0_inverter         INV      spare_46_INVx2_1           46        19.78
    ECO nets routed again: eco_reg_rdata_0 net326 spare_46_tie_lo_net

The router's DRC report was empty, and the stage's own checks found no cell added, removed, moved or resized. Worst
slacks on the router's extraction stayed where run 09 left them (func SS +77.6 ps, FF hold +10.3 ps); the changed
path to reg_rdata[0] has 4,746.7 ps of setup slack at SS and 74.2 ps of hold at FF against its 5 ns budget. The
stage took about 3 minutes with the GDS and parasitics.

Sign-off
--------

The change's own configuration holds the block's limits, the patched RTL and its synthesis, and a [frozen] table
that keeps base layers, placement, clock tree, netlist, logic, ports, pins, pin order, outline and the M8, M9, V7 and
V8 supply layers, with the used spare, the port buffer and reg_rdata[0] as the exceptions. Run with its own --out::

    PASS  frozen       14 of 14 items passed, 300 s
    PASS  equiv        6 of 6 items passed, 385 s
    PASS  rtl          7 of 7 items passed, 1357 s
    SIGNOFF PARTIAL knutsford_qm-trial (not signed off): 3 passed; not run: lock, design, bench, ...

frozen found 0 changes in every kept item and gave cells_added, cells_removed, cells_resized and cells_moved as 0,
nets_rerouted as 3. Every name under except matched a change. equiv proved the ECO netlist equal to the synthesis of
the patched RTL, and rtl compared it with the patched RTL itself.

The testbench sees the change. The bench patch expects the inverted bit; ``make eco_bench`` runs it on the patched
RTL, where all 12 runs pass, and on the frozen RTL, where the registers run fails as it must::

    FAIL frozen RTL +test=regs, as it must: BENCH FAIL (70 bench, 193 model, 0 self-test errors)

Every run reads registers at its start, so every run would fail on the frozen RTL. The first error names TID_MAP of
pair 0, read as 0x00000011 where 0x00000010 was expected.

Not checked
-----------

- Only frozen, rtl and equiv were run on the change; the rest of sign-off was not.
- The stage's name checks (no free spare, unknown function, net, instance or pin, a spare used twice, a moved cell)
  were seen to stop the stage on a scratch copy of release 1.0 with hand-made spares; ``make metal_eco_bad`` keeps
  the missing-spare case on the real build.
- The bench's clock-gate checks (the extra bench) were not run on the patched RTL.
