# ------------------------------------------------------------------
# hier_ir_blockage_order.awk
# A tile layout with its blockages listed in reverse
# ------------------------------------------------------------------

# The flow writes one blockage a line, so lines are statements here
/^BLOCKAGES/     { print; inside = 1; next }
/^END BLOCKAGES/ { for (line = count; line >= 1; line--) print kept[line]; inside = 0 }
inside           { kept[++count] = $0; next }

{ print }
