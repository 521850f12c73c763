# ----------------------------------------------------------------------------
# scan_swap.tcl : top-level flops swapped to scan flops
# ----------------------------------------------------------------------------
# Each DFFHQN becomes the SDFH of the same drive and Vt (both have QN only).
# First stages of synchronizers stay plain flops.
set scan_enable_net [[[$block findBTerm scan_en] getNet] getName]
foreach iterm [[$block findNet $scan_enable_net] getITerms] {
    if {[[$iterm getMTerm] getName] eq "A" && [[[$iterm getInst] getMaster] getName] eq $port_buffer} {
        set scan_enable_net [[[[$iterm getInst] findITerm Y] getNet] getName]
    }
}
set scan_enable [$block findNet $scan_enable_net]

set swapped 0
set kept {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![regexp {^DFFHQNx(\d+)_ASAP7_75t_(\w+)$} $master -> drive flavour]} {
        continue
    }
    set name [$inst getName]
    set first_stage 0
    foreach pattern $sync_first_stage {
        if {[string match $pattern $name]} {
            set first_stage 1
        }
    }
    if {$first_stage} {
        lappend kept $name
        continue
    }
    set scan_master [[ord::get_db] findMaster SDFHx${drive}_ASAP7_75t_$flavour]
    if {$scan_master eq "NULL"} {
        error "scan_swap: no scan twin for $master"
    }
    # The masters differ in pins, so the flop is made again under its own name
    set nets {}
    foreach pin {D CLK QN} {
        dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    set orient [$inst getOrient]
    set location [$inst getLocation]
    set status [$inst getPlacementStatus]
    odb::dbInst_destroy $inst
    set inst [odb::dbInst_create $block $scan_master $name]
    dict for {pin net} $nets {
        if {$net ne "NULL"} {
            [$inst findITerm $pin] connect $net
        }
    }
    [$inst findITerm SE] connect $scan_enable
    $inst setOrient $orient
    $inst setLocation {*}$location
    $inst setPlacementStatus $status
    incr swapped
}
global_connect
puts "scan_swap: $swapped flops swapped, [llength $kept] synchronizer first stages kept"
foreach name $kept {
    puts "scan_swap: kept $name"
}
