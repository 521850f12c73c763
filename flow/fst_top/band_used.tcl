# ----------------------------------------------------------------------------
# band_used.tcl : the top's wires inside a partition's edge band
# ----------------------------------------------------------------------------
# Reads a routed top and writes, for every instance of one partition, each
# wire, via and special-wire shape of the top that lies over the partition on
# its routing layers. The top may route only in the partition's edge band
# there, where its abstract shows the partition's own shapes. The shapes are
# given in the partition's own coordinates (microns from its die's lower
# left), as Tcl lines `lappend eco_band_free {LAYER x1 y1 x2 y2}`, so that an
# ECO of the partition can keep its new wires off them with obstructions of
# exactly the top's shapes, which the top's router already spaced from the
# partition's shapes.
#
# Environment: BAND_DB (the routed top), BAND_MASTER (the partition),
# BAND_TOP_LEVEL (the partition's highest routing level), BAND_OUT.
# The run fails if the top holds no instance of the partition.
# ----------------------------------------------------------------------------
foreach name {BAND_DB BAND_MASTER BAND_TOP_LEVEL BAND_OUT} {
    if {![info exists ::env($name)]} { error "band_used.tcl: $name is not set" }
}
read_db $::env(BAND_DB)
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set top_level $::env(BAND_TOP_LEVEL)

# A layer counts if the partition routes on it: a routing layer up to its
# highest level, or a cut layer below that level
proc band_layer {layer} {
    set type [$layer getType]
    set level [$layer getRoutingLevel]
    if {$type eq "ROUTING"} { return [expr {$level >= 1 && $level <= $::top_level}] }
    if {$type eq "CUT"} {
        set upper [$layer getUpperLayer]
        return [expr {$upper ne "NULL" && [$upper getRoutingLevel] <= $::top_level}]
    }
    return 0
}

# Box of the top in the partition's coordinates, for the four orientations
# that keep the outline upright
proc to_partition {inst x1 y1 x2 y2} {
    set box [$inst getBBox]
    set width  [expr {[$box xMax] - [$box xMin]}]
    set height [expr {[$box yMax] - [$box yMin]}]
    set ax1 [expr {$x1 - [$box xMin]}]
    set ax2 [expr {$x2 - [$box xMin]}]
    set ay1 [expr {$y1 - [$box yMin]}]
    set ay2 [expr {$y2 - [$box yMin]}]
    switch -- [$inst getOrient] {
        R0   { }
        MX   { lassign [list [expr {$height - $ay2}] [expr {$height - $ay1}]] ay1 ay2 }
        MY   { lassign [list [expr {$width - $ax2}] [expr {$width - $ax1}]] ax1 ax2 }
        R180 {
            lassign [list [expr {$height - $ay2}] [expr {$height - $ay1}]] ay1 ay2
            lassign [list [expr {$width - $ax2}] [expr {$width - $ax1}]] ax1 ax2
        }
        default { error "[$inst getName]: orientation [$inst getOrient] is not handled" }
    }
    return [list $ax1 $ay1 $ax2 $ay2]
}

set instances {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $::env(BAND_MASTER)} { lappend instances $inst }
}
if {[llength $instances] == 0} { error "no instance of $::env(BAND_MASTER) in $::env(BAND_DB)" }

# Every shape of the top on a counted layer: wire segments, the boxes of each
# via, and special wires
set shapes {}
proc add_via_boxes {via x y} {
    foreach box [$via getBoxes] {
        set layer [$box getTechLayer]
        if {$layer eq "NULL" || ![band_layer $layer]} continue
        lappend ::shapes [list $layer [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] \
                              [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}]]
    }
}
set itr [odb::new_dbWireShapeItr]
set shape [odb::new_dbShape]
foreach net [$block getNets] {
    # The top's supplies meet the partition only on its own supply pins
    if {[$net getSigType] in {POWER GROUND}} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        $itr begin $wire
        while {[$itr next $shape]} {
            if {[$shape isVia]} {
                lassign [$shape getViaXY] x y
                set via [$shape getTechVia]
                if {$via eq "NULL"} { set via [$shape getVia] }
                add_via_boxes $via $x $y
            } else {
                set layer [$shape getTechLayer]
                if {$layer ne "NULL" && [band_layer $layer]} {
                    lappend shapes [list $layer [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
                }
            }
        }
    }
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia]} {
                set via [$box getTechVia]
                if {$via eq "NULL"} { set via [$box getBlockVia] }
                lassign [$box getViaXY] x y
                add_via_boxes $via $x $y
            } else {
                set layer [$box getTechLayer]
                if {[band_layer $layer]} {
                    lappend shapes [list $layer [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
                }
            }
        }
    }
}

