--- a/rtl/rxl_top.sv
+++ b/rtl/rxl_top.sv
@@ -528,6 +528,7 @@
   logic [31:0]          snap_data;
   logic                 lreset_status;
   logic [ERR_W-1:0]     err_status;
+  logic                 regs_hresp;
 
   rxl_regs #(
     .QUEUES (QUEUES)
@@ -543,7 +544,7 @@
     .hwdata        (hwdata),
     .hready        (hready),
     .hreadyout     (hreadyout),
-    .hresp         (hresp),
+    .hresp         (regs_hresp),
     .hrdata        (hrdata),
     .reg_enable    (reg_enable),
     .reg_credits   (reg_credits),
@@ -565,6 +566,10 @@
     .err_status    (err_status)
   );
 
+  // OKAY while hresetn is low, when hreadyout is already high, so that an
+  // ERROR response cut by hresetn never ends after one cycle
+  assign hresp = hresetn && regs_hresp;
+
   rxl_cdc #(
     .QUEUES (QUEUES)
   ) u_cdc (
