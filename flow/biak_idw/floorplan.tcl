# ------------------------------------------------------------------
# floorplan.tcl
# Strip outline, tile row, taps and pins of biak_idw
# ------------------------------------------------------------------

set block_db [ord::get_db_block]
set dbu      [$block_db getDefUnits]

proc to_um {value} {
  upvar #0 dbu dbu
  expr {$value / double($dbu)}
}

# On the manufacturing grid of 1 nm
proc snap_um {value} {
  expr {round($value * 1000.0) / 1000.0}
}

# ==================================================================
# Tiles
# ==================================================================

set tiles {}
foreach inst [$block_db getInsts] {
  if {[[$inst getMaster] getName] eq $tile_master} {
    lappend tiles $inst
  }
}
if {[llength $tiles] != $tile_count} {
  error "floorplan: [llength $tiles] instances of $tile_master, expected $tile_count"
}

# A tile's index is the bit of sc_rd_valid that it drives
proc tile_index {inst} {
  set net [[$inst findITerm sc_rd_valid] getNet]
  foreach bterm [$net getBTerms] {
    if {[regexp {^sc_rd_valid\[(\d+)\]$} [$bterm getName] -> index]} {
      return $index
    }
  }
  error "floorplan: [$inst getName] drives no bit of the port sc_rd_valid"
}

set tile_by_index [dict create]
foreach inst $tiles {
  dict set tile_by_index [tile_index $inst] $inst
}

set tile_lib_cell [[lindex $tiles 0] getMaster]
set tile_width    [to_um [$tile_lib_cell getWidth]]
set tile_height   [to_um [$tile_lib_cell getHeight]]

# ==================================================================
# Outline
# ==================================================================

foreach lib [[ord::get_db] getLibs] {
  set found [$lib findSite $floorplan_site]
  if {$found ne "NULL"} {
    set site $found
  }
}
set site_width [to_um [$site getWidth]]
set row_height [to_um [$site getHeight]]

# Step between tile origins and the channel it leaves
set tile_step [expr {ceil(($tile_width + $tile_channel) / $tile_step_grid) * $tile_step_grid}]
set channel   [expr {$tile_step - $tile_width}]
if {$channel > $tile_channel_max} {
  error "floorplan: channel of [format %.3f $channel] um exceeds $tile_channel_max um"
}

# From the south: the cache band, the gap that the tiles' row halo leaves, the tile row flush
# with the core's west and east edges, and the north band
set tile_rows  [expr {int(ceil($tile_height / $row_height - 1e-6))}]
set band_rows  [expr {int(ceil($band_height / $row_height - 1e-6))}]
set gap_rows   [expr {int(ceil($tile_row_halo / $row_height - 1e-6))}]
set tile_floor [expr {($cache_band_rows + $gap_rows) * $row_height}]
set core_width  [expr {($tile_count - 1) * $tile_step + $tile_width + $tile_step_grid}]
set core_width  [expr {ceil($core_width / $site_width - 1e-6) * $site_width}]
set core_height [expr {$tile_floor + ($tile_rows + $band_rows) * $row_height}]

# Margins are whole multiples of the tile step grid across and of the rows upward
set margin_x  [expr {round($floorplan_margin / $tile_step_grid) * $tile_step_grid}]
set margin_y  [expr {round($floorplan_margin / $row_height) * $row_height}]
set die_width  [snap_um [expr {$core_width + 2 * $margin_x}]]
set die_height [snap_um [expr {$core_height + 2 * $margin_y}]]

initialize_floorplan -site $floorplan_site \
  -die_area  [list 0 0 $die_width $die_height] \
  -core_area [list $margin_x $margin_y [snap_um [expr {$margin_x + $core_width}]] [snap_um [expr {$margin_y + $core_height}]]]
source [file join $::env(PLATFORM_DIR) openRoad make_tracks.tcl]
flow_hook after_tracks
set_routing_layers -signal $route_signal_layers -clock $route_clock_layers

