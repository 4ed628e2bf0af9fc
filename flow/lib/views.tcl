# ------------------------------------------------------------------
# views.tcl
# Abstract and timing model of a finished block
# ------------------------------------------------------------------

source [file join [file dirname [file normalize [info script]]] common.tcl]

# One corner a session, since with several loaded the fast model gets the
# slow clock-to-output and hides hold at the parent
set corner $::env(FLOW_VIEW_CORNER)
set ::clock_tree_built 1
load_libraries [list $corner]
read_db [file join $results final.odb]

# The parent drives the ports, so the model must not count a driving cell
# into every arc: the constraints are read without those lines
set source [open $design_sdc]
set text   [read $source]
close $source
regsub -all -line {^set_driving_cell.*$} $text {} text
set views    [file join $results views]
file mkdir $views
set view_sdc [file join $views ${design_top}_$corner.sdc]
set target [open $view_sdc w]
puts -nonewline $target $text
close $target

read_sdc $view_sdc
source [file join $::env(PLATFORM_DIR) setRC.tcl]
read_spef [file join $results final.spef]
set_propagated_clock [all_clocks]

write_timing_model -library_name ${design_top}_$corner [file join $views ${design_top}_$corner.lib]
# The abstract's obstructions are cut back from the pins afterwards, by abstract_pins.py
if {$corner eq "slow"} {
  write_abstract_lef [file join $views ${design_top}_abstract.lef]
}
