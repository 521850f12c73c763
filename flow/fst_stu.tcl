# ----------------------------------------------------------------------------
# fst_stu.tcl : statistics unit layout settings
# ----------------------------------------------------------------------------

# Floorplan
set die_sites      751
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

# Pins: in the 30 um gap at mid-height, qm_out on the east edge in bit order
# from the south, facing the top's qm_report pins, and the rest west
set pin_layer_horizontal M4
set pin_layer_vertical   M5
set pin_regions {
    {left  137.0 162.0 *}
}
set pin_order {
    {qm_out  right  137.0 162.0}
}
set clock_pin {clk left 149.4}

# Pins reach 0.24 um into the die, as the clock pin and qm_out do; at the
# default 0.084 um the top's router met the STU's own metal beside them
set pin_length 0.240

# Power
set rail_width     0.018
# The M5 straps start 1.35 um in from the west edge. At 0.3 um the strap
# stood 0.06 um beyond the inner end of the west pins, and the top's router
# could reach one of them only by a via that touched it (run 015).
set strap_m5       {-width 0.120 -spacing 0.072 -pitch 5.400 -offset 1.350}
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

# Clock tree: BUFx12f throughout, trunks estimated on M5, and buffers at the
# root that bring the registers to the same insertion delay in both units
set cts_root_buffer     BUFx12f_ASAP7_75t_L
set cts_buffers         {BUFx12f_ASAP7_75t_L}
set cts_sink_buffer     BUFx12f_ASAP7_75t_L
set cts_max_skew        20
set cts_max_slew        60
set register_tree_delay 3

# Macro clock branch: trunk, branch and one buffer for each macro's 50 fF of
# clock pins, leading the registers by about 40 ps
set macro_trunk_buffer  BUFx12f_ASAP7_75t_L
set macro_branch_buffer BUFx16f_ASAP7_75t_L
set macro_leaf_buffer   BUFx24_ASAP7_75t_L
set macro_buffer_delay  30
set macro_clock_lead    40
set macro_tries         12

# Repair margins after the tree and at global route (ps)
set cts_setup_margin    5
set cts_hold_margin     10
set route_setup_margin  5
set route_hold_margin   10

# Routing
set route_signal_layers M2-M6
set route_clock_layers  M4-M6
set route_adjustment    0.25
set fill_cells          {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_R
                         FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
