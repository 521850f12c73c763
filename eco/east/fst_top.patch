# ----------------------------------------------------------------------------
# fst_top.patch : east top level, die narrowed with the STU
# ----------------------------------------------------------------------------
--- a/flow/fst_top/pdn.tcl
+++ b/flow/fst_top/pdn.tcl
@@ -17,8 +17,17 @@
 set m7_pair    [expr {2 * $m7_width + $m7_spacing}]
 set m5_start   [expr {($east_low + $east_high - $m5_pair) / 2.0}]
 set m7_start   [expr {($east_low + $east_high - $m7_pair) / 2.0}]
-set m5_offset  [expr {fmod($m5_start, $m5_pitch)}]
-set m7_offset  [expr {fmod($m7_start, $m7_pitch)}]
+
+# The M5 and M7 straps keep the places that the base's east column gives
+# them, and the narrower east column gets a pair of each of its own. With
+# the M5 straps 1.03 um further east, their vias to the top row's rails met
+# the north pins and were left out, and that rail dropped 12% (84 mV). With
+# the M7 straps where the east column alone puts them, a pair repeated just
+# inside the STU's west edge, where the top's M6 straps end, and their vias
+# broke cut spacing there (152 markers).
+set base_east_low [expr {$base_die_width - $east_column + $partition_halo}]
+set m5_offset  [expr {fmod(($base_east_low + $base_die_width - $m5_pair) / 2.0, $m5_pitch)}]
+set m7_offset  [expr {fmod(($base_east_low + $base_die_width - $m7_pair) / 2.0, $m7_pitch)}]
 set m6_offset  [expr {$m6_pitch / 2.0}]
 set m8_offset  [expr {$m8_pitch / 4.0}]
 set m9_offset  [expr {$m9_pitch / 4.0}]
@@ -28,8 +37,12 @@
 add_pdn_stripe -grid top -layer M1 -width $rail_width -followpins
 add_pdn_stripe -grid top -layer M2 -width $rail_width -followpins
 add_pdn_stripe -grid top -layer M5 -width $m5_width -spacing $m5_spacing -pitch $m5_pitch -offset $m5_offset
+add_pdn_stripe -grid top -layer M5 -width $m5_width -spacing $m5_spacing -pitch $m5_pitch -offset $m5_start \
+    -number_of_straps 2
 add_pdn_stripe -grid top -layer M6 -width $m6_width -spacing 0.096 -pitch $m6_pitch -offset $m6_offset
 add_pdn_stripe -grid top -layer M7 -width $m7_width -spacing $m7_spacing -pitch $m7_pitch -offset $m7_offset
+add_pdn_stripe -grid top -layer M7 -width $m7_width -spacing $m7_spacing -pitch $m7_pitch -offset $m7_start \
+    -number_of_straps 2
 add_pdn_stripe -grid top -layer M8 -width $m8_width -spacing 1.0 -pitch $m8_pitch -offset $m8_offset
 add_pdn_stripe -grid top -layer M9 -width $m9_width -spacing 1.0 -pitch $m9_pitch -offset $m9_offset
 add_pdn_connect -grid top -layers {M1 M2}
--- a/flow/fst_top/place.tcl
+++ b/flow/fst_top/place.tcl
@@ -45,7 +45,56 @@
 
 # Global placement, then the chains by location
 set_placement_padding -global -left $cell_padding -right $cell_padding
-global_placement -timing_driven -density $place_density
+
+# The east top keeps the base top's placement: every cell of the base's
+# placed DEF that is here too goes back to its place, and those of the east
+# column move west with it by the strip. Global placement of the narrower
+# die put the cells elsewhere, so the chains in the base's order crossed the
+# die and detailed routing ended with 3,476 markers.
+set file [open $::env(BASE_TOP_SCAN_DEF)]
+set text [read $file]
+close $file
+if {![regexp {\nCOMPONENTS \d+ ;(.*?)\nEND COMPONENTS} $text -> component_section]} {
+    error "base placement: no COMPONENTS in $::env(BASE_TOP_SCAN_DEF)"
+}
+set strip [expr {round(($base_die_width - $die_width) * $dbu)}]
+set die_x_high [$die xMax]
+set restored 0
+foreach statement [split $component_section ";"] {
+    if {![regexp {^\s*-\s+(\S+)\s+\S+.*\+\s+PLACED\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)} $statement -> name x y orient]} continue
+    set inst [$block findInst $name]
+    if {$inst eq "NULL" || [$inst getPlacementStatus] in {FIRM FIXED LOCKED}} continue
+    if {$x >= $die_x_high} { set x [expr {$x - $strip}] }
+    $inst setOrient [dict get {N R0 S R180 FN MY FS MX W R90 E R270 FW MYR90 FE MXR90} $orient]
+    $inst setLocation $x $y
+    $inst setPlacementStatus PLACED
+    incr restored
+}
+# Cells that the base's repair took out go to the mean place of the placed
+# cells that they connect to, and legal placement finds them room.
+set moved 0
+foreach inst [$block getInsts] {
+    if {[$inst isPlaced]} continue
+    set xs {}
+    set ys {}
+    foreach iterm [$inst getITerms] {
+        set net [$iterm getNet]
+        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
+        foreach other [$net getITerms] {
+            set neighbour [$other getInst]
+            if {$neighbour eq $inst || ![$neighbour isPlaced] || [[$neighbour getMaster] isBlock]} continue
+            lassign [$neighbour getLocation] x y
+            lappend xs $x
+            lappend ys $y
+        }
+    }
+    if {![llength $xs]} { error "base placement: [$inst getName] has no placed neighbour" }
+    $inst setLocation [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}] \
+        [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]
+    $inst setPlacementStatus PLACED
+    incr moved
+}
+puts "base placement: $restored cells at their base places, $moved beside their neighbours"
 source [file join [file dirname [info script]] scan_stitch.tcl]
 
 # The blockage guides global placement only: the channel's taps lie under it,
