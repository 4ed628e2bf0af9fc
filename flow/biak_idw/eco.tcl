# ------------------------------------------------------------------
# eco.tcl
# Setup and hold repair on the routed top
# ------------------------------------------------------------------

# ==================================================================
# Repair
# ==================================================================

# The router's own wires are extracted, so the repair sees their detours.
# Extraction reaches timing only through a parasitics file; without it the
# repair ran on wires estimated from the placement.
# The extraction runs in OpenROAD on the routed DEF, as sign-off's does
# (extract.tcl)
set eco_def [file join $results eco_extract.def]
write_def $eco_def
set ::env(EXTRACT_LEFS)  $::env(FLOW_LEFS)
set ::env(EXTRACT_DEF)   $eco_def
set ::env(EXTRACT_RC)    [file join $::env(PLATFORM_DIR) setRC.tcl]
set ::env(EXTRACT_RULES) [file join $::env(PLATFORM_DIR) rcx_patterns.rules]
set ::env(EXTRACT_SPEF)  [file join $results eco.spef]
if {[catch {exec openroad -no_init -no_splash -exit -threads $::env(FLOW_THREADS) \
              [file join $block_dir extract.tcl] > [file join $results logs eco_extract.log] 2>@1} message]} {
  error "eco: the extraction failed ($message), see [file join $results logs eco_extract.log]"
}
file delete $eco_def
read_spef [file join $results eco.spef]

# ==================================================================
# Tile clock pins
# ==================================================================

# The tree's wires estimated at the tree's stage put the tiles up to 20 ps
# off their offsets on the routed wires, differently for each tile, so each
# tile's clock buffer takes its cell again on the extracted wires
source [file join $block_dir branch_balance.tcl]
set balance_report [open [file join $reports eco_balance.txt] w]
set mean [register_mean]
set insertion [view_insertion $cts_tile_fast_view render_clk]
puts $balance_report [format "registers' mean arrival at FF %.1f ps, tile insertion at FF %.1f ps, target %.1f ps" \
  $mean $insertion $eco_tile_offset]
if {$cts_tile_two_corner} {
  set plan [tile_plan_set [view_insertion_table $cts_tile_fast_view render_clk] \
              [view_insertion_table $cts_tile_slow_view render_clk] \
              $eco_tile_offset_ff $eco_tile_offset_ss $cts_tile_scale_ff $cts_tile_scale_ss]
  puts $balance_report [format "two corners: band mean FF %.1f ps, SS %.1f ps; tile insertion by the pin's slew; targets FF %.1f, SS %.1f ps" \
    [dict get $plan mean_ff] [dict get $plan mean_ss] $eco_tile_offset_ff $eco_tile_offset_ss]
}
foreach pin [get_pins -of_objects [get_cells -filter "ref_name == $tile_master"] -filter "name == render_clk"] {
  set chain {}
  set net [[sta::sta_to_db_pin $pin] getNet]
  while {[string match tile_clock_delay_* [[[$net getFirstOutput] getInst] getName]]} {
    set buffer [[$net getFirstOutput] getInst]
    lappend chain $buffer
    set net [[$buffer findITerm A] getNet]
  }
  # A pin that the tree step left on its tree net keeps it
  if {[llength $chain] == 0} {
    puts $balance_report [format "%-20s unbuffered, offset %.1f ps" [get_full_name $pin] \
      [expr {[get_property $pin arrival_min_rise] + $insertion - $mean}]]
    continue
  }
  set best ""
  set combinations [expr {$cts_tile_two_corner ? [cell_combinations $cts_tile_clock_buffers [llength $chain]]
                                                : $cts_tile_clock_buffers}]
  foreach cell $combinations {
    if {$cts_tile_two_corner} {
      chain_cells $chain $cell
    } else {
      foreach buffer $chain {
        $buffer swapMaster [[ord::get_db] findMaster $cell]
      }
    }
    if {$cts_tile_two_corner} {
      # Both corners, as at the tree: the cost stands in for the offset
      set offsets [tile_offsets $pin]
      set offset [tile_cost $offsets]
      puts $balance_report [format "%-20s %d x %-22s offsets FF %6.1f SS %6.1f ps, cost %.2f" [get_full_name $pin] \
        [llength $chain] $cell {*}$offsets $offset]
      if {$best eq "" || $offset < $best_offset} {
        set best $cell
        set best_offset $offset
      }
      continue
    }
    set offset [expr {[get_property $pin arrival_min_rise] + $insertion - $mean}]
    puts $balance_report [format "%-20s %d x %-22s offset %6.1f ps" [get_full_name $pin] [llength $chain] $cell $offset]
    if {$best eq "" || abs($offset - $eco_tile_offset) < abs($best_offset - $eco_tile_offset)} {
      set best $cell
      set best_offset $offset
    }
  }
  if {$cts_tile_two_corner} {
    chain_cells $chain $best
  } else {
    foreach buffer $chain {
      $buffer swapMaster [[ord::get_db] findMaster $best]
    }
  }
  puts $balance_report [format "%-20s takes %s, offset %.1f ps" [get_full_name $pin] $best $best_offset]
}
close $balance_report

