# ------------------------------------------------------------------
# extract.tcl
# Extraction of the routed top in OpenROAD, for the top's ECO
# ------------------------------------------------------------------

# The router's own extraction read the top's clock trunks up to 10 ps
# early at a tile pin against sign-off's, which extracts in OpenROAD with
# the same rules and with each via's resistance (record hold-budget-1,
# trial R). The ECO chooses the tile pins' buffers and repairs hold on the
# wires so extracted. Run as: openroad -exit extract.tcl, with
#   EXTRACT_LEFS   technology, cell and macro LEFs
#   EXTRACT_DEF    the routed layout
#   EXTRACT_RC     the platform's RC file, whose via resistances in
#                  kilohms the cut layers take
#   EXTRACT_RULES  the extraction rules
#   EXTRACT_SPEF   the parasitics written

foreach name {EXTRACT_LEFS EXTRACT_DEF EXTRACT_RC EXTRACT_RULES EXTRACT_SPEF} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "extract: $name is not set"
  }
}
foreach lef $::env(EXTRACT_LEFS) {
  read_lef $lef
}
read_def $::env(EXTRACT_DEF)

set source [open $::env(EXTRACT_RC)]
set text [read $source]
close $source
set cuts 0
foreach {line layer kilohms} [regexp -all -inline -line {^\s*set_layer_rc\s+-via\s+(\S+)\s+-resistance\s+(\S+)} $text] {
  set cut [[ord::get_db_tech] findLayer $layer]
  if {$cut eq "NULL" || $cut eq ""} {
    error "extract: no layer $layer in the technology"
  }
  $cut setResistance [expr {$kilohms * 1000.0}]
  incr cuts
}
if {$cuts == 0} {
  error "extract: no via resistance in $::env(EXTRACT_RC)"
}
puts "extract: $cuts cut layers take the RC file's via resistance"

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(EXTRACT_RULES)
write_spef $::env(EXTRACT_SPEF)
