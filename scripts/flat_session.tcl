# ------------------------------------------------------------------
# flat_session.tcl
# Both levels linked flat, with their parasitics
# ------------------------------------------------------------------

set_thread_count $::env(HIER_THREADS)
set out     $::env(HIER_OUT)
set summary [open [file join $out summary.tsv] w]

proc figure {key value} {
  puts $::summary "$key\t$value"
  flush $::summary
}

figure mode   $::env(HIER_MODE)
figure corner $::env(HIER_CORNER)

# ==================================================================
# Libraries and netlists
# ==================================================================

# Linking needs the cell masters of the LEFs beside the Liberty views
foreach lef $::env(HIER_LEFS) {
  read_lef $lef
}
foreach lib $::env(HIER_LIBS) {
  read_liberty $lib
}

read_verilog $::env(HIER_BLOCK_NETLIST)
read_verilog $::env(HIER_TOP_NETLIST)

# The block's SPEF names nets from its own ports, which read_spef -path
# finds only in a hierarchical link
link_design -hier $::env(HIER_TOP)

set instances $::env(HIER_INSTANCES)
foreach instance $instances {
  if {[llength [get_cells -quiet $instance]] != 1} {
    error "instance $instance not found in $::env(HIER_TOP)"
  }
}
figure instances [llength $instances]

# ==================================================================
# Parasitics
# ==================================================================

read_spef $::env(HIER_TOP_SPEF)
foreach instance $instances {
  read_spef -path $instance $::env(HIER_BLOCK_SPEF)
}
