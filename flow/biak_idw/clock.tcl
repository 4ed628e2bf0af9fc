# ------------------------------------------------------------------
# clock.tcl
# Render and fabric clock trees of biak_idw
# ------------------------------------------------------------------

# ==================================================================
# Trees
# ==================================================================

# Each tile's clock pin is a sink with the insertion delay of its timing
# view, so the tree reaches the tile pins that much ahead of the band's
# flops and the tiles' registers are clocked with the band's. The fabric
# clock drives only the register slave's corner and gets a small tree.
clock_tree_synthesis -root_buf $cts_root_buffer -buf_list $cts_buffers \
                     -max_skew $cts_max_skew -sink_clustering_enable

repair_clock_nets

# ==================================================================
# Tile clock pins
# ==================================================================

# The tree counts each tile's insertion delay from its timing view and
# leaves the tiles' registers ahead of the band's, whose mean arrival the
# port budgets count from. At the cache ports that cost setup into the
# tiles and hold out of them (record top-band-1). A buffer in front of each
# tile's clock pin moves the tile's registers back towards the mean.
set tile_clock_index 0
foreach pin [get_pins -of_objects [get_cells -filter "ref_name == $tile_master"] -filter "name == render_clk"] {
  set iterm [sta::sta_to_db_pin $pin]
  lassign [$iterm getAvgXY] found x y
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  insert_buffer -buffer_cell $cts_tile_clock_buffer -load_pins $pin \
    -buffer_name "tile_clock_delay_$tile_clock_index" -net_name "tile_clock_delay_net_$tile_clock_index" \
    -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu + 1.0}]]
  incr tile_clock_index
}

# ==================================================================
# Limits
# ==================================================================

# The scan enable and the distributor's slot selects fan out to thousands
# of pins, so slew and load are repaired again around the new tree.
# Sign-off judges slew on the mode pins' nets although both modes hold
# them constant, so they are freed for this repair; the stage reads the
# constraints again afterwards.
unset_case_analysis [get_ports {scan_en scan_mode}]
estimate_parasitics -placement
repair_design

# ==================================================================
# Reports
# ==================================================================

# Tree latency and skew with each tile's own insertion delay added at its
# pin, and the arrival at each tile pin, which should lead the band's
# flops by that delay
set_propagated_clock [all_clocks]
set latency_file [file join $reports cts_latency.txt]
report_clock_latency -include_internal_latency -digits 1        > $latency_file
report_clock_skew -setup -include_internal_latency -digits 1   >> $latency_file
report_clock_skew -hold -include_internal_latency -digits 1    >> $latency_file
set latency_report [open $latency_file a]
foreach pin [get_pins -of_objects [get_cells -filter "ref_name == $tile_master"] -filter "name == render_clk"] {
  puts $latency_report [format "%-20s arrival %6.1f ps" [get_full_name $pin] [get_property $pin arrival_max_rise]]
}
close $latency_report
