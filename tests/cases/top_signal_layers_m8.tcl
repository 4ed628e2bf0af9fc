# ------------------------------------------------------------------
# top_signal_layers_m8.tcl
# Top settings with signals routed onto M8
# ------------------------------------------------------------------

# The top's signals end on M7, so the floorplan check must refuse this
set route_signal_layers     M2-M8
