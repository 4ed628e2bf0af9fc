# ------------------------------------------------------------------
# picture.tcl
# Placement picture of a routed block
# ------------------------------------------------------------------

foreach lef $::env(FLOW_LEFS) {
  read_lef $lef
}
read_def $::env(FLOW_DEF)

# Cells with the wires of M3 and up; fillers and the lowest layers would hide
# how the units are laid out
save_image -resolution 0.25 \
  -display_option {Instances/Physical/* false} \
  -display_option {Layers/M1 false} \
  -display_option {Layers/M2 false} \
  -display_option {Layers/V1 false} \
  -display_option {Layers/V2 false} \
  $::env(FLOW_IMAGE)
