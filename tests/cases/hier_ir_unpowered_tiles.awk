# ------------------------------------------------------------------
# hier_ir_unpowered_tiles.awk
# The top's instance power with every tile at zero
# ------------------------------------------------------------------

# As sign-off writes it when the tile's own run no longer matches its
# layout, so the top's drop would leave the tiles' current out
BEGIN { FS = OFS = "\t" }
NR > 1 && $2 == "idw_tile" { for (field = 3; field <= NF; field++) $field = "0.0" }
{ print }
