# ----------------------------------------------------------------------------
# pins.tcl : signal pins on their edges
# ----------------------------------------------------------------------------
source flow/open.tcl
open_stage power

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_width  [expr {[$die xMax] / double($dbu)}]
set die_height [expr {[$die yMax] / double($dbu)}]

# Clock pin at its fixed place
lassign $clock_pin clock_name clock_edge clock_offset
# The shape runs along its layer's direction, into the die
switch $clock_edge {
    bottom { set location [list $clock_offset 0]; set layer $pin_layer_vertical; set size {0.024 0.240} }
    top    { set location [list $clock_offset $die_height]; set layer $pin_layer_vertical; set size {0.024 0.240} }
    left   { set location [list 0 $clock_offset]; set layer $pin_layer_horizontal; set size {0.240 0.024} }
    right  { set location [list $die_width $clock_offset]; set layer $pin_layer_horizontal; set size {0.240 0.024} }
}
place_pin -pin_name $clock_name -layer $layer -location $location -pin_size $size -force_to_die_boundary

set assigned [list $clock_name]

# Buses whose bits keep their order along an edge, bit 0 first, spread
# evenly over their stretch (only where a level lists them)
if {![info exists pin_order]} { set pin_order {} }
foreach bus $pin_order {
    lassign $bus base edge from to
    set bits [lsort -dictionary [lmap bterm [$block getBTerms] {
        expr {[string match "$base\\\[*" [$bterm getName]] ? [$bterm getName] : [continue]}
    }]]
    if {[llength $bits] < 2} { error "ordered bus $base has fewer than two bits" }
    set step [expr {($to - $from) / ([llength $bits] - 1)}]
    foreach name $bits {
        regexp {\[(\d+)\]} $name -> bit
        set offset [expr {$from + $bit * $step}]
        switch $edge {
            left   { set location [list 0 $offset]; set layer $pin_layer_horizontal; set size {0.240 0.024} }
            right  { set location [list $die_width $offset]; set layer $pin_layer_horizontal; set size {0.240 0.024} }
            bottom { set location [list $offset 0]; set layer $pin_layer_vertical; set size {0.024 0.240} }
            top    { set location [list $offset $die_height]; set layer $pin_layer_vertical; set size {0.024 0.240} }
        }
        place_pin -pin_name $name -layer $layer -location $location -pin_size $size -force_to_die_boundary
        lappend assigned $name
    }
    puts "pins [llength $bits] of $base in order on $edge $from-$to um"
}

# Signal pins by query, each group on its stretch of edge
foreach region $pin_regions {
    lassign $region edge from to patterns
    set names {}
    foreach pattern $patterns {
        foreach bterm [$block getBTerms] {
            set name [$bterm getName]
            if {[$bterm getSigType] in {POWER GROUND}} continue
            if {$name in $assigned || ![string match $pattern $name]} continue
            lappend names $name
            lappend assigned $name
        }
    }
    if {![llength $names]} { error "pin region $edge $from-$to matches no port" }
    set_io_pin_constraint -pin_names $names -region $edge:$from-$to
    puts "pins [llength $names] on $edge $from-$to um"
}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    if {[$bterm getName] ni $assigned} { error "port [$bterm getName] is in no pin region" }
}

if {![info exists pin_min_tracks]} { set pin_min_tracks 2 }
if {[info exists pin_length]} { set_pin_length -hor_length $pin_length -ver_length $pin_length }
place_pins -hor_layers $pin_layer_horizontal -ver_layers $pin_layer_vertical \
    -min_distance $pin_min_tracks -min_distance_in_tracks

save_stage pins
