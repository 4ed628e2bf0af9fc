// ------------------------------------------------------------------
// idw_distributor.sv
// Beat register, tile select and per-tile dispatch credits
// ------------------------------------------------------------------

module idw_distributor
  import idw_pkg::*;
#(
  parameter int SLOT_W = QUAD_W + 3
) (
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic                          scan_en,

  // Beat from the input buffer
  input  logic                          beat_valid,
  input  logic [SLOTS-1:0]              beat_slot_valid,
  input  logic [SLOTS-1:0][SLOT_W-1:0]  beat_slots,
  output logic                          beat_take,

  // Dispatch register, one per tile
  output logic [TILES-1:0]              dispatch_valid,
  output logic [TILES-1:0][QUAD_W-1:0]  dispatch_quad,
  input  logic [TILES-1:0]              credit_return,
  output logic                          busy
);

  localparam int CREDIT_W = $clog2(FIFO_DEPTH + 1);

  //----------------------------------------------------------------
  // Beat register
  //----------------------------------------------------------------

  logic [SLOTS-1:0]             pending_q;
  logic [SLOTS-1:0]             dispatched;
  logic [SLOTS-1:0]             remaining;
  logic                         beat_load;
  logic                         beat_clk;
  logic [SLOTS-1:0][SLOT_W-1:0] slots_q;

  assign remaining = pending_q & ~dispatched;
  assign beat_take = ~|remaining;
  assign beat_load = beat_take & beat_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pending_q <= '0;
    end else if (beat_take) begin
      pending_q <= beat_valid ? beat_slot_valid : '0;
    end else begin
      pending_q <= remaining;
    end
  end

  idw_clock_gate u_beat_gate (
    .clk         (clk),
    .enable      (beat_load),
    .test_enable (scan_en),
    .clk_gated   (beat_clk)
  );

  always_ff @(posedge beat_clk) begin
    slots_q <= beat_slots;
  end

  assign busy = |pending_q;

  //----------------------------------------------------------------
  // Slot select per tile
  //----------------------------------------------------------------

  logic [TILES-1:0][SLOTS-1:0] candidate;
  logic [TILES-1:0][SLOTS-1:0] first;
  logic [TILES-1:0][SLOTS-1:0] grant;
  logic [TILES-1:0]            credit_ok;

  for (genvar t = 0; t < TILES; t++) begin : g_select
    for (genvar s = 0; s < SLOTS; s++) begin : g_slot
      assign candidate[t][s] = pending_q[s] & (slots_q[s][QUAD_W +: 3] == 3'(t));
    end

    // Lowest pending slot keeps the order of one tile's quads
    assign first[t] = candidate[t] & ~(candidate[t] - 1'b1);
    assign grant[t] = credit_ok[t] ? first[t] : '0;
  end

  always_comb begin
    dispatched = '0;
    for (int t = 0; t < TILES; t++) begin
      dispatched = dispatched | grant[t];
    end
  end

  //----------------------------------------------------------------
  // Dispatch registers
  //----------------------------------------------------------------

  for (genvar t = 0; t < TILES; t++) begin : g_dispatch
    logic              load;
    logic              quad_clk;
    logic [QUAD_W-1:0] quad;
    logic              valid_q;
    logic [QUAD_W-1:0] quad_q;

    assign load = |candidate[t];

    always_comb begin
      quad = '0;
      for (int s = 0; s < SLOTS; s++) begin
        quad = quad | ({QUAD_W{first[t][s]}} & slots_q[s][QUAD_W-1:0]);
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        valid_q <= 1'b0;
      end else begin
        valid_q <= |grant[t];
      end
    end

    idw_clock_gate u_quad_gate (
      .clk         (clk),
      .enable      (load),
      .test_enable (scan_en),
      .clk_gated   (quad_clk)
    );

    always_ff @(posedge quad_clk) begin
      quad_q <= quad;
    end

    assign dispatch_valid[t] = valid_q;
    assign dispatch_quad[t]  = quad_q;
  end

  //----------------------------------------------------------------
  // Credits
  //----------------------------------------------------------------

  for (genvar t = 0; t < TILES; t++) begin : g_credit
    logic [CREDIT_W-1:0] count_q;
    logic                spend;

    assign spend        = |grant[t];
    assign credit_ok[t] = (count_q != '0);

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        count_q <= CREDIT_W'(FIFO_DEPTH);
      end else if (spend != credit_return[t]) begin
        count_q <= spend ? count_q - 1'b1 : count_q + 1'b1;
      end
    end
  end

endmodule
