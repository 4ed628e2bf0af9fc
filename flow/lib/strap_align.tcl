# ------------------------------------------------------------------
# strap_align.tcl
# Clock cells centred under a pair of supply straps
# ------------------------------------------------------------------
#
# A clock buffer or gate draws the most current of any cell. Between two
# straps its rails feed it over up to half the strap pitch of M1 and M2 on
# each side; centred under a VDD and VSS strap pair it is fed by the via
# stacks beside it. align_to_straps moves each named cell, in its own row,
# to the site nearest the centre of the closest pair of straps on the
# layer, where no fixed cell or cell moved before stands, and fixes it
# (FIRM) so that later legalisation moves the other cells around it.

# Centres of the stripes of a supply net on a layer, in database units
proc strap_centres {block net_name layer} {
  set centres {}
  set net [$block findNet $net_name]
  if {$net eq "NULL"} {
    error "strap_align: no net $net_name"
  }
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [$box getTechLayer] ne $layer} {
        continue
      }
      if {[$box dy] <= [$box dx]} {
        continue
      }
      lappend centres [expr {([$box xMin] + [$box xMax]) / 2}]
    }
  }
  return [lsort -integer -unique $centres]
}

# $cells: instances to move, $layer_name: the straps' (vertical) layer.
# Returns the number of cells moved.
proc align_to_straps {cells layer_name} {
  set block [ord::get_db_block]
  set layer [[ord::get_db_tech] findLayer $layer_name]
  set dbu   [$block getDbUnitsPerMicron]

  # Pair each power strap with the nearest ground strap
  set powers  [strap_centres $block VDD $layer]
  set grounds [strap_centres $block VSS $layer]
  if {[llength $powers] == 0 || [llength $grounds] == 0} {
    error "strap_align: no vertical stripes of VDD and VSS on $layer_name"
  }
  set pairs {}
  foreach power $powers {
    set best ""
    foreach ground $grounds {
      if {$best eq "" || abs($ground - $power) < abs($best - $power)} {
        set best $ground
      }
    }
    lappend pairs [expr {($power + $best) / 2}]
  }
  set pairs [lsort -integer $pairs]

  set core       [$block getCoreArea]
  set row        [lindex [$block getRows] 0]
  set site_width [[$row getSite] getWidth]
  set x_origin   [$row getOrigin]
  set x_origin   [lindex $x_origin 0]

  # Cells already fixed in each row (taps, end caps), as x ranges
  set taken [dict create]
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] in {FIRM LOCKED COVER}} {
      set box [$inst getBBox]
      dict lappend taken [$box yMin] [list [$box xMin] [$box xMax]]
    }
  }

  set moved 0
  set kept  0
  set shift 0
  foreach inst $cells {
    set box   [$inst getBBox]
    set width [$box dx]
    set y     [$box yMin]
    set x     [$box xMin]
    set centre [expr {$x + $width / 2}]

    # Pairs by distance from the cell's centre, nearest first
    set order [lsort -integer -index 0 [lmap pair $pairs {list [expr {abs($pair - $centre)}] $pair}]]
    set placed 0
    foreach entry [lrange $order 0 2] {
      set pair   [lindex $entry 1]
      set sites  [expr {round(double($pair - $width / 2 - $x_origin) / $site_width)}]
      set target [expr {$x_origin + $sites * $site_width}]
      if {$target < [$core xMin] || $target + $width > [$core xMax]} {
        continue
      }
      set free 1
      if {[dict exists $taken $y]} {
        foreach range [dict get $taken $y] {
          lassign $range west east
          if {$target < $east && $target + $width > $west} {
            set free 0
            break
          }
        }
      }
      if {$free} {
        $inst setLocation $target $y
        $inst setPlacementStatus FIRM
        dict lappend taken $y [list $target [expr {$target + $width}]]
        set shift [expr {$shift + abs($target - $x)}]
        incr moved
        set placed 1
        break
      }
    }
    if {!$placed} {
      incr kept
    }
  }
  puts [format "strap_align: %d cells centred under %s strap pairs (mean shift %.2f um), %d left where they were" \
    $moved $layer_name [expr {$moved ? double($shift) / $moved / $dbu : 0}] $kept]
  return $moved
}
