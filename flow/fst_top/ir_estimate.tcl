# ----------------------------------------------------------------------------
# ir_estimate.tcl : top-level static drop with assumed partition power
# ----------------------------------------------------------------------------
source [file join [file dirname [info script]] load.tcl]
read_db $build_dir/placed.odb
read_sdc $::env(TOP_SDC)
source $platform_dir/setRC.tcl

# The platform gives M8 and M9 no resistance, so the extraction rules' values
# stand in for them.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

# Each partition draws its macros' assumed power and an estimate for its logic
foreach inst [[ord::get_db_block] getInsts] {
    switch [[$inst getMaster] getName] {
        fst_su  { set_pdnsim_inst_power -inst [$inst getName] -power $su_power }
        fst_stu { set_pdnsim_inst_power -inst [$inst getName] -power $stu_power }
    }
}

set report_dir $build_dir/reports
file mkdir $report_dir
set_pdnsim_net_voltage -net VDD -voltage $supply_voltage
set_pdnsim_net_voltage -net VSS -voltage 0
foreach net {VDD VSS} {
    analyze_power_grid -net $net -vsrc $::env(TOP_FEEDS)$net.vsrc \
        -voltage_file $report_dir/ir_$net.csv
}
