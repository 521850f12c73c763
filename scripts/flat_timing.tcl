# ----------------------------------------------------------------------------
# flat_timing.tcl : setup and hold of the whole hierarchy, flat
# ----------------------------------------------------------------------------
set mode    $::env(FLAT_MODE)
set corner  $::env(FLAT_CORNER)
set top     fst_top
set reports $::env(FLAT_REPORTS)
file mkdir $reports

proc pairs {words} {
    set found {}
    foreach word $words {
        lassign [split $word =] name path
        dict set found $name $path
    }
    return $found
}

# Files come as LEVEL=PATH words. FLAT_SPEFS=none times the netlists without
# parasitics, for an estimate before routing, and the run then fails.
set libs     $::env(FLAT_LIBS)
set netlists [pairs $::env(FLAT_NETLISTS)]
set spefs    [expr {$::env(FLAT_SPEFS) eq "none" ? {} : [pairs $::env(FLAT_SPEFS)]}]
set sdc      constraints/$top.$mode.sdc
if {[info exists ::env(FLAT_SDC)]} { set sdc $::env(FLAT_SDC) }

# Every input, before anything is read
set missing {}
foreach path [concat $libs [dict values $netlists] [dict values $spefs] $sdc] {
    if {![file readable $path]} { lappend missing $path }
}
if {![dict exists $netlists $top]} { lappend missing "the netlist of $top" }
foreach level [dict keys $netlists] {
    if {[dict size $spefs] && ![dict exists $spefs $level]} { lappend missing "the $corner parasitics of $level" }
}
if {[llength $missing]} {
    puts "FAIL flat:$mode/$corner: missing [join $missing {, }]"
    exit 1
}

# Libraries and netlists
foreach lib $libs { read_liberty $lib }
dict for {level path} $netlists {
    if {$level ne $top} { read_verilog $path }
}
read_verilog [dict get $netlists $top]
link_design $top

# Parasitics: the top's own, then each partition's at every instance of it
if {[dict size $spefs]} {
    read_spef [dict get $spefs $top]
    dict for {level path} $spefs {
        if {$level eq $top} continue
        set instances [get_cells -filter "ref_name == $level" *]
        if {![llength $instances]} {
            puts "FAIL flat:$mode/$corner: no instance of $level in $top"
            exit 1
        }
        foreach instance $instances {
            read_spef -path [get_full_name $instance] $path
        }
    }
    report_parasitic_annotation > $reports/${mode}_${corner}_annotation.rpt
}

# Constraints of the mode, on the built clock tree
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]

# Slack
report_checks -path_delay max -group_path_count 20 -fields {slew cap fanout} -digits 1 \
    > $reports/${mode}_${corner}_setup.rpt
report_checks -path_delay min -group_path_count 20 -fields {slew cap fanout} -digits 1 \
    > $reports/${mode}_${corner}_hold.rpt

# Setup is judged at SS, hold at both corners
set failed 0
foreach {check path_delay judged} [list setup max [expr {$corner eq "SS"}] hold min 1] {
    set wns [sta::worst_slack_cmd $path_delay]
    set tns [sta::total_negative_slack_cmd $path_delay]
    set result [expr {!$judged ? "not judged" : $wns < 0 ? "FAIL" : "PASS"}]
    if {$result eq "FAIL"} { set failed 1 }
    puts [format "flat %-5s %-2s %-5s WNS %9.1f ps  TNS %11.1f ps  %s" $mode $corner $check \
        [sta::time_sta_ui $wns] [sta::time_sta_ui $tns] $result]
}

if {![dict size $spefs]} {
    puts "FAIL flat:$mode/$corner: no parasitics were read, so these figures are estimates"
    exit 1
}
if {$failed} {
    puts "FAIL flat:$mode/$corner: negative slack; see $reports"
    exit 1
}
puts "PASS flat:$mode/$corner"
