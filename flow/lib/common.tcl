# ------------------------------------------------------------------
# common.tcl
# Kit, block settings and hooks for every stage
# ------------------------------------------------------------------

set flow_lib    [file dirname [file normalize [info script]]]
set block       $::env(FLOW_BLOCK)
set block_dir   [file join [file dirname $flow_lib] $block]
set results     $::env(FLOW_RESULTS)
set reports     [file join $results reports]
file mkdir $reports

set_thread_count $::env(FLOW_THREADS)

source [file join $block_dir setup.tcl]

# ==================================================================
# Hooks
# ==================================================================

# A stage calls its hooks by name; the folder holds the router's own commands
proc flow_hook {name} {
  if {![info exists ::env(FLOW_HOOKS)] || $::env(FLOW_HOOKS) eq ""} {
    return
  }
  set hook [file join $::env(FLOW_HOOKS) $name.tcl]
  if {[file exists $hook]} {
    uplevel #0 [list source $hook]
  }
}

# ==================================================================
# Loading
# ==================================================================

# Liberty of each corner; one corner is read plain, as the SDC's units come from it
proc load_libraries {corners} {
  if {[llength $corners] == 1} {
    foreach lib $::env(FLOW_[string toupper $corners]_LIBS) {
      read_liberty $lib
    }
  } else {
    define_corners {*}$corners
    foreach corner $corners {
      foreach lib $::env(FLOW_[string toupper $corner]_LIBS) {
        read_liberty -corner $corner $lib
      }
    }
  }
  set_dont_use $::env(FLOW_DONT_USE)

  # A block may free cells that the list bars, such as delay cells for hold
  if {[info exists ::layout_use_cells]} {
    unset_dont_use $::layout_use_cells
  }
}

proc load_constraints {} {
  read_sdc $::design_sdc

  # Scan enables are left free in layout, so shift paths get hold repair
  # and the scan enable tree is timed at the functional period
  foreach port $::layout_free_ports {
    unset_case_analysis [get_ports $port]
  }

  source [file join $::env(PLATFORM_DIR) setRC.tcl]
  set_wire_rc -clock -layer $::clock_wire_layer
  flow_hook after_constraints
}

proc load_stage {stage corners} {
  load_libraries $corners
  read_db [file join $::results $stage.odb]
  load_constraints
  set_routing_layers -signal $::route_signal_layers -clock $::route_clock_layers
}

# ==================================================================
# Saving
# ==================================================================

proc save_stage {stage {layout 1}} {
  if {$layout} {
    write_db  [file join $::results $stage.odb]
    write_def [file join $::results $stage.def]
  }
  report_wns -digits 1                     > [file join $::reports ${stage}_wns.txt]
  report_tns -digits 1                    >> [file join $::reports ${stage}_wns.txt]
  report_worst_slack -min -digits 1       >> [file join $::reports ${stage}_wns.txt]
  report_design_area                      >> [file join $::reports ${stage}_wns.txt]
  report_checks -path_delay max -group_path_count 20 -digits 1 \
                -fields {slew cap fanout} > [file join $::reports ${stage}_setup.txt]
  flow_hook ${stage}_reports
}
