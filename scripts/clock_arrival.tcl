# ------------------------------------------------------------------
# clock_arrival.tcl
# Clock arrival at every register, one corner
# ------------------------------------------------------------------

source [file join [file dirname [info script]] flat_session.tcl]

# ==================================================================
# Constraints
# ==================================================================

set ::clock_tree_built 1
read_sdc $::env(HIER_SDC)
set_propagated_clock [all_clocks]

set clock [get_clocks -quiet $::env(HIER_CLOCK)]
if {[llength $clock] != 1} {
  error "clock $::env(HIER_CLOCK) not found in $::env(HIER_SDC)"
}

# ==================================================================
# Arrivals
# ==================================================================

# Rising edge at each flop's clock pin, early and late, with the SDC's
# derates on the clock path. Clock gates are left out: they are not
# registers of the data path.
set pins [all_registers -edge_triggered -clock $clock -clock_pins]
set table [open [file join $out arrivals.tsv] w]
puts $table "pin\tearly_ps\tlate_ps"
set unclocked 0
foreach pin $pins {
  set early [get_property $pin arrival_min_rise]
  set late  [get_property $pin arrival_max_rise]
  if {abs($early) > 1e20 || abs($late) > 1e20} {
    incr unclocked
    set early none
    set late  none
  } else {
    set early [format %.3f $early]
    set late  [format %.3f $late]
  }
  puts $table "[get_full_name $pin]\t$early\t$late"
}
close $table

# ==================================================================
# Slack around named register groups
# ==================================================================

# HIER_SLACK_GROUPS holds "name cells gate" triples: a group of the band's
# registers, a glob of their cell names, and the clock gate that feeds them
# (or -). For each it writes the worst setup and hold slack of the paths
# into the registers' data pins from ports and other registers, out of
# their clock pins to ports and other registers, and into the gate's
# enable. Paths inside the group are left out, as both ends move with the
# group's clock. A later arrival of the group gains setup and loses hold
# into it, loses setup and gains hold out of it and at the gate's enable,
# so these slacks bound how far its arrival may move.
proc worst_slack {delay args} {
  set worst none
  foreach path [find_timing_paths {*}$args -path_delay $delay -group_path_count 1 -endpoint_path_count 1] {
    set slack [get_property $path slack]
    if {$worst eq "none" || $slack < $worst} {
      set worst $slack
    }
  }
  if {$worst ne "none"} {
    set worst [format %.3f $worst]
  }
  return $worst
}

proc pin_names {pins} {
  set names [dict create]
  foreach pin $pins {
    dict set names [get_full_name $pin] 1
  }
  return $names
}

proc other_pins {pins names} {
  set others {}
  foreach pin $pins {
    if {![dict exists $names [get_full_name $pin]]} {
      lappend others $pin
    }
  }
  return $others
}

set all_clock_pins [all_registers -edge_triggered -clock_pins]
set all_data_pins  [all_registers -edge_triggered -data_pins]
set slacks [open [file join $out slacks.tsv] w]
puts $slacks "group\tpaths\tpins\tsetup_ps\thold_ps"
foreach {name glob gate} [split $::env(HIER_SLACK_GROUPS)] {
  set cells [get_cells -quiet $glob]
  if {[llength $cells] == 0} {
    error "slack group $name: no cell matches $glob"
  }
  set data {}
  set clocks {}
  foreach pin [get_pins -of_objects $cells] {
    if {[get_property $pin direction] ne "input"} {
      continue
    }
    if {[get_property $pin is_register_clock]} {
      lappend clocks $pin
    } else {
      lappend data $pin
    }
  }
  if {[llength $clocks] != [llength $cells]} {
    error "slack group $name: [llength $clocks] clock pins on [llength $cells] cells"
  }
  set sources [concat [all_inputs] [other_pins $all_clock_pins [pin_names $clocks]]]
  set sinks   [concat [all_outputs] [other_pins $all_data_pins [pin_names $data]]]
  puts $slacks "$name\tinto\t[llength $data]\t[worst_slack max -from $sources -to $data]\t[worst_slack min -from $sources -to $data]"
  puts $slacks "$name\tfrom\t[llength $clocks]\t[worst_slack max -from $clocks -to $sinks]\t[worst_slack min -from $clocks -to $sinks]"
  if {$gate ne "-"} {
    set enable [get_pins -quiet $gate/ENA]
    if {[llength $enable] != 1} {
      error "slack group $name: gate enable $gate/ENA not found"
    }
    puts $slacks "$name\tgate\t1\t[worst_slack max -to $enable]\t[worst_slack min -to $enable]"
  }
}
close $slacks
figure slack_groups [expr {[llength [split $::env(HIER_SLACK_GROUPS)]] / 3}]

figure registers      [llength $pins]
figure unclocked      $unclocked
figure all_registers  [llength [all_registers -edge_triggered -clock_pins]]
figure done 1
close $summary
