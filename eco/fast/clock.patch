--- a/flow/cts.tcl
+++ b/flow/cts.tcl
@@ -61,15 +61,16 @@
 estimate_parasitics -placement
 
 # ----------------------------------------------------------------------------
-# Macro clock branch
+# Macro clock branches
 # ----------------------------------------------------------------------------
-# Each macro gets a buffer beside its clock pins. The macro buffers of each
+# Each macro gets a buffer beside each clock pin. The macro buffers of each
 # stack hang on a branch buffer at the stack's centre, which a trunk buffer
-# drives from beside the clock net that brings the stack closest to
-# macro_clock_lead ahead of the registers' mean arrival at the slow corner.
-# Write data launched by the registers then reaches the macros after their
-# edge, which pays their 50 ps of hold, and the long wires to the macros
-# stay off the register tree.
+# drives from beside the clock net that brings the stack closest to the
+# branch's lead on the registers' mean arrival at the slow corner. The read
+# clock leads by macro_clock_lead, which the read path can afford. The write
+# clock stays with the registers (macro_write_lead), so the write path
+# keeps its whole cycle, and hold repair pays the macros' 50 ps of hold on
+# the write pins.
 
 # Stacks: macros whose rows touch, apart from the next by half a macro or more
 set stacks {}
@@ -86,24 +87,31 @@
 }
 lappend stacks $stack
 
+# Branches: clock pin, buffer name prefix and lead (ps)
+set branches [list [list rclk macro_clk $macro_clock_lead] [list wclk macro_write_clk $macro_write_lead]]
+
 set halo [expr {round(($macro_halo + 0.5) * $dbu)}]
 set trunks {}
