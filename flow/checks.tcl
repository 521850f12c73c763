# ----------------------------------------------------------------------------
# checks.tcl : constraint, macro and supply checks on a stage
# ----------------------------------------------------------------------------
source flow/open.tcl
set stage $::env(CHECK_STAGE)
read_libraries
read_db $work/$stage.odb

set block [ord::get_db_block]
set failures {}

# Constraints that match nothing: any warning while the SDC is read
utl::teeStringBegin
read_sdc $::env(SDC_FILE)
set messages [utl::teeStringEnd]
foreach line [split $messages \n] {
    if {[string match {*WARNING STA-*} $line]} { lappend failures "constraint: $line" }
}
source $platform/setRC.tcl

# Unconstrained endpoints and other gaps in the constraints
sta::redirect_string_begin
check_setup -verbose -unconstrained_endpoints -no_input_delay -no_output_delay -no_clock \
    -multiple_clock -loops -generated_clocks
set gaps [string trim [sta::redirect_string_end]]
if {$gaps ne ""} { lappend failures "constraints leave gaps:\n$gaps" }
sta::redirect_string_begin
report_checks -unconstrained -path_delay max -format end -group_path_count 5
set unclocked [sta::redirect_string_end]
if {[regexp -line {\(unconstrained\)|unconstrained path} $unclocked]} { lappend failures "unconstrained paths:\n$unclocked" }

# Macros: placed and fixed, inside the die, on the grid, apart, with their keep-out
set die [$block getDieArea]
set grid [[[ord::get_db] getTech] getManufacturingGrid]
set macros [lsearch -all -inline -not -exact [lmap inst [$block getInsts] {
    expr {[[$inst getMaster] isBlock] ? $inst : ""}
}] ""]
if {![llength $macros]} { lappend failures "macro: none found" }
foreach inst $macros {
    set name [$inst getName]
    set box [$inst getBBox]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} { lappend failures "macro $name: not fixed" }
    if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] || [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
        lappend failures "macro $name: outside the die"
    }
    lassign [$inst getOrigin] x y
    if {$x % $grid || $y % $grid} { lappend failures "macro $name: off the manufacturing grid" }
    set fenced 0
    foreach blockage [$block getBlockages] {
        set keep [$blockage getBBox]
        if {[$keep xMin] <= [$box xMin] && [$keep yMin] <= [$box yMin] && [$keep xMax] >= [$box xMax] && [$keep yMax] >= [$box yMax]} { set fenced 1 }
    }
    if {!$fenced} { lappend failures "macro $name: no keep-out" }
    foreach other $macros {
        if {$other eq $inst} continue
        set them [$other getBBox]
        if {[$box xMin] < [$them xMax] && [$them xMin] < [$box xMax] && [$box yMin] < [$them yMax] && [$them yMin] < [$box yMax]} {
            lappend failures "macro $name: overlaps [$other getName]"
        }
    }
}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} continue
    set cell [$inst getBBox]
    foreach macro $macros {
        set box [$macro getBBox]
        if {[$cell xMin] < [$box xMax] && [$box xMin] < [$cell xMax] && [$cell yMin] < [$box yMax] && [$box yMin] < [$cell yMax]} {
            lappend failures "macro [$macro getName]: cell [$inst getName] on it"
        }
    }
}

# Supplies: every shape joined; before legal places only the grid and the macros
set grid_options [expr {$stage eq "placed" ? {} : {-floorplanning}}]
foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net {*}$grid_options} message]} { lappend failures "supply $net: $message" }
}
if {$stage eq "placed" && [catch {check_placement -verbose} message]} { lappend failures "placement: $message" }

if {[llength $failures]} {
    foreach failure $failures { puts "FAIL $failure" }
    error "[llength $failures] checks failed on $stage"
}
puts "checks passed on $stage: constraints, [llength $macros] macros, supplies"
