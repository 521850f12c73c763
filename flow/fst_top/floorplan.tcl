# ----------------------------------------------------------------------------
# floorplan.tcl : top-level die, partitions, pins, rows and buffers
# ----------------------------------------------------------------------------
source [file join [file dirname [info script]] load.tcl]

foreach lef $::env(TOP_LEFS) {
    read_lef $lef
}
read_verilog $::env(TOP_NETLIST)
link_design fst_top
read_sdc $::env(TOP_SDC)

# Die
initialize_floorplan -die_area "0 0 $die_width $die_height" \
    -core_area "0 0 $die_width $die_height" -site $site
source $platform_dir/openRoad/make_tracks.tcl
set block [ord::get_db_block]
set dbu [$block getDefUnits]

# ----------------------------------------------------------------------------
# Partitions
# ----------------------------------------------------------------------------
set su_insts {}
set stu_insts {}
foreach inst [$block getInsts] {
    switch [[$inst getMaster] getName] {
        fst_su  { lappend su_insts $inst }
        fst_stu { lappend stu_insts $inst }
    }
}
set su_insts [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $su_insts]
if {[llength $su_insts] != 4 || [llength $stu_insts] != 1} {
    error "floorplan: expected 4 fst_su and 1 fst_stu instances, found [llength $su_insts] and [llength $stu_insts]"
}
set stu_inst [lindex $stu_insts 0]

set su_master [[lindex $su_insts 0] getMaster]
set su_width  [expr {[$su_master getWidth] / double($dbu)}]
set su_height [expr {[$su_master getHeight] / double($dbu)}]
set stu_master [$stu_inst getMaster]
set stu_width  [expr {[$stu_master getWidth] / double($dbu)}]
set stu_height [expr {[$stu_master getHeight] / double($dbu)}]

# The horizontal channel takes what the strips and the two SU rows leave
set horizontal_channel [expr {$die_height - $south_strip - $north_strip - 2 * $su_height}]
if {$horizontal_channel > $max_channel} {
    error "floorplan: horizontal channel of $horizontal_channel um is wider than $max_channel um"
}
set su_x_west  $west_strip
set su_x_east  [expr {$west_strip + $su_width + $vertical_channel}]
set su_y_south $south_strip
set su_y_north [expr {$south_strip + $su_height + $horizontal_channel}]
set stu_x      [expr {$die_width - $east_column - $stu_width}]
# The STU's pins are on M4, so its origin sits on the M4 pitch (0.048 um)
set stu_y      [expr {floor(($die_height - $stu_height) / 2 / 0.048) * 0.048}]
if {$stu_x - ($su_x_east + $su_width) < $stu_gap - 0.01} {
    error "floorplan: the SU to STU gap is narrower than $stu_gap um"
}

# North-west, north-east, south-west, south-east
set su_locations [list \
    [list $su_x_west $su_y_north] [list $su_x_east $su_y_north] \
    [list $su_x_west $su_y_south] [list $su_x_east $su_y_south]]
foreach inst $su_insts location $su_locations orientation $su_orientations {
    place_macro -macro_name [$inst getName] -location $location -orientation $orientation
}

# The STU is as tall as the die and overhangs the last row, which place_macro
# refuses, so it is placed directly.
$stu_inst setOrient $stu_orientation
$stu_inst setLocation [expr {round($stu_x * $dbu)}] [expr {round($stu_y * $dbu)}]
foreach inst [concat $su_insts [list $stu_inst]] {
    $inst setPlacementStatus FIRM
    set box [$inst getBBox]
    puts [format "partition %-8s %-5s %8.3f %8.3f %8.3f %8.3f" [$inst getName] [$inst getOrient] \
        [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
        [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
}

# ----------------------------------------------------------------------------
# Rows, taps and keep-outs
# ----------------------------------------------------------------------------
cut_rows -halo_width_x $partition_halo -halo_width_y $partition_halo

# The gap between the SUs and the STU carries power only
set gap_low  [expr {round(($su_x_east + $su_width) * $dbu)}]
set gap_high [expr {round($stu_x * $dbu)}]
foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box xMin] >= $gap_low && [$box xMax] <= $gap_high} {
        odb::dbRow_destroy $row
    }
}

tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell \
    -halo_width_x $partition_halo -halo_width_y $partition_halo

foreach inst [concat $su_insts [list $stu_inst]] {
    set box [$inst getBBox]
    set x_low  [expr {max(0.0, [$box xMin] / double($dbu) - $partition_halo)}]
    set y_low  [expr {max(0.0, [$box yMin] / double($dbu) - $partition_halo)}]
    set x_high [expr {min($die_width, [$box xMax] / double($dbu) + $partition_halo)}]
    set y_high [expr {min($die_height, [$box yMax] / double($dbu) + $partition_halo)}]
    create_blockage -region [list $x_low $y_low $x_high $y_high] -inst [$inst getName]
}

