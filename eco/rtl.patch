--- a/rtl/rxl_cdc.sv
+++ b/rtl/rxl_cdc.sv
@@ -103,7 +103,10 @@
   assign cmd_idle   = !cmd_arm && !cmd_req && !cmd_ack_h;
   assign auto_start = reload_h && lrst_n_h && cmd_idle && !cmd_hold && !clear_start;
   assign start_load = load_start || auto_start;
-  assign load_busy  = !cmd_idle || reload_h;
+
+  // The channel is busy from the data phase of a LOAD write on, so that a
+  // command in the next address phase is refused before the load is armed.
+  assign load_busy  = !cmd_idle || reload_h || load_start;
 
   always_ff @(posedge hclk) begin
     if (start_load) begin
