# ------------------------------------------------------------------
# biak_idw_shift.sdc
# Scan-shift constraints of the Biak-IDW top
# ------------------------------------------------------------------

# Times in ps, loads in fF

# ==================================================================
# Clocks
# ==================================================================

create_clock -name render_clk -period 10000 [get_ports render_clk]
create_clock -name fabric_clk -period 10000 [get_ports fabric_clk]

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

# Chains shift with the reset pins in place of the synchronisers and the handshakes held low
set_case_analysis 1 [get_ports {scan_en scan_mode}]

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
# Ports by clock
# ==================================================================

# Tile chains and the top's render chains come first, the fabric chains last
set fabric_chains 2
set chains        [llength [get_ports scan_in*]]
set render_inputs  {scan_en scan_mode px_valid px_slot_valid* px_id* px_cov* px_qx* px_qy* sc_rd_ready* sc_rt_valid* sc_rt_data* sc_wr_ready*}
set render_outputs {px_ready sc_rd_valid* sc_rd_mask* sc_rd_addr* sc_wr_valid* sc_wr_mask* sc_wr_addr* sc_wr_data*}
set fabric_inputs  {ahb_hsel ahb_hwrite ahb_hready ahb_haddr* ahb_htrans* ahb_hsize* ahb_hwdata*}
set fabric_outputs {ahb_hreadyout ahb_hresp ahb_hrdata*}
for {set chain 0} {$chain < $chains} {incr chain} {
  if {$chain < $chains - $fabric_chains} {
    lappend render_inputs  "scan_in\[$chain\]"
    lappend render_outputs "scan_out\[$chain\]"
  } else {
    lappend fabric_inputs  "scan_in\[$chain\]"
    lappend fabric_outputs "scan_out\[$chain\]"
  }
}

# ==================================================================
# render_clk ports
# ==================================================================

set_input_delay  {*}$render_io -max 3000 [get_ports $render_inputs]
set_input_delay  {*}$render_io -min 0    [get_ports $render_inputs]
set_output_delay {*}$render_io -max 3000 [get_ports $render_outputs]
set_output_delay {*}$render_io -min 0    [get_ports $render_outputs]

# ==================================================================
# fabric_clk ports
# ==================================================================

set_input_delay  {*}$fabric_io -max 3000 [get_ports $fabric_inputs]
set_input_delay  {*}$fabric_io -min 0    [get_ports $fabric_inputs]
set_output_delay {*}$fabric_io -max 3000 [get_ports $fabric_outputs]
set_output_delay {*}$fabric_io -min 0    [get_ports $fabric_outputs]

# ==================================================================
# Resets
# ==================================================================

# Both reset pins are asynchronous, as in func, and carry no input delay. Every flop takes its scan
# input while the chains shift, so the pins reach no data input that is captured, and one shift
# period bounds their wires.
set_max_delay 10000 -ignore_clock_latency -from [get_ports {render_rst_n fabric_rst_n}]

# The tester changes the reset pins only between shifts, so they have no hold check
set_false_path -hold -from [get_ports {render_rst_n fabric_rst_n}]

# ==================================================================
# Clock crossings
# ==================================================================

# The tester clocks are unrelated and no chain crosses a domain. The functional crossings still end in
# synchronisers or held buses, so one shift period bounds them.
set_max_delay 10000 -ignore_clock_latency -from [get_clocks render_clk] -to [get_clocks fabric_clk]

# Same bound from the fabric side
set_max_delay 10000 -ignore_clock_latency -from [get_clocks fabric_clk] -to [get_clocks render_clk]

# No hold check between unrelated clocks, the synchronisers absorb any edge order
set_false_path -hold -from [get_clocks render_clk] -to [get_clocks fabric_clk]

# Same for crossings into the render domain
set_false_path -hold -from [get_clocks fabric_clk] -to [get_clocks render_clk]
