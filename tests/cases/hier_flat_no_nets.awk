# ------------------------------------------------------------------
# hier_flat_no_nets.awk
# A tile SPEF cut after its first hundred nets
# ------------------------------------------------------------------

# The reader refuses a SPEF without nets, so a few stay and the rest
# of each tile instance is left unannotated
/^\*D_NET/ && ++nets > 100 { exit }
{ print }
