# ----------------------------------------------------------------------------
# scan_swap.tcl : flops swapped for scan flops
# ----------------------------------------------------------------------------
source flow/open.tcl
open_stage pins

set db    [ord::get_db]
set block [ord::get_db_block]
set enable_net [[$block findBTerm scan_en] getNet]

# Synchronizer first stages stay plain flops, so no chain ends on one
proc first_stage {name} {
    foreach pattern $::scan_first_stage {
        if {![string match $pattern $name]} { return 0 }
    }
    return 1
}

set swapped 0
set kept {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[regexp {^DFFLQN} $master]} { error "[$inst getName]: falling-edge flop, which no chain may mix in" }
    if {![regexp {^DFFHQN(x[0-9]+)_ASAP7_75t_([A-Z]+)$} $master -> size vt]} continue
    if {[first_stage [$inst getName]]} {
        lappend kept [$inst getName]
        continue
    }

    # SDFH has the flop's pins plus SE and SI, and gives QN alike
    set scan_master [$db findMaster SDFH${size}_ASAP7_75t_$vt]
    if {$scan_master eq "NULL"} { error "no scan twin for $master" }
    set name [$inst getName]
    set scan_inst [odb::dbInst_create $block $scan_master "${name}_scan"]
    foreach pin {CLK D QN} {
        set net [[$inst findITerm $pin] getNet]
        if {$net ne "NULL"} { [$scan_inst findITerm $pin] connect $net }
    }
    [$scan_inst findITerm SE] connect $enable_net
    odb::dbInst_destroy $inst
    $scan_inst rename $name
    incr swapped
}
global_connect
puts "scan flops $swapped, synchronizer first stages kept plain [llength $kept]"
foreach name $kept { puts "  plain $name" }

save_stage scan
