# ------------------------------------------------------------------
# biak_idw_func.sdc
# Functional-mode constraints of the Biak-IDW top
# ------------------------------------------------------------------

# Times in ps, loads in fF

# ==================================================================
# Clocks
# ==================================================================

create_clock -name render_clk -period 714  [get_ports render_clk]
create_clock -name fabric_clk -period 1250 [get_ports fabric_clk]

set_clock_uncertainty -setup 21 [all_clocks]
set_clock_uncertainty -hold  8  [all_clocks]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# ==================================================================
# Mode
# ==================================================================

# Scan is off in functional operation, broadside capture included
set_case_analysis 0 [get_ports {scan_en scan_mode}]

# ==================================================================
# Tile constants
# ==================================================================

# Lane k of every tile drives bits 1:0 of its read and write addresses with k, and bits 127:114 of
# its written records with 0. The tile's timing view gives these outputs no arc, so the ports they
# reach are held at their values here rather than left as endpoints that no path reaches.
for {set tile 0} {$tile < 8} {incr tile} {
  for {set lane 0} {$lane < 4} {incr lane} {
    set address [expr {80 * $tile + 20 * $lane}]
    foreach field {sc_rd_addr sc_wr_addr} {
      set_case_analysis [expr {$lane & 1}] [get_ports "$field\[$address\]"]
      set_case_analysis [expr {$lane >> 1}] [get_ports "$field\[[expr {$address + 1}]\]"]
    }
    for {set bit 114} {$bit < 128} {incr bit} {
      set_case_analysis 0 [get_ports "sc_wr_data\[[expr {512 * $tile + 128 * $lane + $bit}]\]"]
    }
  }
}

# ==================================================================
# Drivers and loads
# ==================================================================

set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
set_load 4 [all_outputs]

# Budgets count from the mean arrival of each clock at its registers
source /opt/signoff/sdc.tcl
set render_io [at_mean_arrival render_clk]
set fabric_io [at_mean_arrival fabric_clk]

# ==================================================================
# render_clk: pixel export
# ==================================================================

set px_inputs [get_ports {px_valid px_slot_valid* px_id* px_cov* px_qx* px_qy*}]
set_input_delay  {*}$render_io -max 250 $px_inputs
set_input_delay  {*}$render_io -min 0   $px_inputs
set_output_delay {*}$render_io -max 280 [get_ports px_ready]
set_output_delay {*}$render_io -min 0   [get_ports px_ready]

# ==================================================================
# render_clk: surface cache
# ==================================================================

set sc_inputs  [get_ports {sc_rd_ready* sc_rt_valid* sc_rt_data* sc_wr_ready*}]
set sc_outputs [get_ports {sc_rd_valid* sc_rd_mask* sc_rd_addr* sc_wr_valid* sc_wr_mask* sc_wr_addr* sc_wr_data*}]
set_input_delay  {*}$render_io -max 320 $sc_inputs
set_input_delay  {*}$render_io -min 0   $sc_inputs
set_output_delay {*}$render_io -max 320 $sc_outputs
set_output_delay {*}$render_io -min 0   $sc_outputs

# ==================================================================
# fabric_clk: AHB-Lite
# ==================================================================

set ahb_inputs  [get_ports {ahb_hsel ahb_hwrite ahb_hready ahb_haddr* ahb_htrans* ahb_hsize* ahb_hwdata*}]
set ahb_outputs [get_ports {ahb_hreadyout ahb_hresp ahb_hrdata*}]
set_input_delay  {*}$fabric_io -max 560 $ahb_inputs
set_input_delay  {*}$fabric_io -min 0   $ahb_inputs
set_output_delay {*}$fabric_io -max 560 $ahb_outputs
set_output_delay {*}$fabric_io -min 0   $ahb_outputs

# ==================================================================
# Scan ports
# ==================================================================

# Tile chains and the top's render chains come first, the fabric chains last
set fabric_chains 2
set chains        [llength [get_ports scan_in*]]
set render_scan   {}
set fabric_scan   {}
for {set chain 0} {$chain < $chains} {incr chain} {
  if {$chain < $chains - $fabric_chains} {
    lappend render_scan "scan_in\[$chain\]" "scan_out\[$chain\]"
  } else {
    lappend fabric_scan "scan_in\[$chain\]" "scan_out\[$chain\]"
  }
}

# Enables are held by case analysis above, so their delays only keep the ports constrained
set render_scan_in  [get_ports [concat scan_en scan_mode [lsearch -all -inline $render_scan scan_in*]]]
set render_scan_out [get_ports [lsearch -all -inline $render_scan scan_out*]]
set fabric_scan_in  [get_ports [lsearch -all -inline $fabric_scan scan_in*]]
set fabric_scan_out [get_ports [lsearch -all -inline $fabric_scan scan_out*]]

set_input_delay  {*}$render_io -max [expr {0.35 * 714}]  $render_scan_in
set_input_delay  {*}$render_io -min 0                    $render_scan_in
set_output_delay {*}$render_io -max [expr {0.40 * 714}]  $render_scan_out
set_output_delay {*}$render_io -min 0                    $render_scan_out
set_input_delay  {*}$fabric_io -max [expr {0.35 * 1250}] $fabric_scan_in
set_input_delay  {*}$fabric_io -min 0                    $fabric_scan_in
set_output_delay {*}$fabric_io -max [expr {0.40 * 1250}] $fabric_scan_out
set_output_delay {*}$fabric_io -min 0                    $fabric_scan_out

# ==================================================================
# Resets
# ==================================================================

# Both reset pins are asynchronous and enter two-flop synchronisers (and the scan-mode bypass), so
# they carry no input delay. The delay would count from the tree's mean arrival, which a bound that
# ignores clock latency cannot hold. A single period of each clock bounds the wire instead.
set_max_delay 714 -ignore_clock_latency -from [get_ports render_rst_n]

# The synchroniser resolves a late render_rst_n edge a cycle later, so it has no hold check
set_false_path -hold -from [get_ports render_rst_n]

# Same bound for the fabric reset, at the fabric period
set_max_delay 1250 -ignore_clock_latency -from [get_ports fabric_rst_n]

# Same reason as for render_rst_n
set_false_path -hold -from [get_ports fabric_rst_n]

# ==================================================================
# Clock crossings
# ==================================================================

# The clocks are asynchronous. A crossing enters a two-flop synchroniser or is a held bus read only
# after a synchronised handshake, so one render period bounds it and keeps bus skew inside the qualifier.
set_max_delay 714 -ignore_clock_latency -from [get_clocks render_clk] -to [get_clocks fabric_clk]

# Same bound from the fabric side
set_max_delay 714 -ignore_clock_latency -from [get_clocks fabric_clk] -to [get_clocks render_clk]

# No hold check between asynchronous clocks, the synchronisers absorb any edge order
set_false_path -hold -from [get_clocks render_clk] -to [get_clocks fabric_clk]

# Same for crossings into the render domain
set_false_path -hold -from [get_clocks fabric_clk] -to [get_clocks render_clk]
