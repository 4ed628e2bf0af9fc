# ------------------------------------------------------------------
# handoff_views.tcl
# Timing model of a signed-off block on sign-off's extraction
# ------------------------------------------------------------------

# The flow's own views (flow/lib/views.tcl) read the finish stage's
# extraction, which the top's build takes. Integration gets the model of
# the parasitics that sign-off judged: this session reads the finished
# database, sign-off's SPEF of the same layout and the constraints, and
# writes the model of one corner. The top reads the tile's hand-off views
# (TILE_VIEWS), so both levels stand on sign-off's extraction.

source [file join [file dirname [file normalize [info script]]] .. flow lib common.tcl]

# One corner a session, since with several loaded the fast model gets the
# slow clock-to-output and hides hold at the parent
set corner $::env(FLOW_VIEW_CORNER)
set spef   $::env(HANDOFF_SPEF)
set model  $::env(HANDOFF_LIB)
set work   $::env(HANDOFF_WORK)
file mkdir $work
set ::clock_tree_built 1
load_libraries [list $corner]
read_db [file join $results final.odb]

# The parent drives the ports, so the model must not count a driving cell
# into every arc: the constraints are read without those lines
set source [open $design_sdc]
set text   [read $source]
close $source
regsub -all -line {^set_driving_cell.*$} $text {} text
set model_sdc [file join $work ${design_top}_$corner.sdc]
set target [open $model_sdc w]
puts -nonewline $target $text
close $target

read_sdc $model_sdc
source [file join $::env(PLATFORM_DIR) setRC.tcl]
read_spef $spef
set_propagated_clock [all_clocks]

# Drivers that the SPEF leaves out are listed in the log; the hand-off's
# make rule fails on a log without their count
report_parasitic_annotation -report_unannotated

write_timing_model -library_name ${design_top}_$corner $model.part
file rename -force $model.part $model
puts "handoff model $model from $spef"
