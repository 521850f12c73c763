# ----------------------------------------------------------------------------
# fst_su.tcl : stateful unit layout settings
# ----------------------------------------------------------------------------

# Floorplan
set die_sites      1426
set die_rows       504
set macro_master   fakeregfile_128x64
set macro_halo     2.0
set tap_distance   25

# Macro columns: instance name expression, edge, orientation, lowest y (um).
# Bits 63:0 of every bank sit in the west column and bits 127:64 in the east,
# bank 0 at the south, so each column's 4:1 read select stays beside it.
set macro_columns {
    {u_sram_low   west  MY  1.680}
    {u_sram_high  east  R0  1.680}
}

# Pins: every signal pin on the south edge between the macro columns
set pin_layer_horizontal M4
set pin_layer_vertical   M5
set pin_regions {
    {bottom 12.0 64.0 *}
}
set clock_pin {clk bottom 63.0}

# Power
set rail_width     0.018
set strap_m5       {-width 0.120 -spacing 0.072 -pitch 5.400 -offset 0.300}
set strap_m6       {-width 0.288 -spacing 0.096 -pitch 5.400 -offset 0.513}
set macro_strap_m5 {-width 0.120 -spacing 0.072 -pitch 2.700 -offset 1.000}

# Scan
set scan_chains      4
set scan_max_length  1000
set scan_first_stage {*_sync.* *stage1_q*}

# Placement
set place_density  0.62

# Reports: the worst path of each pipeline stage (title, start cells, end cells)
set path_groups {
    {"cycle 3, macro read and decode"        u_table.*u_macro      u_table.read_data_q*}
    {"cycle 4, forward select"               ""                    u_table.select_*}
    {"cycle 4, METER refill"                 ""                    u_refill.*_q*}
    {"cycle 5, update loop"                  ""                    u_table.result_*}
    {"cycle 6, encode and write"             u_table.result_*      u_table.*u_macro}
}
