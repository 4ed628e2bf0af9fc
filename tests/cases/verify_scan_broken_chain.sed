# ------------------------------------------------------------------
# verify_scan_broken_chain.sed
# One scan link of a netlist cut
# ------------------------------------------------------------------

# The first scan flop of the netlist takes a constant as its scan input,
# so its chain stops passing the flush pattern
0,/^    \.SI(.*));$/s//    .SI(1'b0));/
