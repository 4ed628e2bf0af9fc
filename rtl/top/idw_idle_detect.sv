// ------------------------------------------------------------------
// idw_idle_detect.sv
// Render-side empty flag for pitch changes
// ------------------------------------------------------------------

module idw_idle_detect
  import idw_pkg::*;
(
  input  logic             clk,
  input  logic             rst_in_n,

  input  logic             input_busy,
  input  logic             beat_busy,
  input  logic [TILES-1:0] dispatch_valid,
  input  logic [TILES-1:0] trunk_valid,
  input  logic [TILES-1:0] feed_idle,

  output logic             idle,
  output logic             idle_report
);

  // Reset copy
  logic rst_q_n;

  always_ff @(posedge clk) begin
    rst_q_n <= rst_in_n;
  end

  // Each feed registers its FIFO, hand-off and ev_idle terms one edge ahead,
  // so they arrive here as the flag needs them
  logic idle_q;
  logic report_q;

  // STATUS takes the flag an edge later, because a dropped quad's events reach
  // the counters an edge after the flag can rise
  always_ff @(posedge clk) begin
    if (!rst_q_n) begin
      idle_q   <= 1'b0;
      report_q <= 1'b0;
    end else begin
      report_q <= idle_q;
      idle_q <= ~input_busy
              & ~beat_busy
              & ~|dispatch_valid
              & ~|trunk_valid
              & &feed_idle;
    end
  end

  assign idle        = idle_q;
  assign idle_report = report_q;

endmodule
