# ------------------------------------------------------------------
# scan_order.tcl
# Chains stitched again by clock leaf after the tree
# ------------------------------------------------------------------

# A link between flops of one leaf buffer shares its whole clock path, so it
# meets hold without a delay cell. After the tree each domain's flops are cut
# into columns of whole leaves, so only the links between leaves need repair.

set block_db [ord::get_db_block]

# Leaves are linked from the latest clock arrival at the fast corner to the
# earliest, so that each link between leaves launches no earlier than it is
# captured and meets hold on the flop's own clock to output
set_propagated_clock [all_clocks]
estimate_parasitics -placement
proc leaf_arrival {flop} {
  set pin [sta::find_pin "[$flop getName]/CLK"]
  if {$pin eq "NULL" || $pin eq ""} {
    error "scan: no clock pin on [$flop getName]"
  }
  set arrival [get_property $pin arrival_min_rise]
  if {![string is double -strict $arrival]} {
    error "scan: no clock arrival at [$flop getName]"
  }
  return $arrival
}
set chains   [open [file join $results scan_chains.txt]]
set stitched {}
while {[gets $chains line] >= 0} {
  dict set stitched [lindex $line 0] [lrange $line 1 end]
}
close $chains

# A chain starts on the net that feeds its first flop, which is the port's
# own net only where the port has no buffer. All are taken before relinking.
set heads {}
dict for {bit names} $stitched {
  dict set heads $bit [[[$block_db findInst [lindex $names 0]] findITerm SI] getNet]
}

set reordered {}
set crossings 0
foreach domain $scan_domains {
  lassign $domain clock count first_bit

  # Leaves of the domain with their flops and centres
  set leaves {}
  for {set bit $first_bit} {$bit < $first_bit + $count} {incr bit} {
    foreach name [dict get $stitched $bit] {
      set flop [$block_db findInst $name]
      dict lappend leaves [[[$flop findITerm CLK] getNet] getName] $flop
    }
  }
  set ranked {}
  dict for {leaf flops} $leaves {
    set xs [lmap flop $flops {lindex [$flop getLocation] 0}]
    set ys [lmap flop $flops {lindex [$flop getLocation] 1}]
    set x  [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
    set y  [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
    set arrival [leaf_arrival [lindex $flops 0]]
    lappend ranked [list $x $y $flops $arrival]
  }
  set flat {}
  foreach leaf [lsort -integer -index 0 $ranked] {
    foreach flop [lindex $leaf 2] {
      lappend flat [list [lindex $leaf 0] [lindex $leaf 1] $flop [lindex $leaf 3]]
    }
  }

  # Port bits west to east by their scan_in pin
  set bits {}
  for {set bit $first_bit} {$bit < $first_bit + $count} {incr bit} {
    set pin [lindex [[$block_db findBTerm "$scan_in_port\[$bit\]"] getBPins] 0]
    lappend bits [list $bit [[$pin getBBox] xMin]]
  }
  set bits [lmap pair [lsort -integer -index 1 $bits] {lindex $pair 0}]

  # Columns of equal count; down the west leaves and up the east ones
  set total [llength $flat]
  for {set chain 0} {$chain < $count} {incr chain} {
    set column [lrange $flat [expr {($chain * $total) / $count}] [expr {(($chain + 1) * $total) / $count - 1}]]
    set middle [lindex $column [expr {[llength $column] / 2}] 0]
    set west   {}
    set east   {}
    foreach entry $column {
      if {[lindex $entry 0] < $middle} {
        lappend west $entry
      } else {
        lappend east $entry
      }
    }
    set west  [lsort -integer -decreasing -index 1 $west]
    set east  [lsort -integer -increasing -index 1 $east]
    set order [lmap entry [lsort -real -decreasing -index 3 [concat $west $east]] {lindex $entry 2}]

    # A chain may not end on a synchroniser's first stage
    set last [lindex $order end]
    if {[string match $scan_first_stage [$last getName]] && [llength $order] > 1} {
      set order [lreplace $order end-1 end $last [lindex $order end-1]]
    }

    set bit   [lindex $bits $chain]
    set net   [dict get $heads $bit]
    set clock_net ""
    foreach flop $order {
      set input [$flop findITerm SI]
      if {[$input getNet] ne $net} {
        $input disconnect
        $input connect $net
      }
      set leaf [[[$flop findITerm CLK] getNet] getName]
      if {$leaf ne $clock_net} {
        incr crossings
        set clock_net $leaf
      }
      set net [[$flop findITerm QN] getNet]
    }
    # The port's link buffer is kept from repair, so it is freed to be rewired
    set buffer [$block_db findInst "scan_out_buffer_$bit"]
    set link   [$buffer findITerm A]
    $buffer setDoNotTouch 0
    $link disconnect
    $link connect $net
    $buffer setDoNotTouch 1

    lappend reordered [list $bit {*}[lmap flop $order {$flop getName}]]
  }
}

set chains [open [file join $results scan_chains.txt] w]
puts $chains [join $reordered \n]
close $chains
puts "scan: chains stitched again by leaf, $crossings leaf groups in all"