# ----------------------------------------------------------------------------
# Die pins
# ----------------------------------------------------------------------------
# Pins of one edge in the given order, centred on a point of that edge
proc place_edge_pins {ports edge layer centre pitch} {
    set count [llength $ports]
    set first [expr {$centre - ($count - 1) * $pitch / 2.0}]
    foreach port $ports {
        switch $edge {
            west  { set location [list 0 $first] }
            east  { set location [list $::die_width $first] }
            north { set location [list $first $::die_height] }
            south { set location [list $first 0] }
        }
        place_pin -pin_name $port -layer $layer -location $location -force_to_die_boundary
        set first [expr {$first + $pitch}]
    }
    puts [format "pins %-5s %3d on %s, centred on %.3f" $edge $count $layer $centre]
}

proc port_names {pattern} {
    lsort -dictionary [lmap port [get_ports -quiet $pattern] { get_full_name $port }]
}

set channel_centre_y  [expr {$su_y_south + $su_height + $horizontal_channel / 2.0}]
set channel_centre_x  [expr {$su_x_west + $su_width + $vertical_channel / 2.0}]

# Requests on the west edge
place_edge_pins [port_names req_*] west $pin_layer_west $channel_centre_y $pin_pitch_horizontal

# Results on the north edge, each SU's above its own column, so that they
# rise over the SUs on M7 and stay out of the horizontal channel. Slice i of
# res_su_* belongs to the i-th SU by name: 0 and 2 in the west column, 1 and
# 3 in the east, with the shared result ports between them.
proc su_result_ports {index} {
    set ports {}
    foreach port [port_names res_su_*] {
        regexp {^res_su_(\w+)\[(\d+)\]$} $port -> field bit
        set width [expr {$field eq "value" ? 64 : 3}]
        if {$bit / $width == $index} {
            lappend ports $port
        }
    }
    return $ports
}
set shared_results [lsearch -all -inline -not -glob [port_names res_*] res_su_*]
set north_order [concat [su_result_ports 0] [su_result_ports 2] $shared_results [su_result_ports 1] [su_result_ports 3]]
place_edge_pins $north_order north $pin_layer_north $channel_centre_x $result_pin_pitch

# Each qm_report bit faces the STU pin that drives it
foreach port [port_names qm_report*] {
    regexp {\[(\d+)\]} $port -> bit
    set iterm [$stu_inst findITerm "qm_out\[$bit\]"]
    if {$iterm eq "NULL"} {
        error "floorplan: [$stu_inst getName] has no pin qm_out\[$bit\]"
    }
    set box [$iterm getBBox]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
    place_pin -pin_name $port -layer $pin_layer_east -location [list $die_width $y] -force_to_die_boundary
}

# South edge: APB and the pclk domain west of clk, reset, test and scan east
# of it. The STU's scan ports go to the east end, next to the STU, because its
# scan pins lie at mid-height and its chains end far from them.
set stu_scan {}
foreach iterm [$stu_inst getITerms] {
    if {[regexp {^scan_in\[\d+\]$} [[$iterm getMTerm] getName]] && [$iterm getNet] ne "NULL"} {
        foreach bterm [[$iterm getNet] getBTerms] {
            regexp {\[(\d+)\]} [$bterm getName] -> bit
            lappend stu_scan "scan_in\[$bit\]" "scan_out\[$bit\]"
        }
    }
}
set south_west [concat [lreverse [port_names apb_*]] [list presetn pclk]]
set south_east {}
foreach port [concat [list rst_n scan_en test_mode] [port_names scan_in*] [port_names scan_out*]] {
    if {$port ni $stu_scan} {
        lappend south_east $port
    }
}
place_pin -pin_name clk -layer $pin_layer_south -location [list $channel_centre_x 0] -force_to_die_boundary
set x $channel_centre_x
foreach port $south_west {
    set x [expr {$x - $pin_pitch_vertical}]
    place_pin -pin_name $port -layer $pin_layer_south -location [list $x 0] -force_to_die_boundary
}
set x $channel_centre_x
foreach port $south_east {
    set x [expr {$x + $pin_pitch_vertical}]
    place_pin -pin_name $port -layer $pin_layer_south -location [list $x 0] -force_to_die_boundary
}
set x [expr {$stu_x - $stu_gap}]
foreach port [lreverse [lsort -dictionary $stu_scan]] {
    set x [expr {$x - $pin_pitch_vertical}]
    place_pin -pin_name $port -layer $pin_layer_south -location [list $x 0] -force_to_die_boundary
}
puts "pins south [expr {[llength $south_west] + [llength $south_east] + 1}] around clk, [llength $stu_scan] next to the STU"

# ----------------------------------------------------------------------------
# Port buffers
# ----------------------------------------------------------------------------
# Sign-off wants a buffer at every switching port, so that no port meets a
# partition pin directly. Constant outputs (scan_out in the RTL) get theirs
# when the chains are stitched.
buffer_ports -buffer_cell $port_buffer

# Repair would take some port buffers out again as it rebuffers, so they are
# kept as placed here.
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
        continue
    }
    foreach iterm [$net getITerms] {
        if {[[[$iterm getInst] getMaster] getName] eq $port_buffer} {
            [$iterm getInst] setDoNotTouch 1
        }
    }
}

# ----------------------------------------------------------------------------
# Power grid and scan flops
# ----------------------------------------------------------------------------
source [file join [file dirname [info script]] pdn.tcl]
source [file join [file dirname [info script]] scan_swap.tcl]

write_db $build_dir/floorplan.odb
write_def $build_dir/floorplan.def