set tile_bottom [expr {$margin_y + $tile_floor}]
set band_bottom [expr {$tile_bottom + $tile_rows * $row_height}]
puts [format "floorplan: die %.3f x %.3f um (%.0f um2, %.2f:1), tile %.3f x %.3f um, step %.3f um, channel %.3f um, north band %.3f um, cache band %d rows" \
  $die_width $die_height [expr {$die_width * $die_height}] [expr {$die_width / $die_height}] $tile_width $tile_height \
  $tile_step $channel [expr {$band_rows * $row_height}] $cache_band_rows]

# ==================================================================
# Tile placement
# ==================================================================

# A shift under one step grid puts the tile's vertical pins on the top's tracks, layer by layer
set pin_offsets [dict create]
foreach mterm [$tile_lib_cell getMTerms] {
  if {[$mterm getSigType] in {POWER GROUND}} {
    continue
  }
  set shape [lindex [[lindex [$mterm getMPins] 0] getGeometry] 0]
  set layer [$shape getTechLayer]
  if {[$layer getDirection] ne "VERTICAL" || [dict exists $pin_offsets [$layer getName]]} {
    continue
  }
  set grid    [$block_db findTrackGrid $layer]
  lassign [$grid getGridPatternX 0] track_origin track_count track_pitch
  dict set pin_offsets [$layer getName] [list [expr {([$shape xMin] + [$shape xMax]) / 2 - $track_origin}] $track_pitch]
}
set step_dbu  [expr {round($tile_step_grid * $dbu)}]
set shift_dbu 0
for {set shift 0} {$shift < $step_dbu} {incr shift} {
  set aligned 1
  dict for {layer offset} $pin_offsets {
    lassign $offset centre pitch
    if {(round($margin_x * $dbu) + $shift + $centre) % $pitch != 0} {
      set aligned 0
    }
  }
  if {$aligned} {
    set shift_dbu $shift
    break
  }
}
if {!$aligned} {
  puts "floorplan: no shift puts the tile pins of [dict keys $pin_offsets] on tracks together"
}

dict for {index inst} $tile_by_index {
  set x [snap_um [expr {$margin_x + $shift_dbu / double($dbu) + $index * $tile_step}]]
  place_macro -macro_name [$inst getName] -location [list $x [snap_um $tile_bottom]] -orientation R0 -exact
  $inst setPlacementStatus FIRM
}

# ==================================================================
# Fences by tile
# ==================================================================

# A FIFO pulls equally towards the trunk and its tile, so a region holds it over its tile. The
# distributor and the counters spread along their long wires unless held. The distributor's crossbar
# needs the band's whole height, so the middle tiles' FIFOs and trunk stages share its region.
proc fence {name x_min y_min x_max y_max} {
  upvar #0 block_db block_db dbu dbu
  set region [odb::dbRegion_create $block_db $name]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region {*}[lmap value [list $x_min $y_min $x_max $y_max] {expr {round($value * $dbu)}}]
  odb::dbGroup_create $region $name
}

set band_top      [expr {$margin_y + $core_height}]
set fifo_top      [expr {$band_bottom + $fifo_fence_height}]

# The centre region spans the tiles whose middle lies within half its width of the die's middle
set centre_west $die_width
set centre_east 0.0
set side_tiles  {}
dict for {index inst} $tile_by_index {
  set west [to_um [[$inst getBBox] xMin]]
  set east [to_um [[$inst getBBox] xMax]]
  if {abs(($west + $east) / 2 - $die_width / 2) < $centre_fence_width / 2} {
    set centre_west [expr {min($centre_west, $west)}]
    set centre_east [expr {max($centre_east, $east)}]
  } else {
    lappend side_tiles $index $west $east
  }
}

# The counters and register slave sit at the east end, clear of the trunk stages' way
set register_east [expr {$margin_x + $core_width}]
set register_west [expr {$register_east - $register_fence_width}]
fence centre    $centre_west   $band_bottom $centre_east   $band_top
fence registers $register_west $fifo_top    $register_east $band_top
foreach {index west east} $side_tiles {
  fence "fifo_$index" $west $band_bottom $east $fifo_top
}

# A trunk stage belongs halfway out, and one whose halfway point lies in the centre region joins it
set centre_trunks {}
dict for {index inst} $tile_by_index {
  set middle [to_um [expr {([[$inst getBBox] xMin] + [[$inst getBBox] xMax]) / 2}]]
  set midway [expr {($die_width / 2 + $middle) / 2}]
  if {$midway > $centre_west && $midway < $centre_east} {
    lappend centre_trunks $index
  }
}

