# ----------------------------------------------------------------------------
# cts.tcl : clock tree, macro clock branch and repair
# ----------------------------------------------------------------------------
source flow/open.tcl
read_corner_libraries
read_db $work/placed.odb
read_constraints

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]
set middle [expr {([$die xMin] + [$die xMax]) / 2}]

# Clock wires are estimated on M5, where the router puts the trunks
set_wire_rc -clock -layer M5
estimate_parasitics -placement

proc add_clock_buffer {name master x y} {
    set buffer [odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster $master] $name]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    set net [odb::dbNet_create [ord::get_db_block] ${name}_net]
    $net setSigType CLOCK
    [$buffer findITerm Y] connect $net
    return $buffer
}

# ----------------------------------------------------------------------------
# Register tree
# ----------------------------------------------------------------------------
# The tree builder would balance the macros against the registers on a tree
# of their own, so their clock pins are taken off the net until it is built.
set macros {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    lappend macros $inst
    foreach pin {rclk wclk} { [$inst findITerm $pin] disconnect }
}
puts "macros off the clock net: [llength $macros]"

clock_tree_synthesis -root_buf $cts_root_buffer -buf_list $cts_buffers \
    -sink_clustering_buffer $cts_sink_buffer -max_skew $cts_max_skew -max_slew $cts_max_slew
set_propagated_clock [all_clocks]
set ::clock_tree_built 1

# Buffers between the clock port and the root delay the register tree, so
# that both partitions' registers see about the same insertion delay and
# the macro branch can lead them
set port_net [[$block findBTerm clk] getNet]
set root_loads [$port_net getITerms]
lassign [[$block findBTerm clk] getFirstPinLocation] found pin_x pin_y
for {set index 0} {$index < $register_tree_delay} {incr index} {
    set delay [add_clock_buffer clk_root_delay_$index $cts_root_buffer $pin_x $pin_y]
    foreach iterm $root_loads {
        $iterm disconnect
        $iterm connect [[$delay findITerm Y] getNet]
    }
    [$delay findITerm A] connect $port_net
    set root_loads [list [$delay findITerm A]]
}
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Macro clock branch
# ----------------------------------------------------------------------------
# Each macro gets a buffer beside its clock pins. The macro buffers of each
# stack hang on a branch buffer at the stack's centre, which a trunk buffer
# drives from beside the clock net that brings the stack closest to
# macro_clock_lead ahead of the registers' mean arrival at the slow corner.
# Write data launched by the registers then reaches the macros after their
# edge, which pays their 50 ps of hold, and the long wires to the macros
# stay off the register tree.

# Stacks: macros whose rows touch, apart from the next by half a macro or more
set stacks {}
set stack {}
set top ""
foreach inst [lsort -command {apply {{a b} { expr {[[$a getBBox] yMin] - [[$b getBBox] yMin]} }}} $macros] {
    set box [$inst getBBox]
    if {$top ne "" && [$box yMin] > $top + [$box getDY] / 2} {
        lappend stacks $stack
        set stack {}
    }
    lappend stack $inst
    set top [expr {$top eq "" ? [$box yMax] : max($top, [$box yMax])}]
}
lappend stacks $stack

set halo [expr {round(($macro_halo + 0.5) * $dbu)}]
set trunks {}
foreach stack $stacks {
    set index [expr {[llength $trunks] / 2}]
    set low  [tcl::mathfunc::min {*}[lmap inst $stack { [$inst getBBox] yMin }]]
    set high [tcl::mathfunc::max {*}[lmap inst $stack { [$inst getBBox] yMax }]]
    set centre [expr {($low + $high) / 2}]
    set trunk  [add_clock_buffer macro_clk_trunk_$index $macro_trunk_buffer $middle $centre]
    set branch [add_clock_buffer macro_clk_branch_$index $macro_branch_buffer $middle $centre]
    [$branch findITerm A] connect [[$trunk findITerm Y] getNet]
    foreach inst $stack {
        lassign [[$inst findITerm rclk] getAvgXY] found x y
        set inward [expr {[[$inst getBBox] xMin] < $middle ? $halo : -$halo}]
        set buffer [add_clock_buffer macro_clkbuf_[$inst getId] $macro_leaf_buffer [expr {$x + $inward}] $y]
        foreach pin {rclk wclk} { [$inst findITerm $pin] connect [[$buffer findITerm Y] getNet] }
        [$buffer findITerm A] connect [[$branch findITerm Y] getNet]
    }
    lappend trunks $trunk $stack
}

