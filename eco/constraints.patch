diff -ruN a/constraints/rxl_top_func.sdc b/constraints/rxl_top_func.sdc
--- a/constraints/rxl_top_func.sdc
+++ b/constraints/rxl_top_func.sdc
@@ -90,7 +90,10 @@
 # ------------------------------------------------------------------------------
 # hclk: register port
 # ------------------------------------------------------------------------------
-set bus_in [get_ports {hsel haddr* htrans* hwrite hsize* hwdata* hready}]
+# hresetn is timed as a bus input as well, because it reaches the bus
+# outputs through gates. Only its paths into the reset synchroniser are
+# bounded instead, under Resets.
+set bus_in [get_ports {hsel haddr* htrans* hwrite hsize* hwdata* hready hresetn}]
 set_input_delay  {*}$hclk_edge -max 1500 $bus_in
 set_input_delay  {*}$hclk_edge -min 0    $bus_in
 
@@ -112,11 +115,28 @@
 # No hold check: the reset synchroniser absorbs any arrival of lrst_n.
 set_false_path -hold -from [get_ports lrst_n]
 
-# hresetn is released through its own reset synchroniser on hclk, so its path
-# is bounded at one hclk period instead of timed.
-set_max_delay 3333 -ignore_clock_latency -from [get_ports hresetn]
-# No hold check: the reset synchroniser absorbs any arrival of hresetn.
-set_false_path -hold -from [get_ports hresetn]
+# Clear pins of the hclk reset synchroniser. The views' model check reads
+# this file against the block's timing model, which has no such pins and
+# sets block_model, so the exceptions are left out there.
+if {![info exists ::block_model]} {
+  set hresetn_clears {}
+  foreach pin [get_fanout -from [get_ports hresetn] -endpoints_only -flat] {
+    if {[string match u_hrst_sync.* [get_full_name $pin]]} {
+      lappend hresetn_clears $pin
+    }
+  }
+  if {![llength $hresetn_clears]} {
+    error "hresetn reaches no pin of u_hrst_sync, so its reset exceptions would match nothing"
+  }
+  puts "func: hresetn reaches [llength $hresetn_clears] pins of u_hrst_sync"
+
+  # hresetn clears the two synchroniser flops asynchronously and is released
+  # through them, so its paths into them are bounded at one hclk period instead
+  # of timed. Its other paths stay timed with the register port's budgets.
+  set_max_delay 3333 -ignore_clock_latency -from [get_ports hresetn] -to $hresetn_clears
+  # No hold check into the synchroniser: it absorbs any arrival of hresetn.
+  set_false_path -hold -from [get_ports hresetn] -to $hresetn_clears
+}
 
 # ------------------------------------------------------------------------------
 # Crossings between hclk and lclk
diff -ruN a/constraints/rxl_top_shift.sdc b/constraints/rxl_top_shift.sdc
--- a/constraints/rxl_top_shift.sdc
+++ b/constraints/rxl_top_shift.sdc
@@ -67,8 +67,9 @@
 # ------------------------------------------------------------------------------
 # sclk: every port
 # ------------------------------------------------------------------------------
+# hresetn keeps its budget, because it reaches the bus outputs through gates.
 set shift_in [get_ports * -filter "direction == input"]
-foreach name {lclk hclk sclk lrst_n hresetn} {
+foreach name {lclk hclk sclk lrst_n} {
   set shift_in [delete_from_list $shift_in [get_ports $name]]
 }
 set_input_delay  {*}$sclk_edge -max 2000 $shift_in
@@ -87,7 +88,25 @@
 # No hold check: the reset synchroniser absorbs any arrival of lrst_n.
 set_false_path -hold -from [get_ports lrst_n]
 
-# hresetn likewise reaches only its reset synchroniser, bounded at one sclk period.
-set_max_delay 10000 -ignore_clock_latency -from [get_ports hresetn]
-# No hold check: the reset synchroniser absorbs any arrival of hresetn.
-set_false_path -hold -from [get_ports hresetn]
+# Clear pins of the hclk reset synchroniser. The views' model check reads
+# this file against the block's timing model, which has no such pins and
+# sets block_model, so the exceptions are left out there.
+if {![info exists ::block_model]} {
+  set hresetn_clears {}
+  foreach pin [get_fanout -from [get_ports hresetn] -endpoints_only -flat] {
+    if {[string match u_hrst_sync.* [get_full_name $pin]]} {
+      lappend hresetn_clears $pin
+    }
+  }
+  if {![llength $hresetn_clears]} {
+    error "hresetn reaches no pin of u_hrst_sync, so its reset exceptions would match nothing"
+  }
+  puts "shift: hresetn reaches [llength $hresetn_clears] pins of u_hrst_sync"
+
+  # In shift, sclk clocks the reset synchroniser and hresetn is asynchronous to
+  # it, so the paths into its clear pins are bounded at one sclk period instead
+  # of timed. Its paths to the bus outputs are timed as shift inputs.
+  set_max_delay 10000 -ignore_clock_latency -from [get_ports hresetn] -to $hresetn_clears
+  # No hold check into the synchroniser: it absorbs any arrival of hresetn.
+  set_false_path -hold -from [get_ports hresetn] -to $hresetn_clears
+}
