# ----------------------------------------------------------------------------
# fst_stu.tcl : statistics unit layout settings
# ----------------------------------------------------------------------------

# Floorplan
set die_sites      911
set die_rows       1107
set macro_master   fakeregfile_128x64
set macro_halo     2.0
set tap_distance   25

# Macro columns: instance name expression, edge, orientation, lowest y (um).
# Lane 0 fills the north half and lane 1 the south half, bits 63:0 of each
# bank in the west column and bits 127:64 in the east. The north columns end
# 0.042 um below the die edge so that their origin lies on the M4 pin pitch.
set macro_columns {
    {lane.0.*u_sram_low   west  MY  164.448}
    {lane.0.*u_sram_high  east  R0  164.448}
    {lane.1.*u_sram_low   west  MY    0.000}
    {lane.1.*u_sram_high  east  R0    0.000}
}

# Pins: in the 30 um gap at mid-height, qm_out on the east edge, the rest west
set pin_layer_horizontal M4
set pin_layer_vertical   M5
set pin_regions {
    {right 137.0 162.0 qm_out*}
    {left  137.0 162.0 *}
}
set clock_pin {clk left 149.4}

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
set place_density  0.58

# Reports: the worst path of each pipeline stage (title, start cells, end cells)
set path_groups {
    {"cycle 4, macro read and decode"        g_lane*u_macro        g_lane*.u_table.read_data_q*}
    {"cycle 5, forward select"               ""                    g_lane*.u_table.select_*}
    {"cycle 6, counter update loop"          ""                    g_lane*.u_table.result_*}
    {"cycle 7, encode and write"             g_lane*.u_table.result_*  g_lane*u_macro}
}
