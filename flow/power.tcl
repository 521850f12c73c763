# ----------------------------------------------------------------------------
# power.tcl : supply grid for cells and macros
# ----------------------------------------------------------------------------
source flow/open.tcl
open_stage floorplan

# Supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Cell grid: M1 and M2 rails, M5 and M6 straps, supply pins on M6
define_pdn_grid -name core -voltage_domains CORE -pins M6
add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M5 {*}$strap_m5 -extend_to_core_ring
add_pdn_stripe -grid core -layer M6 {*}$strap_m6 -extend_to_core_ring
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# Macro grid: M5 straps across the macros' M4 supply stripes
define_pdn_grid -name macro -macro -cells $macro_master -voltage_domains CORE -halo [lrepeat 4 $macro_halo] -grid_over_boundary
add_pdn_stripe -grid macro -layer M5 {*}$macro_strap_m5
add_pdn_connect -grid macro -layers {M4 M5}
add_pdn_connect -grid macro -layers {M5 M6}

pdngen

save_stage power
