// ------------------------------------------------------------------
// idw_tile_fifo.sv
// Quad FIFO and feed registers above one tile
// ------------------------------------------------------------------

module idw_tile_fifo
  import idw_pkg::*;
(
  input  logic               clk,
  input  logic               rst_in_n,
  input  logic               scan_en,

  // From the trunk
  input  logic               in_valid,
  input  logic [QUAD_W-1:0]  in_quad,

  // To the tile
  output logic               out_valid,
  output logic [QUAD_W-1:0]  out_quad,
  input  logic               out_ready,

  output logic               credit,

  // Reset of the tile below
  output logic               tile_rst_n,

  // Events of the tile below, towards the counters
  input  logic               ev_quad,
  input  logic               ev_drop,
  input  logic [2:0]         ev_pixels,
  input  logic [2:0]         ev_repeats,
  input  logic [2:0]         ev_overflows,
  output logic               event_quad,
  output logic               event_drop,
  output logic [2:0]         event_pixels,
  output logic [2:0]         event_repeats,
  output logic [2:0]         event_overflows,

  // Idle terms of this tile and the FIFO
  input  logic               ev_idle,
  output logic               idle,

  // Pitch of the tile below
  input  logic [PITCH_W-1:0] pitch,
  input  logic               pitch_load,
  output logic [PITCH_W-1:0] tile_pitch
);

  // Two copies of the reset are kept here, over the tile. The tile wants its copy
  // at the pin within 200 ps, so that copy drives the pin alone.
  logic tile_rst_q_n;
  logic rst_q_n;

  always_ff @(posedge clk) begin
    tile_rst_q_n <= rst_in_n;
    rst_q_n      <= rst_in_n;
  end

  assign tile_rst_n = tile_rst_q_n;

  // The output register is one of the FIFO_DEPTH entries
  localparam int STORE_DEPTH = FIFO_DEPTH - 1;
  localparam int COUNT_W     = $clog2(STORE_DEPTH + 1);

  //----------------------------------------------------------------
  // Control
  //----------------------------------------------------------------

  logic                   out_valid_q;
  logic                   credit_q;
  logic [COUNT_W-1:0]     count_q;
  logic [COUNT_W-1:0]     count_next;
  logic                   store_empty_q;
  logic                   select_input_q;
  logic [STORE_DEPTH-1:0] write_ptr_q;
  logic [STORE_DEPTH-1:0] read_ptr_q;
  logic                   pop;
  logic                   out_free;
  logic                   store_empty;
  logic                   refill;
  logic                   bypass;
  logic                   push;

  assign pop         = out_valid_q & out_ready;
  assign out_free    = ~out_valid_q | pop;
  assign store_empty = store_empty_q;
  assign refill      = out_free & ~store_empty;
  assign bypass      = out_free & store_empty & in_valid;
  assign push        = in_valid & ~bypass;

  always_comb begin
    count_next = count_q;
    if (push && !refill) begin
      count_next = count_q + 1'b1;
    end else if (!push && refill) begin
      count_next = count_q - 1'b1;
    end
  end

  // Empty flag registered beside the count, so push and refill start from a
  // flop, with a twin that drives the wide output select
  always_ff @(posedge clk) begin
    if (!rst_q_n) begin
      out_valid_q    <= 1'b0;
      credit_q       <= 1'b0;
      count_q        <= '0;
      store_empty_q  <= 1'b1;
      select_input_q <= 1'b1;
      write_ptr_q    <= STORE_DEPTH'(1);
      read_ptr_q     <= STORE_DEPTH'(1);
    end else begin
      out_valid_q    <= ~out_free | refill | bypass;
      credit_q       <= pop;
      count_q        <= count_next;
      store_empty_q  <= (count_next == '0);
      select_input_q <= (count_next == '0);
      if (push) begin
        write_ptr_q <= {write_ptr_q[STORE_DEPTH-2:0], write_ptr_q[STORE_DEPTH-1]};
      end
      if (refill) begin
        read_ptr_q <= {read_ptr_q[STORE_DEPTH-2:0], read_ptr_q[STORE_DEPTH-1]};
      end
    end
  end

  // Credits keep a full FIFO from taking another quad
  always_ff @(posedge clk) begin
    if (rst_q_n) begin
      assert (!(push && !refill && (count_q == COUNT_W'(STORE_DEPTH))));
    end
  end

  //----------------------------------------------------------------
  // Storage
  //----------------------------------------------------------------

  logic [STORE_DEPTH-1:0][QUAD_W-1:0] entry;
  logic [QUAD_W-1:0]                  head;

  for (genvar e = 0; e < STORE_DEPTH; e++) begin : g_entry
    logic              entry_clk;
    logic [QUAD_W-1:0] value_q;

    idw_clock_gate u_entry_gate (
      .clk         (clk),
      .enable      (push & write_ptr_q[e]),
      .test_enable (scan_en),
      .clk_gated   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      value_q <= in_quad;
    end

    assign entry[e] = value_q;
  end

  always_comb begin
    head = '0;
    for (int e = 0; e < STORE_DEPTH; e++) begin
      head = head | ({QUAD_W{read_ptr_q[e]}} & entry[e]);
    end
  end

  //----------------------------------------------------------------
  // Output register
  //----------------------------------------------------------------

  logic              out_clk;
  logic [QUAD_W-1:0] out_quad_q;

  // Write-through: an empty FIFO loads the incoming quad straight into the output register
  idw_clock_gate u_out_gate (
    .clk         (clk),
    .enable      (refill | bypass),
    .test_enable (scan_en),
    .clk_gated   (out_clk)
  );

  always_ff @(posedge out_clk) begin
    out_quad_q <= select_input_q ? in_quad : head;
  end

  //----------------------------------------------------------------
  // Tile events
  //----------------------------------------------------------------

  // Registered over the tile, so the strip-long wires to the counters start at a flop
  logic       quad_q;
  logic       drop_q;
  logic [2:0] pixels_q;
  logic [2:0] repeats_q;
  logic [2:0] overflows_q;

  always_ff @(posedge clk) begin
    if (!rst_q_n) begin
      quad_q      <= 1'b0;
      drop_q      <= 1'b0;
      pixels_q    <= '0;
      repeats_q   <= '0;
      overflows_q <= '0;
    end else begin
      quad_q      <= ev_quad;
      drop_q      <= ev_drop;
      pixels_q    <= ev_pixels;
      repeats_q   <= ev_repeats;
      overflows_q <= ev_overflows;
    end
  end

  assign event_quad      = quad_q;
  assign event_drop      = drop_q;
  assign event_pixels    = pixels_q;
  assign event_repeats   = repeats_q;
  assign event_overflows = overflows_q;

  //----------------------------------------------------------------
  // Idle terms
  //----------------------------------------------------------------

  // The idle flag's terms for this tile, as the flag would see them after this
  // edge: the FIFO empty with no quad arriving, no hand-off to the tile on this
  // edge or the one before (ev_idle shows a hand-off two edges late), and the
  // tile's ev_idle. Only this flop then crosses the strip to the flag.
  logic idle_q;

  always_ff @(posedge clk) begin
    if (!rst_q_n) begin
      idle_q <= 1'b0;
    end else begin
      idle_q <= ~out_valid_q & store_empty & ~in_valid & ~credit_q & ev_idle;
    end
  end

  //----------------------------------------------------------------
  // Pitch copy
  //----------------------------------------------------------------

  logic               pitch_clk;
  logic [PITCH_W-1:0] pitch_q;

  idw_clock_gate u_pitch_gate (
    .clk         (clk),
    .enable      (pitch_load | ~rst_q_n),
    .test_enable (scan_en),
    .clk_gated   (pitch_clk)
  );

  always_ff @(posedge pitch_clk) begin
    if (!rst_q_n) begin
      pitch_q <= '0;
    end else begin
      pitch_q <= pitch;
    end
  end

  assign out_valid  = out_valid_q;
  assign out_quad   = out_quad_q;
  assign credit     = credit_q;
  assign idle       = idle_q;
  assign tile_pitch = pitch_q;

endmodule
