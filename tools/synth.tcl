# ----------------------------------------------------------------------------
# synth.tcl : gatesyn synthesis of one level
# ----------------------------------------------------------------------------
# Words of argv, as pairs: top, out, rtl, library_dir, libs, macro_lib, sdc,
# sdc_dir, blackboxes, dont_use, threads.
set option [dict create blackboxes {} threads 4 library_dir {} sdc_dir {}]
set option [dict merge $option $argv]
foreach key {top out rtl libs macro_lib sdc dont_use} {
    if {![dict exists $option $key]} { error "synth.tcl: missing '$key'" }
}
foreach key [dict keys $option] { set $key [dict get $option $key] }
file mkdir $out
set_thread_count $threads

# Libraries, LVT first so that flops and clock buffers are LVT; the macro last
read_liberty -dont_use $dont_use {*}$libs $macro_lib

# Sources
set read_options [list -top $top]
if {$library_dir ne ""} { lappend read_options -library_dir $library_dir }
foreach box $blackboxes { lappend read_options -blackbox $box }
read_rtl {*}$read_options {*}$rtl

# Registers stay as written so that the RTL check can pair them by name
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Constraints
if {$sdc_dir ne ""} {
    read_sdc -read_dir $sdc_dir $sdc
} else {
    read_sdc $sdc
}

# SLVT counts 15% larger than its twins, so that it goes only where time is
# short and layout repair keeps room under the SLVT share
set_layout_estimate -figures {leak_price 0.15}

synthesize -stages $out/stages

# Reports
report_results
report_checks -path_count 10 -group_path_count 10 > $out/timing.rpt
report_cell_usage > $out/cell_usage.rpt
report_design_area > $out/area.rpt

# Netlist, reference and equivalence job
write_netlist $out/netlist.v
write_reference -findings $out/ref.findings $out/ref.v
write_hints $out/hints
if {[llength $blackboxes]} {
    # The partitions have no Liberty view before layout, which the counter needs
    report_cell_usage > $out/cell_counts.txt
} else {
    write_cell_counts -netlist $out/netlist.v -top $top -macro_lib $macro_lib $out/cell_counts.txt
}

set libraries [lmap lib [concat $libs [list $macro_lib]] { file normalize $lib }]
set job [open $out/eqcheck.yaml w]
puts $job "input_paths:"
set here [file tail $out]
puts $job "  - \['$here/ref.v', '$here/ref.v.boxes'\]"
puts $job "  - \['$here/netlist.v', '$here/ref.v.boxes'\]"
puts $job "verilog_design1_top: '$top'"
puts $job "verilog_design2_top: '$top'"
puts $job "liberty_files: \[[join [lmap lib $libraries { string cat ' $lib ' }] {, }]\]"
puts $job "mode: replace"
puts $job "golden_x: free"
puts $job "coarse_cells: true"
puts $job "clock: \['clk'\]"
puts $job "hints: \['$here/stages'\]"
close $job
