// ------------------------------------------------------------------
// idw_snapshot_render.sv
// Render side of the counter snapshot
// ------------------------------------------------------------------

module idw_snapshot_render
  import idw_pkg::*;
#(
  parameter int COUNTERS  = 6,
  parameter int COUNTER_W = 48
) (
  input  logic                               clk,
  input  logic                               rst_in_n,
  input  logic                               scan_en,

  input  logic                               snap_req,
  output logic                               snap_ack,

  input  logic [COUNTERS-1:0][COUNTER_W-1:0] counters,
  input  logic                               settled,
  output logic [COUNTERS-1:0][COUNTER_W-1:0] snapshot
);

  // Reset copy
  logic rst_q_n;

  always_ff @(posedge clk) begin
    rst_q_n <= rst_in_n;
  end

  logic req_sync;
  logic ack_q;
  logic capture;

  idw_sync u_req_sync (
    .clk   (clk),
    .rst_n (rst_q_n),
    .d     (snap_req),
    .q     (req_sync)
  );

  assign capture = req_sync & ~ack_q & settled;

  // ack rises on the capture edge and falls after the request
  always_ff @(posedge clk) begin
    if (!rst_q_n) begin
      ack_q <= 1'b0;
    end else if (ack_q) begin
      ack_q <= req_sync;
    end else begin
      ack_q <= capture;
    end
  end

  // Snapshot registers keep their value through a render reset
  for (genvar c = 0; c < COUNTERS; c++) begin : g_snapshot
    logic                 snap_clk;
    logic [COUNTER_W-1:0] value_q;

    idw_clock_gate u_snap_gate (
      .clk         (clk),
      .enable      (capture),
      .test_enable (scan_en),
      .clk_gated   (snap_clk)
    );

    always_ff @(posedge snap_clk) begin
      value_q <= counters[c];
    end

    assign snapshot[c] = value_q;
  end

  assign snap_ack = ack_q;

endmodule
