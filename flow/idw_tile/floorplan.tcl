# ------------------------------------------------------------------
# floorplan.tcl
# Tile outline, pins, taps and power grid
# ------------------------------------------------------------------

set block_db [ord::get_db_block]
set dbu      [$block_db getDbUnitsPerMicron]

# ==================================================================
# Outline
# ==================================================================

# Core sized from the netlist with every flop counted as its scan twin
set cell_area 0.0
set lane_area 0.0
foreach inst [$block_db getInsts] {
  set master [$inst getMaster]
  set twin   [regsub $scan_twin_pattern [$master getName] $scan_twin_name]
  if {$twin ne [$master getName]} {
    set master [[ord::get_db] findMaster $twin]
  }
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  set cell_area [expr {$cell_area + $area}]
  if {[string match $lane_pattern [$inst getName]]} {
    set lane_area [expr {$lane_area + $area}]
  }
}

set site        [[lindex [[ord::get_db] getLibs] 0] findSite $floorplan_site]
set site_width  [expr {double([$site getWidth]) / $dbu}]
set row_height  [expr {double([$site getHeight]) / $dbu}]
set core_area   [expr {$cell_area / $floorplan_utilization}]
set core_height [expr {sqrt($core_area * $floorplan_aspect)}]
set rows        [expr {2 * round($core_height / $row_height / 2.0)}]
set sites       [expr {round($core_area / ($rows * $row_height) / $site_width)}]

puts [format "floorplan: cells %.1f um2 with scan, core %.2f x %.2f um, %d rows of %d sites" \
  $cell_area [expr {$sites * $site_width}] [expr {$rows * $row_height}] $rows $sites]

initialize_floorplan -site $floorplan_site -rows $rows -sites $sites -core_space $floorplan_margins

source [file join $::env(PLATFORM_DIR) openRoad make_tracks.tcl]
flow_hook after_tracks
set_routing_layers -signal $route_signal_layers -clock $route_clock_layers

# ==================================================================
# Pins
# ==================================================================

set die        [$block_db getDieArea]
set die_left   [expr {double([$die xMin]) / $dbu}]
set die_width  [expr {double([$die dx]) / $dbu}]
set lane_width [expr {$die_width / 4}]

# Each lane's cache pins under its slice, lane 0 at the west
set south {}
for {set lane 0} {$lane < 4} {incr lane} {
  set names {}
  foreach port [get_ports -quiet [list sc_rd_mask\[$lane\] sc_wr_mask\[$lane\]]] {
    lappend names [get_name $port]
  }
  for {set bit [expr {20 * $lane}]} {$bit < 20 * ($lane + 1)} {incr bit} {
    lappend names "sc_rd_addr\[$bit\]" "sc_wr_addr\[$bit\]"
  }
  for {set bit [expr {128 * $lane}]} {$bit < 128 * ($lane + 1)} {incr bit} {
    lappend names "sc_rt_data\[$bit\]" "sc_wr_data\[$bit\]"
  }
  set west [expr {$die_left + $lane * $lane_width}]
  set east [expr {$west + $lane_width}]
  set_io_pin_constraint -pin_names $names -region [format "bottom:%.3f-%.3f" $west $east]
  set south [concat $south $names]
}

# Handshakes of the cache port are shared by the lanes
set handshakes {sc_rd_valid sc_rd_ready sc_rt_valid sc_wr_valid sc_wr_ready}
set_io_pin_constraint -pin_names $handshakes -region bottom:*
set south [concat $south $handshakes]

# Chain i's scan_in and scan_out pins side by side, chain 0 at the west
set chains      [llength [get_ports $scan_in_port*]]
set chain_width [expr {$die_width / $chains}]
set scan_pins   {}
for {set chain 0} {$chain < $chains} {incr chain} {
  set pair [list "$scan_in_port\[$chain\]" "$scan_out_port\[$chain\]"]
  set west [expr {$die_left + $chain * $chain_width}]
  set_io_pin_constraint -pin_names $pair -region [format "top:%.3f-%.3f" $west [expr {$west + $chain_width}]]
  set scan_pins [concat $scan_pins $pair]
}

# Quad, configuration, events, scan enables, clock and reset on the north edge
set north {}
foreach port [get_ports *] {
  if {[get_name $port] ni [concat $south $scan_pins]} {
    lappend north [get_name $port]
  }
}
set_io_pin_constraint -pin_names $north -region top:*

set_pin_length -hor_length $pin_length -ver_length $pin_length
place_pins -hor_layers $pin_layers_horizontal -ver_layers $pin_layers_vertical \
           -exclude left:* -exclude right:*

# ==================================================================
# Lane slices
# ==================================================================

# Each lane's cells start in a region over its cache pins, as high as the
# lanes' share of the cell area, so the window, input stage and shared
# control take the rows above at the same density. The regions only guide
# the first placement and are released after it, because the placer shuts
# a region to all other cells and the tree and repair buffers join no group.
set core        [$block_db getCoreArea]
set lane_share  [expr {$lane_area / $cell_area}]
set lane_top    [expr {[$core yMin] + round($lane_share * [$core dy])}]
set slice_width [expr {[$core dx] / 4.0}]

