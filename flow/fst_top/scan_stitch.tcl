# ----------------------------------------------------------------------------
# scan_stitch.tcl : top-level chains stitched by location
# ----------------------------------------------------------------------------
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set buffer_master [[ord::get_db] findMaster $port_buffer]

# Source port of a clock or data net, through buffers, inverters and clock gates
proc source_port {net} {
    for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                return [$bterm getName]
            }
        }
        set driver NULL
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
            }
        }
        if {$driver eq "NULL"} {
            return ""
        }
        set inst [$driver getInst]
        set input NULL
        foreach pin {A CLK} {
            set candidate [$inst findITerm $pin]
            if {$candidate ne "NULL"} {
                set input $candidate
                break
            }
        }
        if {$input eq "NULL"} {
            return ""
        }
        set net [$input getNet]
    }
    return ""
}

# Net that a port buffer drives, made when the port has none
proc buffered_input {port} {
    set bterm [$::block findBTerm $port]
    set net [$bterm getNet]
    foreach iterm [$net getITerms] {
        if {[[$iterm getMTerm] getName] eq "A" && [[$iterm getInst] getMaster] eq $::buffer_master} {
            return [[[$iterm getInst] findITerm Y] getNet]
        }
    }
    set buffer [odb::dbInst_create $::block $::buffer_master "scan_input_$port"]
    set out [odb::dbNet_create $::block "scan_input_net_$port"]
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $out
    place_near_port $buffer $bterm
    $buffer setDoNotTouch 1
    return $out
}

# Port driven by a new buffer from the given net, in place of its tie cell
proc drive_output {port net} {
    set bterm [$::block findBTerm $port]
    set old [$bterm getNet]
    set out [odb::dbNet_create $::block "scan_output_net_$port"]
    $bterm connect $out
    if {$old ne "NULL"} {
        foreach iterm [$old getITerms] {
            set inst [$iterm getInst]
            if {[string match TIE* [[$inst getMaster] getName]] && [llength [$old getITerms]] == 1} {
                odb::dbInst_destroy $inst
                break
            }
        }
        if {[llength [$old getITerms]] == 0 && [llength [$old getBTerms]] == 0} {
            odb::dbNet_destroy $old
        }
    }
    set buffer [odb::dbInst_create $::block $::buffer_master "scan_output_$port"]
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $out
    place_near_port $buffer $bterm
    $buffer setDoNotTouch 1
}

proc place_near_port {inst bterm} {
    set box [$bterm getBBox]
    set x [expr {min(max([$box xMin], 0), [[$::block getDieArea] xMax] - 1000)}]
    set y [expr {min(max([$box yMin], 0), [[$::block getDieArea] yMax] - 1000)}]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
}

# Serpentine order in bands of rows, then cut into chains of even length
proc stitch_order {insts band} {
    set keyed {}
    foreach inst $insts {
        lassign [$inst getLocation] x y
        set row [expr {$y / $band}]
        set key [expr {$row % 2 ? -$x : $x}]
        lappend keyed [list $row $key $inst]
    }
    lmap item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] { lindex $item 2 }
}

proc connect_chain {chain port_bit} {
    set previous [buffered_input "scan_in\[$port_bit\]"]
    foreach inst $chain {
        [$inst findITerm SI] connect $previous
        set previous [[$inst findITerm QN] getNet]
        if {$previous eq "NULL"} {
            set previous [odb::dbNet_create $::block "scan_net_[$inst getName]"]
            [$inst findITerm QN] connect $previous
        }
    }
    drive_output "scan_out\[$port_bit\]" $previous
    puts "scan_stitch: chain $port_bit has [llength $chain] flops"
}

# ----------------------------------------------------------------------------
# Top chains
# ----------------------------------------------------------------------------
set core_flops {}
set pclk_flops {}
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} {
        continue
    }
    switch [source_port [[$inst findITerm CLK] getNet]] {
        clk     { lappend core_flops $inst }
        pclk    { lappend pclk_flops $inst }
        default { error "scan_stitch: [$inst getName] is clocked by neither clk nor pclk" }
    }
}

set band [expr {round(10.0 * $dbu)}]
set core_order [stitch_order $core_flops $band]
set length [expr {int(ceil([llength $core_order] / double($scan_core_chains)))}]
for {set chain 0} {$chain < $scan_core_chains} {incr chain} {
    set part [lrange $core_order [expr {$chain * $length}] [expr {($chain + 1) * $length - 1}]]
    connect_chain $part [expr {$scan_core_first + $chain}]
}
connect_chain [stitch_order $pclk_flops $band] $scan_pclk_bit

# ----------------------------------------------------------------------------
# Partition chains
# ----------------------------------------------------------------------------
# Each partition stitches its own chains. Its scan pins hang on the top's scan
# ports of the same bit through the port buffers; a scan_out bit that is tied
# instead is joined to the partition pin through a new buffer.
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    foreach iterm [$inst getITerms] {
        if {![regexp {^scan_in\[(\d+)\]$} [[$iterm getMTerm] getName] -> bit]} {
            continue
        }
        set port [source_port [$iterm getNet]]
        if {![regexp {^scan_in\[(\d+)\]$} $port -> port_bit]} {
            error "scan_stitch: [$inst getName]/scan_in\[$bit\] is not driven from a scan_in port"
        }
        set out_pin [$inst findITerm "scan_out\[$bit\]"]
        set out_net [$out_pin getNet]
        if {$out_net eq "NULL"} {
            set out_net [odb::dbNet_create $block "scan_net_[$inst getName]_$bit"]
            $out_pin connect $out_net
        }
        set joined 0
        foreach load [$out_net getITerms] {
            set buffer [$load getInst]
            if {[$buffer getMaster] eq $buffer_master && [[$load getMTerm] getName] eq "A"} {
                foreach bterm [[[$buffer findITerm Y] getNet] getBTerms] {
                    if {[$bterm getName] eq "scan_out\[$port_bit\]"} {
                        set joined 1
                    }
                }
            }
        }
        if {!$joined} {
            drive_output "scan_out\[$port_bit\]" $out_net
        }
    }
}
