# ------------------------------------------------------------------
# hier_flat_fast_clock.sed
# Functional constraints with a 500 ps render clock
# ------------------------------------------------------------------

# The render paths of the layout need about 700 ps, so setup fails
s/-period 714 /-period 500 /
