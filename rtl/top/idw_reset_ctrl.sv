// ------------------------------------------------------------------
// idw_reset_ctrl.sv
// Reset synchronisers and render reset hold
// ------------------------------------------------------------------

module idw_reset_ctrl
  import idw_pkg::*;
(
  input  logic render_clk,
  input  logic render_rst_n,
  input  logic fabric_clk,
  input  logic fabric_rst_n,
  input  logic scan_mode,
  output logic render_hold_rst_n,
  output logic port_open,
  output logic port_open_next,
  output logic render_awake,
  output logic fabric_logic_rst_n
);

  localparam int HOLD_W = $clog2(RESET_HOLD);

  //----------------------------------------------------------------
  // Render reset
  //----------------------------------------------------------------

  logic              render_sync_q;
  logic              render_sync_n;
  logic [HOLD_W-1:0] hold_count_q;
  logic              hold_done_q;
  logic              hold_copy_q;
  logic              render_awake_q;
  logic              port_sync_q;

  // The pin is the data input, so assertion and release both take two edges
  idw_sync u_render_rst_sync (
    .clk   (render_clk),
    .rst_n (1'b1),
    .d     (render_rst_n),
    .q     (render_sync_q)
  );

  assign render_sync_n = scan_mode ? render_rst_n : render_sync_q;

  // Hold after release, with a twin of the done flag that takes the long net
  // to the units' copies
  always_ff @(posedge render_clk) begin
    if (!render_sync_n) begin
      hold_count_q <= '0;
      hold_done_q  <= 1'b0;
      hold_copy_q  <= 1'b0;
    end else if (!hold_done_q) begin
      hold_count_q <= hold_count_q + 1'b1;
      hold_done_q  <= (hold_count_q == HOLD_W'(RESET_HOLD - 1));
      hold_copy_q  <= (hold_count_q == HOLD_W'(RESET_HOLD - 1));
    end
  end

  always_ff @(posedge render_clk) begin
    render_awake_q <= render_sync_n;
  end

  // Every render unit and every tile feed registers its own copy of the held
  // reset, so no copy drives a tree across the strip. All copies and the
  // tiles' reset pins are released on the same edge.
  assign render_hold_rst_n = hold_copy_q;
  assign render_awake      = render_awake_q;

  //----------------------------------------------------------------
  // Port gate
  //----------------------------------------------------------------

  // The ready register at the pin takes the gate's next value, which opens on
  // the edge the logic's copies leave reset. The synchroniser output that closes
  // the port at once comes from a second synchroniser that drives only the pin's
  // gate. Should the two part by an edge on a metastable sample, the ready
  // register still closes the port an edge before the copies enter reset.
  idw_sync u_port_rst_sync (
    .clk   (render_clk),
    .rst_n (1'b1),
    .d     (render_rst_n),
    .q     (port_sync_q)
  );

  assign port_open      = port_sync_q;
  assign port_open_next = render_sync_n & hold_done_q;

  //----------------------------------------------------------------
  // Fabric reset
  //----------------------------------------------------------------

  logic fabric_sync_q;
  logic fabric_sync_n;
  logic fabric_copy_q;

  idw_sync u_fabric_rst_sync (
    .clk   (fabric_clk),
    .rst_n (1'b1),
    .d     (fabric_rst_n),
    .q     (fabric_sync_q)
  );

  assign fabric_sync_n = scan_mode ? fabric_rst_n : fabric_sync_q;

  // Copy that drives the fabric logic's reset tree
  always_ff @(posedge fabric_clk) begin
    fabric_copy_q <= fabric_sync_n;
  end

  assign fabric_logic_rst_n = fabric_copy_q;

endmodule
