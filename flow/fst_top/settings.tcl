# ----------------------------------------------------------------------------
# settings.tcl : top-level floorplan, grid and scan settings
# ----------------------------------------------------------------------------

# Die and regions, in um
set die_width           209.92
set die_height          299.0
set west_strip          10.0
set vertical_channel    10.0
set stu_gap             2.0
set east_column         2.0
set south_strip         7.43
set north_strip         7.43
set max_channel         12.0

# Partitions, north-west, north-east, south-west, south-east in instance name order
set su_orientations     {R0 MY MX R180}
set stu_orientation     R0
set partition_halo      0.54

# Pins
set pin_layer_west      M4
set pin_layer_east      M4
set pin_layer_north     M5
set pin_layer_south     M5
set pin_pitch_horizontal 0.096
set pin_pitch_vertical  0.096
set result_pin_pitch    0.576

# Rows and taps
set site                asap7sc7p5t
set tap_cell            TAPCELL_ASAP7_75t_L
set tap_distance        25
set port_buffer         BUFx4_ASAP7_75t_L

# Partition abstracts: their own shapes are kept this far in from each edge (um)
set abstract_edge_detail 1.0

# Routing
set min_routing_layer   M2
set max_routing_layer   M7

# Power grid
set rail_width          0.018
set m5_width            0.12
set m5_pitch            4.32
set m6_width            0.288
set m6_pitch            8.64
set m7_width            0.544
set m7_pitch            5.4
set m8_width            1.6
set m8_pitch            10.8
set m9_width            1.6
set m9_pitch            10.8
set m6_m7_cut_pitch     0.078
set m8_m9_cut_pitch     0.114
set partition_grid_halo {0.0 0.5 0.5 0.5}
set feed_pitch          45.44
set feed_size           16.0

# Scan
set scan_core_chains    4
set scan_core_first     20
set scan_pclk_bit       24
set scan_max_length     1000
set sync_first_stage    {*sync.stage1_q*}

# Placement
set place_density       0.25
# One empty site each side of every cell. Without it the top's cells in the
# horizontal channel stood at 35 to 45% of its rows, beside the SU pins, and
# detailed routing ran out of low-layer tracks there.
set cell_padding        1
set channel_density     20
set place_setup_margin  0

# Clock tree: BUFx12f throughout, trunks estimated on M5. The tree builder
# takes the partitions' insertion delays from their views and balances the
# top's registers against the registers inside them.
set cts_root_buffer     BUFx12f_ASAP7_75t_L
set cts_buffers         {BUFx12f_ASAP7_75t_L}
set cts_max_skew        20
set cts_max_slew        60

# Repair margins after the tree and on global routes (ps)
set cts_setup_margin    10
set cts_hold_margin     10
# Setup repair on global routes and on the routed layout aims at 25 ps,
# which covers the 17 ps by which sign-off's extraction read the worst path
# slower than the flow's (run 016)
set route_setup_margin  25
set route_hold_margin   10

# Routing: the global router counts every track of the channels. With a
# quarter of them held back it reports overflow where the detailed router
# still finds room, and leads nets over the partitions, which it cannot route.
set route_adjustment    0.0
set reroute_rounds      4
set fill_cells          {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_R
                         FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}

# Resistance of the supply layers above M7, from the extraction rules
set m8_resistance       8.4e-3
set m9_resistance       8.9e-3

# Drop estimate: macros at 1.5 mW each and logic, in W, at the typical supply
set su_power            0.020
set stu_power           0.031
set supply_voltage      0.7
