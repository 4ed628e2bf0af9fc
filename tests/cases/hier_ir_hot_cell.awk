# ------------------------------------------------------------------
# hier_ir_hot_cell.awk
# A tile VDD map with one cell 25 mV low
# ------------------------------------------------------------------

# 25 mV is 3.6% of 0.7 V, so the instance is over 3% whatever the top adds
BEGIN { FS = OFS = "," }
NR == 2 { $6 = sprintf("%.6f", $6 - 0.025) }
{ print }
