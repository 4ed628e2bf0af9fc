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

figure registers      [llength $pins]
figure unclocked      $unclocked
figure all_registers  [llength [all_registers -edge_triggered -clock_pins]]
figure done 1
close $summary
