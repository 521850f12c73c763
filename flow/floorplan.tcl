# ----------------------------------------------------------------------------
# floorplan.tcl : die, rows, macros and taps
# ----------------------------------------------------------------------------
source flow/open.tcl

read_physical
read_libraries
read_verilog $::env(NETLIST)
link_design $level
read_constraints

# Die and rows
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
foreach lib [[ord::get_db] getLibs] {
    set site [$lib findSite asap7sc7p5t]
    if {$site ne "NULL"} break
}
set die_width  [expr {$die_sites * [$site getWidth] / double($dbu)}]
set die_height [expr {$die_rows * [$site getHeight] / double($dbu)}]
initialize_floorplan -site asap7sc7p5t \
    -die_area  [list 0 0 $die_width $die_height] \
    -core_area [list 0 0 $die_width $die_height]
source $platform/openRoad/make_tracks.tcl
puts "die $die_width x $die_height um, $die_rows rows"

# Macros, found by master and placed in columns
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $macro_master} { lappend macros [$inst getName] }
}
if {![llength $macros]} { error "no instance of $macro_master" }

set placed {}
foreach column $macro_columns {
    lassign $column pattern edge orientation y inset
    if {$inset eq ""} { set inset 0.0 }
    set master [[ord::get_db] findMaster $macro_master]
    set width  [expr {[$master getWidth] / double($dbu)}]
    set height [expr {[$master getHeight] / double($dbu)}]
    set x [expr {$edge eq "west" ? $inset : $die_width - $width - $inset}]
    set members {}
    foreach name $macros {
        if {[regexp -- $pattern [string map {\\ {}} $name]]} { lappend members $name }
    }
    set members [lsort -dictionary $members]
    if {![llength $members]} { error "macro column $pattern matches no instance" }
    foreach name $members {
        place_macro -macro_name $name -location [list $x $y] -orientation $orientation -exact
        [$block findInst $name] setPlacementStatus FIRM
        puts [format "macro %-40s %s %8.3f %8.3f" $name $orientation $x $y]
        lappend placed $name
        set y [expr {$y + $height}]
    }
}
foreach name $macros {
    if {$name ni $placed} { error "macro $name is in no column" }
}

# Keep-out around macros and taps along the rows
tapcell -tapcell_master TAPCELL_ASAP7_75t_L -endcap_master TAPCELL_ASAP7_75t_L \
    -distance $tap_distance -halo_width_x $macro_halo -halo_width_y $macro_halo

foreach name $macros {
    set box [[$block findInst $name] getBBox]
    set halo [expr {round($macro_halo * $dbu)}]
    odb::dbBlockage_create $block [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
        [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]
}

save_stage floorplan
