# ------------------------------------------------------------------
# gate.tcl
# Facts of a finished block for the flow gate
# ------------------------------------------------------------------

source [file join [file dirname [file normalize [info script]]] common.tcl]

set stage   $::env(FLOW_GATE_STAGE)
set gate    [open $::env(FLOW_GATE_REPORT) w]
set details 20

proc fact {check item value {detail ""}} {
  puts $::gate [join [list $check $item $value $detail] \t]
}

# ==================================================================
# Constraints
# ==================================================================

# Every object query of the constraints is counted, and one that finds
# nothing names a port, pin, cell, net or clock that the layout lacks
set ::unmatched {}
set queries {get_ports get_pins get_cells get_nets get_clocks get_lib_cells}
foreach query $queries {
  rename $query gate_$query
  proc $query {args} [string map [list QUERY $query] {
    set found [gate_QUERY {*}$args]
    if {[llength $found] == 0 && "-quiet" ni $args} {
      lappend ::unmatched [concat QUERY $args]
    }
    return $found
  }]
}

# The block's own extraction is read ahead of the constraints: their port
# budgets count from the register nearest the mean clock arrival, and that
# register is chosen when the constraints are read, so the wires must be
# known by then, as in sign-off, which reads its extraction first
set ::clock_tree_built 1
load_libraries $finish_corners
read_db [file join $results $stage.odb]
set spef [file join $results $stage.spef]
if {[file exists $spef]} {
  foreach corner $finish_corners {
    read_spef -corner $corner $spef
  }
}
load_constraints

foreach query $queries {
  rename $query {}
  rename gate_$query $query
}
fact sdc unmatched [llength $::unmatched]
foreach query [lrange $::unmatched 0 $details] {
  fact sdc unmatched_query 1 $query
}

set_propagated_clock [all_clocks]
if {![file exists $spef]} {
  estimate_parasitics -placement
}

# ==================================================================
# Endpoints and slack
# ==================================================================

# An output or register input that a path reaches, that no constant
# holds and that has no required time is left unconstrained. A macro's
# pins are its own level's ports, and unread inputs end nothing.
set unconstrained {}
foreach pin [sta::endpoints] {
  if {[sta::pin_sim_logic_value $pin] in {0 1}} {
    continue
  }
  if {[get_property $pin is_port] && [get_property $pin direction] eq "input"} {
    continue
  }
  if {![get_property $pin is_port] && [get_property $pin direction] eq "output"} {
    continue
  }
  if {![get_property $pin is_port] && [[[sta::sta_to_db_inst [get_property $pin instance]] getMaster] isBlock]} {
    continue
  }
  if {[get_property $pin arrival_max] in {INF -INF}} {
    continue
  }
  if {[get_property $pin required_max] eq "INF" && [get_property $pin required_min] in {INF -INF}} {
    lappend unconstrained [get_full_name $pin]
  }
}
fact constrained unconstrained_endpoints [llength $unconstrained]
foreach name [lrange $unconstrained 0 $details] {
  fact constrained unconstrained_endpoint 1 $name
}

foreach corner $finish_corners {
  foreach {kind side} {setup max hold min} {
    set worst INF
    foreach path [find_timing_paths -path_delay $side -corner $corner -group_path_count 1] {
      set slack [get_property $path slack]
      if {$worst eq "INF" || $slack < $worst} {
        set worst $slack
        set where [get_full_name [get_property $path endpoint]]
      }
    }
    if {$worst ne "INF"} {
      fact slack $kind/$corner [format %.1f $worst] $where
    }
  }
}

# ==================================================================
# Macros
# ==================================================================

# A macro must be placed and fixed inside the die, in R0, on the
# manufacturing grid, and clear of every other macro
set block_db [ord::get_db_block]
set die      [$block_db getDieArea]
set grid     [[ord::get_db_tech] getManufacturingGrid]
set macros   {}
foreach inst [$block_db getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
set illegal 0
foreach inst $macros {
  set box    [$inst getBBox]
  set faults {}
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    lappend faults "status [$inst getPlacementStatus]"
  }
  if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] || [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
    lappend faults "outside the die"
  }
  if {[$inst getOrient] ne "R0"} {
    lappend faults "orientation [$inst getOrient]"
  }
  lassign [$inst getOrigin] x y
  if {$grid > 0 && ($x % $grid != 0 || $y % $grid != 0)} {
    lappend faults "off the manufacturing grid"
  }
  foreach other $macros {
    set with [$other getBBox]
    if {$other ne $inst && [$box xMin] < [$with xMax] && [$with xMin] < [$box xMax] && [$box yMin] < [$with yMax] && [$with yMin] < [$box yMax]} {
      lappend faults "overlaps [$other getName]"
    }
  }
  if {[llength $faults] > 0} {
    incr illegal
    fact macros illegal_macro 1 "[$inst getName]: [join $faults {, }]"
  }
}
fact macros illegal_macros $illegal
fact macros placed_macros [llength $macros]

# ==================================================================
# Supplies
# ==================================================================

# Every supply pin on a net of its own kind, and every supply net whole
set unconnected 0
foreach inst [$block_db getInsts] {
  foreach iterm [$inst getITerms] {
    set kind [$iterm getSigType]
    if {$kind ni {POWER GROUND}} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $kind} {
      incr unconnected
      if {$unconnected <= $details} {
        fact grid unconnected_pin 1 "[$inst getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
}
foreach net [$block_db getNets] {
  if {[$net getSigType] in {POWER GROUND} && [catch {check_power_grid -net [$net getName]} message]} {
    incr unconnected
    fact grid broken_net 1 "[$net getName]: $message"
  }
}
fact grid unconnected_supplies $unconnected

# ==================================================================
# Routing
# ==================================================================

# A signal net with two or more terminals and no wire is unrouted
set unrouted 0
foreach net [$block_db getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
    continue
  }
  if {[$net getWire] eq "NULL"} {
    incr unrouted
    if {$unrouted <= $details} {
      fact routing unrouted_net 1 [$net getName]
    }
  }
}
fact routing unrouted_nets $unrouted

# The last detailed route's own report counts the router's violations
set drc_reports {}
foreach name {route_drc.rpt eco_drc.rpt} {
  set path [file join $reports $name]
  if {[file exists $path]} {
    lappend drc_reports [list [file mtime $path] $path]
  }
}
if {[llength $drc_reports] == 0} {
  fact routing rules/router missing "no report of the detailed route"
} else {
  set path [lindex [lsort -integer -index 0 $drc_reports] end 1]
  set source [open $path]
  set violations [regexp -all -line {^violation type:} [read $source]]
  close $source
  fact routing rules/router $violations [file tail $path]
}

close $gate
