# ----------------------------------------------------------------------------
# scan_stitch.tcl : scan chains stitched by location
# ----------------------------------------------------------------------------
# Sourced by the global placement stage once the cells have places.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Scan flops and their places
set flops {}
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    if {![$inst isPlaced]} { error "[$inst getName] has no place yet" }
    lassign [$inst getLocation] x y
    lappend flops [list $inst $x $y]
}
set count [llength $flops]
if {$count < $scan_chains} { error "$count scan flops for $scan_chains chains" }

# Chains take bands of equal count from west to east. Each runs north up the
# west half of its band and back south down the east half, so that it starts
# and ends near the pins, and snakes across the band row by row.
proc snake {flops north} {
    set step [expr {round(2.0 * $::dbu)}]
    set rows {}
    foreach flop $flops {
        lassign $flop inst x y
        dict lappend rows [expr {$y / $step}] [list $inst $x]
    }
    set order {}
    set turn 0
    foreach key [lsort -integer {*}[expr {$north ? {} : {-decreasing}}] [dict keys $rows]] {
        set line [lsort -integer -index 1 {*}[expr {$turn ? {-decreasing} : {}}] [dict get $rows $key]]
        lappend order {*}[lmap flop $line { lindex $flop 0 }]
        set turn [expr {!$turn}]
    }
    return $order
}

set flops [lsort -integer -index 1 $flops]
set chains {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set first [expr {$chain * $count / $scan_chains}]
    set last  [expr {($chain + 1) * $count / $scan_chains - 1}]
    set band [lrange $flops $first $last]
    if {[llength $band] > $scan_max_length} { error "chain $chain would hold [llength $band] flops" }
    set half [expr {[llength $band] / 2}]
    lappend chains [concat [snake [lrange $band 0 [expr {$half - 1}]] 1] [snake [lrange $band $half end] 0]]
}

# Stitching: scan_in to SI, QN to the next SI, the last QN to scan_out
proc output_net {inst} {
    set iterm [$inst findITerm QN]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan_qn"]
        $iterm connect $net
    }
    return $net
}

for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set members [lindex $chains $chain]
    set previous [[$block findBTerm "scan_in\[$chain\]"] getNet]
    if {$previous eq "NULL"} { error "scan_in\[$chain\] has no net" }
    foreach inst $members {
        [$inst findITerm SI] connect $previous
        set previous [output_net $inst]
    }

    # scan_out is tied low in the RTL: its port buffer now takes the chain
    set port [$block findBTerm "scan_out\[$chain\]"]
    set port_net [$port getNet]
    set driver ""
    foreach iterm [$port_net getITerms] {
        if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$driver eq "" || [[$driver getMaster] getName] ni [lmap cell [get_lib_cells */BUF*] { get_name $cell }]} {
        error "scan_out\[$chain\] is not driven by a buffer"
    }
    set input [$driver findITerm A]
    set tie_net [$input getNet]
    $input connect $previous
    if {[llength [$tie_net getITerms]] == 1} {
        set tie [[lindex [$tie_net getITerms] 0] getInst]
        odb::dbInst_destroy $tie
        odb::dbNet_destroy $tie_net
    }
    puts [format "chain %d: %d flops, %s to %s" $chain [llength $members] \
        [[lindex $members 0] getName] [[lindex $members end] getName]]
}
