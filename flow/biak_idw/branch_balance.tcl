# ------------------------------------------------------------------
# branch_balance.tcl
# Clock arrival of gated branches and of hardened blocks
# ------------------------------------------------------------------

# Arrivals are the early ones at the fast corner, where hold is judged,
# with the tree's parasitics estimated from the placement.

# Net that feeds the clock buffer driving this net, or "" at the root
proc clock_parent {net} {
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || $driver eq ""} {
    return ""
  }
  set inst [$driver getInst]
  if {![string match clkbuf_* [$inst getName]] && ![string match *_port_buffer [$inst getName]]} {
    return ""
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm getIoType] eq "INPUT" && ![$iterm isSpecial]} {
      set parent [$iterm getNet]
      if {$parent ne "NULL" && $parent ne "" && ![$parent isDoNotTouch]} {
        return $parent
      }
    }
  }
  return ""
}

proc pin_arrival {inst_name pin_name} {
  set pin [sta::find_pin "$inst_name/$pin_name"]
  if {$pin eq "NULL" || $pin eq ""} {
    error "clock: no pin $inst_name/$pin_name"
  }
  set arrival [get_property $pin arrival_min_rise]
  if {![string is double -strict $arrival]} {
    error "clock: no arrival at $inst_name/$pin_name"
  }
  return $arrival
}

proc net_arrival {net} {
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || $driver eq ""} {
    return ""
  }
  return [pin_arrival [[$driver getInst] getName] [[$driver getMTerm] getName]]
}

# Register clock pins below a net, through clock buffers
proc sink_arrivals {net} {
  set result {}
  if {$net eq "NULL" || $net eq ""} {
    return $result
  }
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] ne "INPUT"} {
      continue
    }
    set inst [$iterm getInst]
    if {[string match clkbuf_* [$inst getName]]} {
      foreach term [$inst getITerms] {
        if {[$term getIoType] eq "OUTPUT"} {
          lappend result {*}[sink_arrivals [$term getNet]]
        }
      }
    } elseif {[[$iterm getMTerm] getName] eq "CLK" && [[$inst getMaster] isSequential]
              && [[$inst getMaster] getType] eq "CORE"} {
      lappend result [pin_arrival [$inst getName] CLK]
    }
  }
  return $result
}