-foreach stack $stacks {
-    set index [expr {[llength $trunks] / 2}]
-    set low  [tcl::mathfunc::min {*}[lmap inst $stack { [$inst getBBox] yMin }]]
-    set high [tcl::mathfunc::max {*}[lmap inst $stack { [$inst getBBox] yMax }]]
-    set centre [expr {($low + $high) / 2}]
-    set trunk  [add_clock_buffer macro_clk_trunk_$index $macro_trunk_buffer $middle $centre]
-    set branch [add_clock_buffer macro_clk_branch_$index $macro_branch_buffer $middle $centre]
-    [$branch findITerm A] connect [[$trunk findITerm Y] getNet]
-    foreach inst $stack {
-        lassign [[$inst findITerm rclk] getAvgXY] found x y
-        set inward [expr {[[$inst getBBox] xMin] < $middle ? $halo : -$halo}]
-        set buffer [add_clock_buffer macro_clkbuf_[$inst getId] $macro_leaf_buffer [expr {$x + $inward}] $y]
-        foreach pin {rclk wclk} { [$inst findITerm $pin] connect [[$buffer findITerm Y] getNet] }
-        [$buffer findITerm A] connect [[$branch findITerm Y] getNet]
+foreach branch_kind $branches {
+    lassign $branch_kind pin prefix branch_lead
+    set index 0
+    foreach stack $stacks {
+        set low  [tcl::mathfunc::min {*}[lmap inst $stack { [$inst getBBox] yMin }]]
+        set high [tcl::mathfunc::max {*}[lmap inst $stack { [$inst getBBox] yMax }]]
+        set centre [expr {($low + $high) / 2}]
+        set trunk  [add_clock_buffer ${prefix}_trunk_$index $macro_trunk_buffer $middle $centre]
+        set branch [add_clock_buffer ${prefix}_branch_$index $macro_branch_buffer $middle $centre]
+        [$branch findITerm A] connect [[$trunk findITerm Y] getNet]
+        foreach inst $stack {
+            lassign [[$inst findITerm $pin] getAvgXY] found x y
+            set inward [expr {[[$inst getBBox] xMin] < $middle ? $halo : -$halo}]
+            set buffer [add_clock_buffer ${prefix}buf_[$inst getId] $macro_leaf_buffer [expr {$x + $inward}] $y]
+            [$inst findITerm $pin] connect [[$buffer findITerm Y] getNet]
+            [$buffer findITerm A] connect [[$branch findITerm Y] getNet]
+        }
+        lappend trunks [list $trunk $stack $pin $branch_lead]
+        incr index
     }
-    lappend trunks $trunk $stack
 }
 
 # Candidate feeds: the clock port and every register tree buffer, with the
@@ -119,7 +127,7 @@
             if {![$iterm isOutputSignal]} continue
             set driver [$iterm getInst]
             if {[[$driver getMaster] getName] ne $::cts_root_buffer} continue
-            if {[string match macro_clk* [$driver getName]]} continue
+            if {[string match macro_* [$driver getName]]} continue
             set pin [get_pins [$driver getName]/[[$iterm getMTerm] getName]]
             lassign [$iterm getAvgXY] found_xy x y
             lappend found [list $net [get_property $pin arrival_max_rise] $x $y]
@@ -128,19 +136,19 @@
     return $found
 }
 
-proc lead {stack} {
+proc lead {stack pin} {
     set total 0.0
-    foreach inst $stack { set total [expr {$total + [get_property [get_pins [$inst getName]/rclk] arrival_max_rise]}] }
+    foreach inst $stack { set total [expr {$total + [get_property [get_pins [$inst getName]/$pin] arrival_max_rise]}] }
     expr {[mean_clock_arrival clk slow] - $total / [llength $stack]}
 }
 
 # Feeds that leave time for three buffers, nearest first. The trunk is tried
-# beside each feed's driver, and the feed whose lead comes closest to
-# macro_clock_lead, measured with that feed in place, is kept.
-proc feed_trunk {trunk stack feeds} {
+# beside each feed's driver, and the feed whose lead comes closest to the
+# branch's lead, measured with that feed in place, is kept.
+proc feed_trunk {trunk stack pin branch_lead feeds} {
     set input [$trunk findITerm A]
     if {[$input getNet] ne "NULL"} { $input disconnect }
-    set target [expr {[mean_clock_arrival clk slow] - $::macro_clock_lead}]
+    set target [expr {[mean_clock_arrival clk slow] - $branch_lead}]
     set x [[$trunk getBBox] xMin]
     set y [[$trunk getBBox] yMin]
     set candidates {}
@@ -156,7 +164,7 @@
         $trunk setLocation $fx $fy
         $input connect $net
         estimate_parasitics -placement
-        set error [expr {abs([lead $stack] - $::macro_clock_lead)}]
+        set error [expr {abs([lead $stack $pin] - $branch_lead)}]
         if {$best eq "" || $error < [lindex $best 1]} { set best [list $net $error $fx $fy] }
         $input disconnect
     }
@@ -170,11 +178,12 @@
 # Two rounds, since each trunk loads the net that it joins
 foreach round {1 2} {
     set feeds [clock_feeds]
-    foreach {trunk stack} $trunks {
-        set net [feed_trunk $trunk $stack $feeds]
+    foreach trunk_stack $trunks {
+        lassign $trunk_stack trunk stack pin branch_lead
+        set net [feed_trunk $trunk $stack $pin $branch_lead $feeds]
         estimate_parasitics -placement
         puts [format "round %d: %s for %d macros fed from %s, %.1f ps ahead" $round [$trunk getName] \
-            [llength $stack] [$net getName] [lead $stack]]
+            [llength $stack] [$net getName] [lead $stack $pin]]
     }
 }
 global_connect
--- a/flow/fst_stu.tcl
+++ b/flow/fst_stu.tcl
@@ -70,13 +70,15 @@
 set cts_max_slew        60
 set register_tree_delay 3
 
-# Macro clock branch: trunk, branch and one buffer for each macro's 50 fF of
-# clock pins, leading the registers by about 40 ps
+# Macro clock branches: trunk, branch and one buffer for each macro clock
+# pin. The read clock leads the registers by about 40 ps and the write clock
+# arrives with them.
 set macro_trunk_buffer  BUFx12f_ASAP7_75t_L
 set macro_branch_buffer BUFx16f_ASAP7_75t_L
 set macro_leaf_buffer   BUFx24_ASAP7_75t_L
 set macro_buffer_delay  30
 set macro_clock_lead    40
+set macro_write_lead    0
 set macro_tries         12
 
 # Repair margins after the tree and at global route (ps)
--- a/flow/fst_su.tcl
+++ b/flow/fst_su.tcl
@@ -74,13 +74,15 @@
 set cts_max_slew        60
 set register_tree_delay 1
 
-# Macro clock branch: trunk, branch and one buffer for each macro's 50 fF of
-# clock pins, leading the registers by about 40 ps
+# Macro clock branches: trunk, branch and one buffer for each macro clock
+# pin. The read clock leads the registers by about 40 ps and the write clock
+# arrives with them.
 set macro_trunk_buffer  BUFx12f_ASAP7_75t_L
 set macro_branch_buffer BUFx16f_ASAP7_75t_L
 set macro_leaf_buffer   BUFx24_ASAP7_75t_L
 set macro_buffer_delay  30
 set macro_clock_lead    40
+set macro_write_lead    0
 set macro_tries         12
 
 # Repair margins after the tree and at global route (ps)
