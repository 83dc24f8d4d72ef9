--- a/rtl/top/fcam_arbiter.sv
+++ b/rtl/top/fcam_arbiter.sv
@@ -45,11 +45,12 @@
   logic                  overlap_23;
   logic [1:0][3:0]       case_issue;
 
-  // port priority: 0 gives 0,1,2,3 and 1 gives 1,0,2,3
-  // a register held at 0 in A0, so that synthesis keeps the selects and stepping B1 can make it toggle in metal
+  // port priority: 0 gives 0,1,2,3 and 1 gives 1,0,2,3, alternating from 0 after reset
   always_ff @(posedge clk) begin
     if (!rst_n) begin
       port_order <= 1'b0;
+    end else begin
+      port_order <= !port_order;
     end
   end
 