proc mean_of {values} {
  if {[llength $values] == 0} {
    error "clock: mean of no arrivals"
  }
  return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

# Mean arrival over every register of the level's own logic
proc register_mean {} {
  set arrivals {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {![$master isSequential] || [$master getType] ne "CORE"} {
      continue
    }
    set clock_term [$inst findITerm CLK]
    if {$clock_term eq "NULL" || $clock_term eq "" || [$clock_term getNet] eq "NULL"} {
      continue
    }
    lappend arrivals [pin_arrival [$inst getName] CLK]
  }
  return [mean_of $arrivals]
}

# Registers behind a clock gate, against the level's mean
proc branch_offset {gate mean} {
  return [expr {[mean_of [sink_arrivals [[$gate findITerm GCLK] getNet]]] - $mean}]
}

# Hangs a gate on the net up its own clock path, straight or through one
# buffer of the listed cells, that takes its registers nearest to the
# target offset; returns the offset reached
proc move_branch {gate target mean cells report} {
  set clk    [$gate findITerm CLK]
  set offset [branch_offset $gate $mean]
  set feeds  {}
  for {set net [clock_parent [$clk getNet]]} {$net ne ""} {set net [clock_parent $net]} {
    lappend feeds $net
  }
  set best [list [$clk getNet] none]
  set best_offset $offset

  # Straight from a net higher up
  foreach net $feeds {
    $clk disconnect
    $clk connect $net
    estimate_parasitics -placement
    set reached [branch_offset $gate $mean]
    puts $report [format "%-50s could take %-40s straight, %6.1f ps" [$gate getName] [$net getName] $reached]
    if {abs($reached - $target) < abs($best_offset - $target)} {
      set best [list $net none]
      set best_offset $reached
    }
  }

  # Through one buffer
  set pin [sta::find_pin "[$gate getName]/CLK"]
  insert_buffer -buffer_cell [lindex $cells 0] -load_pins $pin -buffer_name "[$gate getName]_clock_delay" \
    -net_name "[$gate getName]_clock_delay_net"
  set buffer [[[$clk getNet] getFirstOutput] getInst]
  set input  [$buffer findITerm A]
  foreach net $feeds {
    $input disconnect
    $input connect $net
    estimate_parasitics -placement
    foreach cell $cells {
      $buffer swapMaster [[ord::get_db] findMaster $cell]
      set reached [branch_offset $gate $mean]
      puts $report [format "%-50s could take %-40s through %-22s %6.1f ps" [$gate getName] [$net getName] $cell $reached]
      if {abs($reached - $target) < abs($best_offset - $target)} {
        set best [list $net $cell]
        set best_offset $reached
      }
    }
  }

  lassign $best net cell
  if {$cell eq "none"} {
    set delay_net [$clk getNet]
    $clk disconnect
    $clk connect $net
    $input disconnect
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $delay_net
  } else {
    $input disconnect
    $input connect $net
    $buffer swapMaster [[ord::get_db] findMaster $cell]
  }
  estimate_parasitics -placement
  set reached [branch_offset $gate $mean]
  puts $report [format "%-50s offset %6.1f ps, target %6.1f ps, now %6.1f ps on %s through %s" \
    [$gate getName] $offset $target $reached [$net getName] $cell]
  return $reached
}

# Midway insertion delay of a block's clock pin at the smallest input slew,
# from the fast timing view
proc view_insertion {lib_file clock_pin} {
  set source [open $lib_file]
  set text [read $source]
  close $source
  set start [string first "pin(\"$clock_pin\")" $text]
  if {$start < 0} {
    error "clock: no pin $clock_pin in $lib_file"
  }
  set text [string range $text $start end]
  set values {}
  foreach kind {min_clock_tree_path max_clock_tree_path} {
    if {![regexp "timing_type : $kind;\[^v\]*values\\(\"(\[0-9.\]+)" $text -> first]} {
      error "clock: no $kind at $clock_pin in $lib_file"
    }
    lappend values $first
  }
  return [mean_of $values]
}

# ==================================================================
# Tile offsets at both corners
# ==================================================================

# With both corners loaded, a pin's early arrival is the fast corner's and
# its late arrival the slow corner's. The mean at SS is taken late, like
# the tile pins, so that the derates cancel.
proc register_mean_late {} {
  set arrivals {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {![$master isSequential] || [$master getType] ne "CORE"} {
      continue
    }
    set clock_term [$inst findITerm CLK]
    if {$clock_term eq "NULL" || $clock_term eq "" || [$clock_term getNet] eq "NULL"} {
      continue
    }
    set pin [sta::find_pin "[$inst getName]/CLK"]
    lappend arrivals [get_property $pin arrival_max_rise]
  }
  return [mean_of $arrivals]
}

# The plan of the estimate: the tile's midway insertion delay of each
# view, the band's mean at each corner, and the targets and scales of the
# cost (specification, section 11.1)
proc tile_plan_set {ins_ff ins_ss target_ff target_ss scale_ff scale_ss} {
  set ::tile_plan [dict create ins_ff $ins_ff ins_ss $ins_ss \
                     mean_ff [register_mean] mean_ss [register_mean_late] \
                     target_ff $target_ff target_ss $target_ss scale_ff $scale_ff scale_ss $scale_ss]
  return $::tile_plan
}

# Estimated offset of a tile's registers from the band's mean at FF and SS
proc tile_offsets {pin} {
  set ins_ff [dict get $::tile_plan ins_ff]
  set ins_ss [dict get $::tile_plan ins_ss]
  # A table gives the insertion at the pin's own slew at each corner
  if {[llength $ins_ff] > 1} {
    set ins_ff [table_at $ins_ff [get_property $pin slew_min_rise]]
    set ins_ss [table_at $ins_ss [get_property $pin slew_max_rise]]
  }
  set ff [expr {[get_property $pin arrival_min_rise] + $ins_ff - [dict get $::tile_plan mean_ff]}]
  set ss [expr {[get_property $pin arrival_max_rise] + $ins_ss - [dict get $::tile_plan mean_ss]}]
  return [list $ff $ss]
}

# Distance from the targets at the worse corner, each in its own scale
proc tile_cost {offsets} {
  lassign $offsets ff ss
  return [expr {max(abs($ff - [dict get $::tile_plan target_ff]) / [dict get $::tile_plan scale_ff],
                    abs($ss - [dict get $::tile_plan target_ss]) / [dict get $::tile_plan scale_ss])}]
}

# Every assignment of the listed cells to a chain of the given length
proc cell_combinations {cells length} {
  set combinations {{}}
  for {set index 0} {$index < $length} {incr index} {
    set longer {}
    foreach combination $combinations {
      foreach cell $cells {
        lappend longer [concat $combination [list $cell]]
      }
    }
    set combinations $longer
  }
  return $combinations
}

# Puts each buffer of the chain on its cell of the combination
proc chain_cells {chain combination} {
  foreach buffer $chain cell $combination {
    $buffer swapMaster [[ord::get_db] findMaster $cell]
  }
}

# The view's midway insertion delay as a table over the slew at its clock
# pin: the slew that the top's buffer gives the pin moves the tile's
# registers, at SS by up to 10 ps between the cells that the plan uses
proc view_insertion_table {lib_file clock_pin} {
  set source [open $lib_file]
  set text [read $source]
  close $source
  set start [string first "pin(\"$clock_pin\")" $text]
  if {$start < 0} {
    error "clock: no pin $clock_pin in $lib_file"
  }
  set pin_text [string range $text $start end]
  set rows {}
  foreach kind {min_clock_tree_path max_clock_tree_path} {
    if {![regexp "timing_type : $kind;\\s*cell_rise\\((\[A-Za-z0-9_\]+)\\)\[^v\]*values\\(\"(\[0-9.,\]+)\"" $pin_text -> template values]} {
      error "clock: no $kind table at $clock_pin in $lib_file"
    }
    lappend rows [split $values ,]
  }
  set template_start [string first "lu_table_template($template)" $text]
  set template_text [string range $text $template_start [string first "index_1" $text $template_start]]
  if {$template_start < 0 || ![string match "*variable_1 : input_net_transition;*" $template_text]
      || [string match "*variable_2*" $template_text]
      || ![regexp -start $template_start "index_1\\(\"(\[0-9.,\]+)\"" $text -> index]} {
    error "clock: template $template in $lib_file is not a table over the input slew alone"
  }
  set index [split $index ,]
  set midway {}
  foreach low [lindex $rows 0] high [lindex $rows 1] {
    lappend midway [expr {($low + $high) / 2.0}]
  }
  if {[llength $index] != [llength $midway]} {
    error "clock: table of $clock_pin in $lib_file has [llength $midway] values for [llength $index] slews"
  }
  return [list $index $midway]
}

# Linear between the table's slews, held at its ends
proc table_at {table slew} {
  lassign $table index values
  if {$slew <= [lindex $index 0]} {
    return [lindex $values 0]
  }
  for {set i 1} {$i < [llength $index]} {incr i} {
    set x1 [lindex $index $i]
    if {$slew <= $x1} {
      set x0 [lindex $index [expr {$i - 1}]]
      set y0 [lindex $values [expr {$i - 1}]]
      set y1 [lindex $values $i]
      return [expr {$y0 + ($y1 - $y0) * ($slew - $x0) / ($x1 - $x0)}]
    }
  }
  return [lindex $values end]
}
