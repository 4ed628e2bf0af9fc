# ------------------------------------------------------------------
# synth.tcl
# Gate synthesis of one block at the slow corner
# ------------------------------------------------------------------

set top    $::env(SYNTH_TOP)
set out    $::env(SYNTH_OUT)
set stages [file join [file dirname $out] stages]

set_thread_count $::env(SYNTH_THREADS)

# ==================================================================
# Libraries
# ==================================================================

# LVT comes first, so it sets the units and is preferred; SLVT follows
foreach lib $::env(SYNTH_LIBS) {
  read_liberty $lib
}

# Flops without a scan twin, latches and scan cells are barred, so the
# layout can swap every flop for its scan version. Instantiated clock gates stay.
set_dont_use $::env(SYNTH_DONT_USE)
set_tie_cells -low {TIELOx1_ASAP7_75t_L L} -high {TIEHIx1_ASAP7_75t_L H} -per_port

# ==================================================================
# Structure
# ==================================================================

# Registers keep the RTL's names and polarity, for equivalence and scan
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Cells are grouped by unit, with logic optimised across the borders
set_keep_hierarchy -all -across

# ==================================================================
# Design
# ==================================================================

read_rtl -top $top {*}$::env(SYNTH_SOURCES)
read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)

synthesize -stages $stages

# ==================================================================
# Results
# ==================================================================

report_results
report_cell_usage
write_netlist -flat -paths $out
write_register_record -flat [file join [file dirname $out] registers.tsv]
