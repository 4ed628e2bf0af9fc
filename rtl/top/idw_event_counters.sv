// ------------------------------------------------------------------
// idw_event_counters.sv
// Tile event sums and 48-bit render counters
// ------------------------------------------------------------------

module idw_event_counters
  import idw_pkg::*;
#(
  parameter int COUNTERS  = 6,
  parameter int COUNTER_W = 48
) (
  input  logic                                 clk,
  input  logic                                 rst_in_n,

  input  logic [TILES-1:0]                     ev_quad,
  input  logic [TILES-1:0]                     ev_drop,
  input  logic [TILES-1:0][2:0]                ev_pixels,
  input  logic [TILES-1:0][2:0]                ev_repeats,
  input  logic [TILES-1:0][2:0]                ev_overflows,
  input  logic                                 stall,

  // QUADS, PIXELS, REPEATS, OVERFLOWS, DROPPED, STALLS
  output logic [COUNTERS-1:0][COUNTER_W-1:0]   counters,
  output logic                                 settled
);

  // Reset copy
  logic rst_q_n;

  always_ff @(posedge clk) begin
    rst_q_n <= rst_in_n;
  end

  localparam int QUAD_SUM_W  = $clog2(TILES + 1);
  localparam int PIXEL_SUM_W = $clog2(TILES * LANES + 1);

  //----------------------------------------------------------------
  // Event registers
  //----------------------------------------------------------------

  // The feeds register each tile's events over the tile, and these registers
  // end the strip-long wires, so the counters lag the tiles by four edges
  logic [TILES-1:0]      quad_q;
  logic [TILES-1:0]      drop_q;
  logic [TILES-1:0][2:0] pixels_q;
  logic [TILES-1:0][2:0] repeats_q;
  logic [TILES-1:0][2:0] overflows_q;
  logic                  stall_q;

  always_ff @(posedge clk) begin
    if (!rst_q_n) begin
      quad_q      <= '0;
      drop_q      <= '0;
      pixels_q    <= '0;
      repeats_q   <= '0;
      overflows_q <= '0;
      stall_q     <= 1'b0;
    end else begin
      quad_q      <= ev_quad;
      drop_q      <= ev_drop;
      pixels_q    <= ev_pixels;
      repeats_q   <= ev_repeats;
      overflows_q <= ev_overflows;
      stall_q     <= stall;
    end
  end

  //----------------------------------------------------------------
  // Sums
  //----------------------------------------------------------------

  logic [QUAD_SUM_W-1:0]  quad_sum;
  logic [QUAD_SUM_W-1:0]  drop_sum;
  logic [PIXEL_SUM_W-1:0] pixels_sum;
  logic [PIXEL_SUM_W-1:0] repeats_sum;
  logic [PIXEL_SUM_W-1:0] overflows_sum;

  always_comb begin
    quad_sum      = '0;
    drop_sum      = '0;
    pixels_sum    = '0;
    repeats_sum   = '0;
    overflows_sum = '0;
    for (int t = 0; t < TILES; t++) begin
      quad_sum      = quad_sum + QUAD_SUM_W'(quad_q[t]);
      drop_sum      = drop_sum + QUAD_SUM_W'(drop_q[t]);
      pixels_sum    = pixels_sum + PIXEL_SUM_W'(pixels_q[t]);
      repeats_sum   = repeats_sum + PIXEL_SUM_W'(repeats_q[t]);
      overflows_sum = overflows_sum + PIXEL_SUM_W'(overflows_q[t]);
    end
  end

  logic [COUNTERS-1:0][PIXEL_SUM_W-1:0] step_q;

  always_ff @(posedge clk) begin
    if (!rst_q_n) begin
      step_q <= '0;
    end else begin
      step_q[0] <= PIXEL_SUM_W'(quad_sum);
      step_q[1] <= pixels_sum;
      step_q[2] <= repeats_sum;
      step_q[3] <= overflows_sum;
      step_q[4] <= PIXEL_SUM_W'(drop_sum);
      step_q[5] <= PIXEL_SUM_W'(stall_q);
    end
  end

  //----------------------------------------------------------------
  // Counters
  //----------------------------------------------------------------

  // Carries between the segments are registered. The value is whole only while
  // no carry is pending, so the snapshot waits for that.
  localparam int SEGMENTS  = 4;
  localparam int SEGMENT_W = COUNTER_W / SEGMENTS;

  logic [COUNTERS-1:0][COUNTER_W-1:0]               count_q;
  logic [COUNTERS-1:0][SEGMENTS-2:0]                carry_q;
  logic [COUNTERS-1:0][SEGMENTS-1:0][SEGMENT_W:0]   segment_sum;

  always_comb begin
    for (int c = 0; c < COUNTERS; c++) begin
      segment_sum[c][0] = {1'b0, count_q[c][SEGMENT_W-1:0]} + (SEGMENT_W + 1)'(step_q[c]);
      for (int g = 1; g < SEGMENTS; g++) begin
        segment_sum[c][g] = {1'b0, count_q[c][g*SEGMENT_W +: SEGMENT_W]} + (SEGMENT_W + 1)'(carry_q[c][g-1]);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_q_n) begin
      count_q <= '0;
      carry_q <= '0;
    end else begin
      for (int c = 0; c < COUNTERS; c++) begin
        for (int g = 0; g < SEGMENTS; g++) begin
          count_q[c][g*SEGMENT_W +: SEGMENT_W] <= segment_sum[c][g][SEGMENT_W-1:0];
        end
        for (int g = 0; g < SEGMENTS - 1; g++) begin
          carry_q[c][g] <= segment_sum[c][g][SEGMENT_W];
        end
      end
    end
  end

  assign settled = ~|carry_q;

  assign counters = count_q;

endmodule
