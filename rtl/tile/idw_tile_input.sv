// ------------------------------------------------------------------
// idw_tile_input.sv
// Quad skid buffer and record address stages
// ------------------------------------------------------------------

module idw_tile_input
  import idw_pkg::*;
(
  input  logic                  clk,
  input  logic                  reset_n,
  input  logic                  scan_en,

  // Quad port
  input  logic                  quad_accepted,
  output logic                  input_ready,
  input  logic [ID_W-1:0]       qd_id,
  input  logic [QUAD_COV_W-1:0] qd_cov,
  input  logic [LX_W-1:0]       qd_lx,
  input  logic [LY_W-1:0]       qd_ly,
  input  logic [PITCH_W-1:0]    cfg_pitch,

  // Address stage
  input  logic                  address_take,
  output logic                  address_valid,
  output logic                  address_dropped,
  output logic [ADDR_W-3:0]     address_quad,
  output logic [ADDR_W-3:0]     address_compare,
  output logic [ID_W-1:0]       address_id,
  output logic [QUAD_COV_W-1:0] address_cov,
  output logic [LANES-1:0]      address_lanes,

  output logic                  busy
);

  localparam int QUAD_ADDR_W = ADDR_W - 2;
  localparam int SUM_W       = LY_W + PITCH_W;
  localparam int MULTIPLE_W  = PITCH_W + 2;
  localparam int DIGITS      = LY_W / 2;

  // ly is held as base-4 digits decoded to selects of P, 2P and 3P,
  // so the partial products need no decoder after the input register
  typedef struct packed {
    logic [ID_W-1:0]        id;
    logic [QUAD_COV_W-1:0]  cov;
    logic [LX_W-1:0]        lx;
    logic [DIGITS-1:0][2:0] ly_digits;
  } quad_t;

  function automatic logic [2:0] digit_select(input logic [1:0] digit);
    return {digit == 2'd3, digit == 2'd2, digit == 2'd1};
  endfunction

  function automatic logic [MULTIPLE_W-1:0] digit_product(
    input logic [2:0]            select,
    input logic [PITCH_W-1:0]    pitch,
    input logic [MULTIPLE_W-1:0] pitch_times_three
  );
    logic [MULTIPLE_W-1:0] result;
    result = '0;
    if (select[0])
      result = result | MULTIPLE_W'(pitch);
    if (select[1])
      result = result | {1'b0, pitch, 1'b0};
    if (select[2])
      result = result | pitch_times_three;
    return result;
  endfunction

  // ----------------------------------------------------------------
  // Pitch
  // ----------------------------------------------------------------

  // The pitch is static while quads are in flight, so one register
  // stage takes it off the path from the top, and its triple is ready
  // for the base-4 partial products.
  logic [PITCH_W-1:0]    pitch_q;
  logic [MULTIPLE_W-1:0] pitch_times_three;
  logic                  pitch_settled;

  always_ff @(posedge clk) begin
    pitch_q           <= cfg_pitch;
    pitch_times_three <= MULTIPLE_W'(pitch_q) + {1'b0, pitch_q, 1'b0};
  end

  // The triple lags the pitch by a cycle, so the multiply holds for the
  // cycle after a change
  always_ff @(posedge clk) begin
    pitch_settled <= (cfg_pitch == pitch_q);
  end

  // ----------------------------------------------------------------
  // Input register and skid buffer
  // ----------------------------------------------------------------

  quad_t incoming;
  quad_t input_quad;
  quad_t skid_quad;
  logic  input_valid;
  logic  skid_valid;
  logic  input_free;
  logic  input_load;
  logic  skid_load;
  logic  multiply_free;
  logic  input_take;
  logic  input_clk;
  logic  skid_clk;

  assign incoming.id  = qd_id;
  assign incoming.cov = qd_cov;
  assign incoming.lx  = qd_lx;

  always_comb begin
    for (int d = 0; d < DIGITS; d++)
      incoming.ly_digits[d] = digit_select(qd_ly[2*d +: 2]);
  end

  assign input_free  = ~input_valid | input_take;
  assign input_load  = input_free & (skid_valid | quad_accepted);
  assign skid_load   = quad_accepted & ~input_free;
  assign input_ready = ~skid_valid;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      input_valid <= 1'b0;
      skid_valid  <= 1'b0;
    end else begin
      if (input_free)
        input_valid <= skid_valid | quad_accepted;
      skid_valid <= skid_load | (skid_valid & ~input_free);
    end
  end

  idw_clock_gate u_input_gate (
    .clk         (clk),
    .enable      (input_load),
    .test_enable (scan_en),
    .clk_gated   (input_clk)
  );

  always_ff @(posedge input_clk) begin
    if (skid_valid)
      input_quad <= skid_quad;
    else
      input_quad <= incoming;
  end

  idw_clock_gate u_skid_gate (
    .clk         (clk),
    .enable      (skid_load),
    .test_enable (scan_en),
    .clk_gated   (skid_clk)
  );

  always_ff @(posedge skid_clk) begin
    skid_quad <= incoming;
  end

  // ----------------------------------------------------------------
  // Address multiply, first stage
  // ----------------------------------------------------------------

  logic                              multiply_valid;
  logic                              multiply_load;
  logic                              address_free;
  logic                              multiply_clk;
  logic [ID_W-1:0]                   multiply_id;
  logic [QUAD_COV_W-1:0]             multiply_cov;
  logic [LX_W-1:0]                   multiply_lx;
  logic [DIGITS-1:0][MULTIPLE_W-1:0] product;
  logic [DIGITS-1:0][MULTIPLE_W-1:0] next_product;
  logic                              beyond_pitch;

  assign multiply_free = ~multiply_valid | address_free;
  assign input_take    = multiply_free & pitch_settled;
  assign multiply_load = input_valid & input_take;

  // The first stage selects the base-4 partial products, and the second
  // adds them with lx
  always_comb begin
    for (int d = 0; d < DIGITS; d++)
      next_product[d] = digit_product(input_quad.ly_digits[d], pitch_q, pitch_times_three);
  end

  always_ff @(posedge clk) begin
    if (!reset_n)
      multiply_valid <= 1'b0;
    else if (multiply_free)
      multiply_valid <= input_valid & pitch_settled;
  end

  idw_clock_gate u_multiply_gate (
    .clk         (clk),
    .enable      (multiply_load),
    .test_enable (scan_en),
    .clk_gated   (multiply_clk)
  );

  always_ff @(posedge multiply_clk) begin
    multiply_id  <= input_quad.id;
    multiply_cov <= input_quad.cov;
    product      <= next_product;
    multiply_lx  <= input_quad.lx;
    beyond_pitch <= PITCH_W'(input_quad.lx) >= pitch_q;
  end

  // ----------------------------------------------------------------
  // Address multiply, second stage and drop rule
  // ----------------------------------------------------------------

  logic             address_load;
  logic             address_clk;
  logic [SUM_W-1:0] address_sum;
  logic             dropped;

  assign address_free = ~address_valid | address_take;
  assign address_load = multiply_valid & address_free;
  always_comb begin
    address_sum = SUM_W'(multiply_lx);
    for (int d = 0; d < DIGITS; d++)
      address_sum = address_sum + (SUM_W'(product[d]) << (2*d));
  end

  assign dropped = beyond_pitch | (address_sum[SUM_W-1:QUAD_ADDR_W] != '0);

  always_ff @(posedge clk) begin
    if (!reset_n)
      address_valid <= 1'b0;
    else if (address_free)
      address_valid <= multiply_valid;
  end

  idw_clock_gate u_address_gate (
    .clk         (clk),
    .enable      (address_load),
    .test_enable (scan_en),
    .clk_gated   (address_clk)
  );

  // The CAM takes its own copy of the address, so each bit drives only
  // the twenty comparators
  always_ff @(posedge address_clk) begin
    address_id      <= multiply_id;
    address_cov     <= multiply_cov;
    for (int k = 0; k < LANES; k++)
      address_lanes[k] <= ~dropped & (multiply_cov[COV_W*k +: COV_W] != '0);
    address_quad    <= address_sum[QUAD_ADDR_W-1:0];
    address_compare <= address_sum[QUAD_ADDR_W-1:0];
    address_dropped <= dropped;
  end

  assign busy = input_valid | skid_valid | multiply_valid | address_valid;

endmodule
