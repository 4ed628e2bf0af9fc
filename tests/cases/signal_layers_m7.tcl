# ------------------------------------------------------------------
# signal_layers_m7.tcl
# Tile settings with signals routed onto M7
# ------------------------------------------------------------------

# M7 holds the tile's supply pins, so the floorplan check must refuse this
set route_signal_layers     M2-M7