# Candidate feeds: the clock port and every register tree buffer, with the
# arrival at its output and its place
proc clock_feeds {} {
    set block [ord::get_db_block]
    set bterm [$block findBTerm clk]
    lassign [$bterm getFirstPinLocation] found x y
    set found [list [list [$bterm getNet] [get_property [get_ports clk] arrival_max_rise] $x $y]]
    foreach net [$block getNets] {
        if {[$net getSigType] ne "CLOCK"} continue
        foreach iterm [$net getITerms] {
            if {![$iterm isOutputSignal]} continue
            set driver [$iterm getInst]
            if {[[$driver getMaster] getName] ne $::cts_root_buffer} continue
            if {[string match macro_clk* [$driver getName]]} continue
            set pin [get_pins [$driver getName]/[[$iterm getMTerm] getName]]
            lassign [$iterm getAvgXY] found_xy x y
            lappend found [list $net [get_property $pin arrival_max_rise] $x $y]
        }
    }
    return $found
}

proc lead {stack} {
    set total 0.0
    foreach inst $stack { set total [expr {$total + [get_property [get_pins [$inst getName]/rclk] arrival_max_rise]}] }
    expr {[mean_clock_arrival clk slow] - $total / [llength $stack]}
}

# Feeds that leave time for three buffers, nearest first. The trunk is tried
# beside each feed's driver, and the feed whose lead comes closest to
# macro_clock_lead, measured with that feed in place, is kept.
proc feed_trunk {trunk stack feeds} {
    set input [$trunk findITerm A]
    if {[$input getNet] ne "NULL"} { $input disconnect }
    set target [expr {[mean_clock_arrival clk slow] - $::macro_clock_lead}]
    set x [[$trunk getBBox] xMin]
    set y [[$trunk getBBox] yMin]
    set candidates {}
    foreach feed $feeds {
        lassign $feed net arrival fx fy
        set early [expr {$target - $arrival}]
        if {$early < 3 * $::macro_buffer_delay || $early > 6 * $::macro_buffer_delay} continue
        lappend candidates [list $net $fx $fy [expr {abs($fx - $x) + abs($fy - $y)}]]
    }
    set best ""
    foreach candidate [lrange [lsort -integer -index 3 $candidates] 0 $::macro_tries-1] {
        lassign $candidate net fx fy
        $trunk setLocation $fx $fy
        $input connect $net
        estimate_parasitics -placement
        set error [expr {abs([lead $stack] - $::macro_clock_lead)}]
        if {$best eq "" || $error < [lindex $best 1]} { set best [list $net $error $fx $fy] }
        $input disconnect
    }
    if {$best eq ""} { error "no clock net arrives early enough for [$trunk getName]" }
    lassign $best net error fx fy
    $trunk setLocation $fx $fy
    $input connect $net
    return $net
}

# Two rounds, since each trunk loads the net that it joins
foreach round {1 2} {
    set feeds [clock_feeds]
    foreach {trunk stack} $trunks {
        set net [feed_trunk $trunk $stack $feeds]
        estimate_parasitics -placement
        puts [format "round %d: %s for %d macros fed from %s, %.1f ps ahead" $round [$trunk getName] \
            [llength $stack] [$net getName] [lead $stack]]
    }
}
global_connect
detailed_placement

# ----------------------------------------------------------------------------
# Repair at both corners
# ----------------------------------------------------------------------------
# Port budgets count from the registers' mean arrival once the tree is built
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

repair_design
repair_timing -setup -setup_margin $cts_setup_margin
repair_timing -hold -hold_margin $cts_hold_margin
detailed_placement
global_connect
check_placement -verbose

estimate_parasitics -placement
report_stage_timing cts
save_stage cts
write_verilog -remove_cells {TAPCELL*} $work/cts.v
