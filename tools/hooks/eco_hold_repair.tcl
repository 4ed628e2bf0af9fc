# ------------------------------------------------------------------
# eco_hold_repair.tcl
# Hold repair of a block's ECO, aimed at the margin and no further
# ------------------------------------------------------------------

# By default laypnr's repair aims the paths that miss past the margin and
# keeps slack in hand at those that meet it: on the top's extracted wires a
# path that lacked 11 ps took 57 ps in three cells, and the top took 4,021
# hold cells where 1,259 served (record hold-budget-1, trials I and L2).
repair_timing -hold -hold_margin $::eco_hold_margin -hold_beyond 0 -hold_missed_only
set ::eco_hold_repaired 1
