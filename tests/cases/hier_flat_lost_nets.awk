# ------------------------------------------------------------------
# hier_flat_lost_nets.awk
# A tile SPEF without ten of its inner nets
# ------------------------------------------------------------------

# Ten nets, 80 drivers over the eight instances, stay far below the share
# of unannotated drivers that the check allows, so only their kind can
# fail it. The nets lie past the port nets at the head of the file, since
# a port net stays annotated by the top's part of it.
/^\*D_NET/ { nets++; skip = nets > 20000 && nets <= 20010 }
!skip { print }
