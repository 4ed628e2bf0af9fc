# ------------------------------------------------------------------
# scan_swap.tcl
# Every flop replaced by its scan twin
# ------------------------------------------------------------------

set block_db   [ord::get_db_block]
set enable_net [[$block_db findBTerm $scan_enable] getNet]
set swapped    0

foreach inst [$block_db getInsts] {
  set master [$inst getMaster]
  set twin   [regsub $scan_twin_pattern [$master getName] $scan_twin_name]
  if {$twin eq [$master getName]} {
    continue
  }

  # The twin has two more pins, so the cell is built anew under the same name
  set name  [$inst getName]
  set group [$inst getGroup]
  set links {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} || [$iterm getNet] eq "NULL"} {
      continue
    }
    lappend links [[$iterm getMTerm] getName] [$iterm getNet]
  }
  odb::dbInst_destroy $inst

  set scan_inst [odb::dbInst_create $block_db [[ord::get_db] findMaster $twin] $name]
  foreach {pin net} $links {
    [$scan_inst findITerm $pin] connect $net
  }
  [$scan_inst findITerm SE] connect $enable_net
  if {$group ne "NULL"} {
    $group addInst $scan_inst
  }
  incr swapped
}

global_connect
puts "scan: $swapped flops swapped for their scan twins"
