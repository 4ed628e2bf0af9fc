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
extract_parasitics -ext_model_file [file join $::env(PLATFORM_DIR) rcx_patterns.rules]
write_spef [file join $results eco.spef]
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
  foreach cell $cts_tile_clock_buffers {
    foreach buffer $chain {
      $buffer swapMaster [[ord::get_db] findMaster $cell]
    }
    set offset [expr {[get_property $pin arrival_min_rise] + $insertion - $mean}]
    puts $balance_report [format "%-20s %d x %-22s offset %6.1f ps" [get_full_name $pin] [llength $chain] $cell $offset]
    if {$best eq "" || abs($offset - $eco_tile_offset) < abs($best_offset - $eco_tile_offset)} {
      set best $cell
      set best_offset $offset
    }
  }
  foreach buffer $chain {
    $buffer swapMaster [[ord::get_db] findMaster $best]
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
set eco_hold_repaired 0
flow_hook eco_hold_repair
if {!$eco_hold_repaired} {
  repair_timing -hold -hold_margin $eco_hold_margin
}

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