--- a/flow/fst_top/route.tcl
+++ b/flow/fst_top/route.tcl
@@ -67,6 +67,20 @@
 
     # A few nets come out of the router much longer than their global routes
     source $::env(TOP_HOOKS)
+
+    # Request and core scan inputs against the flat port reference. Timed
+    # flat, the east hierarchy takes its port reference among every register,
+    # and at FF that register is clocked 39 ps before the one that the flow
+    # takes here (208.2 against 247.2 ps), so SU 1's request inputs missed hold
+    # flat by 22.9 ps where sign-off passed them by 2.6 ps. The routed repair
+    # therefore sees these inputs 50 ps earlier: the 39 ps, and about 10 ps
+    # by which the flow's extraction and sign-off's differ at FF.
+    set flat_input_offset 50
+    set flat_inputs {req_*}
+    for {set bit 0} {$bit < 24} {incr bit} {
+        lappend flat_inputs "scan_in\[$bit\]"
+    }
+    set_input_delay {*}[at_mean_arrival clk] -min -add_delay -$flat_input_offset [get_ports $flat_inputs]
     finish_routed_timing $route_setup_margin $route_hold_margin $platform_dir/rcx_patterns.rules
     check_antennas
     report_top_timing route_detail
--- a/flow/fst_top/scan_stitch.tcl
+++ b/flow/fst_top/scan_stitch.tcl
@@ -132,14 +132,78 @@
     }
 }
 
-set band [expr {round(10.0 * $dbu)}]
-set core_order [stitch_order $core_flops $band]
-set length [expr {int(ceil([llength $core_order] / double($scan_core_chains)))}]
+# The chains keep the base top's order, so that the east revision keeps its
+# logic. Stitched by location on the narrower die, almost every flop took
+# another scan predecessor. Each chain is followed in the base's placed DEF
+# from its scan_in port through SI and QN, and through the buffers and
+# inverters that repair put on some links.
+set file [open $::env(BASE_TOP_SCAN_DEF)]
+set text [read $file]
+close $file
+if {![regexp {\nCOMPONENTS \d+ ;(.*?)\nEND COMPONENTS} $text -> component_section]
+    || ![regexp {\nNETS \d+ ;(.*?)\nEND NETS} $text -> net_section]} {
+    error "base chains: no COMPONENTS or NETS in $::env(BASE_TOP_SCAN_DEF)"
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
+proc base_chain {port_bit} {
+    set members {}
+    set name [next_in_chain "scan_in\[$port_bit\]"]
+    while {$name ne ""} {
+        set inst [$::block findInst $name]
+        if {$inst eq "NULL" || ![string match SDFH* [[$inst getMaster] getName]]} {
+            error "base chains: $name is no scan flop here"
+        }
+        if {[llength $members] >= $::scan_max_length || ![dict exists $::output_of $name]} {
+            error "base chains: chain $port_bit does not end after $name"
+        }
+        lappend members $inst
+        set name [next_in_chain [dict get $::output_of $name]]
+    }
+    return $members
+}
+
+set stitched 0
 for {set chain 0} {$chain < $scan_core_chains} {incr chain} {
-    set part [lrange $core_order [expr {$chain * $length}] [expr {($chain + 1) * $length - 1}]]
-    connect_chain $part [expr {$scan_core_first + $chain}]
+    set members [base_chain [expr {$scan_core_first + $chain}]]
+    connect_chain $members [expr {$scan_core_first + $chain}]
+    incr stitched [llength $members]
 }
-connect_chain [stitch_order $pclk_flops $band] $scan_pclk_bit
+set members [base_chain $scan_pclk_bit]
+connect_chain $members $scan_pclk_bit
+incr stitched [llength $members]
+set count [expr {[llength $core_flops] + [llength $pclk_flops]}]
+if {$stitched != $count} { error "base chains: $stitched of $count scan flops are in the base's chains" }
 
 # ----------------------------------------------------------------------------
 # Partition chains
--- a/flow/fst_top/settings.tcl
+++ b/flow/fst_top/settings.tcl
@@ -3,7 +3,9 @@
 # ----------------------------------------------------------------------------
 
 # Die and regions, in um
-set die_width           209.92
+set die_width           206.626
+# The base's die width, which sets the places of the M5 and M7 straps
+set base_die_width      209.92
 set die_height          299.0
 set west_strip          10.0
 set vertical_channel    10.0
@@ -84,12 +86,17 @@
 
 # Repair margins after the tree and on global routes (ps)
 set cts_setup_margin    10
-set cts_hold_margin     10
+# Sign-off takes the port reference register at FF alone, the flow with
+# both corners loaded, and on the east top the two lie 10 ps apart at FF:
+# with 10 ps of margin the flow read +10.2 ps of hold where sign-off read
+# -0.2 ps on a request input. The east top's hold is repaired with 25 ps of
+# margin after the tree and 20 ps on the routed layout.
+set cts_hold_margin     25
 # Setup repair on global routes and on the routed layout aims at 25 ps,
 # which covers the 17 ps by which sign-off's extraction read the worst path
 # slower than the flow's (run 016)
 set route_setup_margin  25
-set route_hold_margin   10
+set route_hold_margin   20
 
 # Routing: the global router counts every track of the channels. With a
 # quarter of them held back it reports overflow where the detailed router
