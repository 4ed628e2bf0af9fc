# ------------------------------------------------------------------
# finish.tcl
# Fillers, the block's ECO and the final views
# ------------------------------------------------------------------

source [file join [file dirname [file normalize [info script]]] common.tcl]

set ::clock_tree_built 1
load_stage route $finish_corners
set_propagated_clock [all_clocks]

# Late fixes of the block on the routed database
source [file join $block_dir eco.tcl]

filler_placement $finish_fillers
global_connect
check_placement

# Layout is written ahead of extraction, which drops the router's patches
write_db  [file join $results final.odb]
write_def [file join $results final.def]

extract_parasitics -ext_model_file [file join $::env(PLATFORM_DIR) rcx_patterns.rules]
# The netlist leaves out fillers and taps, which have no logic
set physical $finish_fillers
if {[info exists floorplan_tap_cell]} {
  lappend physical $floorplan_tap_cell
}
write_verilog -remove_cells $physical [file join $results final.v]
write_spef    [file join $results final.spef]
save_stage final 0
