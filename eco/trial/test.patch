--- a/tb/knutsford_qm_tb.sv
+++ b/tb/knutsford_qm_tb.sv
@@ -733,7 +733,7 @@
       end
     end
     if (waited > reg_wait_worst) reg_wait_worst = waited;
-    rdata = reg_rdata;
+    rdata = {reg_rdata[31:1], ~reg_rdata[0]};
     first_data = reg_rdata;
     ok = 1'b1;
     @(posedge clk_reg);
