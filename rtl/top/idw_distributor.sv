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
  input  logic                          rst_in_n,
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

  // Reset copy
  logic rst_q_n;

  always_ff @(posedge clk) begin
    rst_q_n <= rst_in_n;
  end

  localparam int CREDIT_W = $clog2(FIFO_DEPTH + 1);

  //----------------------------------------------------------------
  // Beat register
  //----------------------------------------------------------------

  logic [SLOTS-1:0]             pending_q;
  logic [SLOTS-1:0]             dispatched;
  logic [SLOTS-1:0]             remaining;
  logic [TILES-1:0]             any;
  logic [TILES-1:0]             several;
  logic [TILES-1:0]             credit_ok;
  logic                         beat_load;
  logic                         beat_clk;
  logic [SLOTS-1:0][SLOT_W-1:0] slots_q;

  // Same as no slot remaining, from the per-tile counts of the registered beat,
  // which are shallower than the priority select behind dispatched
  assign remaining = pending_q & ~dispatched;
  assign beat_take = &(~any | (~several & credit_ok));
  assign beat_load = beat_take & beat_valid;

  // Nothing remains when the beat is taken, so the new slots can be ORed in
  always_ff @(posedge clk) begin
    if (!rst_q_n) begin
      pending_q <= '0;
    end else begin
      pending_q <= remaining | (beat_load ? beat_slot_valid : '0);
    end
  end

  always_ff @(posedge clk) begin
    if (rst_q_n) begin
      assert (beat_take == ~|remaining);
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
  // Pending slots per tile
  //----------------------------------------------------------------

  // At least one and at least two candidates, as a tree of pairs
  for (genvar t = 0; t < TILES; t++) begin : g_pending
    logic [SLOTS/2-1:0] pair_any;
    logic [SLOTS/2-1:0] pair_both;
    logic [1:0]         half_any;
    logic [1:0]         half_several;

    for (genvar p = 0; p < SLOTS / 2; p++) begin : g_pair
      assign pair_any[p]  = candidate[t][2*p] | candidate[t][2*p+1];
      assign pair_both[p] = candidate[t][2*p] & candidate[t][2*p+1];
    end

    for (genvar h = 0; h < 2; h++) begin : g_half
      assign half_any[h]     = pair_any[2*h] | pair_any[2*h+1];
      assign half_several[h] = pair_both[2*h] | pair_both[2*h+1] | (pair_any[2*h] & pair_any[2*h+1]);
    end

    assign any[t]     = half_any[0] | half_any[1];
    assign several[t] = half_several[0] | half_several[1] | (half_any[0] & half_any[1]);
  end

  //----------------------------------------------------------------
  // Dispatch registers
  //----------------------------------------------------------------

  for (genvar t = 0; t < TILES; t++) begin : g_dispatch
    logic              quad_clk;
    logic [QUAD_W-1:0] quad;
    logic              valid_q;
    logic [QUAD_W-1:0] quad_q;

    always_comb begin
      quad = '0;
      for (int s = 0; s < SLOTS; s++) begin
        quad = quad | ({QUAD_W{first[t][s]}} & slots_q[s][QUAD_W-1:0]);
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_q_n) begin
        valid_q <= 1'b0;
      end else begin
        valid_q <= any[t] & credit_ok[t];
      end
    end

    idw_clock_gate u_quad_gate (
      .clk         (clk),
      .enable      (any[t]),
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

  // Whether a credit is left is registered with the count. Both outcomes of the
  // spend are formed ahead, because spend comes late from the beat's tile counts.
  for (genvar t = 0; t < TILES; t++) begin : g_credit
    logic [CREDIT_W-1:0] count_q;
    logic [CREDIT_W-1:0] count_spent;
    logic [CREDIT_W-1:0] count_kept;
    logic                ok_q;
    logic                spend;

    assign spend       = any[t] & ok_q;
    assign count_spent = credit_return[t] ? count_q : count_q - 1'b1;
    assign count_kept  = credit_return[t] ? count_q + 1'b1 : count_q;

    always_ff @(posedge clk) begin
      if (!rst_q_n) begin
        count_q <= CREDIT_W'(FIFO_DEPTH);
        ok_q    <= 1'b1;
      end else begin
        count_q <= spend ? count_spent : count_kept;
        ok_q    <= credit_return[t] | (spend ? (count_q != CREDIT_W'(1)) : ok_q);
      end
    end

    assign credit_ok[t] = ok_q;
  end

endmodule
