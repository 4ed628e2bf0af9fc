# ------------------------------------------------------------------
# mutant_26_row5.sed
# Window row 5 held at 0 against write-back slot 5
# ------------------------------------------------------------------

# rtl/tile/idw_tile_return.sv: as mutant 26, but row 5, which slot 5 does
# hold (the sixth quad after a reset), so the mutant is not equivalent
s/((link_match\[k\] & writeback_row\[s\]) != '0)/((link_match[k] \& ~(WINDOW_DEPTH'(k == 0 \&\& s == 5) << 5) \& writeback_row[s]) != '0)/
