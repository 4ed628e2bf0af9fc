# ------------------------------------------------------------------
# place.tcl
# Global and detailed placement with scan chains
# ------------------------------------------------------------------

source [file join [file dirname [file normalize [info script]]] common.tcl]

load_stage floorplan $place_corners

# ==================================================================
# Scan chains
# ==================================================================

# A quick placement gives the flops' locations for the chain order
global_placement -density $place_density
source [file join $flow_lib scan_stitch.tcl]

# ==================================================================
# Placement
# ==================================================================

global_placement -timing_driven -incremental -density $place_density
estimate_parasitics -placement
repair_design
detailed_placement
improve_placement

# Setup repair before the tree, so that long wires between ports get
# buffers now and the tree starts from the RTL's own critical paths
estimate_parasitics -placement
repair_timing -setup
detailed_placement
check_placement

estimate_parasitics -placement
save_stage place
