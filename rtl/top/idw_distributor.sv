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

  // Number of set bits, up to three, as a tree of pairs
  function automatic logic [1:0] count_to_three(input logic [7:0] bits);
    logic [3:0][1:0] pair;
    logic [1:0][2:0] quad;
    logic [3:0]      sum;
    for (int i = 0; i < 4; i++) begin
      pair[i] = {1'b0, bits[2*i]} + {1'b0, bits[2*i+1]};
    end
    for (int i = 0; i < 2; i++) begin
      quad[i] = {1'b0, pair[2*i]} + {1'b0, pair[2*i+1]};
    end
    sum = {1'b0, quad[0]} + {1'b0, quad[1]};
    return (sum > 4'd3) ? 2'd3 : sum[1:0];
  endfunction

  //----------------------------------------------------------------
  // Beat register
  //----------------------------------------------------------------

  logic [SLOTS-1:0]             pending_q;
  logic [SLOTS-1:0]             dispatched;
  logic [SLOTS-1:0]             remaining;
  logic [TILES-1:0]             any_q;
  logic [TILES-1:0]             several_q;
  logic [TILES-1:0]             credit_ok;
  logic                         beat_load;
  logic                         beat_clk;
  logic [SLOTS-1:0][SLOT_W-1:0] slots_q;

  // Same as no slot remaining, from flags registered per tile, because the
  // beat gate's enable is due a clock tree before the edge
  assign remaining = pending_q & ~dispatched;
  assign beat_take = &(~any_q | (~several_q & credit_ok));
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

  always_ff @(posedge clk) begin
    if (rst_n) begin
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

  // A tile with credit sends its lowest slot, so the rest is one fewer
  logic [TILES-1:0][SLOTS-1:0] arriving;
  logic [TILES-1:0][1:0]       pending_count;
  logic [TILES-1:0][1:0]       arriving_count;
  logic [TILES-1:0]            left_any;
  logic [TILES-1:0]            left_several;

  for (genvar t = 0; t < TILES; t++) begin : g_pending
    for (genvar s = 0; s < SLOTS; s++) begin : g_slot
      assign arriving[t][s] = beat_slot_valid[s] & (beat_slots[s][QUAD_W +: 3] == 3'(t));
    end

    assign pending_count[t]  = count_to_three(candidate[t]);
    assign arriving_count[t] = count_to_three(arriving[t]);
    assign left_any[t]       = credit_ok[t] ? (pending_count[t] >= 2'd2) : (pending_count[t] != 2'd0);
    assign left_several[t]   = credit_ok[t] ? (pending_count[t] == 2'd3) : (pending_count[t] >= 2'd2);
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      any_q     <= '0;
      several_q <= '0;
    end else begin
      for (int t = 0; t < TILES; t++) begin
        if (beat_take) begin
          any_q[t]     <= beat_valid & (arriving_count[t] != 2'd0);
          several_q[t] <= beat_valid & (arriving_count[t] >= 2'd2);
        end else begin
          any_q[t]     <= left_any[t];
          several_q[t] <= left_several[t];
        end
      end
    end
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
      if (!rst_n) begin
        valid_q <= 1'b0;
      end else begin
        valid_q <= any_q[t] & credit_ok[t];
      end
    end

    idw_clock_gate u_quad_gate (
      .clk         (clk),
      .enable      (any_q[t]),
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

  // Whether a credit is left is registered with the count, off the beat path
  for (genvar t = 0; t < TILES; t++) begin : g_credit
    logic [CREDIT_W-1:0] count_q;
    logic [CREDIT_W-1:0] count_next;
    logic                ok_q;
    logic                spend;

    assign spend = any_q[t] & ok_q;

    always_comb begin
      count_next = count_q;
      if (spend && !credit_return[t]) begin
        count_next = count_q - 1'b1;
      end else if (!spend && credit_return[t]) begin
        count_next = count_q + 1'b1;
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        count_q <= CREDIT_W'(FIFO_DEPTH);
        ok_q    <= 1'b1;
      end else begin
        count_q <= count_next;
        ok_q    <= (count_next != '0);
      end
    end

    assign credit_ok[t] = ok_q;
  end

endmodule
