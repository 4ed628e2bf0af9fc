# ------------------------------------------------------------------
# grid.tcl
# Power grid of biak_idw, band to bumps
# ------------------------------------------------------------------

add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ==================================================================
# Band and channels
# ==================================================================

define_pdn_grid -name top -voltage_domains CORE -starts_with POWER -pins {M9}

# Rails
add_pdn_stripe -grid top -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -followpins

# Straps
add_pdn_stripe -grid top -layer M5 -width 0.120 -spacing 0.072 -pitch 2.7  -offset 0.300
add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4  -offset 0.513
set m7_pitch 2.7
add_pdn_stripe -grid top -layer M7 -width 0.544 -spacing 0.806 -pitch $m7_pitch -offset 0.600

# ==================================================================
# Whole die, power only
# ==================================================================

# Both layers carry nothing else, so the straps take most of the area at the wide-metal spacing
add_pdn_stripe -grid top -layer M8 -width $grid_upper_width -spacing $grid_upper_spacing \
  -pitch $grid_upper_pitch -offset $grid_upper_offset -extend_to_boundary
add_pdn_stripe -grid top -layer M9 -width $grid_upper_width -spacing $grid_upper_spacing \
  -pitch $grid_upper_pitch -offset $grid_upper_offset -extend_to_boundary

# ==================================================================
# Vias
# ==================================================================

add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}

# Default arrays above M6 break the cut spacing of V6, V7 and the wide-metal gds check on V8
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid top -layers {M7 M8} -cut_pitch 0.078
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

# ==================================================================
# Tiles
# ==================================================================

# Each tile brings its own grid up to M7 supply pins, which the M8 straps cross
define_pdn_grid -name tiles -voltage_domains CORE -macro -cells $tile_master -halo $tile_row_halo
add_pdn_connect -grid tiles -layers {M7 M8} -cut_pitch 0.078

# The tiles' M7 straps are their supply pins, so the band's M7 straps stop at the tile outline.
# Between the outer tiles and the core's west and east edges lie slivers narrower than one M7 pitch
# (0.432 um on the east), into which the grid builder would squeeze narrow straps whose V6 and V7
# cuts lack the kit's enclosure; the outer tiles' blocks run on to the die's edge instead.
set m7 [[[ord::get_db] getTech] findLayer M7]
set core_box [$block_db getCoreArea]
set die_box  [$block_db getDieArea]
set m7_sliver [expr {round($m7_pitch * $dbu)}]
set m7_blocks {}
foreach inst [$block_db getInsts] {
  if {[[$inst getMaster] getName] eq $tile_master} {
    set box   [$inst getBBox]
    set x_min [$box xMin]
    set x_max [$box xMax]
    if {$x_min - [$core_box xMin] < $m7_sliver} {
      set x_min [$die_box xMin]
    }
    if {[$core_box xMax] - $x_max < $m7_sliver} {
      set x_max [$die_box xMax]
    }
    lappend m7_blocks [odb::dbObstruction_create $block_db $m7 $x_min [$box yMin] $x_max [$box yMax]]
  }
}

pdngen

foreach obstruction $m7_blocks {
  odb::dbObstruction_destroy $obstruction
}

# ==================================================================
# Drop analysis
# ==================================================================

# The kit's layers give M8 and M9 no resistance, so the extraction rules' values are set for the analysis
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
