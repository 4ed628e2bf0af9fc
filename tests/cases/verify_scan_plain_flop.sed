# ------------------------------------------------------------------
# verify_scan_plain_flop.sed
# One scan flop of a netlist left without scan
# ------------------------------------------------------------------

# The first scan flop becomes a plain flop, which full scan must refuse
0,/^ SDFHx1_ASAP7_75t_L /s// DFFHQNx1_ASAP7_75t_L /
