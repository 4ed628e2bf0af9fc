# ------------------------------------------------------------------
# hier_ir_moved_cell.awk
# A tile layout with one logic cell moved a site east
# ------------------------------------------------------------------

/^COMPONENTS/     { inside = 1 }
/^END COMPONENTS/ { inside = 0 }

inside && !moved && / \+ PLACED \( / && !/SOURCE DIST/ {
  for (field = 1; field < NF; field++) {
    if ($field == "PLACED") {
      x = $(field + 2)
      sub("PLACED \\( " x " ", "PLACED ( " (x + 54) " ")
      moved = 1
      break
    }
  }
}

{ print }
