# ------------------------------------------------------------------
# setup.tcl
# Layout settings of the tile by stage
# ------------------------------------------------------------------

# ==================================================================
# Design
# ==================================================================

set design_top          idw_tile
set design_sdc          constraints/idw_tile_func.sdc
set layout_free_ports   {scan_en}

# ==================================================================
# Floorplan
# ==================================================================

set floorplan_corners       {slow}
set floorplan_site          asap7sc7p5t
set floorplan_utilization   0.64
# A core of about 129 x 107 um puts eight tiles, 10.4 um channels, the 27 um
# north band (the narrowest that routes) and the cache ports' buffer band into
# an 8:1 die
set floorplan_aspect        [expr {106.92 / 129.16}]
set floorplan_margins       {1.08 1.08 1.08 1.08}
set floorplan_tap_cell      TAPCELL_ASAP7_75t_L
set floorplan_tap_distance  25

# Lane k's cells, by instance name
set lane_pattern            {g_lane\\\[*}
set lane_index_pattern      {^g_lane\\?\[([0-9])}

# Signals stay below the M7 supply pins; M1 holds the cells' own pins
set route_signal_layers     M2-M6
set route_clock_layers      M5-M6
set clock_wire_layer        M5
set pin_layers_vertical     {M3 M5}
set pin_layers_horizontal   {M4}

# Pins on the north and south edges run 0.5 um into the tile, and the tile's
# own wires keep out of the outer 0.3 um, so the parent's wire lands on a
# pin's outer end with nothing of the tile's beside it
set pin_length              0.5
set pin_edge_strip          0.3
set pin_strip_layers        {M2 M3 M4 M5 M6}

# Open space beside each pin in the strip: a strip piece is a wide shape,
# and M5 asks 72 nm between a wide shape and a wire
set pin_strip_clearance     {M3 0.018 M5 0.072}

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

# Clock, chain count and first port bit of each domain
set scan_domains            {{render_clk 36 0}}

# ==================================================================
# Placement
# ==================================================================

set place_corners           {slow}
set place_density           0.70
set place_guides            {lane_0 lane_1 lane_2 lane_3}
set place_port_buffer       BUFx2_ASAP7_75t_L

# ==================================================================
# Clock tree
# ==================================================================

# Hold is repaired at the fast corner from here on. Port paths ask up to 50 ps of hold at FF,
# which the kit's delay cells give in two cells where buffers took five; the layout's list of
# barred cells takes them out with all small cells.
set layout_use_cells        {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}

set cts_corners             {slow fast}
set cts_root_buffer         BUFx12_ASAP7_75t_L
set cts_buffers             {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
set cts_max_skew            25
set cts_hold_margin         10
# Clock cells stand under the supply straps of this layer
set clock_strap_layer       M5
set clock_gate_pattern      ICGx*

# ==================================================================
# Routing
# ==================================================================

set route_corners           {slow fast}
# M2 keeps a wider reserve for the rails and pin access. At 0.25 on M3 the
# lanes' cache data overflowed where they rise from their pins.
set route_layer_adjustment  {M2 0.25 M3-M6 0.15}
set route_hold_margin       5

# ==================================================================
# Finish
# ==================================================================

set finish_corners          {slow fast}

# Flat timing reads hold inside a tile a few ps worse than the tile alone
set eco_hold_margin         5
# Fillers of both flavours, since a row's implant must match its neighbours
set finish_fillers          {}
foreach flavour {L SL} {
  foreach filler {FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10} {
    lappend finish_fillers ${filler}_ASAP7_75t_$flavour
  }
}
