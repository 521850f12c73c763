# ----------------------------------------------------------------------------
# fst_stu.patch : east statistics unit, 61 sites narrower
# ----------------------------------------------------------------------------
--- a/flow/fst_stu.tcl
+++ b/flow/fst_stu.tcl
@@ -3,7 +3,7 @@
 # ----------------------------------------------------------------------------
 
 # Floorplan
-set die_sites      751
+set die_sites      690
 set die_rows       1107
 set macro_master   fakeregfile_128x64
 set macro_halo     2.0
@@ -13,11 +13,14 @@
 # Lane 0 fills the north half and lane 1 the south half, bits 63:0 of each
 # bank in the west column and bits 127:64 in the east. The north columns end
 # 0.042 um below the die edge so that their origin lies on the M4 pin pitch.
+# The east column stands 0.018 um in from the narrower die's edge, which
+# puts its pins between two M5 tracks as in the base. Flush with the edge,
+# an M5 track runs over every pin, and the router left 2,073 markers there.
 set macro_columns {
     {lane.0.*u_sram_low   west  MY  164.448}
-    {lane.0.*u_sram_high  east  R0  164.448}
+    {lane.0.*u_sram_high  east  R0  164.448  0.018}
     {lane.1.*u_sram_low   west  MY    0.000}
-    {lane.1.*u_sram_high  east  R0    0.000}
+    {lane.1.*u_sram_high  east  R0    0.000  0.018}
 }
 
 # Pins: in the 30 um gap at mid-height, qm_out on the east edge in bit order
--- a/flow/pins.tcl
+++ b/flow/pins.tcl
@@ -75,4 +75,44 @@
 place_pins -hor_layers $pin_layer_horizontal -ver_layers $pin_layer_vertical \
     -min_distance $pin_min_tracks -min_distance_in_tracks
 
+# West pins back where the base partition has them. The top's wiring to
+# them is frozen, and place_pins moves them once the east macro column has
+# moved. Each takes its shape, place and status from the base's routed DEF,
+# where a FIRM pin reads FIXED.
+set file [open $::env(BASE_PIN_DEF)]
+set text [read $file]
+close $file
+if {![regexp {UNITS DISTANCE MICRONS (\d+)} $text -> base_dbu] || $base_dbu != $dbu} {
+    error "base pins: $::env(BASE_PIN_DEF) is not in $dbu units per micron"
+}
+if {![regexp {\nPINS \d+ ;(.*?)\nEND PINS} $text -> pin_section]} {
+    error "base pins: no PINS section in $::env(BASE_PIN_DEF)"
+}
+set tech [[ord::get_db] getTech]
+set restored {}
+foreach statement [split $pin_section ";"] {
+    if {![regexp {^\s*-\s+(\S+)} $statement -> name] || ![string match "*USE SIGNAL*" $statement]} continue
+    if {![regexp {LAYER\s+(\S+)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)} $statement -> \
+            layer x1 y1 x2 y2]
+        || ![regexp {\+\s+(PLACED|FIXED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+N\s*$} $statement -> status x y]} {
+        error "base pins: cannot read the shape of $name"
+    }
+    if {$x + $x1 != 0} continue
+    set bterm [$block findBTerm $name]
+    if {$bterm eq "NULL"} { error "base pins: $name is no port here" }
+    foreach bpin [$bterm getBPins] { odb::dbBPin_destroy $bpin }
+    set bpin [odb::dbBPin_create $bterm]
+    odb::dbBox_create $bpin [$tech findLayer $layer] [expr {$x + $x1}] [expr {$y + $y1}] [expr {$x + $x2}] [expr {$y + $y2}]
+    $bpin setPlacementStatus [dict get {PLACED PLACED FIRM FIRM FIXED FIRM} $status]
+    lappend restored $name
+}
+foreach bterm [$block getBTerms] {
+    if {[$bterm getSigType] in {POWER GROUND}} continue
+    set box [[lindex [$bterm getBPins] 0] getBBox]
+    if {[$box xMin] == 0 && [$bterm getName] ni $restored} {
+        error "base pins: [$bterm getName] is on the west edge here but not in the base"
+    }
+}
+puts "pins [llength $restored] on the west edge as in the base"
+
 save_stage pins
--- a/flow/scan_stitch.tcl
+++ b/flow/scan_stitch.tcl
@@ -47,6 +47,72 @@
     lappend chains [concat [snake [lrange $band 0 [expr {$half - 1}]] 1] [snake [lrange $band $half end] 0]]
 }
 
+# The chains keep the base partition's order, so that the east revision
+# keeps its logic. Stitched by location in the narrower die, nine in ten
+# flops took another scan predecessor. Each chain is followed in the base's
+# DEF after global placement, from its scan_in port through SI and QN, and
+# through the buffers and inverter pairs that timing-driven placement put
+# on some links.
+set file [open $::env(BASE_SCAN_DEF)]
+set text [read $file]
+close $file
+if {![regexp {\nCOMPONENTS \d+ ;(.*?)\nEND COMPONENTS} $text -> component_section]
+    || ![regexp {\nNETS \d+ ;(.*?)\nEND NETS} $text -> net_section]} {
+    error "base chains: no COMPONENTS or NETS in $::env(BASE_SCAN_DEF)"
+}
+set buffers {}
+foreach statement [split $component_section ";"] {
+    if {[regexp {^\s*-\s+(\S+)\s+((?:BUF|HB|INV)\S+)} $statement -> name master]} { dict set buffers $name 1 }
+}
+set loads {}
+set output_of {}
+foreach statement [split $net_section ";"] {
+    if {![regexp {^\s*-\s+(\S+)} $statement -> net]} continue
+    foreach {match component pin} [regexp -all -inline {\(\s*(\S+)\s+(\S+)\s*\)} $statement] {
+        switch $pin {
+            SI - A  { dict lappend loads $net [list $component $pin] }
+            QN - Y  { dict set output_of $component $net }
+        }
+    }
+}
+
+proc next_in_chain {net} {
+    set nets [list $net]
+    while {[llength $nets]} {
+        set nets [lassign $nets net]
+        if {![dict exists $::loads $net]} continue
+        foreach load [dict get $::loads $net] {
+            lassign $load component pin
+            if {$pin eq "SI"} { return $component }
+            if {[dict exists $::buffers $component] && [dict exists $::output_of $component]} {
+                lappend nets [dict get $::output_of $component]
+            }
+        }
+    }
+    return ""
+}
+
+set chains {}
+set stitched 0
+for {set chain 0} {$chain < $scan_chains} {incr chain} {
+    set members {}
+    set name [next_in_chain "scan_in\[$chain\]"]
+    while {$name ne ""} {
+        set inst [$block findInst $name]
+        if {$inst eq "NULL" || ![string match SDFH* [[$inst getMaster] getName]]} {
+            error "base chains: $name is no scan flop here"
+        }
+        if {[llength $members] >= $scan_max_length || ![dict exists $output_of $name]} {
+            error "base chains: chain $chain does not end after $name"
+        }
+        lappend members $inst
+        set name [next_in_chain [dict get $output_of $name]]
+    }
+    lappend chains $members
+    incr stitched [llength $members]
+}
+if {$stitched != $count} { error "base chains: $stitched of $count scan flops are in the base's chains" }
+
 # Stitching: scan_in to SI, QN to the next SI, the last QN to scan_out
 proc output_net {inst} {
     set iterm [$inst findITerm QN]
