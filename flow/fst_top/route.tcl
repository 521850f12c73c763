# ----------------------------------------------------------------------------
# route.tcl : top-level global route, detailed route and fill
# ----------------------------------------------------------------------------
source [file join [file dirname [info script]] corners.tcl]
set step $::env(ROUTE_STEP)
set previous [dict get {global cts detail route_global fill route_detail} $step]
read_db $build_dir/$previous.odb
read_top_constraints
set_dont_use $::env(TOP_DONT_USE)

set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_routing_layer-$max_routing_layer
set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer $route_adjustment
set reports $build_dir/reports
file mkdir $reports

# Signal nets of the router's markers that join two nets of the top
proc marked_nets {report} {
    set file [open $report]
    set text [read $file]
    close $file
    set names {}
    foreach {match sources} [regexp -all -inline {srcs:([^\n]*)} $text] {
        set nets [regexp -all -inline {net:(\S+)} $sources]
        set signal {}
        foreach {token name} $nets {
            if {$name ni {VDD VSS}} { lappend signal $name }
        }
        if {[llength $nets] / 2 >= 2} { lappend names {*}$signal }
    }
    return [lsort -unique $names]
}

# ----------------------------------------------------------------------------
# Global route, then repair on its parasitics
# ----------------------------------------------------------------------------
if {$step eq "global"} {
    global_route -congestion_report_file $reports/route_global_congestion.rpt -congestion_iterations 100 \
        -allow_congestion -verbose
    estimate_parasitics -global_routing
    report_top_timing route_global_before

    # Hold is not repaired on the global routes. Their estimate puts the
    # clock of the gated request registers 86 ps after the port reference at
    # FF, where the tree after placement gives 42 ps and extraction 36 ps, so
    # a repair here pads every request input with hold buffers that the
    # routed tree does not need. Hold is repaired after the tree and again on
    # the extracted routed layout.
    global_route -start_incremental
    repair_design
    repair_timing -setup -setup_margin $route_setup_margin
    detailed_placement
    global_connect
    global_route -end_incremental -congestion_report_file $reports/route_global_repair_congestion.rpt
    check_placement -verbose

    estimate_parasitics -global_routing
    report_top_timing route_global
    write_db $build_dir/route_global.odb
}

# ----------------------------------------------------------------------------
# Detailed route, M1 to M7
# ----------------------------------------------------------------------------
if {$step eq "detail"} {
    detailed_route -bottom_routing_layer M1 -top_routing_layer $max_routing_layer \
        -output_drc $reports/route_drc.rpt -verbose 1

    # A few nets come out of the router much longer than their global routes
    source $::env(TOP_HOOKS)
    finish_routed_timing $route_setup_margin $route_hold_margin $platform_dir/rcx_patterns.rules
    check_antennas
    report_top_timing route_detail
    write_db $build_dir/route_detail.odb
}

# ----------------------------------------------------------------------------
# Fill, the final database and netlist, extracted timing
# ----------------------------------------------------------------------------
if {$step eq "fill"} {
    # The tie cells and buffers that held the top's scan outputs low before
    # the chains were stitched drive nets without loads that keep the ports'
    # names, which the final netlist would join to the ports. They go, with
    # any other gate that drives nothing.
    set block [ord::get_db_block]
    global_route -start_incremental
    set removed 0
    set trimmed {}
    set names {}
    foreach net [$block getNets] {
        if {[$net getSigType] ni {POWER GROUND}} { lappend names [$net getName] }
    }
    foreach name $names {
        set net [$block findNet $name]
        while {$net ne "NULL" && [llength [$net getBTerms]] == 0} {
            set driver NULL
            set loads 0
            foreach iterm [$net getITerms] {
                if {[$iterm isOutputSignal]} { set driver [$iterm getInst] } else { incr loads }
            }
            if {$loads > 0 && [$net getName] ne $name} { lappend trimmed [$net getName] }
            if {$loads > 0 || $driver eq "NULL" || [$driver isDoNotTouch]} break
            if {[[$driver getMaster] isBlock] || [[$driver getMaster] isSequential]} break

            # A gate with a second output, such as a full adder, stays
            set input NULL
            set outputs 0
            foreach iterm [$driver getITerms] {
                if {[$iterm isOutputSignal]} { incr outputs }
                if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} { set input [$iterm getNet] }
            }
            if {$outputs > 1} break
            odb::dbInst_destroy $driver
            odb::dbNet_destroy $net
            incr removed
            set net $input
        }
    }
    puts "cells driving nothing removed: $removed"

    # Nets that lost a load to them are routed again, without the stub
    foreach name [lsort -unique $trimmed] {
        set net [$block findNet $name]
        if {$net ne "NULL" && [$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
    }
    global_route -end_incremental
    detailed_route -bottom_routing_layer M1 -top_routing_layer $max_routing_layer -verbose 0 \
        -output_drc $reports/route_fill_drc.rpt

    # Nets that the router left touching another net are routed again from
    # scratch, a few rounds at most, since extraction refuses a layout with
    # shorts. Markers against a partition's own metal name no second net.
    for {set round 1} {$round <= $reroute_rounds} {incr round} {
        set marked [marked_nets $reports/route_fill_drc.rpt]
        puts "reroute round $round: [llength $marked] nets in markers between nets"
        if {![llength $marked]} break
        global_route -start_incremental
        foreach name $marked {
            set net [$block findNet $name]
            if {$net ne "NULL" && [$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
        }
        global_route -end_incremental
        detailed_route -bottom_routing_layer M1 -top_routing_layer $max_routing_layer -verbose 0 \
            -output_drc $reports/route_fill_drc.rpt
    }

    # The port buffers that the chains added, and their nets, are named after
    # their port with plain brackets, which the parasitics escape and the
    # netlist does not. A port's own net keeps the port's name.
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[regexp {(^|[^\\])\[} $name]} {
            $inst rename [string map {[ _ ] _} $name]
        }
    }
    foreach net [$block getNets] {
        set name [$net getName]
        if {![regexp {(^|[^\\])\[} $name]} continue
        set port [$block findBTerm $name]
        if {$port ne "NULL" && [$port getNet] eq $net} continue
        $net rename [string map {[ _ ] _} $name]
    }

    filler_placement $fill_cells
    global_connect
    check_placement -verbose
    detailed_route -check_only -output_drc $reports/final_drc.rpt

    # Extraction drops the router's patches, so the database is written first
    write_db $build_dir/final.odb
    write_def $build_dir/final.def
    write_verilog -remove_cells {TAPCELL* FILLER*} $build_dir/final.v

    set_layer_rc -layer M8 -resistance $m8_resistance
    set_layer_rc -layer M9 -resistance $m9_resistance
    extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
    write_spef $build_dir/final.spef
    read_spef $build_dir/final.spef
    report_top_timing final
}
