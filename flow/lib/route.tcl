# ------------------------------------------------------------------
# route.tcl
# Global route, repair on its wires, detailed route
# ------------------------------------------------------------------

source [file join [file dirname [file normalize [info script]]] common.tcl]

set ::clock_tree_built 1
load_stage cts $route_corners
set_propagated_clock [all_clocks]

# ==================================================================
# Global route
# ==================================================================

# One value for every signal layer, or pairs of layers and value
if {[llength $route_layer_adjustment] == 1} {
  set route_layer_adjustment [list $route_signal_layers $route_layer_adjustment]
}
foreach {layers adjustment} $route_layer_adjustment {
  set_global_routing_layer_adjustment $layers $adjustment
}

# A clean route writes no report, so an older one must not stand
file delete -force [file join $reports route_congestion.rpt]
global_route -congestion_report_file [file join $reports route_congestion.rpt]

estimate_parasitics -global_routing
repair_timing -setup
if {$route_hold_margin ne "none"} {
  repair_timing -hold -hold_margin $route_hold_margin
}

# Cells moved by the repair get their routes again
global_route -start_incremental
detailed_placement
global_route -end_incremental

# ==================================================================
# Detailed route
# ==================================================================

detailed_route -output_drc [file join $reports route_drc.rpt] -verbose 0
check_placement

save_stage route
