# ------------------------------------------------------------------
# clock.tcl
# Render clock tree of the tile
# ------------------------------------------------------------------

# Skew is bounded so that port registers stay near the mean arrival that the
# budgets count from, and the top can balance the eight tiles as one sink each
clock_tree_synthesis -root_buf $cts_root_buffer -buf_list $cts_buffers \
                     -max_skew $cts_max_skew -sink_clustering_enable

repair_clock_nets

# The tree's buffers and the clock gates draw the most current of any cell:
# each stands centred under a supply strap pair, fixed, and the other cells
# are legalised around them (specification, section 10)
source [file join $flow_lib strap_align.tcl]
set clock_cells {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match clkbuf_* [$inst getName]] || [string match $clock_gate_pattern $master]} {
    lappend clock_cells $inst
  }
}
align_to_straps $clock_cells $clock_strap_layer
detailed_placement
check_placement
