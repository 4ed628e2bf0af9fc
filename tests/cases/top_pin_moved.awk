# ------------------------------------------------------------------
# top_pin_moved.awk
# The top's placement with one pin moved
# ------------------------------------------------------------------

# Set pin to the port's name, and dx (DBU) or north=1, which takes the pin to the die's north edge
/^DIEAREA/ { top = $8 }

$1 == "-" && $2 == pin { target = 1 }

target && / \+ (FIXED|PLACED) \( / {
  for (field = 1; field < NF; field++) {
    if ($field == "FIXED" || $field == "PLACED") {
      $(field + 2) += dx
      if (north) {
        $(field + 3) = top - 250
      }
      moved = 1
      break
    }
  }
  target = 0
}

{ print }

END {
  if (!moved) {
    print pin " not found" > "/dev/stderr"
    exit 1
  }
}
