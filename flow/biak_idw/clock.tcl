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
# Pixel-export input registers
# ==================================================================

# Port budgets count from the mean arrival, and the timer derates the
# whole tree against a port, about 10% of it at FF. The input skid
# registers and the distributor's beat registers take the pixel inputs
# straight from the port buffers, so their gates are hung higher up the
# tree to clock them that much ahead of the mean (specification,
# section 11). Their own paths to the distributor gain the same in setup.
source [file join $block_dir branch_balance.tcl]
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set balance_report [open [file join $reports cts_balance.txt] w]
set mean [register_mean]
puts $balance_report [format "registers' mean arrival at FF %.1f ps" $mean]
foreach {gate_name target} $cts_branch_targets {
  set gate [[ord::get_db_block] findInst $gate_name]
  if {$gate eq "NULL" || $gate eq ""} {
    error "clock: no clock gate $gate_name"
  }
  move_branch $gate $target $mean $cts_tile_clock_buffers $balance_report
}

# ==================================================================
# Tile clock pins
# ==================================================================

# The tree counts each tile's insertion delay from its timing view. Each
# tile clock pin then gets a buffer whose cell is chosen so that the tile's
# registers come nearest to the target offset from the registers' mean at
# FF (specification, section 11), the tile's registers taken at the
# midway insertion delay of its fast view.
set mean [register_mean]
set insertion [view_insertion $cts_tile_fast_view render_clk]
puts $balance_report [format "registers' mean arrival at FF %.1f ps, tile insertion at FF %.1f ps, target %.1f ps" \
  $mean $insertion $cts_tile_offset]
proc tile_offset {pin insertion mean} {
  return [expr {[get_property $pin arrival_min_rise] + $insertion - $mean}]
}

# Tries every feed net and cell for a chain of buffers at a tile pin, and
# leaves the chain on the best; returns that offset
proc size_tile_chain {pin chain feeds cells insertion mean target report} {
  set input [[lindex $chain 0] findITerm A]
  set best ""
  foreach net $feeds {
    $input disconnect
    $input connect $net
    estimate_parasitics -placement
    foreach cell $cells {
      foreach buffer $chain {
        $buffer swapMaster [[ord::get_db] findMaster $cell]
      }
      set offset [tile_offset $pin $insertion $mean]
      if {$best eq "" || abs($offset - $target) < abs($best_offset - $target)} {
        set best [list $net $cell]
        set best_offset $offset
      }
    }
  }
  lassign $best net cell
  $input disconnect
  $input connect $net
  foreach buffer $chain {
    $buffer swapMaster [[ord::get_db] findMaster $cell]
  }
  estimate_parasitics -placement
  puts $report [format "%-20s %d x %s on %s, offset %.1f ps" [get_full_name $pin] [llength $chain] $cell \
    [$net getName] $best_offset]
  return $best_offset
}

set dbu [[ord::get_db_block] getDbUnitsPerMicron]
set tile_clock_index 0

# Tries every feed net and cell for a chain of buffers at a tile pin, by
# the estimated offsets at both corners; returns the best as a list of
# cost, net, cell and offsets, and leaves the chain on the last tried
proc try_tile_chain {pin chain feeds cells} {
  set input [[lindex $chain 0] findITerm A]
  set best ""
  foreach net $feeds {
    $input disconnect
    $input connect $net
    estimate_parasitics -placement
    foreach cell [cell_combinations $cells [llength $chain]] {
      chain_cells $chain $cell
      set offsets [tile_offsets $pin]
      set cost [tile_cost $offsets]
      if {$best eq "" || $cost < [lindex $best 0]} {
        set best [list $cost $net $cell $offsets]
      }
    }
  }
  return $best
}

