--- a/rtl/register_port.sv
+++ b/rtl/register_port.sv
@@ -96,7 +96,7 @@
   end
 
   assign reg_ack = ack_q;
-  assign reg_rdata = rdata_q;
+  assign reg_rdata = {rdata_q[31:1], ~rdata_q[0]};
   assign core_req = request_q;
   assign core_write = write_q;
   assign core_addr = addr_q;
