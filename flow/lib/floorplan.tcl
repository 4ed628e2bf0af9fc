# ------------------------------------------------------------------
# floorplan.tcl
# Netlist to floorplan with scan flops
# ------------------------------------------------------------------

source [file join [file dirname [file normalize [info script]]] common.tcl]

foreach lef $::env(FLOW_LEFS) {
  read_lef $lef
}
load_libraries $floorplan_corners
read_verilog $::env(FLOW_NETLIST)
link_design $design_top
load_constraints

# Outline, pins, taps and grid of the block
source [file join $block_dir floorplan.tcl]

# Scan twins before any placement
source [file join $flow_lib scan_swap.tcl]

save_stage floorplan
