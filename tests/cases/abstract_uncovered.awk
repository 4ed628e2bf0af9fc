# Bad case for the abstract cover check: the abstract without the
# obstructions that abstract_pins.py adds, after a comment line, over the
# drawn metal that the pins' cut-back leaves open
/drawn metal that the obstructions left open/ { skip = 1; next }
skip && ($1 == "LAYER" || $1 == "RECT") { next }
{ skip = 0; print }