# Members by instance name, the unit's path in the RTL
set patterns [concat [lmap unit $centre_units {list centre "$unit.*"}] [lmap unit $register_units {list registers "$unit.*"}]]
for {set index 0} {$index < $tile_count} {incr index} {
  if {[$block_db findGroup "fifo_$index"] ne "NULL"} {
    lappend patterns [list "fifo_$index" "[format $fifo_unit $index].*"]
  } else {
    lappend patterns [list centre "[format $fifo_unit $index].*"]
  }
  if {$index in $centre_trunks} {
    lappend patterns [list centre "[format $trunk_unit $index].*"]
  }
}
set members 0
foreach inst [$block_db getInsts] {
  set name [string map {\\ {}} [$inst getName]]
  foreach pattern $patterns {
    lassign $pattern group unit
    if {[string match [string map {[ \\[ ] \\]} $unit] $name]} {
      [$block_db findGroup $group] addInst $inst
      incr members
      break
    }
  }
}
puts "floorplan: $members cells fenced"

# ==================================================================
# Taps
# ==================================================================

# Row pieces narrower than the widest channel are dropped, so the channels keep no rows. They
# carry the grid and clock only.
tapcell -tapcell_master $floorplan_tap_cell -endcap_master $floorplan_tap_cell -distance $floorplan_tap_distance \
  -halo_width_x $tile_row_halo -halo_width_y $tile_row_halo -row_min_width $tile_channel_max

# ==================================================================
# Cache pins under their tile
# ==================================================================

# Width of each cache field at the tile
set field_width [dict create]
foreach mterm [$tile_lib_cell getMTerms] {
  if {[regexp {^(sc_\w+)(\[\d+\])?$} [$mterm getName] -> field]} {
    dict incr field_width $field
  }
}

# The port on the tile pin's net, else the port bit that the packing gives
proc cache_port {inst index pin_name} {
  upvar #0 field_width field_width
  set iterm [$inst findITerm $pin_name]
  set net   [$iterm getNet]
  if {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
  }
  regexp {^(sc_\w+)(?:\[(\d+)\])?$} $pin_name -> field bit
  if {$bit eq ""} {
    set bit 0
  }
  return "$field\[[expr {$index * [dict get $field_width $field] + $bit}]\]"
}

dict for {index inst} $tile_by_index {
  set origin_x [to_um [lindex [$inst getOrigin] 0]]
  foreach mterm [$tile_lib_cell getMTerms] {
    set pin_name [$mterm getName]
    if {![string match sc_* $pin_name]} {
      continue
    }
    set shape [lindex [[lindex [$mterm getMPins] 0] getGeometry] 0]
    set layer [[$shape getTechLayer] getName]
    set width [to_um [expr {[$shape xMax] - [$shape xMin]}]]
    set x     [expr {$origin_x + [to_um [expr {([$shape xMin] + [$shape xMax]) / 2}]]}]
    place_pin -pin_name [cache_port $inst $index $pin_name] -layer $layer \
      -location [list [snap_um $x] [expr {$pin_depth / 2}]] -pin_size [list $width $pin_depth]
  }
}

# ==================================================================
# Pixel export and render clock at the north centre
# ==================================================================

# Handshake first, then each slot's quad, with the render clock, reset and scan enable in the middle
set px_order [list px_valid px_ready]
for {set slot 0} {$slot < 8} {incr slot} {
  lappend px_order "px_slot_valid\[$slot\]"
}
foreach {field width} {px_id 24 px_cov 32 px_qx 12 px_qy 12} {
  for {set slot 0} {$slot < 8} {incr slot} {
    for {set bit 0} {$bit < $width} {incr bit} {
      lappend px_order "$field\[[expr {$slot * $width + $bit}]\]"
    }
  }
}
set half     [expr {[llength $px_order] / 2}]
set px_order [concat [lrange $px_order 0 [expr {$half - 1}]] render_clk render_rst_n $centre_ports [lrange $px_order $half end]]