# The new cells' pins stand apart from the routed wires until the route
# below, so the repair keeps the extraction taken before the swap

# Slew and load on the extracted wires. Sign-off judges slew on the mode
# pins' nets although both modes hold them constant, so they are freed for
# this repair, as at the tree, and the constraints are read again after it.
# The router's detours after this repair move slews by a few percent, and
# setup by a few ps, so both repairs keep a margin.
unset_case_analysis [get_ports {scan_en scan_mode}]
repair_design -slew_margin $eco_slew_margin -cap_margin $eco_slew_margin
load_constraints
set_propagated_clock [all_clocks]
repair_timing -setup -setup_margin $eco_setup_margin
# Hold is repaired here only, on the extracted wires, and each path should
# get what it lacks of the margin and no more. The router's repair aimed far
# past the margin, and a path that lacked 11 ps took 57 ps in three cells
# (record hold-budget-1, trials I and L); its hook holds the repair to the
# margin. Without a hook the plain repair runs.
#
# The port budgets count from the register nearest the mean clock arrival.
# With both corners loaded the constraints take the register nearest it at
# both at once, while sign-off judges hold at FF with FF alone, where
# another register may stand nearest: in trial Q the FF reference was
# clocked 20 ps later and left scan_out[290] with 0.89 ps of hold, which
# the repair had not seen (record hold-budget-1). Hold is therefore repaired
# against the FF reference, taken from the same measure of the constraints'
# helper at the fast corner alone.
proc fast_reference {clock} {
  set latencies {}
  if {[info commands ::clock_arrival::sinks] ne ""} {
    # The helper's measure where the session lacks OpenSTA's inner commands
    set found [::clock_arrival::sinks $clock]
    if {[dict exists $found fast]} {
      set latencies [dict get $found fast]
    }
  } else {
    lassign [::clock_arrival::measure $clock] name pins means
    dict for {pin corners} $pins {
      set rising [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
      if {[dict exists $rising $name] && [dict exists [dict get $rising $name] fast]} {
        dict set latencies $pin [dict get [dict get $rising $name] fast]
      }
    }
  }
  if {[dict size $latencies] == 0} {
    error "eco: no register of $clock has a rising arrival at the fast corner"
  }
  set mean [expr {[tcl::mathop::+ {*}[dict values $latencies]] / double([dict size $latencies])}]
  set ranked {}
  dict for {pin latency} $latencies {
    lappend ranked [list [expr {abs($latency - $mean)}] [get_full_name $pin] $pin]
  }
  lassign [lindex [lsort -real -index 0 [lsort -index 1 $ranked]] 0] gap label pin
  puts [format "eco: hold budgets of %s count from %s, %.2f ps from the mean at FF" $clock $label $gap]
  return [list -clock $clock -reference_pin $pin]
}
set source [open $design_sdc]
set text   [read $source]
close $source
if {[regsub -all {\mat_mean_arrival\M} $text fast_reference text] == 0} {
  error "eco: $design_sdc takes no port budget from the mean clock arrival"
}
set sdc_both $design_sdc
set design_sdc [file join $results eco_hold.sdc]
set target [open $design_sdc w]
puts -nonewline $target $text
close $target
load_constraints
set_propagated_clock [all_clocks]

set eco_hold_repaired 0
flow_hook eco_hold_repair
if {!$eco_hold_repaired} {
  repair_timing -hold -hold_margin $eco_hold_margin
}
set design_sdc $sdc_both
load_constraints
set_propagated_clock [all_clocks]

# ==================================================================
# Incremental route
# ==================================================================

# Only the nets whose pins the repair moved or changed are routed again
global_route -start_incremental

# Reordering the chains after the tree leaves some repair buffers that
# drove a scan input driving nothing. They are taken out once the global
# route tracks changes, so the nets that fed them are routed again.
# A buffer that fed only such a buffer is left unloaded in turn, so the
# search repeats until it finds none.
set unloaded 0
set found    1
while {$found > 0} {
  set found 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {![regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
      continue
    }
    set net [[$inst findITerm Y] getNet]
    if {$net eq "NULL" || ([llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0)} {
      set feed [[$inst findITerm A] getNet]
      if {$feed ne "NULL" && [$feed isDoNotTouch]} {
        puts "eco: unloaded buffer [$inst getName] on held net [$feed getName] is kept"
        continue
      }
      odb::dbInst_destroy $inst
      if {$net ne "NULL"} {
        odb::dbNet_destroy $net
      }
      incr found
    }
  }
  incr unloaded $found
}
puts "eco: $unloaded unloaded buffers taken out"

detailed_placement
global_route -end_incremental
detailed_route -output_drc [file join $reports eco_drc.rpt] -verbose 0
