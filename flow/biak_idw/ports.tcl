# ------------------------------------------------------------------
# ports.tcl
# Cache port buffers in the band under the tiles
# ------------------------------------------------------------------

# Each cache port's buffer goes into the band straight above its port, and
# so under its tile pin. Buffers are taken west to east, and each goes to
# the band row where it lands nearest its port, after the buffers already
# placed there and clear of the taps. They are then fixed, so that the
# placer keeps port, buffer and pin on one short vertical run.

set block_db [ord::get_db_block]
set core     [$block_db getCoreArea]
set row_height [[[lindex [$block_db getRows] 0] getSite] getHeight]
set band_top   [expr {[$core yMin] + $cache_band_rows * $row_height}]

# ==================================================================
# Band rows and their taps
# ==================================================================

set band_rows {}
foreach row [$block_db getRows] {
  set box [$row getBBox]
  if {[$box yMin] < $band_top} {
    lappend band_rows [list [$box yMin] $row]
  }
}
set band_rows [lmap entry [lsort -integer -index 0 $band_rows] {lindex $entry 1}]
if {[llength $band_rows] != $cache_band_rows} {
  error "ports: [llength $band_rows] rows under the tiles, expected $cache_band_rows"
}

# Per row: its cursor, the occupied spans of its taps, its orientation and origin
set rows {}
foreach row $band_rows {
  set box   [$row getBBox]
  set spans {}
  foreach inst [$block_db getInsts] {
    set cell [$inst getBBox]
    if {[$inst isPlaced] && [$cell yMin] == [$box yMin] && [[$inst getMaster] getType] in {CORE_WELLTAP ENDCAP ENDCAP_PRE}} {
      lappend spans [list [$cell xMin] [$cell xMax]]
    }
  }
  lappend rows [dict create row $row y [$box yMin] x_min [$box xMin] x_max [$box xMax] \
    cursor [$box xMin] spans [lsort -integer -index 0 $spans] orient [$row getOrient] \
    site [[$row getSite] getWidth]]
}

# First legal x at or after x in a row: on a site, after the cursor, clear of taps
proc band_slot {row_dict x width} {
  set site   [dict get $row_dict site]
  set origin [dict get $row_dict x_min]
  set x [expr {max($x, [dict get $row_dict cursor])}]
  set x [expr {$origin + int(ceil(double($x - $origin) / $site)) * $site}]
  foreach span [dict get $row_dict spans] {
    lassign $span west east
    if {$x < $east && $x + $width > $west} {
      set x [expr {$origin + int(ceil(double($east - $origin) / $site)) * $site}]
    }
  }
  if {$x + $width > [dict get $row_dict x_max]} {
    return -1
  }
  return $x
}

# ==================================================================
# Buffers
# ==================================================================

# The buffer on each cache port's net, by the port's x
set buffers {}
foreach bterm [$block_db getBTerms] {
  if {![string match sc_* [$bterm getName]]} {
    continue
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    continue
  }
  set iterms [$net getITerms]
  if {[llength $iterms] != 1 || [[[lindex $iterms 0] getInst] getMaster] ne [[ord::get_db] findMaster $place_port_buffer]} {
    continue
  }
  set box [$bterm getBBox]
  lappend buffers [list [expr {([$box xMin] + [$box xMax]) / 2}] [[lindex $iterms 0] getInst]]
}

set placed 0
set moved  0
foreach entry [lsort -integer -index 0 $buffers] {
  lassign $entry port_x inst
  set width  [[$inst getMaster] getWidth]
  set wanted [expr {$port_x - $width / 2}]
  set best   -1
  for {set index 0} {$index < [llength $rows]} {incr index} {
    set x [band_slot [lindex $rows $index] $wanted $width]
    if {$x >= 0 && ($best < 0 || abs($x - $wanted) < abs($best_x - $wanted))} {
      set best   $index
      set best_x $x
    }
  }
  if {$best < 0} {
    error "ports: no room in the band for [$inst getName]"
  }
  set row_dict [lindex $rows $best]
  $inst setOrient [dict get $row_dict orient]
  $inst setLocation $best_x [dict get $row_dict y]
  $inst setPlacementStatus FIRM
  dict set row_dict cursor [expr {$best_x + $width}]
  lset rows $best $row_dict
  incr placed
  set moved [expr {max($moved, abs($best_x - $wanted))}]
}

puts [format "ports: %d cache port buffers in %d band rows, at most %.3f um from their port's column" \
  $placed [llength $rows] [expr {$moved / double([$block_db getDbUnitsPerMicron])}]]
