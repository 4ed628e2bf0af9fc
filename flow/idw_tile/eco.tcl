# ------------------------------------------------------------------
# eco.tcl
# Setup and hold repair on the routed tile
# ------------------------------------------------------------------

# The router's own wires are extracted, so the repair sees their detours.
# Extraction reaches timing only through a parasitics file; without it the
# repair ran on wires estimated from the placement.
extract_parasitics -ext_model_file [file join $::env(PLATFORM_DIR) rcx_patterns.rules]
write_spef [file join $results eco.spef]
read_spef [file join $results eco.spef]
repair_timing -setup
repair_timing -hold -hold_margin $eco_hold_margin

# Only the nets that the repair touched are routed again
global_route -start_incremental
detailed_placement
global_route -end_incremental
detailed_route -output_drc [file join $reports eco_drc.rpt] -verbose 0
