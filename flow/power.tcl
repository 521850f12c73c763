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

# Supply pins on M6 alone
# Straps and rails that reach the die edge on other layers (the macro grid's
# M5 at a macro row that ends there, rails of rows that span the die) come
# out as pins too. The top joins the partition from M7 to M6 only.
set block [ord::get_db_block]
set pin_layer [[[ord::get_db] getTech] findLayer M6]
foreach net {VDD VSS} {
    set bterm [$block findBTerm $net]
    set kept {}
    set removed 0
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            if {[$box getTechLayer] eq $pin_layer} {
                lappend kept [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            } else {
                incr removed
            }
        }
        odb::dbBPin_destroy $bpin
    }
    set bpin [odb::dbBPin_create $bterm]
    foreach box $kept { odb::dbBox_create $bpin $pin_layer {*}$box }
    $bpin setPlacementStatus FIRM
    puts "supply $net: [llength $kept] pin shapes on M6, $removed on other layers removed"
}

save_stage power
