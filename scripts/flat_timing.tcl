# ------------------------------------------------------------------
# flat_timing.tcl
# One mode and corner of the flat hierarchy
# ------------------------------------------------------------------

source [file join [file dirname [info script]] flat_session.tcl]
set paths $::env(HIER_PATHS)

# ==================================================================
# Annotation
# ==================================================================

with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
set report [open [file join $out unannotated.txt] w]
puts $report $annotation
close $report
if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]} {
  error "no count of unannotated drivers"
}
if {![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial]} {
  error "no count of partially unannotated drivers"
}
set drivers [expr {[llength [get_pins -hierarchical -quiet -filter "direction == output"]] + [llength [all_inputs]]}]
figure drivers       $drivers
figure unannotated   $unannotated
figure partial       $partial

# ==================================================================
# Constraints
# ==================================================================

# Read after the parasitics, so the port budgets count from the mean
# clock arrival of the routed trees
set ::clock_tree_built 1
read_sdc $::env(HIER_SDC)
set_propagated_clock [all_clocks]

# ==================================================================
# Slack
# ==================================================================

# Slack in ps, or none where no path was timed
proc slack_of {value} {
  if {abs($value) > 1e20} {
    return none
  }
  return [format %.2f $value]
}

figure setup_wns_ps [slack_of [worst_slack -max]]
figure setup_tns_ps [slack_of [total_negative_slack -max]]
figure hold_wns_ps  [slack_of [worst_slack -min]]
figure hold_tns_ps  [slack_of [total_negative_slack -min]]

report_checks -path_delay max -group_path_count $paths -format end -digits 2 > [file join $out setup_end.rpt]
report_checks -path_delay min -group_path_count $paths -format end -digits 2 > [file join $out hold_end.rpt]
report_checks -path_delay max -fields {slew cap fanout} -digits 2 > [file join $out setup_worst.rpt]
report_checks -path_delay min -fields {slew cap fanout} -digits 2 > [file join $out hold_worst.rpt]

# Violating endpoints by the levels their worst path starts and ends in
proc level_of {name instances} {
  foreach instance $instances {
    if {[string first "$instance/" $name] == 0} {
      return $instance
    }
  }
  return top
}

foreach {side check} {max setup min hold} {
  set ends [find_timing_paths -path_delay $side -slack_max 0 -group_path_count 1000000 -endpoint_path_count 1]
  set counts [dict create top 0 block 0 into 0 out 0 across 0]
  foreach end $ends {
    set start  [get_property $end startpoint]
    set finish [get_property $end endpoint]
    set from [level_of [get_full_name $start] $instances]
    set to   [level_of [get_full_name $finish] $instances]
    if {$from eq $to} {
      set kind [expr {$from eq "top" ? "top" : "block"}]
    } elseif {$from eq "top"} {
      set kind into
    } elseif {$to eq "top"} {
      set kind out
    } else {
      set kind across
    }
    if {[dict get $counts $kind] == 0} {
      figure ${check}_worst_$kind "[format %.2f [get_property $end slack]] [get_full_name $start] -> [get_full_name $finish]"
    }
    dict incr counts $kind
  }
  figure ${check}_violations [llength $ends]
  dict for {kind count} $counts {
    figure ${check}_violations_$kind $count
  }
}

# ==================================================================
# Paths across the block boundary
# ==================================================================

set boundary {}
foreach instance $instances {
  set boundary [concat $boundary [get_pins -of_objects [get_cells $instance]]]
}
figure boundary_pins [llength $boundary]

foreach {side check} {max setup min hold} {
  set ends [find_timing_paths -path_delay $side -through $boundary -group_path_count $paths \
              -endpoint_path_count 1 -sort_by_slack]
  set report [open [file join $out crossing_$check.tsv] w]
  foreach end $ends {
    puts $report [join [list [format %.2f [get_property $end slack]] \
                             [get_full_name [get_property $end startpoint]] \
                             [get_full_name [get_property $end endpoint]]] \t]
  }
  close $report
  if {[llength $ends] == 0} {
    figure crossing_${check}_ps none
  } else {
    set worst [lindex $ends 0]
    figure crossing_${check}_ps   [format %.2f [get_property $worst slack]]
    figure crossing_${check}_from [get_full_name [get_property $worst startpoint]]
    figure crossing_${check}_to   [get_full_name [get_property $worst endpoint]]
    report_checks -path_delay $side -through $boundary -fields {slew cap fanout} -digits 2 \
      > [file join $out crossing_${check}_worst.rpt]
  }
}

figure done 1
close $summary
