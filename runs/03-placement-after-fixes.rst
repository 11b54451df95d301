03 Placement after the RTL fixes
================================

The same flow as run 01 on the RTL after the bench-driven fixes (commit b402db0), with the constraints' 5% derates.

.. list-table::
   :header-rows: 1

   * - Item
     - Run 01
     - Run 03
   * - Cells at synthesis
     - 51,182
     - 52,551 (12,670 registers)
   * - Cells as placed
     - 56,050
     - 57,411
   * - Core
     - 262.2 x 164.2 um
     - 263.5 x 166.3 um
   * - Worst setup slack after repair (ideal clocks)
     - +80 ps, no derates
     - +54 ps, 5% derates
   * - Worst hold slack (ideal clocks)
     - 
     - +23.9 ps
   * - SLVT share at synthesis
     - 2.6%
     - 3.4%

The worst clk_core path at synthesis and after placement is in the reporter: the per-interface total of the four
per-AC byte counts, a ripple of full adders from u_reporter.ac_bytes to u_reporter.total_bytes (932 ps of 1,078 ps
available, with 33 ps uncertainty, by the placement estimate). clk_host's worst path is its input stage
(host_tvalid to u_host_ingress.beat_keep_q, 821 ps of slack against the 900 ps budget); clk_reg's is the register
port's input (reg_req to u_register_port.wdata_q, 4.6 ns of slack). Crossings (Gray pointers, handshake data) sit far
inside their 1.111 ns bound.

Not checked here: clock tree, routing, IR drop.
