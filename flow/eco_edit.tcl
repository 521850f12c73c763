# ----------------------------------------------------------------------------
# eco_edit.tcl : netlist edits, placement and repair of a functional ECO
# ----------------------------------------------------------------------------
# Procedures shared by the partitions' and the top's ECO stages. The patch
# (eco_cells, eco_registers, eco_rewires) comes from scripts/eco_patch.py.

proc eco_open {} {
    set ::block [ord::get_db_block]
    set ::db    [ord::get_db]
    set ::dbu   [$::block getDbUnitsPerMicron]
    set ::start_cells {}
    foreach inst [$::block getInsts] { dict set ::start_cells [$inst getName] [[$inst getMaster] getName] }
    set ::added_cells {}
    set ::added_lookup {}
    set ::touched_nets {}
    set ::removed_cells {}
    set ::shared_sources {}
    set ::new_flops {}
    set ::dead_before {}
    foreach inst [dead_gates] { dict set ::dead_before [$inst getName] 1 }
    puts "ECO gates that drove nothing before: [dict size $::dead_before]"
}

proc master_of {name} {
    set master [$::db findMaster $name]
    if {$master eq "NULL"} { error "no cell $name" }
    return $master
}

proc add_cell {master name} {
    set inst [odb::dbInst_create $::block [master_of $master] $name]
    if {$inst eq "NULL"} { error "cell $name could not be made" }
    lappend ::added_cells $name
    dict set ::added_lookup $name 1
    return $inst
}

proc net_named {name} {
    set net [$::block findNet $name]
    if {$net eq "NULL"} { set net [odb::dbNet_create $::block $name] }
    return $net
}

# A register keeps its name from synthesis, whose brackets the database
# holds escaped, as the flow's own registers have them
proc db_name {name} {
    return [string map {[ \\[ ] \\]} $name]
}

proc touch {net} {
    dict set ::touched_nets [$net getName] 1
}

# The net that carries a source of the patch, made on first use
proc source_net {reference} {
    lassign $reference kind value
    switch $kind {
        net {
            set net [$::block findNet $value]
            if {$net eq "NULL"} { error "routed net $value is missing" }
        }
        eco_net {
            set net [net_named $value]
        }
        new_register {
            set net [net_named [db_name "${value}_qn"]]
        }
        inverted {
            if {[dict exists $::shared_sources inv:$value]} { return [dict get $::shared_sources inv:$value] }
            set input [$::block findNet $value]
            if {$input eq "NULL"} { error "routed net $value is missing" }
            set count [llength $::added_cells]
            set inst [add_cell INVx1_ASAP7_75t_R eco_inverter_$count]
            set net [odb::dbNet_create $::block eco_inverted_$count]
            [$inst findITerm A] connect $input
            [$inst findITerm Y] connect $net
            touch $input
            dict set ::shared_sources inv:$value $net
        }
        const {
            set count [llength $::added_cells]
            set cell [expr {$value ? "TIEHIx1_ASAP7_75t_L" : "TIELOx1_ASAP7_75t_L"}]
            set inst [add_cell $cell eco_tie_$count]
            set net [odb::dbNet_create $::block eco_tie_net_$count]
            [$inst findITerm [expr {$value ? "H" : "L"}]] connect $net
        }
        default { error "unknown source $reference" }
    }
    touch $net
    return $net
}

