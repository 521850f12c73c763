# ----------------------------------------------------------------------------
# shift_hold.tcl : scan shift hold at the fast corner
# ----------------------------------------------------------------------------
source flow/open.tcl
set stage $::env(CHECK_STAGE)
set sdc   $::env(CHECK_SDC)

foreach lib $::env(LIB_FILES_FAST) { read_liberty $lib }
read_liberty $::env(MACRO_LIB)
read_db $work/$stage.odb
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]
source $platform/setRC.tcl

if {$stage eq "final"} {
    read_spef $work/final.spef
} else {
    set_wire_rc -clock -layer M5
    estimate_parasitics -placement
}

# The timer passes no edge through a clock gate whose test enable is held
# at 1, so the shift mode's case analysis leaves the gated flops unclocked.
# The flow's constraints leave scan_en free and time those chain hops too.
set scan_inputs [get_pins -hierarchical */SI]
set unclocked 0
foreach cell [get_cells -of_objects $scan_inputs] {
    if {![llength [get_property [get_pins [get_full_name $cell]/CLK] clocks]]} { incr unclocked }
}
set worst [sta::time_sta_ui [sta::worst_slack_cmd min]]
set chain_worst ""
foreach path [find_timing_paths -path_delay min -to $scan_inputs -group_path_count 1] {
    set chain_worst [format %.1f [get_property $path slack]]
}
report_checks -path_delay min -to $scan_inputs -group_path_count 5 -format full_clock_expanded > $work/shift_hold_[file rootname [file tail $sdc]].rpt

puts [format "shift hold on %s with %s: worst %.1f ps, chain hops %s ps, scan flops unclocked %d of %d" \
    $stage [file tail $sdc] $worst $chain_worst $unclocked [llength $scan_inputs]]
if {$worst < 0 || ($chain_worst ne "" && $chain_worst < 0)} { error "shift hold fails on $stage" }