for {set lane 0} {$lane < 4} {incr lane} {
  set name   "lane_$lane"
  set region [odb::dbRegion_create $block_db $name]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region [expr {round([$core xMin] + $lane * $slice_width)}] [$core yMin] \
                            [expr {round([$core xMin] + ($lane + 1) * $slice_width)}] $lane_top
  odb::dbGroup_create $region $name
}

foreach inst [$block_db getInsts] {
  if {[regexp $lane_index_pattern [$inst getName] -> lane]} {
    [$block_db findGroup "lane_$lane"] addInst $inst
  }
}

puts [format "floorplan: lanes hold %.1f%% of the cell area, slices %.2f um wide and %.2f um high" \
  [expr {100 * $lane_share}] [expr {$slice_width / $dbu}] [expr {($lane_top - [$core yMin]) / double($dbu)}]]

# ==================================================================
# Taps
# ==================================================================

tapcell -distance $floorplan_tap_distance \
        -tapcell_master $floorplan_tap_cell -endcap_master $floorplan_tap_cell

# ==================================================================
# Power grid
# ==================================================================

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -power VDD -ground VSS
define_pdn_grid -name core -pins M7

# Rails on the cells' own layers
add_pdn_stripe -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins

# M6 pairs (VDD centred 0.513 um above the core's south edge, VSS 0.384 um
# above it) span the core with about 0.37 um to its south and north edges:
# at a pitch of 5.4 the last pair stood 3.4 um below the north edge, and the
# input stage under it dropped the most of the tile (specification, section
# 10). 21 pairs close that gap, at a pitch of about 5.28 um.
set grid_m6_pairs  21
set core_height    [expr {double([[$block_db getCoreArea] dy]) / $dbu}]
set grid_m6_pitch  [expr {floor(($core_height - 2 * 0.513 - 0.384) / ($grid_m6_pairs - 1) * 1000) / 1000.0}]
puts [format "floorplan: %d M6 strap pairs at a pitch of %.3f um" $grid_m6_pairs $grid_m6_pitch]

# Mesh over the rows, and M7 straps as the pins that the top joins from M8.
# At pitches of 5.4 on M5 and 10.8 on M7 the virus drop reached 0.85%, mostly
# in the V5 and V6 cuts, so M5 and M7 run at half those pitches. M7 carries
# no signal in the tile.
add_pdn_stripe -layer M5 -width 0.12  -spacing 0.072 -pitch 2.7  -offset 0.300
add_pdn_stripe -layer M6 -width 0.288 -spacing 0.096 -pitch $grid_m6_pitch -offset 0.513
add_pdn_stripe -layer M7 -width 0.544 -spacing 0.544 -pitch 5.4  -offset 2.7

add_pdn_connect -layers {M1 M2}
add_pdn_connect -layers {M2 M5}
add_pdn_connect -layers {M5 M6}

# Default V6 arrays stand 34 nm apart where the rule deck asks for 45
add_pdn_connect -layers {M6 M7} -cut_pitch {0.34 0.08}

pdngen

# ==================================================================
# Strips at the pin edges
# ==================================================================

# The tile's own routing keeps out of a strip along the north and south
# edges, so that it meets each pin only at its inner end. The strip leaves
# each pin and its spacing open on the pin's own layer.
set tech  [[ord::get_db] getTech]
set strip [expr {round($pin_edge_strip * $dbu)}]
set edges [list [$die yMin] [expr {[$die yMin] + $strip}] [expr {[$die yMax] - $strip}] [$die yMax]]
set strip_pieces 0
foreach name $pin_strip_layers {
  set layer [$tech findLayer $name]
  set grow  [expr {[dict exists $pin_strip_clearance $name] ? round([dict get $pin_strip_clearance $name] * $dbu) : [$layer getSpacing]}]
  foreach {bottom top} $edges {
    set holes {}
    foreach bterm [$block_db getBTerms] {
      foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
          if {[$box getTechLayer] eq $layer && [$box yMin] < $top && [$box yMax] > $bottom} {
            lappend holes [list [expr {[$box xMin] - $grow}] [expr {[$box xMax] + $grow}]]
          }
        }
      }
    }
    set x [$die xMin]
    foreach hole [lsort -integer -index 0 $holes] {
      lassign $hole west east
      if {$west > $x} {
        odb::dbObstruction_create $block_db $layer $x $bottom $west $top
        incr strip_pieces
      }
      set x [expr {max($x, $east)}]
    }
    if {$x < [$die xMax]} {
      odb::dbObstruction_create $block_db $layer $x $bottom [$die xMax] $top
      incr strip_pieces
    }
  }
}
puts "floorplan: $strip_pieces obstructions keep the tile's routing out of the pin edges"
