# ------------------------------------------------------------------
# picture.tcl
# Placement picture of a routed block
# ------------------------------------------------------------------

foreach lef $::env(FLOW_LEFS) {
  read_lef $lef
}
read_def $::env(FLOW_DEF)

# Microns a pixel; a long die takes a coarser one to stay small
set resolution 0.25
if {[info exists ::env(FLOW_IMAGE_RESOLUTION)]} {
  set resolution $::env(FLOW_IMAGE_RESOLUTION)
}

# Cells with the wires of M3 and up; fillers and the lowest layers would hide
# how the units are laid out, and a parent's supply layers would hide all
set hidden {M1 M2 V1 V2}
if {[info exists ::env(FLOW_IMAGE_HIDE)]} {
  lappend hidden {*}$::env(FLOW_IMAGE_HIDE)
}
set options {}
foreach layer $hidden {
  lappend options -display_option [list Layers/$layer false]
}
# A window of the die, x0 y0 x1 y1 in microns, in place of the whole die
if {[info exists ::env(FLOW_IMAGE_AREA)]} {
  lappend options -area $::env(FLOW_IMAGE_AREA)
}
save_image -resolution $resolution -display_option {Instances/Physical/* false} {*}$options $::env(FLOW_IMAGE)
