# ------------------------------------------------------------------
# hier_maps_hot_box.awk
# A tile VDD map with one 10 um box 5 mV low
# ------------------------------------------------------------------

# 5 mV lifts the box well above the tile's own worst, so the box is the
# only hot spot of each instance's VDD map
BEGIN { FS = OFS = "," }
NR > 1 && $4 >= 100 && $4 <= 110 && $5 >= 10 && $5 <= 20 { $6 = sprintf("%.6f", $6 - 0.005) }
{ print }
