# ----------------------------------------------------------------------------
# pdn.tcl : top-level power grid, M1 to M9
# ----------------------------------------------------------------------------
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# The east column is the narrowest region with rows. The M5 and M7 strap
# pairs are offset so that one pair of each runs inside it, and the pitches
# then give every wider region at least one pair.
set east_low   [expr {$stu_x + $stu_width + $partition_halo}]
set east_high  $die_width
set m5_spacing 0.072
set m7_spacing 0.16
set m5_pair    [expr {2 * $m5_width + $m5_spacing}]
set m7_pair    [expr {2 * $m7_width + $m7_spacing}]
set m5_start   [expr {($east_low + $east_high - $m5_pair) / 2.0}]
set m7_start   [expr {($east_low + $east_high - $m7_pair) / 2.0}]
set m5_offset  [expr {fmod($m5_start, $m5_pitch)}]
set m7_offset  [expr {fmod($m7_start, $m7_pitch)}]
set m6_offset  [expr {$m6_pitch / 2.0}]
set m8_offset  [expr {$m8_pitch / 4.0}]
set m9_offset  [expr {$m9_pitch / 4.0}]

# Rails and straps of the top's own rows, and the grid over the whole die
define_pdn_grid -name top -voltage_domains CORE
add_pdn_stripe -grid top -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid top -layer M2 -width $rail_width -followpins
add_pdn_stripe -grid top -layer M5 -width $m5_width -spacing $m5_spacing -pitch $m5_pitch -offset $m5_offset
add_pdn_stripe -grid top -layer M6 -width $m6_width -spacing 0.096 -pitch $m6_pitch -offset $m6_offset
add_pdn_stripe -grid top -layer M7 -width $m7_width -spacing $m7_spacing -pitch $m7_pitch -offset $m7_offset
add_pdn_stripe -grid top -layer M8 -width $m8_width -spacing 1.0 -pitch $m8_pitch -offset $m8_offset
add_pdn_stripe -grid top -layer M9 -width $m9_width -spacing 1.0 -pitch $m9_pitch -offset $m9_offset
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch $m6_m7_cut_pitch
add_pdn_connect -grid top -layers {M7 M8}
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch $m8_m9_cut_pitch

# Partitions bring their own grid up to M6 pins, which the M7 straps join.
# The top's straps stop 0.5 um short of their south, east and north edges:
# carried up to an M7 pair over the partition, they got via arrays beside
# those on the partition's pins, 40 nm apart. On the west edges an M7 pair
# stands across the edge, and a strap cut short there meets it the same way.
define_pdn_grid -macro -cells {fst_su fst_stu} -name partitions -voltage_domains CORE \
    -halo $partition_grid_halo
add_pdn_connect -grid partitions -layers {M6 M7} -cut_pitch $m6_m7_cut_pitch

pdngen

# The top is fed at pad areas on its M9 straps (the sign-off power sources),
# so the M8 straps' ends at the die edge are not kept as supply pins.
foreach net {VDD VSS} {
    foreach bterm [[$block findNet $net] getBTerms] {
        odb::dbBTerm_destroy $bterm
    }
}
