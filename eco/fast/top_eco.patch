--- a/flow/fst_top/route.tcl
+++ b/flow/fst_top/route.tcl
@@ -3,7 +3,7 @@
 # ----------------------------------------------------------------------------
 source [file join [file dirname [info script]] corners.tcl]
 set step $::env(ROUTE_STEP)
-set previous [dict get {global cts detail route_global fill route_detail} $step]
+set previous [dict get {global cts detail route_global fill route_detail eco filled} $step]
 read_db $build_dir/$previous.odb
 read_top_constraints
 set_dont_use $::env(TOP_DONT_USE)
@@ -163,6 +163,43 @@
     filler_placement $fill_cells
     global_connect
     check_placement -verbose
+    write_db $build_dir/filled.odb
+}
+
+# ----------------------------------------------------------------------------
+# ECO on the filled layout, then the final database and netlist
+# ----------------------------------------------------------------------------
+if {$step eq "eco"} {
+    set block [ord::get_db_block]
+
+    # The router reached pin A2 of _12179_ (OAI21x1, west strip) from a via
+    # beside the pin, with an M1 jog across the cell's own V0. The sign-off
+    # deck flags it (V0.M1.AUX.3), the router's own check does not. The nets
+    # of that cell and of its two row neighbours on the same net are routed
+    # again, and the router then lands on the pin's upright part. A cell that
+    # is no longer in the layout stops the step, since the ECO is then stale.
+    set eco_cells {_12179_ _12178_ _12177_}
+    set eco_nets {}
+    foreach name $eco_cells {
+        set inst [$block findInst $name]
+        if {$inst eq "NULL"} { error "ECO cell $name is not in the layout" }
+        foreach iterm [$inst getITerms] {
+            set net [$iterm getNet]
+            if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} continue
+            lappend eco_nets [$net getName]
+        }
+    }
+    set eco_nets [lsort -unique $eco_nets]
+    puts "ECO nets routed again: [llength $eco_nets]"
+    global_route -start_incremental
+    foreach name $eco_nets {
+        set net [$block findNet $name]
+        if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
+    }
+    global_route -end_incremental
+    detailed_route -bottom_routing_layer M1 -top_routing_layer $max_routing_layer -verbose 0 \
+        -output_drc $reports/route_eco_drc.rpt
+    check_placement -verbose
     detailed_route -check_only -output_drc $reports/final_drc.rpt
 
     # Extraction drops the router's patches, so the database is written first
--- a/flow/fst_top/top.mk
+++ b/flow/fst_top/top.mk
@@ -154,7 +154,8 @@
 endef
 $(eval $(call top_route_step,global,cts,route_global))
 $(eval $(call top_route_step,detail,route_global,route_detail))
-$(eval $(call top_route_step,fill,route_detail,final))
+$(eval $(call top_route_step,fill,route_detail,filled))
+$(eval $(call top_route_step,eco,filled,final))
 
 # The partitions' GDS from the copied views stand in for their abstracts
 TOP_LAYOUT_LEFS := $(LAYOUT_LEFS) $(foreach part,$(TOP_PARTITIONS),$(abspath $(TOP_ABSTRACT))/$(part).lef)
