# ------------------------------------------------------------------
# idw_tile_func.sdc
# Functional-mode constraints of the Biak-IDW tile
# ------------------------------------------------------------------

# Times in ps, loads in fF

# ==================================================================
# Clock
# ==================================================================

create_clock -name render_clk -period 714 [get_ports render_clk]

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
# Drivers and loads
# ==================================================================

set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
set_load 4 [all_outputs]

# Budgets count from the mean arrival of the clock at the tile's registers
source /opt/signoff/sdc.tcl
set render_io [at_mean_arrival render_clk]

# Port hold margin, so that the tile pads every path across its edge and the top none. In the
# top's timing an input asks 18 ps more than the tile's largest offset from the band at FF, and an
# output 29 ps less than the smallest, and the top keeps the offsets at 6 +/- 4 ps (specification,
# section 13).
set hold_margin 28

# ==================================================================
# render_clk: quad input
# ==================================================================

# The FIFO output register sits in the band just above the tile: about 60 ps clock to output,
# 40 ps of wire and a buffer, and 30 ps of skew leave a wide margin inside 250 ps
set qd_inputs [get_ports {qd_valid qd_id* qd_cov* qd_lx* qd_ly*}]
set_input_delay  {*}$render_io -max 250           $qd_inputs
set_input_delay  {*}$render_io -min -$hold_margin $qd_inputs

# The top pops its FIFO and picks the next entry for the output register (about 250 ps),
# with 40 ps of wire and a setup time after the pin
set_output_delay {*}$render_io -max 320           [get_ports qd_ready]

# ==================================================================
# render_clk: configuration and reset
# ==================================================================

# cfg_pitch changes only while the tile is idle, but it keeps a full-cycle budget: the pitch register
# at the centre of the north band reaches the far tile over about 560 um of buffered wire (about 200 ps)
set_input_delay  {*}$render_io -max 300           [get_ports cfg_pitch*]
set_input_delay  {*}$render_io -min -$hold_margin [get_ports cfg_pitch*]

# rst_sync_n passes one gate and the tile's height to the handshake outputs (350 ps budget), and
# the late and early tree latencies of its budgets differ by about 35 ps, so it must arrive by 200 ps.
# The top meets that with a copy of its reset register in the band over each tile.
# Its hold budget stays 0: its paths to registers hold by over 30 ps at FF without the margin,
# and its one-gate path to the handshake outputs would otherwise carry the margin twice.
set_input_delay  {*}$render_io -max 200           [get_ports rst_sync_n]
set_input_delay  {*}$render_io -min 0             [get_ports rst_sync_n]

# ==================================================================
# render_clk: events
# ==================================================================

# Events leave registers, so the tile needs only about 100 ps; the top keeps 400 ps for the
# wire to its counters at the centre of the band and their first adder
set_output_delay {*}$render_io -max 400           [get_ports ev_*]
set_output_delay {*}$render_io -min -$hold_margin [get_ports ev_*]

# ==================================================================
# render_clk: surface cache
# ==================================================================

# Cache pins reach the top's ports (320 ps each way) through a buffer of the top's in the band
# under the tile, about 25 ps at SS. The top's 5% derates also act on its whole tree, about
# 40 ps more between the band's registers and the tile's than inside the tile alone, and the
# top clocks the tile about 20 ps late to keep hold at the outputs, which inputs gain and
# outputs lose. Inputs therefore keep 60 ps beyond the top's budget and outputs 90 ps.
set sc_inputs  [get_ports {sc_rd_ready sc_rt_valid sc_rt_data* sc_wr_ready}]
set sc_valids  [get_ports {sc_rd_valid sc_wr_valid}]
set sc_outputs [get_ports {sc_rd_mask* sc_rd_addr* sc_wr_mask* sc_wr_addr* sc_wr_data*}]
set_input_delay  {*}$render_io -max 380           $sc_inputs
set_input_delay  {*}$render_io -min -$hold_margin $sc_inputs
set_output_delay {*}$render_io -max 350           $sc_valids
set_output_delay {*}$render_io -max 410           $sc_outputs
set_output_delay {*}$render_io -min -$hold_margin $sc_outputs

# ==================================================================
# render_clk: handshake outputs
# ==================================================================

# The handshakes keep a hold budget of 0. rst_sync_n reaches them through one gate, a path that
# starts and ends at the top, where the spread of the tile clock pins does not apply. A margin at
# both ends would ask 60 ps of hold buffers on it, more than its setup budget leaves at SS.
set_output_delay {*}$render_io -min 0             [get_ports {qd_ready sc_rd_valid sc_wr_valid}]

# ==================================================================
# render_clk: scan ports
# ==================================================================

# Scan pins join the top's ports (35% in, 40% out of the period) across the north band,
# whose wire is given 50 ps. The enables are held by case analysis above.
set scan_inputs [get_ports {scan_en scan_mode scan_in*}]
set_input_delay  {*}$render_io -max 300           $scan_inputs
set_input_delay  {*}$render_io -min -$hold_margin $scan_inputs
set_output_delay {*}$render_io -max 340           [get_ports scan_out*]
set_output_delay {*}$render_io -min -$hold_margin [get_ports scan_out*]
