# ------------------------------------------------------------------
# setup.tcl
# Layout settings of the biak_idw top by stage
# ------------------------------------------------------------------

# ==================================================================
# Design
# ==================================================================

set design_top          biak_idw
set design_sdc          constraints/biak_idw_func.sdc

# Layout times the functional mode as sign-off does, with scan_en and scan_mode held at 0. The scan
# enable still gets its buffer tree, since the load and slew repair takes its net like any other.
set layout_free_ports   {}

# Tile views from the tile's own flow; TILE_VIEWS points elsewhere for a trial
set tile_master         idw_tile
set tile_count          8
if {[info exists ::env(TILE_VIEWS)]} {
  set tile_views        $::env(TILE_VIEWS)
} else {
  set tile_views        [file join [file dirname $::env(FLOW_RESULTS)] idw_tile views]
}
set tile_lef            [file join $tile_views idw_tile.lef]
set tile_slow_lib       [file join $tile_views idw_tile_slow.lib]
set tile_typical_lib    [file join $tile_views idw_tile_typical.lib]
set tile_fast_lib       [file join $tile_views idw_tile_fast.lib]

# The stages read every LEF and Liberty named in these lists, so the tile joins them after the kit
foreach {list view} [list FLOW_LEFS $tile_lef FLOW_SLOW_LIBS $tile_slow_lib \
                          FLOW_TYPICAL_LIBS $tile_typical_lib FLOW_FAST_LIBS $tile_fast_lib] {
  if {[info exists ::env($list)] && $view ni $::env($list)} {
    set ::env($list) [concat $::env($list) $view]
  }
}

# ==================================================================
# Floorplan
# ==================================================================

set floorplan_corners       {slow}
set floorplan_site          asap7sc7p5t
set floorplan_margin        1.08
set floorplan_tap_cell      TAPCELL_ASAP7_75t_L
set floorplan_tap_distance  25

# Tile row, the north band, and the rows under the tiles for the cache ports' buffers
set tile_channel            10.0
set tile_channel_max        12.0
set band_height             27.0
set cache_band_rows         8

# Tile steps are whole multiples of this, so every tile meets the same sites and M3 and M5 tracks
set tile_step_grid          0.432

# Rows stop this far from a tile
set tile_row_halo           1.08

# Units held in the band. Each FIFO (tile index in place of %d) takes the band's lower part over its
# tile. The distributor, input buffer, reset, idle and configuration logic take the band's whole
# height at the centre, with the middle tiles' FIFOs and the trunk stages that belong there. The
# counters and register slave take the upper part at the east end, which keeps the snapshot's 288
# bits out of the band's busiest crossing (the centre's east edge). The placer keeps other cells out
# of a region, so each stays small.
set fifo_unit               {g_feed[%d].u_fifo}
set trunk_unit              {g_feed[%d].u_trunk}
set fifo_fence_height       8.1
set centre_units            {u_distributor u_input_buffer u_config_render u_idle_detect u_reset_ctrl}
set centre_fence_width      280.0
set register_units          {u_counters u_snapshot_render u_snapshot_fabric u_ahb_slave u_config_fabric}
set register_fence_width    130.0

# The scan enable spans the band too, and enters at the centre beside the render clock
set centre_ports            {scan_en}

# Pins
set pin_layer               M5
set pin_depth               0.5
set pin_spacing             0.096

# Signals up to M7, M8 and M9 for power only; M1 holds the cells' own pins
set route_signal_layers     M2-M7
set route_clock_layers      M4-M7
set clock_wire_layer        M5

# ==================================================================
# Power grid
# ==================================================================

# M8 and M9 straps, one VDD and one VSS in each pitch
set grid_upper_width        1.600
set grid_upper_spacing      1.000
set grid_upper_pitch        5.200
set grid_upper_offset       1.000

# ==================================================================
# Scan
# ==================================================================

set scan_twin_pattern       {^DFFHQN(x[0-9]+)_(ASAP7_75t_[A-Z]+)$}
set scan_twin_name          {SDFH\1_\2}
set scan_enable             scan_en
set scan_in_port            scan_in
set scan_out_port           scan_out
set scan_first_stage        {*stage1_q*}
set scan_max_length         500
set scan_out_buffer         BUFx2_ASAP7_75t_L

# Clock, chain count and first port bit of each domain, from the package's chain counts. The
# tiles' chains come first on the scan ports.
set package [open rtl/common/idw_pkg.sv]
set package_text [read $package]
close $package
foreach name {TILES TILE_CHAINS TOP_RENDER_CHAINS TOP_FABRIC_CHAINS} {
  regexp "$name\\s*=\\s*(\\d+)" $package_text -> chain_sizes($name)
}
set tile_chain_bits         [expr {$chain_sizes(TILES) * $chain_sizes(TILE_CHAINS)}]
set scan_domains            [list [list render_clk $chain_sizes(TOP_RENDER_CHAINS) $tile_chain_bits] \
                                  [list fabric_clk $chain_sizes(TOP_FABRIC_CHAINS) [expr {$tile_chain_bits + $chain_sizes(TOP_RENDER_CHAINS)}]]]

