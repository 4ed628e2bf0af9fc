# ------------------------------------------------------------------
# eco.tcl
# Setup and hold repair on the routed top
# ------------------------------------------------------------------

# ==================================================================
# Repair
# ==================================================================

# Timing is read on the router's own wires, so the repair sees their detours
extract_parasitics -ext_model_file [file join $::env(PLATFORM_DIR) rcx_patterns.rules]
repair_design
repair_timing -setup
repair_timing -hold -hold_margin $eco_hold_margin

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
