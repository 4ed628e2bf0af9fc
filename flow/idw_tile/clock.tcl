# ------------------------------------------------------------------
# clock.tcl
# Render clock tree of the tile
# ------------------------------------------------------------------

# Skew is bounded so that port registers stay near the mean arrival that the
# budgets count from, and the top can balance the eight tiles as one sink each
clock_tree_synthesis -root_buf $cts_root_buffer -buf_list $cts_buffers \
                     -max_skew $cts_max_skew -sink_clustering_enable

repair_clock_nets