# The partition's pin shapes, by layer, each grown by the layer's spacing:
# the top's wires that join a pin overlap it, and are cut back to that
# distance, since an obstruction may not touch the pin
set pins {}
set master [[lindex $instances 0] getMaster]
foreach mterm [$master getMTerms] {
    foreach mpin [$mterm getMPins] {
        foreach box [$mpin getGeometry] {
            set layer [$box getTechLayer]
            if {$layer eq "NULL"} continue
            set grow [$layer getSpacing]
            dict lappend pins [$layer getName] [list [expr {[$box xMin] - $grow}] [expr {[$box yMin] - $grow}] \
                                                   [expr {[$box xMax] + $grow}] [expr {[$box yMax] + $grow}]]
        }
    }
}

# Rectangle a less rectangle b: up to four rectangles
proc subtract {a b} {
    lassign $a ax1 ay1 ax2 ay2
    lassign $b bx1 by1 bx2 by2
    if {$bx1 >= $ax2 || $bx2 <= $ax1 || $by1 >= $ay2 || $by2 <= $ay1} { return [list $a] }
    set pieces {}
    if {$by1 > $ay1} { lappend pieces [list $ax1 $ay1 $ax2 $by1] }
    if {$by2 < $ay2} { lappend pieces [list $ax1 $by2 $ax2 $ay2] }
    set my1 [expr {max($ay1, $by1)}]
    set my2 [expr {min($ay2, $by2)}]
    if {$bx1 > $ax1} { lappend pieces [list $ax1 $my1 $bx1 $my2] }
    if {$bx2 < $ax2} { lappend pieces [list $bx2 $my1 $ax2 $my2] }
    return $pieces
}

# Shapes over each instance, clipped to its outline, in its coordinates
set out [open $::env(BAND_OUT) w]
puts $out "# The top's shapes over each $::env(BAND_MASTER) of [$block getName], in the partition's"
puts $out "# coordinates (um); written by flow/fst_top/band_used.tcl from the routed top"
set total 0
foreach inst $instances {
    set box [$inst getBBox]
    set count 0
    foreach item $shapes {
        lassign $item layer x1 y1 x2 y2
        set cx1 [expr {max($x1, [$box xMin])}]
        set cy1 [expr {max($y1, [$box yMin])}]
        set cx2 [expr {min($x2, [$box xMax])}]
        set cy2 [expr {min($y2, [$box yMax])}]
        if {$cx1 >= $cx2 || $cy1 >= $cy2} continue
        set pieces [list [to_partition $inst $cx1 $cy1 $cx2 $cy2]]
        if {[dict exists $pins [$layer getName]]} {
            foreach pin [dict get $pins [$layer getName]] {
                set left {}
                foreach piece $pieces { lappend left {*}[subtract $piece $pin] }
                set pieces $left
            }
        }
        foreach piece $pieces {
            lassign $piece px1 py1 px2 py2
            puts $out [format "lappend eco_band_free {%s %.4f %.4f %.4f %.4f} ;# %s" [$layer getName] \
                           [expr {$px1 / double($dbu)}] [expr {$py1 / double($dbu)}] \
                           [expr {$px2 / double($dbu)}] [expr {$py2 / double($dbu)}] [$inst getName]]
            incr count
        }
    }
    puts "band_used: [$inst getName] ([$inst getOrient]): $count shapes of the top"
    incr total $count
}
close $out
puts "band_used: $total shapes over [llength $instances] instances of $::env(BAND_MASTER)"