# ==================================================================
# Placement
# ==================================================================

set place_corners           {slow}
set place_density           0.55

# The band's regions shape the first placement and are then released, since legalization keeps
# every cell that is not a member out of a region. Port, repair and tree buffers join none, and
# held out they ended at the region's edge, 100 um from their logic, with 1,800 nets across the
# centre's west edge.
set place_guides            [concat centre registers [lmap index {0 1 2 3 4 5 6 7} {string cat fifo_ $index}]]

# Every port gets a buffer of its own. A cache port's buffer stands in the cache band in the column
# of its port and its tile pin (ports.tcl).
set place_port_buffer       BUFx2_ASAP7_75t_L
set place_port_script       ports.tcl

# ==================================================================
# Clock tree
# ==================================================================

# Port budgets count from a register's clock arrival, and the 5% derates on the tree's 400 ps at the
# fast corner ask about 45 ps of hold delay on every input that meets a flop. Buffers gave about
# 10 ps each and hold repair stopped at its limit of 8,000 with 70 ps still missing. The kit's
# delay cells, which the layout's list of barred cells takes out with all small cells, left 11 ps.
set layout_use_cells        {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}

set cts_corners             {slow fast}
set cts_root_buffer         BUFx12_ASAP7_75t_L
set cts_buffers             {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
set cts_max_skew            25
# Targets of the clock plan at FF (specification, section 11.1): the tiles' offset from the band's
# mean as the flow estimates it, which reads 16 to 18 ps above flat timing's midway offset (record
# hold-budget-1, trial G), aimed 2 ps early on the tree's estimated wires, which the routed wires
# put 1 ps earlier to 10 ps later (trial F), and the registers that take the pixel inputs ahead
# of the mean
set cts_tile_offset         21.0
set cts_tile_clock_buffers  {BUFx16f_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx4_ASAP7_75t_SL
                             BUFx2_ASAP7_75t_SL BUFx4_ASAP7_75t_L BUFx2_ASAP7_75t_L}
set cts_tile_fast_view      $tile_fast_lib
set cts_tile_feed_distance 60
# A tile that lands late even straight on its tree net takes a net higher up from farther off
set cts_tile_far_feed_distance 150
set cts_tile_tolerance      3.0
# Every tile pin is chosen by its estimated offsets at both corners, since cells and wire, and LVT
# and SLVT, scale differently from FF to SS (specification, section 11.1; review CP-8). The tile's
# insertion is read from its views at the pin's slew. On the ECO's extraction, which is sign-off's
# (extract.tcl), the estimate read 20.8 +/- 1 ps above flat timing's midway offset at FF and
# 6 +/- 1.5 ps above it at SS (record hold-budget-1, trial R1), so the ECO aims at +6 and +10 ps
# there; the tree's placement estimate read about 1.5 ps below the ECO's at both corners.
set cts_tile_two_corner     1
set cts_tile_slow_view      $tile_slow_lib
set cts_tile_offset_ff      25.5
set cts_tile_offset_ss      14.0
set cts_tile_scale_ff       4.0
set cts_tile_scale_ss       8.0
set cts_tile_max_chain      2
set cts_tile_two_corner_feed_distance 150
set cts_branch_targets      {u_input_buffer.u_skid_gate.u_icg -25.0 u_distributor.u_beat_gate.u_icg -10.0}
# Hold is repaired in the ECO on the extracted wires, not here: repair on the placement's estimate
# padded paths that met once routed (two delay cells giving 40 ps where 19 were asked, record
# hold-budget-1). Setup repair still pads the few paths whose hold its own changes break.
set cts_hold_margin         none

# ==================================================================
# Routing
# ==================================================================

set route_corners           {slow fast}
set route_layer_adjustment  0.25
# Global routes read the top's tree about 13% slower than the extraction does, against the tiles'
# fixed views, and hold repair there padded up to 2,700 paths that met on the routed wires. Hold is
# repaired once, in the ECO on the extracted wires.
set route_hold_margin       none

# ==================================================================
# Finish
# ==================================================================

set finish_corners          {slow fast}

# The route after the repair moved hold by up to 5 ps against sign-off's extraction (8 ps aimed,
# 2.8 ps read, record hold-budget-1, trial M), and the release goal is +5 ps at every level
set eco_hold_margin         11
set eco_setup_margin        5
set eco_slew_margin         10
set eco_tile_offset         23.0
set eco_tile_offset_ff      26.8
set eco_tile_offset_ss      16.0

# Fillers of both flavours, since a row's implant must match its neighbours
set finish_fillers          {}
foreach flavour {L SL} {
  foreach filler {FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10} {
    lappend finish_fillers ${filler}_ASAP7_75t_$flavour
  }
}
