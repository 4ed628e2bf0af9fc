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

# Guide regions of the block are released once they have shaped the first
# placement; the cells keep their places as the start of the next one
if {[info exists place_guides]} {
  foreach name $place_guides {
    set group  [[ord::get_db_block] findGroup $name]
    set region [$group getRegion]
    foreach inst [$group getInsts] {
      $group removeInst $inst
    }
    odb::dbGroup_destroy $group
    odb::dbRegion_destroy $region
  }
}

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
