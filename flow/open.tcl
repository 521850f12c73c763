# ----------------------------------------------------------------------------
# open.tcl : session set-up shared by the layout stages
# ----------------------------------------------------------------------------
set level    $::env(LEVEL)
set work     $::env(WORK_DIR)
set platform $::env(PLATFORM_DIR)

source flow/$level.tcl

# Repair keeps flops LVT, leaves the instantiated clock gates alone and uses
# none of the fractional-drive cells.
set barred_cells {*x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4* DFFLQx4* DFFASRHQN*
                  *DFF*_ASAP7_75t_R *DFF*_ASAP7_75t_SL SDF*_ASAP7_75t_R SDF*_ASAP7_75t_SL}

# Libraries at the slow corner, LVT first, the macro's run-time copy last
proc read_libraries {} {
    foreach lib $::env(LIB_FILES) { read_liberty $lib }
    read_liberty $::env(MACRO_LIB)
    set_dont_use $::barred_cells
}

# Slow and fast corners in one session, for repair after the clock tree.
# The macro has a typical view only, so both corners read it.
proc read_corner_libraries {} {
    define_corners slow fast
    foreach {corner files} [list slow $::env(LIB_FILES) fast $::env(LIB_FILES_FAST)] {
        foreach lib $files { read_liberty -corner $corner $lib }
        read_liberty -corner $corner $::env(MACRO_LIB)
    }
    set_dont_use $::barred_cells
}

# Physical views, for the first stage only
proc read_physical {} {
    read_lef $::platform/lef/asap7_tech_1x_201209.lef
    foreach vt {L R SL} { read_lef $::platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef }
    read_lef $::platform/lef/fakeregfile_128x64.lef
}

# A stage starts from the checkpoint of the one before
proc open_stage {previous} {
    read_libraries
    read_db $::work/$previous.odb
    read_constraints
}

proc read_constraints {} {
    read_sdc $::env(SDC_FILE)
    source $::platform/setRC.tcl
}

# Each stage leaves a database for the next and a DEF for other readers
proc save_stage {name} {
    write_db $::work/$name.odb
    write_def $::work/$name.def
}

# Slack at each corner, clock arrivals and the worst paths, after the tree
proc report_stage_timing {stage} {
    set register_mean [mean_clock_arrival clk slow]
    foreach corner {slow fast} {
        set scene [sta::find_scene $corner]
        set figures {}
        foreach side {max min} {
            lappend figures [sta::time_sta_ui [sta::worst_slack_scene $scene $side]]
            lappend figures [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene $side]]
        }
        puts [format "%s %s: setup WNS %.1f TNS %.1f, hold WNS %.1f TNS %.1f" $stage $corner {*}$figures]
    }
    puts [format "%s register mean arrival %.1f ps at slow, %.1f ps at fast" $stage $register_mean [mean_clock_arrival clk fast]]
    foreach inst [[ord::get_db_block] getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        set arrival [get_property [get_pins [$inst getName]/rclk] arrival_max_rise]
        puts [format "%s macro %-40s clock %.1f ps, %.1f ps ahead" $stage [$inst getName] $arrival [expr {$register_mean - $arrival}]]
    }
    report_clock_skew
    report_design_area
    report_checks -path_delay max -corner slow -group_path_count 10 -format full_clock_expanded \
        -fields {slew cap fanout} > $::work/${stage}_setup.rpt
    report_checks -path_delay min -corner fast -group_path_count 10 -format full_clock_expanded \
        -fields {slew cap fanout} > $::work/${stage}_hold.rpt
    report_check_types -max_slew -max_capacitance -max_fanout -violators > $::work/${stage}_electrical.rpt
    foreach group $::path_groups {
        lassign $group title from to
        set options [list -path_delay max -corner slow -format end]
        if {$from ne ""} { lappend options -from [get_cells $from] }
        puts "$title"
        report_checks {*}$options -to [get_cells $to]
    }
}
