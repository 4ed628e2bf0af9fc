# ------------------------------------------------------------------
# eco.tcl
# Hold repair on the routed tile
# ------------------------------------------------------------------

# Hold misses left by routing get buffers here, and only the nets they
# touch are routed again
estimate_parasitics -global_routing
repair_timing -hold -hold_margin 0

global_route -start_incremental
detailed_placement
global_route -end_incremental
detailed_route -output_drc [file join $reports eco_drc.rpt] -verbose 0
