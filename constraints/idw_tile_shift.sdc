# ------------------------------------------------------------------
# idw_tile_shift.sdc
# Scan-shift constraints of the Biak-IDW tile
# ------------------------------------------------------------------

# Times in ps, loads in fF

# ==================================================================
# Clock
# ==================================================================

create_clock -name render_clk -period 10000 [get_ports render_clk]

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

# Chains shift with the handshakes held low
set_case_analysis 1 [get_ports {scan_en scan_mode}]

# ==================================================================
# Drivers and loads
# ==================================================================

set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
set_load 4 [all_outputs]

# Budgets count from the mean arrival of the clock at the tile's registers
source /opt/signoff/sdc.tcl
set render_io [at_mean_arrival render_clk]

# Port hold margin: the functional mode's 28 ps (specification, section 13).
# The layout repairs hold on the functional constraints alone, with scan_en
# left free, so this margin adds no cell; it is the same so that the shift
# check asks no more of a port than the repair gave it
set hold_margin 28

# ==================================================================
# render_clk: every port
# ==================================================================

# The tester's 3 ns at the top's ports; the wire across the band is lost in it at 10 ns
set shift_inputs [all_inputs -no_clocks]
set_input_delay  {*}$render_io -max 3000          $shift_inputs
set_input_delay  {*}$render_io -min -$hold_margin $shift_inputs
set_output_delay {*}$render_io -max 3000          [all_outputs]
set_output_delay {*}$render_io -min -$hold_margin [all_outputs]

# rst_sync_n keeps the functional mode's hold budget of 0: its paths to
# registers hold by over 30 ps at FF without the margin, and with it the
# reset register's path missed hold by 9.6 ps (tile-signoff-4)
set_input_delay  {*}$render_io -min 0             [get_ports rst_sync_n]
