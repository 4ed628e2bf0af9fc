# ------------------------------------------------------------------
# hier_maps_unknown_cell.sed
# A tile VSS map whose first cell is not in the layout
# ------------------------------------------------------------------

2s/^[^,]*,/no_such_cell,/
