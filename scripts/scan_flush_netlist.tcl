# ------------------------------------------------------------------
# scan_flush_netlist.tcl
# Verilog netlist of a placed or routed DEF
# ------------------------------------------------------------------

set def_file  $::env(NETLIST_DEF)
set netlist   $::env(NETLIST_OUT)

# ==================================================================
# Layout
# ==================================================================

# Technology LEF first
foreach lef $::env(NETLIST_LEFS) {
  read_lef $lef
}
read_def $def_file

# ==================================================================
# Netlist
# ==================================================================

# Taps, fillers and decaps have no function, so they are left out
set physical {}
foreach master [[ord::get_db] getLibs] {
  foreach cell [$master getMasters] {
    if {[string match {TAPCELL*} [$cell getName]] ||
        [string match {FILLER*} [$cell getName]] ||
        [string match {DECAP*} [$cell getName]]} {
      lappend physical [$cell getName]
    }
  }
}

write_verilog -remove_cells $physical $netlist
puts "netlist: [llength [[ord::get_db_block] getInsts]] instances read from $def_file"
exit 0