if {$cts_tile_two_corner} {
  # Each tile pin takes the chain of none to cts_tile_max_chain buffers,
  # the feed net up its own clock path and the cell whose estimated
  # offsets come nearest to the targets at both corners. Cells and wire
  # scale differently from FF to SS, so the choice trades the two.
  set plan [tile_plan_set [view_insertion_table $cts_tile_fast_view render_clk] \
              [view_insertion_table $cts_tile_slow_view render_clk] \
              $cts_tile_offset_ff $cts_tile_offset_ss $cts_tile_scale_ff $cts_tile_scale_ss]
  puts $balance_report [format "two corners: band mean FF %.1f ps, SS %.1f ps; tile insertion by the pin's slew; targets FF %.1f, SS %.1f ps" \
    [dict get $plan mean_ff] [dict get $plan mean_ss] $cts_tile_offset_ff $cts_tile_offset_ss]
  foreach pin [get_pins -of_objects [get_cells -filter "ref_name == $tile_master"] -filter "name == render_clk"] {
    set iterm [sta::sta_to_db_pin $pin]
    lassign [$iterm getAvgXY] found x y
    set feed [$iterm getNet]
    set feeds {}
    for {set net $feed} {$net ne ""} {set net [clock_parent $net]} {
      lassign [[$net getFirstOutput] getAvgXY] found driver_x driver_y
      if {abs($driver_x - $x) + abs($driver_y - $y) > $cts_tile_two_corner_feed_distance * $dbu} {
        break
      }
      lappend feeds $net
    }
    set offsets [tile_offsets $pin]
    set tile_choices [list [list [tile_cost $offsets] $feed "" $offsets]]
    puts $balance_report [format "%-20s unbuffered on %s, offsets FF %.1f SS %.1f ps" [get_full_name $pin] \
      [$feed getName] {*}$offsets]
    set chain {}
    set load_pin $pin
    for {set length 1} {$length <= $cts_tile_max_chain} {incr length} {
      set load_iterm [sta::sta_to_db_pin $load_pin]
      insert_buffer -buffer_cell [lindex $cts_tile_clock_buffers 0] -load_pins $load_pin \
        -buffer_name "tile_clock_delay_$tile_clock_index" -net_name "tile_clock_delay_net_$tile_clock_index" \
        -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu + $length}]]
      set buffer [[[$load_iterm getNet] getFirstOutput] getInst]
      set chain [linsert $chain 0 $buffer]
      incr tile_clock_index
      set best [try_tile_chain $pin $chain $feeds $cts_tile_clock_buffers]
      lappend tile_choices $best
      lassign $best cost net cell best_offsets
      puts $balance_report [format "%-20s %d x %s on %s, offsets FF %.1f SS %.1f ps, cost %.2f" [get_full_name $pin] \
        $length $cell [$net getName] {*}$best_offsets $cost]
      set load_pin [sta::find_pin "[$buffer getName]/A"]
    }
    # The best length: buffers ahead of it are taken out again, front first
    set length 0
    for {set index 1} {$index < [llength $tile_choices]} {incr index} {
      if {[lindex $tile_choices $index 0] < [lindex $tile_choices $length 0]} {
        set length $index
      }
    }
    lassign [lindex $tile_choices $length] cost net cell best_offsets
    while {[llength $chain] > $length} {
      set front [lindex $chain 0]
      set chain [lrange $chain 1 end]
      set front_net [[$front findITerm Y] getNet]
      [$front findITerm A] disconnect
      odb::dbInst_destroy $front
      set next [expr {[llength $chain] ? [[lindex $chain 0] findITerm A] : $iterm}]
      $next disconnect
      odb::dbNet_destroy $front_net
      $next connect $feed
    }
    if {$length > 0} {
      set input [[lindex $chain 0] findITerm A]
      $input disconnect
      $input connect $net
      chain_cells $chain $cell
    }
    estimate_parasitics -placement
    puts $balance_report [format "%-20s takes %d x %s on %s, offsets FF %.1f SS %.1f ps" [get_full_name $pin] \
      $length [expr {$length ? $cell : "none"}] [$net getName] {*}[tile_offsets $pin]]
  }
} else {
foreach pin [get_pins -of_objects [get_cells -filter "ref_name == $tile_master"] -filter "name == render_clk"] {
  set iterm [sta::sta_to_db_pin $pin]
  lassign [$iterm getAvgXY] found x y
  set feed [$iterm getNet]

  # The pin as the tree left it, for a tile that lands late even with one
  # buffer
  set unbuffered [tile_offset $pin $insertion $mean]

  # Nets up the pin's own clock path whose drivers stand near it, and
  # farther up where the pin lands late even on its own tree net
  set distance $cts_tile_feed_distance
  if {$unbuffered > $cts_tile_offset + $cts_tile_tolerance} {
    set distance $cts_tile_far_feed_distance
  }
  set feeds {}
  for {set net $feed} {$net ne ""} {set net [clock_parent $net]} {
    lassign [[$net getFirstOutput] getAvgXY] found driver_x driver_y
    if {abs($driver_x - $x) + abs($driver_y - $y) > $distance * $dbu} {
      break
    }
    lappend feeds $net
  }

  # One buffer, and a second one ahead of it where one cannot come near the target
  set chain {}
  set load_pin $pin
  foreach step {0 1} {
    set load_iterm [sta::sta_to_db_pin $load_pin]
    insert_buffer -buffer_cell [lindex $cts_tile_clock_buffers 0] -load_pins $load_pin \
      -buffer_name "tile_clock_delay_$tile_clock_index" -net_name "tile_clock_delay_net_$tile_clock_index" \
      -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu + 1.0 + $step}]]
    set buffer [[[$load_iterm getNet] getFirstOutput] getInst]
    set chain [linsert $chain 0 $buffer]
    incr tile_clock_index
    set offset [size_tile_chain $pin $chain $feeds $cts_tile_clock_buffers $insertion $mean $cts_tile_offset $balance_report]
    # Where the pin straight on its tree net comes nearer the target than
    # the best single buffer, the buffer is taken out again
    if {$step == 0 && abs($unbuffered - $cts_tile_offset) < abs($offset - $cts_tile_offset)} {
      set delay_net [$iterm getNet]
      [$buffer findITerm A] disconnect
      $iterm disconnect
      $iterm connect $feed
      odb::dbInst_destroy $buffer
      odb::dbNet_destroy $delay_net
      estimate_parasitics -placement
      puts $balance_report [format "%-20s unbuffered on %s, offset %.1f ps" [get_full_name $pin] [$feed getName] \
        [tile_offset $pin $insertion $mean]]
      break
    }
    # A second buffer only delays the tile further, so it is added only
    # where the best single buffer leaves the tile early of the target
    if {$offset >= $cts_tile_offset - $cts_tile_tolerance} {
      break
    }
    set load_pin [sta::find_pin "[$buffer getName]/A"]
  }
}
}
close $balance_report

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
