// ------------------------------------------------------------------
// idw_trunk_stage.sv
// Trunk pipeline register between the centre and one FIFO
// ------------------------------------------------------------------

module idw_trunk_stage
  import idw_pkg::*;
(
  input  logic              clk,
  input  logic              rst_in_n,
  input  logic              scan_en,

  // Quads outward
  input  logic              in_valid,
  input  logic [QUAD_W-1:0] in_quad,
  output logic              out_valid,
  output logic [QUAD_W-1:0] out_quad,

  // Credits inward
  input  logic              credit_in,
  output logic              credit_out
);

  // Reset copy
  logic rst_q_n;

  always_ff @(posedge clk) begin
    rst_q_n <= rst_in_n;
  end

  logic              valid_q;
  logic              credit_q;
  logic              quad_clk;
  logic [QUAD_W-1:0] quad_q;

  always_ff @(posedge clk) begin
    if (!rst_q_n) begin
      valid_q  <= 1'b0;
      credit_q <= 1'b0;
    end else begin
      valid_q  <= in_valid;
      credit_q <= credit_in;
    end
  end

  idw_clock_gate u_quad_gate (
    .clk         (clk),
    .enable      (in_valid),
    .test_enable (scan_en),
    .clk_gated   (quad_clk)
  );

  always_ff @(posedge quad_clk) begin
    quad_q <= in_quad;
  end

  assign out_valid  = valid_q;
  assign out_quad   = quad_q;
  assign credit_out = credit_q;

endmodule
