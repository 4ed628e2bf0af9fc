// ------------------------------------------------------------------
// idw_tile_merge.sv
// Two-stage merge of one pixel into its record
// ------------------------------------------------------------------

module idw_tile_merge
  import idw_pkg::*;
(
  input  logic                clk,
  input  logic                scan_en,
  input  logic                first_load,
  input  logic                second_load,
  input  logic [REC_USED-1:0] record_in,
  input  logic [ID_W-1:0]     id_in,
  input  logic [COV_W-1:0]    cov_in,
  output logic [REC_USED-1:0] record_out,
  output logic                overflow_out
);

  localparam int ENTRY_W = $clog2(ENTRIES);
  localparam int LEFT_W  = $clog2(SAMPLES + 1);

  // Lowest set bit as a one-hot vector
  function automatic logic [ENTRIES-1:0] lowest_onehot(input logic [ENTRIES-1:0] bits);
    logic [ENTRIES-1:0] result;
    for (int e = 0; e < ENTRIES; e++)
      result[e] = bits[e] & ((bits << (ENTRIES - e)) == '0);
    return result;
  endfunction

  function automatic logic [ENTRY_W-1:0] encode_entry(input logic [ENTRIES-1:0] onehot);
    logic [ENTRY_W-1:0] result;
    result = '0;
    for (int e = 0; e < ENTRIES; e++) begin
      if (onehot[e])
        result = result | ENTRY_W'(e);
    end
    return result;
  endfunction

  // ----------------------------------------------------------------
  // Stage 1: equal entry and samples left per entry
  // ----------------------------------------------------------------

  logic [ENTRY_W-1:0]              count_in;
  logic [ENTRIES-1:0]              equal_in;
  logic [ENTRIES-1:0][SAMPLES-1:0] owned_in;
  logic [ENTRIES-1:0][LEFT_W-1:0]  left_in;
  logic [ENTRIES-1:0]              empty_in;

  assign count_in = record_in[COUNT_LSB +: ENTRY_W];

  always_comb begin
    for (int e = 0; e < ENTRIES; e++) begin
      equal_in[e] = (ENTRY_W'(e) <= count_in) & (record_in[ID_W*e +: ID_W] == id_in);
      left_in[e]  = '0;
      for (int s = 0; s < SAMPLES; s++) begin
        owned_in[e][s] = ~cov_in[s] & (record_in[PALETTE_LSB + 2*s +: 2] == ENTRY_W'(e));
        left_in[e]     = left_in[e] + LEFT_W'(owned_in[e][s]);
      end
      empty_in[e] = (ENTRY_W'(e) <= count_in) & (owned_in[e] == '0);
    end
  end

  logic [REC_USED-1:0]            first_record;
  logic [ID_W-1:0]                first_id;
  logic [COV_W-1:0]               first_cov;
  logic [ENTRIES-1:0]             first_equal;
  logic [ENTRIES-1:0]             first_empty;
  logic [ENTRIES-1:0][LEFT_W-1:0] first_left;
  logic                           first_clk;

  idw_clock_gate u_first_gate (
    .clk         (clk),
    .enable      (first_load),
    .test_enable (scan_en),
    .clk_gated   (first_clk)
  );

  always_ff @(posedge first_clk) begin
    first_record <= record_in;
    first_id     <= id_in;
    first_cov    <= cov_in;
    first_equal  <= equal_in;
    first_empty  <= empty_in;
    first_left   <= left_in;
  end

  // ----------------------------------------------------------------
  // Stage 2: entry choice and record update
  // ----------------------------------------------------------------

  logic [ENTRY_W-1:0]  count;
  logic [ENTRIES-1:0]  fewest;
  logic [ENTRIES-1:0]  next_entry;
  logic                any_equal;
  logic                any_empty;
  logic                has_room;
  logic [ENTRIES-1:0]  chosen;
  logic [ENTRY_W-1:0]  chosen_index;
  logic                grow;
  logic                overflow;
  logic [REC_USED-1:0] merged;

  assign count = first_record[COUNT_LSB +: ENTRY_W];

  // Fewest samples left, lowest entry on a tie
  always_comb begin
    for (int e = 0; e < ENTRIES; e++) begin
      fewest[e] = 1'b1;
      for (int j = 0; j < ENTRIES; j++) begin
        if (j < e)
          fewest[e] = fewest[e] & (first_left[e] < first_left[j]);
        else if (j > e)
          fewest[e] = fewest[e] & (first_left[e] <= first_left[j]);
      end
    end
  end

  assign any_equal  = (first_equal != '0);
  assign any_empty  = (first_empty != '0);
  assign has_room   = (count != ENTRY_W'(ENTRIES - 1));
  assign next_entry = ENTRIES'(2) << count;
  assign grow       = ~any_equal & ~any_empty & has_room;
  assign overflow   = ~any_equal & ~any_empty & ~has_room;

  // The entry is chosen one-hot, so the ID write needs no decoder
  always_comb begin
    if (any_equal)
      chosen = lowest_onehot(first_equal);
    else if (any_empty)
      chosen = lowest_onehot(first_empty);
    else if (has_room)
      chosen = next_entry;
    else
      chosen = fewest;
  end

  assign chosen_index = encode_entry(chosen);

  always_comb begin
    merged = first_record;
    for (int e = 0; e < ENTRIES; e++) begin
      if (chosen[e])
        merged[ID_W*e +: ID_W] = first_id;
    end
    for (int s = 0; s < SAMPLES; s++) begin
      if (first_cov[s])
        merged[PALETTE_LSB + 2*s +: 2] = chosen_index;
    end
    if (grow)
      merged[COUNT_LSB +: ENTRY_W] = count + 1'b1;
  end

  logic second_clk;

  idw_clock_gate u_second_gate (
    .clk         (clk),
    .enable      (second_load),
    .test_enable (scan_en),
    .clk_gated   (second_clk)
  );

  always_ff @(posedge second_clk) begin
    record_out   <= merged;
    overflow_out <= overflow;
  end

endmodule
