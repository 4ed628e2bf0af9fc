# ------------------------------------------------------------------
# verify_equiv_gate_swap.sed
# One gate of a netlist swapped for its complement
# ------------------------------------------------------------------

# The first XOR of the netlist becomes an XNOR, so equivalence must fail
0,/^ XOR2x2_ASAP7_75t_L /s// XNOR2x2_ASAP7_75t_L /
