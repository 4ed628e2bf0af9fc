// ------------------------------------------------------------------
// idw_snapshot_fabric.sv
// Fabric side of the counter snapshot
// ------------------------------------------------------------------

module idw_snapshot_fabric
  import idw_pkg::*;
#(
  parameter int COUNTERS  = 6,
  parameter int COUNTER_W = 48
) (
  input  logic                               clk,
  input  logic                               rst_n,
  input  logic                               scan_en,
  input  logic                               render_in_reset,

  input  logic                               snap_write,
  output logic                               snap_req,
  input  logic                               snap_ack,
  input  logic [COUNTERS-1:0][COUNTER_W-1:0] snapshot,

  output logic [COUNTERS-1:0][COUNTER_W-1:0] values,
  output logic                               busy
);

  //----------------------------------------------------------------
  // Handshake
  //----------------------------------------------------------------

  logic ack_sync;
  logic wanted_q;
  logic req_q;
  logic start;
  logic load;

  idw_sync u_ack_sync (
    .clk   (clk),
    .rst_n (1'b1),
    .d     (snap_ack),
    .q     (ack_sync)
  );

  assign start = rst_n & wanted_q & ~req_q & ~ack_sync;
  assign load  = req_q & ack_sync;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wanted_q <= 1'b0;
    end else if (start) begin
      wanted_q <= snap_write;
    end else begin
      wanted_q <= wanted_q | snap_write;
    end
  end

  always_ff @(posedge clk) begin
    if (~rst_n & render_in_reset) begin
      req_q <= 1'b0;
    end else if (start) begin
      req_q <= 1'b1;
    end else if (ack_sync) begin
      req_q <= 1'b0;
    end
  end

  //----------------------------------------------------------------
  // Read registers
  //----------------------------------------------------------------

  for (genvar c = 0; c < COUNTERS; c++) begin : g_value
    logic                 value_clk;
    logic [COUNTER_W-1:0] value_q;

    idw_clock_gate u_value_gate (
      .clk         (clk),
      .enable      (load | ~rst_n),
      .test_enable (scan_en),
      .clk_gated   (value_clk)
    );

    always_ff @(posedge value_clk) begin
      if (!rst_n) begin
        value_q <= '0;
      end else begin
        value_q <= snapshot[c];
      end
    end

    assign values[c] = value_q;
  end

  assign snap_req = req_q;
  assign busy     = wanted_q | req_q;

endmodule
