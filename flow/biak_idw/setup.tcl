# ------------------------------------------------------------------
# setup.tcl
# Settings of the biak_idw top by flow stage
# ------------------------------------------------------------------

set block_name        biak_idw
set block_threads     4
set_thread_count      $block_threads

# ==================================================================
# Floorplan
# ==================================================================

# Tiles and the north band
set tile_master       idw_tile
set tile_count        8
set tile_channel_um   10.0
set tile_channel_max  12.0
set band_height_um    17.0
set core_margin_um    1.08

# Tile steps are whole multiples of this, so tiles share the top's sites and M3 and M5 tracks
set tile_step_grid_um 0.432

# Rows stop this far from a tile, and taps keep the kit's 25 um spacing
set tile_row_halo_um  1.08
set tap_master        TAPCELL_ASAP7_75t_R
set tap_distance_um   25

# Pins
set pin_layer         M5
set pin_depth_um      0.5
set pin_spacing_um    0.096

# ==================================================================
# Routing layers
# ==================================================================

set signal_layers     M2-M7
set clock_layers      M4-M7

# ==================================================================
# Placement
# ==================================================================

set place_density     0.55

# ==================================================================
# Power grid
# ==================================================================

# M8 and M9 straps, one VDD and one VSS in each pitch
set grid_upper_width_um   1.600
set grid_upper_spacing_um 1.000
set grid_upper_pitch_um   5.200
set grid_upper_offset_um  1.000
