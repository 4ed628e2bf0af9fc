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
set floorplan_aspect        [expr {116.0 / 125.0}]
set floorplan_margins       {1.08 1.08 1.08 1.08}
set floorplan_tap_cell      TAPCELL_ASAP7_75t_L
set floorplan_tap_distance  25

# Signals stay below the M7 supply pins; M1 holds the cells' own pins
set route_signal_layers     M2-M6
set route_clock_layers      M5-M6
set clock_wire_layer        M5
set pin_layers_vertical     {M3 M5}
set pin_layers_horizontal   {M4}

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

# ==================================================================
# Clock tree
# ==================================================================

# Hold is repaired at the fast corner from here on
set cts_corners             {slow fast}
set cts_root_buffer         BUFx12_ASAP7_75t_L
set cts_buffers             {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
set cts_max_skew            25
set cts_hold_margin         10

# ==================================================================
# Routing
# ==================================================================

set route_corners           {slow fast}
set route_layer_adjustment  0.25
set route_hold_margin       5

# ==================================================================
# Finish
# ==================================================================

set finish_corners          {slow fast}
# Fillers of both flavours, since a row's implant must match its neighbours
set finish_fillers          {}
foreach flavour {L SL} {
  foreach filler {FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10} {
    lappend finish_fillers ${filler}_ASAP7_75t_$flavour
  }
}
