# ------------------------------------------------------------------
# cts.tcl
# Clock tree, then setup and hold repair
# ------------------------------------------------------------------

source [file join [file dirname [file normalize [info script]]] common.tcl]

load_stage place $cts_corners

# Tree of the block
source [file join $block_dir clock.tcl]
source [file join $flow_lib scan_order.tcl]

# Port budgets count from the tree's mean arrival, so the constraints
# are read again once it is built
set ::clock_tree_built 1
set_propagated_clock [all_clocks]
load_constraints

estimate_parasitics -placement
repair_timing -setup
# A block that repairs hold only on its extracted wires sets the margin to none
if {$cts_hold_margin ne "none"} {
  repair_timing -hold -hold_margin $cts_hold_margin
}
detailed_placement
check_placement

estimate_parasitics -placement
save_stage cts
