# ----------------------------------------------------------------------------
# open.tcl : session set-up shared by the layout stages
# ----------------------------------------------------------------------------
set level    $::env(LEVEL)
set work     $::env(WORK_DIR)
set platform $::env(PLATFORM_DIR)

source flow/$level.tcl

# Libraries at the slow corner, LVT first, the macro's run-time copy last.
# Repair keeps flops LVT, leaves the instantiated clock gates alone and uses
# none of the fractional-drive cells.
proc read_libraries {} {
    foreach lib $::env(LIB_FILES) { read_liberty $lib }
    read_liberty $::env(MACRO_LIB)
    set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4* DFFLQx4* DFFASRHQN*
                  *DFF*_ASAP7_75t_R *DFF*_ASAP7_75t_SL SDF*_ASAP7_75t_R SDF*_ASAP7_75t_SL}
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
