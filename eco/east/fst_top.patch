# ----------------------------------------------------------------------------
# fst_top.patch : east top level, die narrowed with the STU
# ----------------------------------------------------------------------------
--- a/flow/fst_top/settings.tcl
+++ b/flow/fst_top/settings.tcl
@@ -3,7 +3,7 @@
 # ----------------------------------------------------------------------------
 
 # Die and regions, in um
-set die_width           209.92
+set die_width           206.626
 set die_height          299.0
 set west_strip          10.0
 set vertical_channel    10.0
--- a/flow/fst_top/pdn.tcl
+++ b/flow/fst_top/pdn.tcl
@@ -18,7 +18,13 @@
 set m5_start   [expr {($east_low + $east_high - $m5_pair) / 2.0}]
 set m7_start   [expr {($east_low + $east_high - $m7_pair) / 2.0}]
 set m5_offset  [expr {fmod($m5_start, $m5_pitch)}]
-set m7_offset  [expr {fmod($m7_start, $m7_pitch)}]
+
+# With the narrower STU the east column lies a whole number of M7 pitches
+# from the STU's west edge, so the pair that it centres would repeat just
+# inside that edge, where the top's M6 straps end, and their vias broke cut
+# spacing there (152 markers). The M7 straps keep the base's places, a pair
+# in the gap west of the STU, and the east column gets a pair of its own.
+set m7_offset  [expr {fmod($stu_x - $stu_gap, $m7_pitch)}]
 set m6_offset  [expr {$m6_pitch / 2.0}]
 set m8_offset  [expr {$m8_pitch / 4.0}]
 set m9_offset  [expr {$m9_pitch / 4.0}]
@@ -30,6 +36,8 @@
 add_pdn_stripe -grid top -layer M5 -width $m5_width -spacing $m5_spacing -pitch $m5_pitch -offset $m5_offset
 add_pdn_stripe -grid top -layer M6 -width $m6_width -spacing 0.096 -pitch $m6_pitch -offset $m6_offset
 add_pdn_stripe -grid top -layer M7 -width $m7_width -spacing $m7_spacing -pitch $m7_pitch -offset $m7_offset
+add_pdn_stripe -grid top -layer M7 -width $m7_width -spacing $m7_spacing -pitch $m7_pitch -offset $m7_start \
+    -number_of_straps 2
 add_pdn_stripe -grid top -layer M8 -width $m8_width -spacing 1.0 -pitch $m8_pitch -offset $m8_offset
 add_pdn_stripe -grid top -layer M9 -width $m9_width -spacing 1.0 -pitch $m9_pitch -offset $m9_offset
 add_pdn_connect -grid top -layers {M1 M2}
