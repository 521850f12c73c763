# ----------------------------------------------------------------------------
# fst_su.tcl : stateful unit layout settings
# ----------------------------------------------------------------------------

# Floorplan
set die_sites      1346
set die_rows       504
set macro_master   fakeregfile_128x64
set macro_halo     2.0
set tap_distance   25

# Macro columns: instance name expression, edge, orientation, lowest y and
# inset from the edge (um). Bits 63:0 of every bank sit in the west column
# and bits 127:64 in the east, bank 0 at the south, so each column's 4:1 read
# select stays beside it. The east column stands 0.036 um in from the edge,
# so that its pins sit on the M5 tracks exactly as the west column's do,
# mirrored. Flush with the edge, an M5 track fell on its pins and the router's
# vias there broke M4 end-of-line spacing to the macro's supply stripes.
set macro_columns {
    {u_sram_low   west  MY  1.680  0.000}
    {u_sram_high  east  R0  1.680  0.036}
}

# Pins: every signal pin on the south edge between the macro columns
set pin_layer_horizontal M4
set pin_layer_vertical   M5
set pin_regions {
    {bottom 12.0 59.68 *}
}
set clock_pin {clk bottom 58.68}

# Pins at least three M5 tracks apart, which spreads the 241 pins over most
# of the stretch (four leave too few slots beside the straps). At two tracks
# they gathered in the west 20 um, next to the logic, where the top's request
# buses enter the channel and the pins of the SU across the channel sit
# mirrored, and the top's detailed routing failed there with 3,112 markers.
set pin_min_tracks 3

# Pins reach 0.24 um into the die, as the clock pin does. At the default
# 0.084 um the top's router could reach a pin of a copy mirrored about the x
# axis only by a via whose M5 enclosure overhangs the pin's inner end, into
# the SU's own metal beside it.
set pin_length 0.240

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

# Clock tree: BUFx12f throughout, trunks estimated on M5, and buffers at the
# root that bring the registers to the same insertion delay in both units
set cts_root_buffer     BUFx12f_ASAP7_75t_L
set cts_buffers         {BUFx12f_ASAP7_75t_L}
set cts_sink_buffer     BUFx12f_ASAP7_75t_L
set cts_max_skew        20
set cts_max_slew        60
set register_tree_delay 1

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
