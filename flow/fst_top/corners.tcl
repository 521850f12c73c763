# ----------------------------------------------------------------------------
# corners.tcl : top-level slow and fast corners for the tree and routing
# ----------------------------------------------------------------------------
source [file join [file dirname [info script]] settings.tcl]
set platform_dir $::env(PLATFORM_DIR)
set build_dir    $::env(TOP_BUILD_DIR)
set_placement_padding -global -left $cell_padding -right $cell_padding

define_corners slow fast
foreach {corner libs} [list slow $::env(TOP_LIBS) fast $::env(TOP_LIBS_FAST)] {
    foreach lib $libs {
        read_liberty -corner $corner $lib
    }
}

# Port budgets count from the registers' mean arrival once the tree is built
proc read_top_constraints {} {
    set ::clock_tree_built 1
    read_sdc $::env(TOP_SDC)
    set_propagated_clock [all_clocks]

    # Sign-off holds scan_en and test_mode at 0 in func and times shift at
    # 10 ns, so their setup paths at the core period are left to it. Their
    # hold paths stay, for the shift mode.
    set_false_path -setup -from [get_ports {scan_en test_mode}]
    source $::platform_dir/setRC.tcl
    set_wire_rc -clock -layer M5
}

# Slack at each corner, clock arrivals and the worst paths
proc report_top_timing {stage} {
    foreach corner {slow fast} {
        set scene [sta::find_scene $corner]
        set figures {}
        foreach side {max min} {
            lappend figures [sta::time_sta_ui [sta::worst_slack_scene $scene $side]]
            lappend figures [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene $side]]
        }
        puts [format "%s %s: setup WNS %.1f TNS %.1f, hold WNS %.1f TNS %.1f" $stage $corner {*}$figures]
    }
    foreach corner {slow fast} {
        set arrivals {}
        foreach inst [[ord::get_db_block] getInsts] {
            if {![[$inst getMaster] isBlock]} continue
            set pin [get_pins [$inst getName]/clk]
            lappend arrivals [format "%s %.1f" [$inst getName] [get_property $pin arrival_max_rise]]
        }
        puts [format "%s %s: register mean arrival %.1f ps, partition clock pins %s" $stage $corner \
            [mean_clock_arrival clk $corner] [join $arrivals ", "]]
    }
    report_clock_skew
    report_design_area
    set reports $::build_dir/reports
    file mkdir $reports
    report_checks -path_delay max -corner slow -group_path_count 10 -format full_clock_expanded \
        -fields {slew cap fanout} > $reports/${stage}_setup.rpt
    report_checks -path_delay min -corner fast -group_path_count 10 -format full_clock_expanded \
        -fields {slew cap fanout} > $reports/${stage}_hold.rpt
    report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/${stage}_electrical.rpt
}
