# ------------------------------------------------------------------
# mutant_26.sed
# Window row 18 held at 0 against write-back slot 5
# ------------------------------------------------------------------

# rtl/tile/idw_tile_return.sv: lane 0's link match loses bit 18 in its
# lookup of write-back slot 5 alone
s/((link_match\[k\] & writeback_row\[s\]) != '0)/((link_match[k] \& ~(WINDOW_DEPTH'(k == 0 \&\& s == 5) << 18) \& writeback_row[s]) != '0)/
