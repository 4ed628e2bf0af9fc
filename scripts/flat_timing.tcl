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

# The top's port budgets count from the mean clock arrival at the band's
# registers, the top's own (specification, section 11.1), as the top's own
# timing and sign-off take them, where the tiles are blocks. Linked flat,
# the tiles' registers would join that mean and move each reference
# register into a tile, about 6 ps later at FF, which no port budget
# means. The constraints are therefore read with each reference register
# taken among the top's own registers: the one whose arrival, midway
# between early and late, lies nearest their mean.
proc band_reference {clock} {
  set_propagated_clock [all_clocks]
  set arrivals {}
  foreach pin [all_registers -clock_pins -rise_clock $clock] {
    set name [get_full_name $pin]
    if {[string first / [get_full_name [get_cells -of_objects $pin]]] >= 0} {
      continue
    }
    set early [get_property $pin arrival_min_rise]
    set late  [get_property $pin arrival_max_rise]
    if {![string is double -strict $early] || ![string is double -strict $late]} {
      continue
    }
    lappend arrivals [list $name [expr {($early + $late) / 2.0}] $pin]
  }
  if {[llength $arrivals] == 0} {
    error "band_reference: no register of the top's own is clocked by $clock"
  }
  set mean [expr {[tcl::mathop::+ {*}[lmap entry $arrivals {lindex $entry 1}]] / double([llength $arrivals])}]
  set ranked [lmap entry $arrivals {list [expr {abs([lindex $entry 1] - $mean)}] {*}$entry}]
  lassign [lindex [lsort -real -index 0 [lsort -index 1 $ranked]] 0] gap name arrival pin
  figure reference_$clock $name
  return [list -clock $clock -reference_pin $pin]
}

set source [open $::env(HIER_SDC)]
set text   [read $source]
close $source
if {[regsub -all {\mat_mean_arrival\M} $text band_reference text] == 0} {
  error "$::env(HIER_SDC) takes no port budget from the mean clock arrival"
}
set flat_sdc [file join $out flat.sdc]
set target [open $flat_sdc w]
puts -nonewline $target $text
close $target

# Read after the parasitics, so the port budgets count from the mean
# clock arrival of the routed trees
set ::clock_tree_built 1
read_sdc $flat_sdc
set_propagated_clock [all_clocks]

# ==================================================================
# Unannotated drivers
# ==================================================================

# Each driver without parasitics, by kind. A constant drives no timed path,
# and a net with no load, an unread input's too, has no wire to extract, so
# a path can pass its driver only through an arc inside the driver's own
# cell. Any other kind, or a driver with loads that a constrained path
# passes, needs parasitics.
set listed {}
set section none
foreach line [split $annotation "\n"] {
  if {[regexp {^Found \d+ unannotated drivers} $line]} {
    set section unannotated
  } elseif {[regexp {^Found} $line]} {
    set section other
  } elseif {$section eq "unannotated" && [regexp {^ (\S+)$} $line -> name]} {
    lappend listed $name
  }
}
if {[llength $listed] != $unannotated} {
  error "[llength $listed] unannotated drivers listed against a count of $unannotated"
}

# A SPEF that lost most of its nets would take hours to sort, and fails on
# its share alone, so drivers past the first few thousand stay unclassified
set classified 5000
figure unannotated_unclassified [expr {max(0, [llength $listed] - $classified)}]
set listed [lrange $listed 0 [expr {$classified - 1}]]

# Level of a pin or port by its full name
proc level_of {name instances} {
  foreach instance $instances {
    if {[string first "$instance/" $name] == 0} {
      return $instance
    }
  }
  return top
}

proc loads_of {pin} {
  set net [get_nets -quiet -of_objects $pin]
  if {[llength $net] == 0} {
    return 0
  }
  with_output_to_variable connections { report_net -connections $net }
  if {![regexp {Number of loads: (\d+)} $connections -> loads]} {
    error "no load count for net [get_full_name $net]"
  }
  return $loads
}

# Kind of one unannotated driver, and its load count
proc driver_kind {name instances} {
  set port [get_ports -quiet $name]
  if {[llength $port] == 1} {
    set loads [loads_of $port]
    return [list [expr {$loads == 0 ? "unread_port" : "port"}] $loads]
  }
  set pin [get_pins -quiet $name]
  if {[llength $pin] != 1} {
    error "unannotated driver $name not found"
  }
  set loads [loads_of $pin]
  set library_port [get_property $pin liberty_port]
  set cell [get_cells -of_objects $pin]
  if {[get_property $library_port function] in {0 1}} {
    return [list tie $loads]
  }
  if {$loads == 0} {
    return [list unloaded 0]
  }
  if {[get_property [get_lib_cells -of_objects $cell] is_clock_gate]} {
    return [list clock_gate $loads]
  }
  set net [get_nets -of_objects $pin]
  set driver_level [level_of [get_full_name $pin] $instances]
  with_output_to_variable connections { report_net -connections $net }
  foreach {- load} [regexp -all -inline -line {^ (\S+) input} $connections] {
    if {[level_of $load $instances] ne $driver_level} {
      return [list boundary $loads]
    }
  }
  return [list other $loads]
}

proc finite {value} {
  expr {abs($value) < 1e20}
}

set kinds [dict create tie 0 unloaded 0 unread_port 0 port 0 clock_gate 0 boundary 0 other 0]
set timed 0
set internal 0
set report [open [file join $out unannotated_kinds.tsv] w]
puts $report "driver\tnet\tkind\tcell\tloads\tsetup_slack_ps\thold_slack_ps\tverdict"
foreach name $listed {
  lassign [driver_kind $name $instances] kind loads
  dict incr kinds $kind
  set object [get_pins -quiet $name]
  set cell port
  if {[llength $object] == 0} {
    set object [get_ports $name]
  } else {
    set cell [get_property [get_cells -of_objects $object] ref_name]
  }
  set net [get_nets -quiet -of_objects $object]
  set net [expr {[llength $net] == 1 ? [get_full_name $net] : "-"}]
  set setup [get_property $object slack_max]
  set hold  [get_property $object slack_min]
  set verdict explained
  if {$kind ni {tie unloaded unread_port}} {
    set verdict unexplained
  }
  if {[finite $setup] || [finite $hold]} {
    if {$loads > 0} {
      set verdict timed
      incr timed
    } else {
      set verdict "timed through its own cell"
      incr internal
    }
  }
  puts $report [join [list [get_full_name $object] $net $kind $cell $loads $setup $hold $verdict] \t]
}
close $report
dict for {kind count} $kinds {
  figure unannotated_$kind $count
}
figure unannotated_timed    $timed
figure unannotated_internal $internal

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