# ----------------------------------------------------------------------------
# The patch: new gates, new registers as scan flops, changed endpoints
# ----------------------------------------------------------------------------
proc eco_apply_patch {} {
    foreach entry $::eco_cells {
        lassign $entry name master pins
        set inst [add_cell $master $name]
        foreach pin $pins {
            lassign $pin pin_name reference
            [$inst findITerm $pin_name] connect [source_net $reference]
        }
    }

    # A new register takes the scan twin of its flop, as the scan stage does
    foreach entry $::eco_registers {
        lassign $entry name master pins
        if {![regexp {^DFFHQN(x[0-9]+)_ASAP7_75t_([A-Z]+)$} $master -> size vt]} { error "$name: unexpected flop $master" }
        set inst [add_cell SDFH${size}_ASAP7_75t_$vt [db_name $name]]
        foreach pin $pins {
            lassign $pin pin_name reference
            [$inst findITerm $pin_name] connect [source_net $reference]
        }
        [$inst findITerm QN] connect [net_named [db_name "${name}_qn"]]
        lappend ::new_flops $inst
    }

    # A term joins the old cone as one more leaf, at the offered pin with the
    # most setup slack, where the cone is linear from that pin to its endpoints
    foreach entry $::eco_leaf_terms {
        lassign $entry endpoints options
        set best ""
        set best_slack 0
        foreach option $options {
            lassign $option pin_name reference
            set slack [get_property [get_pins $pin_name] slack_max]
            if {$best eq "" || $slack > $best_slack} {
                set best $option
                set best_slack $slack
            }
        }
        lassign $best pin_name reference
        set slash [string last / $pin_name]
        set inst [$::block findInst [string range $pin_name 0 [expr {$slash - 1}]]]
        if {$inst eq "NULL"} { error "leaf pin $pin_name is not in the layout" }
        set iterm [$inst findITerm [string range $pin_name [expr {$slash + 1}] end]]
        set old [$iterm getNet]
        set count [llength $::added_cells]
        set gate [add_cell XOR2x2_ASAP7_75t_R eco_leaf_$count]
        set net [odb::dbNet_create $::block eco_leaf_net_$count]
        $iterm disconnect
        [$gate findITerm A] connect $old
        [$gate findITerm B] connect [source_net $reference]
        [$gate findITerm Y] connect $net
        $iterm connect $net
        touch $old
        touch $net
        puts [format "ECO leaf term at %s (%.1f ps of setup slack) for %s" $pin_name $best_slack [join $endpoints ", "]]
    }

    set rewired 0
    foreach entry $::eco_rewires {
        lassign $entry endpoint reference
        if {[string match port/* $endpoint]} { error "$endpoint: an output port is not changed by this stage" }
        set slash [string last / $endpoint]
        set inst [$::block findInst [string range $endpoint 0 [expr {$slash - 1}]]]
        if {$inst eq "NULL"} { error "endpoint $endpoint is not in the layout" }
        set iterm [$inst findITerm [string range $endpoint [expr {$slash + 1}] end]]
        if {$iterm eq "NULL"} { error "endpoint $endpoint has no such pin" }
        set old [$iterm getNet]
        if {$old ne "NULL"} {
            touch $old
            $iterm disconnect
        }
        $iterm connect [source_net $reference]
        incr rewired
    }
    puts "ECO gates added: [llength $::eco_cells], registers added: [llength $::eco_registers],\
          leaf terms: [llength $::eco_leaf_terms], endpoints rewired: $rewired"
}

# ----------------------------------------------------------------------------
# Gates left without a load are removed, until none is left
# ----------------------------------------------------------------------------
proc is_kept {inst} {
    if {[$inst isDoNotTouch] || [dict exists $::dead_before [$inst getName]]} { return 1 }
    set master [$inst getMaster]
    if {[$master isBlock]} { return 1 }
    foreach pattern {*DFF* SDF* ICG* TAPCELL* FILLER* DECAP*} {
        if {[string match $pattern [$master getName]]} { return 1 }
    }
    return 0
}

# Gates that drive nothing in the released layout, such as port buffers
# that the top's scan outputs left behind, are not the ECO's to remove
proc dead_gates {} {
    set dead {}
    foreach inst [$::block getInsts] {
        if {[is_kept $inst]} continue
        set used 0
        set outputs 0
        foreach iterm [$inst getITerms] {
            if {![$iterm isOutputSignal]} continue
            incr outputs
            set net [$iterm getNet]
            if {$net eq "NULL"} continue
            if {[llength [$net getBTerms]] > 0 || [llength [$net getITerms]] > 1} { set used 1 }
        }
        if {$outputs > 0 && !$used} { lappend dead $inst }
    }
    return $dead
}

proc eco_sweep {} {
    while 1 {
        set dead [dead_gates]
        if {[llength $dead] == 0} break
        foreach inst $dead {
            foreach iterm [$inst getITerms] {
                set net [$iterm getNet]
                if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} { touch $net }
            }
            if {[dict exists $::start_cells [$inst getName]]} { lappend ::removed_cells [$inst getName] }
            odb::dbInst_destroy $inst
        }
    }
    foreach net [$::block getNets] {
        if {[$net getSigType] in {POWER GROUND}} continue
        if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
            dict unset ::touched_nets [$net getName]
            odb::dbNet_destroy $net
        }
    }
    set ::added_cells [lmap name $::added_cells { expr {[$::block findInst $name] eq "NULL" ? [continue] : $name} }]
    set ::added_lookup {}
    foreach name $::added_cells { dict set ::added_lookup $name 1 }
    puts "ECO gates removed: [llength $::removed_cells]"
}

# ----------------------------------------------------------------------------
# Places: each new cell at the mean of the pins it joins, a margin inside the
# core, in rounds so that chains of new cells settle
# ----------------------------------------------------------------------------
proc center {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc eco_place_added {margin} {
    set core [$::block getCoreArea]
    set edge [expr {round($margin * $::dbu)}]
    set x_low  [expr {[$core xMin] + $edge}]
    set x_high [expr {[$core xMax] - $edge}]
    set y_low  [expr {[$core yMin] + $edge}]
    set y_high [expr {[$core yMax] - $edge}]

    set insts [lmap name $::added_cells { $::block findInst $name }]
    for {set round 0} {$round < 4} {incr round} {
        foreach inst $insts {
            set xs {}
            set ys {}
            foreach iterm [$inst getITerms] {
                set net [$iterm getNet]
                if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} continue
                if {[llength [$net getITerms]] > 40} continue
                foreach other [$net getITerms] {
                    set neighbour [$other getInst]
                    if {$neighbour eq $inst || ![$neighbour isPlaced]} continue
                    lassign [center $neighbour] x y
                    lappend xs $x
                    lappend ys $y
                }
            }
            if {[llength $xs] == 0} continue
            set x [expr {min($x_high, max($x_low, int([tcl::mathop::+ {*}$xs] / [llength $xs])))}]
            set y [expr {min($y_high, max($y_low, int([tcl::mathop::+ {*}$ys] / [llength $ys])))}]
            $inst setLocation $x $y
            $inst setPlacementStatus PLACED
        }
    }
    foreach inst $insts {
        if {![$inst isPlaced]} { error "[$inst getName] found no place" }
    }
}

# Legal places for new cells alone: every other placed cell is locked
proc eco_legalize {} {
    set locked {}
    foreach inst [$::block getInsts] {
        if {[dict exists $::added_lookup [$inst getName]]} continue
        if {[$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    detailed_placement
    foreach inst $locked { $inst setPlacementStatus PLACED }
    check_placement -verbose
}

# ----------------------------------------------------------------------------
# Repair on new and touched nets only: every other cell and net is held
# ----------------------------------------------------------------------------
proc hold_unchanged {} {
    set ::held_places {}
    foreach inst [$::block getInsts] {
        if {[dict exists $::added_lookup [$inst getName]]} continue
        $inst setDoNotTouch 1
        # Placed cells are locked too, so that legalizing a repaired cell
        # moves no unchanged one
        if {[$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend ::held_places $inst
        }
    }
    foreach net [$::block getNets] {
        if {[$net getSigType] in {POWER GROUND}} continue
        if {![dict exists $::touched_nets [$net getName]]} { $net setDoNotTouch 1 }
    }
}

proc release_unchanged {} {
    foreach inst [$::block getInsts] { $inst setDoNotTouch 0 }
    foreach inst $::held_places { $inst setPlacementStatus PLACED }
    set ::held_places {}
    foreach net [$::block getNets] { $net setDoNotTouch 0 }
}

# Setup and hold repair with the given margins; returns the nets of the cells it added
proc eco_repair {setup_margin hold_margin} {
    set before {}
    foreach inst [$::block getInsts] { dict set before [$inst getName] 1 }
    hold_unchanged
    repair_design
    repair_timing -setup -setup_margin $setup_margin
    repair_timing -hold -hold_margin $hold_margin
    release_unchanged
    set nets {}
    set count 0
    foreach inst [$::block getInsts] {
        if {[dict exists $before [$inst getName]]} continue
        incr count
        lappend ::added_cells [$inst getName]
        dict set ::added_lookup [$inst getName] 1
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
                touch $net
                dict set nets [$net getName] 1
            }
        }
    }
    puts "ECO repair cells: $count"
    return [dict keys $nets]
}

# Wires of the named nets are taken off, for the incremental route
proc eco_unroute {names} {
    foreach name $names {
        set net [$::block findNet $name]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
        if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
    }
}

# Record of the ECO: cells added and removed, nets touched
proc eco_record {file} {
    set record [open $file w]
    foreach name [lsort $::added_cells] {
        set inst [$::block findInst $name]
        if {$inst eq "NULL"} continue
        puts $record "added $name [[$inst getMaster] getName]"
    }
    foreach name [lsort $::removed_cells] { puts $record "removed $name" }
    foreach name [lsort [dict keys $::touched_nets]] { puts $record "net $name" }
    close $record
}

# ----------------------------------------------------------------------------
# The edge band of a partition: each wire of the released tops over it
# (flow/fst_top/band_used.tcl) is an obstruction on its layer through the
# incremental routes, so that no new wire lands on a top wire. The
# obstructions go before the database is saved.
# ----------------------------------------------------------------------------
proc eco_band_block {rects} {
    set ::band_obstructions {}
    set tech [[$::block getDataBase] getTech]
    set die [$::block getDieArea]
    foreach rect $rects {
        lassign $rect name x1 y1 x2 y2
        set layer [$tech findLayer $name]
        if {$layer eq "NULL"} { error "band obstruction on an unknown layer $name" }
        lappend ::band_obstructions [odb::dbObstruction_create $::block $layer \
            [expr {[$die xMin] + round($x1 * $::dbu)}] [expr {[$die yMin] + round($y1 * $::dbu)}] \
            [expr {[$die xMin] + round($x2 * $::dbu)}] [expr {[$die yMin] + round($y2 * $::dbu)}]]
    }
    puts "ECO band obstructions: [llength $::band_obstructions]"
}

proc eco_band_clear {} {
    foreach obstruction $::band_obstructions { odb::dbObstruction_destroy $obstruction }
    puts "ECO band obstructions removed: [llength $::band_obstructions]"
    set ::band_obstructions {}
}

# ----------------------------------------------------------------------------
# A top over ECO'd partitions: the obstruction that each partition's ECO added
# to its abstract (scripts/abstract_diff.py, in the partition's coordinates)
# becomes a routing obstruction over each instance, and every top net with a
# wire on that layer within a spacing of it is marked touched, so that its
# wire is destroyed and routed again around it. The obstructions stand through
# every route and the final check, and go before the database is saved.
# ----------------------------------------------------------------------------
proc eco_partition_to_top {inst x1 y1 x2 y2} {
    set box [$inst getBBox]
    set width  [expr {[$box xMax] - [$box xMin]}]
    set height [expr {[$box yMax] - [$box yMin]}]
    switch -- [$inst getOrient] {
        R0   { }
        MX   { lassign [list [expr {$height - $y2}] [expr {$height - $y1}]] y1 y2 }
        MY   { lassign [list [expr {$width - $x2}] [expr {$width - $x1}]] x1 x2 }
        R180 {
            lassign [list [expr {$height - $y2}] [expr {$height - $y1}]] y1 y2
            lassign [list [expr {$width - $x2}] [expr {$width - $x1}]] x1 x2
        }
        default { error "[$inst getName]: orientation [$inst getOrient] is not handled" }
    }
    return [list [expr {[$box xMin] + $x1}] [expr {[$box yMin] + $y1}] \
                 [expr {[$box xMin] + $x2}] [expr {[$box yMin] + $y2}]]
}

proc eco_abstract_block {rects spacing_um} {
    set ::abstract_obstructions {}
    set tech [[$::block getDataBase] getTech]
    set spacing [expr {round($spacing_um * $::dbu)}]
    set areas {}
    foreach rect $rects {
        lassign $rect master name x1 y1 x2 y2
        set layer [$tech findLayer $name]
        if {$layer eq "NULL"} { error "abstract obstruction on an unknown layer $name" }
        set found 0
        foreach inst [$::block getInsts] {
            if {[[$inst getMaster] getName] ne $master} continue
            incr found
            set box [eco_partition_to_top $inst [expr {round($x1 * $::dbu)}] [expr {round($y1 * $::dbu)}] \
                         [expr {round($x2 * $::dbu)}] [expr {round($y2 * $::dbu)}]]
            lappend ::abstract_obstructions [odb::dbObstruction_create $::block $layer {*}$box]
            lappend areas [list $name {*}$box]
            puts [format "ECO abstract obstruction %s %s (%.3f %.3f) (%.3f %.3f)" [$inst getName] $name \
                      {*}[lmap value $box { expr {$value / double($::dbu)} }]]
        }
        if {$found == 0} { error "no instance of $master for an abstract obstruction" }
    }

    # Top nets with a wire or via shape on the layer, within the spacing
    set itr [odb::new_dbWireShapeItr]
    set shape [odb::new_dbShape]
    set rerouted {}
    foreach net [$::block getNets] {
        if {[$net getSigType] in {POWER GROUND}} continue
        set wire [$net getWire]
        if {$wire eq "NULL"} continue
        set boxes {}
        $itr begin $wire
        while {[$itr next $shape]} {
            if {[$shape isVia]} {
                lassign [$shape getViaXY] x y
                set via [$shape getTechVia]
                if {$via eq "NULL"} { set via [$shape getVia] }
                foreach box [$via getBoxes] {
                    set layer [$box getTechLayer]
                    if {$layer eq "NULL"} continue
                    lappend boxes [list [$layer getName] [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] \
                                      [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}]]
                }
            } else {
                lappend boxes [list [[$shape getTechLayer] getName] [$shape xMin] [$shape yMin] \
                                  [$shape xMax] [$shape yMax]]
            }
        }
        set hit 0
        foreach area $areas {
            lassign $area name ax1 ay1 ax2 ay2
            foreach box $boxes {
                lassign $box layer bx1 by1 bx2 by2
                if {$layer ne $name} continue
                if {$bx1 < $ax2 + $spacing && $bx2 > $ax1 - $spacing &&
                    $by1 < $ay2 + $spacing && $by2 > $ay1 - $spacing} { set hit 1; break }
            }
            if {$hit} break
        }
        if {$hit} {
            lappend rerouted [$net getName]
            touch $net
        }
    }
    puts "ECO abstract obstructions: [llength $::abstract_obstructions], top nets routed again: [llength $rerouted]"
    foreach name $rerouted { puts "ECO net routed again around an abstract change: $name" }
}

proc eco_abstract_clear {} {
    foreach obstruction $::abstract_obstructions { odb::dbObstruction_destroy $obstruction }
    puts "ECO abstract obstructions removed: [llength $::abstract_obstructions]"
    set ::abstract_obstructions {}
}