# A pin on the north edge, on the nearest track of the pin layer that keeps the pin spacing to the others
set pin_tracks [$block_db findTrackGrid [[[ord::get_db] getTech] findLayer $pin_layer]]
lassign [$pin_tracks getGridPatternX 0] track_base track_count track_step
set pin_track_gap [expr {round($pin_spacing * $dbu / $track_step)}]
set used_tracks   [dict create]
proc north_pin {port x} {
  upvar #0 track_base base track_step step pin_track_gap gap used_tracks used dbu dbu \
           pin_layer layer pin_depth depth die_height height
  set wanted [expr {round(($x * $dbu - $base) / double($step))}]
  for {set shift 0} {1} {incr shift} {
    set track [expr {$wanted + (($shift % 2) ? ($shift + 1) / 2 : -$shift / 2)}]
    set free 1
    for {set near [expr {$track - $gap + 1}]} {$near < $track + $gap} {incr near} {
      if {[dict exists $used $near]} {
        set free 0
      }
    }
    if {$free} {
      break
    }
  }
  dict set used $track 1
  set x [expr {($base + $track * $step) / double($dbu)}]
  place_pin -pin_name $port -layer $layer -location [list [snap_um $x] [expr {$height - $depth / 2}]] -pin_size [list 0.024 $depth]
}

set first [expr {$die_width / 2 - ([llength $px_order] - 1) * $pin_spacing / 2}]
set position 0
foreach port $px_order {
  north_pin $port [expr {$first + $position * $pin_spacing}]
  incr position
}

# ==================================================================
# Scan pins of the top's own chains
# ==================================================================

# The chains cut each domain's flops into columns of equal count, west to east, and run down the
# west half of a column and back up its east half. A flop is expected anywhere in its fence, or in
# the band if it has none, and each chain's pins go over the quarter points of its column.
proc expected_places {clock} {
  upvar #0 block_db block_db die_width die_width dbu dbu
  set homes [dict create]
  foreach cell [all_registers -clock $clock -edge_triggered] {
    set inst [sta::sta_to_db_inst $cell]
    if {[[$inst getMaster] isBlock]} {
      continue
    }
    set group [$inst getGroup]
    dict lappend homes [expr {$group eq "NULL" ? "" : [$group getName]}] $inst
  }
  set places {}
  dict for {home insts} $homes {
    if {$home eq ""} {
      set west 0.0
      set east $die_width
    } else {
      set box  [lindex [[[$block_db findGroup $home] getRegion] getBoundaries] 0]
      set west [expr {[$box xMin] / double($dbu)}]
      set east [expr {[$box xMax] / double($dbu)}]
    }
    set count [llength $insts]
    for {set index 0} {$index < $count} {incr index} {
      lappend places [expr {$west + ($east - $west) * ($index + 0.5) / $count}]
    }
  }
  return [lsort -real $places]
}

foreach domain $scan_domains {
  lassign $domain clock chains first_bit
  set places [expected_places $clock]
  set count  [llength $places]
  for {set chain 0} {$chain < $chains} {incr chain} {
    set start [expr {($chain * $count) / $chains}]
    set size  [expr {(($chain + 1) * $count) / $chains - $start}]
    set bit   [expr {$first_bit + $chain}]
    north_pin "$scan_in_port\[$bit\]"  [lindex $places [expr {$start + $size / 4}]]
    north_pin "$scan_out_port\[$bit\]" [expr {[lindex $places [expr {$start + (3 * $size) / 4}]] + $pin_spacing}]
  }
}

# ==================================================================
# AHB-Lite, scan, fabric clock and reset on the north edge
# ==================================================================

set ahb_ports {}
foreach bterm [$block_db getBTerms] {
  if {[string match ahb_* [$bterm getName]]} {
    lappend ahb_ports [$bterm getName]
  }
}
set ahb_pins [concat fabric_clk fabric_rst_n [lsort -dictionary $ahb_ports]]
set_io_pin_constraint -pin_names $ahb_pins -group -order
set_io_pin_constraint -pin_names $ahb_pins -region [format "top:%.3f-%.3f" $register_west $register_east]
set_io_pin_constraint -direction input  -region top:*
set_io_pin_constraint -direction output -region top:*
place_pins -ver_layers $pin_layer -hor_layers M4 -min_distance $pin_spacing

# ==================================================================
# Power grid
# ==================================================================

source [file join $block_dir grid.tcl]
