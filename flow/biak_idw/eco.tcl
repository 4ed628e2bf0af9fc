# ------------------------------------------------------------------
# eco.tcl
# Setup and hold repair on the routed top
# ------------------------------------------------------------------

# ==================================================================
# Repair
# ==================================================================

# Timing is read on the router's own wires, so the repair sees their detours
extract_parasitics -ext_model_file [file join $::env(PLATFORM_DIR) rcx_patterns.rules]
repair_design
repair_timing -setup
repair_timing -hold -hold_margin $eco_hold_margin

# ==================================================================
# Incremental route
# ==================================================================

# Only the nets whose pins the repair moved or changed are routed again
global_route -start_incremental
detailed_placement
global_route -end_incremental
detailed_route -output_drc [file join $reports eco_drc.rpt] -verbose 0
