# ------------------------------------------------------------------
# scan_stitch.tcl
# Balanced scan chains stitched by location
# ------------------------------------------------------------------

set block_db [ord::get_db_block]

# Clock port behind a clock pin, through buffers and clock gates
proc clock_source {net} {
  for {set depth 0} {$depth < 64} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      break
    }
    set inputs {}
    foreach iterm [[$driver getInst] getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        lappend inputs $iterm
      }
    }
    set next [lsearch -inline -glob [lmap iterm $inputs {list [[$iterm getMTerm] getName] $iterm}] {CLK *}]
    if {$next ne ""} {
      set net [[lindex $next 1] getNet]
    } elseif {[llength $inputs] == 1} {
      set net [[lindex $inputs 0] getNet]
    } else {
      break
    }
  }
  return [$net getName]
}

# ==================================================================
# Scan flops by clock domain
# ==================================================================

set domains {}
foreach inst [$block_db getInsts] {
  if {[$inst findITerm SI] eq "NULL" || [$inst findITerm SE] eq "NULL"} {
    continue
  }
  lassign [$inst getLocation] x y
  dict lappend domains [clock_source [[$inst findITerm CLK] getNet]] [list $x $y $inst]
}

# ==================================================================
# Chains
# ==================================================================

set link_cell [[ord::get_db] findMaster $scan_out_buffer]
set summary   [open [file join $reports scan_chains.tsv] w]
set orders    [open [file join $results scan_chains.txt] w]
puts $summary "chain\tclock\tflops\tfirst\tlast"

foreach domain $scan_domains {
  lassign $domain clock chains first_bit
  if {![dict exists $domains $clock]} {
    error "scan: no scan flop is clocked by $clock"
  }
  set flops [lsort -integer -index 0 [dict get $domains $clock]]
  set count [llength $flops]
  if {$count > $chains * $scan_max_length} {
    error "scan: $count flops on $clock do not fit $chains chains of $scan_max_length"
  }

  # Port bits of this domain, west to east by their scan_in pin
  set bits {}
  for {set bit $first_bit} {$bit < $first_bit + $chains} {incr bit} {
    set pin [lindex [[$block_db findBTerm "$scan_in_port\[$bit\]"] getBPins] 0]
    lappend bits [list $bit [[$pin getBBox] xMin]]
  }
  set bits [lmap pair [lsort -integer -index 1 $bits] {lindex $pair 0}]

  # Columns of equal count; each runs down its west half and back up its east half
  for {set chain 0} {$chain < $chains} {incr chain} {
    set start  [expr {($chain * $count) / $chains}]
    set end    [expr {(($chain + 1) * $count) / $chains - 1}]
    set column [lrange $flops $start $end]
    set middle [expr {[llength $column] / 2}]
    set down   [lsort -integer -decreasing -index 1 [lrange $column 0 $middle-1]]
    set up     [lsort -integer -increasing -index 1 [lrange $column $middle end]]
    set order  [lmap flop [concat $down $up] {lindex $flop 2}]

    # A chain may not end on a synchroniser's first stage
    set last [lindex $order end]
    if {[string match $scan_first_stage [$last getName]] && [llength $order] > 1} {
      set order [lreplace $order end-1 end $last [lindex $order end-1]]
    }

    set bit [lindex $bits $chain]
    set net [[$block_db findBTerm "$scan_in_port\[$bit\]"] getNet]
    foreach flop $order {
      [$flop findITerm SI] connect $net
      set output [$flop findITerm QN]
      set net    [$output getNet]
      if {$net eq "NULL"} {
        set net [odb::dbNet_create $block_db "scan_link_[$flop getName]"]
        $output connect $net
      }
    }

    # The RTL ties scan_out low; a buffer from the last flop takes over the port
    set port_net [[$block_db findBTerm "$scan_out_port\[$bit\]"] getNet]
    foreach iterm [$port_net getITerms] {
      set tie [$iterm getInst]
      if {![string match TIE* [[$tie getMaster] getName]]} {
        error "scan: $scan_out_port\[$bit\] is driven by [$tie getName], not a tie cell"
      }
      odb::dbInst_destroy $tie
    }
    set buffer [odb::dbInst_create $block_db $link_cell "scan_out_buffer_$bit"]
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $port_net
    $buffer setLocation {*}[[lindex $order end] getLocation]
    $buffer setPlacementStatus PLACED
    $buffer setDoNotTouch 1

    puts $summary "$bit\t$clock\t[llength $order]\t[[lindex $order 0] getName]\t[[lindex $order end] getName]"
    puts $orders [list $bit {*}[lmap flop $order {$flop getName}]]
  }
}

close $summary
close $orders
global_connect
