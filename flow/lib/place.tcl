# ------------------------------------------------------------------
# place.tcl
# Global and detailed placement with scan chains
# ------------------------------------------------------------------

source [file join [file dirname [file normalize [info script]]] common.tcl]

load_stage floorplan $place_corners

# ==================================================================
# Scan chains
# ==================================================================

# A quick placement gives the flops' locations for the chain order
global_placement -density $place_density
source [file join $flow_lib scan_stitch.tcl]

# Guide regions of the block are released once they have shaped the first
# placement; the cells keep their places as the start of the next one. A
# guide that the block's floorplan did not make is passed over.
if {[info exists place_guides]} {
  foreach name $place_guides {
    set group  [[ord::get_db_block] findGroup $name]
    if {$group eq "NULL"} {
      continue
    }
    set region [$group getRegion]
    foreach inst [$group getInsts] {
      $group removeInst $inst
    }
    odb::dbGroup_destroy $group
    odb::dbRegion_destroy $region
  }
}

# ==================================================================
# Placement
# ==================================================================

# A buffer at every port, so no port pin meets logic or a second load
if {[info exists place_port_buffer]} {
  buffer_ports -inputs -outputs -buffer_cell $place_port_buffer

  # Inputs under case analysis get no buffer from that command, so theirs
  # is added here, taking over every load. A held net, such as a port
  # wired straight to a macro pin, gets none.
  set block_db [ord::get_db_block]
  set buffer_master [[ord::get_db] findMaster $place_port_buffer]
  foreach port [$block_db getBTerms] {
    set net [$port getNet]
    if {[$port getIoType] ne "INPUT" || $net eq "NULL" || [$net getSigType] ne "SIGNAL" || [$net isDoNotTouch]} {
      continue
    }
    set loads [$net getITerms]
    if {[llength $loads] == 0 || [lsearch -not [lmap iterm $loads {[[$iterm getInst] getMaster] getName}] $place_port_buffer] < 0} {
      continue
    }
    set name   [$port getName]
    set buffer [odb::dbInst_create $block_db $buffer_master "${name}_port_buffer"]
    set inner  [odb::dbNet_create $block_db "${name}_buffered"]
    foreach iterm $loads {
      $iterm disconnect
      $iterm connect $inner
    }
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $inner
  }
  global_connect

  # Nets between a port and its buffer are held, or repair removes the
  # buffer or hangs hold buffers and gates beside it
  foreach port [[ord::get_db_block] getBTerms] {
    set net [$port getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    set masters [lmap iterm [$net getITerms] {[[$iterm getInst] getMaster] getName}]
    if {[llength $masters] == 1 && [string match $place_port_buffer [lindex $masters 0]]} {
      $net setDoNotTouch 1
    }
  }

  # A block may place some port buffers itself
  if {[info exists place_port_script]} {
    source [file join $block_dir $place_port_script]
  }
}

global_placement -timing_driven -incremental -density $place_density
estimate_parasitics -placement
repair_design
detailed_placement
improve_placement

# Setup repair before the tree, so that long wires between ports get
# buffers now and the tree starts from the RTL's own critical paths
estimate_parasitics -placement
repair_timing -setup
detailed_placement
check_placement

estimate_parasitics -placement
save_stage place
