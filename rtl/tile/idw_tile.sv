// ------------------------------------------------------------------
// idw_tile.sv
// One tile: window, return buffer, merge lanes, write-back
// ------------------------------------------------------------------

module idw_tile
  import idw_pkg::*;
(
  input  logic                           render_clk,
  input  logic                           rst_sync_n,

  // Quads
  input  logic                           qd_valid,
  output logic                           qd_ready,
  input  logic [ID_W-1:0]                qd_id,
  input  logic [QUAD_COV_W-1:0]          qd_cov,
  input  logic [LX_W-1:0]                qd_lx,
  input  logic [LY_W-1:0]                qd_ly,

  // Configuration
  input  logic [PITCH_W-1:0]             cfg_pitch,

  // Events
  output logic                           ev_quad,
  output logic                           ev_drop,
  output logic [2:0]                     ev_pixels,
  output logic [2:0]                     ev_repeats,
  output logic [2:0]                     ev_overflows,
  output logic                           ev_idle,

  // Surface cache
  output logic                           sc_rd_valid,
  input  logic                           sc_rd_ready,
  output logic [LANES-1:0]               sc_rd_mask,
  output logic [LANES*ADDR_W-1:0]        sc_rd_addr,
  input  logic                           sc_rt_valid,
  input  logic [LANES*REC_W-1:0]         sc_rt_data,
  output logic                           sc_wr_valid,
  input  logic                           sc_wr_ready,
  output logic [LANES-1:0]               sc_wr_mask,
  output logic [LANES*ADDR_W-1:0]        sc_wr_addr,
  output logic [LANES*REC_W-1:0]         sc_wr_data,

  // Scan
  input  logic                           scan_en,
  input  logic                           scan_mode,
  input  logic [TILE_CHAINS-1:0]         scan_in,
  output logic [TILE_CHAINS-1:0]         scan_out
);

  localparam int WB_W        = $clog2(WRITEBACK_DEPTH);
  localparam int QUAD_ADDR_W = ADDR_W - 2;

  function automatic logic [2:0] count_lanes(input logic [LANES-1:0] lanes);
    logic [2:0] result;
    result = '0;
    for (int k = 0; k < LANES; k++)
      result = result + 3'(lanes[k]);
    return result;
  endfunction

  // ----------------------------------------------------------------
  // Reset and port gates
  // ----------------------------------------------------------------

  // The logic runs from a registered copy of the reset. Handshakes are
  // gated by both copies, so they close before the logic enters reset
  // and open only once it has left. The cache handshakes seen inside
  // leave out the reset, which keeps it off the long paths: while a
  // port is closed by reset the logic is cleared at the next edge, so
  // a transfer counted inside then has no effect.
  logic reset_n;

  always_ff @(posedge render_clk) begin
    reset_n <= rst_sync_n;
  end

  logic handshake_enable;

  assign handshake_enable = reset_n & ~scan_mode;

  // Chains are stitched in layout
  assign scan_out = '0;

  // ----------------------------------------------------------------
  // Input stage
  // ----------------------------------------------------------------

  logic                  input_ready;
  logic                  quad_accepted;
  logic                  address_take;
  logic                  address_valid;
  logic                  address_dropped;
  logic [QUAD_ADDR_W-1:0] address_quad;
  logic [QUAD_ADDR_W-1:0] address_compare;
  logic [ID_W-1:0]       address_id;
  logic [QUAD_COV_W-1:0] address_cov;
  logic [LANES-1:0]      address_lanes;
  logic                  input_busy;

  assign qd_ready      = rst_sync_n & (input_ready & handshake_enable);
  assign quad_accepted = qd_valid & qd_ready;

  idw_tile_input u_input (
    .clk             (render_clk),
    .reset_n         (reset_n),
    .scan_en         (scan_en),
    .quad_accepted   (quad_accepted),
    .input_ready     (input_ready),
    .qd_id           (qd_id),
    .qd_cov          (qd_cov),
    .qd_lx           (qd_lx),
    .qd_ly           (qd_ly),
    .cfg_pitch       (cfg_pitch),
    .address_take    (address_take),
    .address_valid   (address_valid),
    .address_dropped (address_dropped),
    .address_quad    (address_quad),
    .address_compare (address_compare),
    .address_id      (address_id),
    .address_cov     (address_cov),
    .address_lanes   (address_lanes),
    .busy            (input_busy)
  );

  // ----------------------------------------------------------------
  // Window and read requests
  // ----------------------------------------------------------------

  logic                               slot_available;
  logic                               allocate;
  logic [LANES-1:0]                   allocate_reads;
  logic [LANES-1:0]                   allocate_links;
  logic                               read_valid;
  logic [LANES-1:0]                   read_mask;
  logic [QUAD_ADDR_W-1:0]             read_address;
  logic                               read_accepted;
  logic                               link_valid;
  logic                               link_dropped;
  logic [LANES-1:0]                   link_lanes;
  logic [LANES-1:0]                   link_hits;
  logic [LANES-1:0][WINDOW_DEPTH-1:0] link_match;
  logic                               write_valid;
  logic                               write_accepted;
  logic [WINDOW_DEPTH-1:0]            send_row;
  logic [QUAD_ADDR_W-1:0]             send_address;
  logic [LANES-1:0]                   send_mask;
  logic                               window_empty;

  assign sc_rd_valid    = rst_sync_n & (read_valid & handshake_enable);
  assign read_accepted  = read_valid & sc_rd_ready;
  assign sc_wr_valid    = rst_sync_n & (write_valid & handshake_enable);
  assign write_accepted = write_valid & sc_wr_ready;

  idw_tile_window u_window (
    .clk             (render_clk),
    .reset_n         (reset_n),
    .scan_en         (scan_en),
    .address_valid   (address_valid),
    .address_dropped (address_dropped),
    .address_quad    (address_quad),
    .address_compare (address_compare),
    .address_lanes   (address_lanes),
    .address_take    (address_take),
    .slot_available  (slot_available),
    .allocate        (allocate),
    .allocate_reads  (allocate_reads),
    .allocate_links  (allocate_links),
    .read_accepted   (read_accepted),
    .read_valid      (read_valid),
    .read_mask       (read_mask),
    .read_address    (read_address),
    .link_valid      (link_valid),
    .link_dropped    (link_dropped),
    .link_lanes      (link_lanes),
    .link_hits       (link_hits),
    .link_match      (link_match),
    .write_accepted  (write_accepted),
    .send_row        (send_row),
    .send_address    (send_address),
    .send_mask       (send_mask),
    .window_empty    (window_empty)
  );

  assign sc_rd_mask = read_mask;

  for (genvar k = 0; k < LANES; k++) begin : g_read_address
    assign sc_rd_addr[ADDR_W*k +: ADDR_W] = {read_address, 2'(k)};
  end

  // ----------------------------------------------------------------
  // Return buffer and merge control
  // ----------------------------------------------------------------

  logic                                    writeback_free;
  logic [WRITEBACK_DEPTH-1:0]              writeback_used;
  logic [WRITEBACK_DEPTH-1:0][WINDOW_DEPTH-1:0] writeback_row;
  logic [LANES-1:0][RETURN_DEPTH-1:0]      return_write;
  logic [LANES-1:0][RETURN_DEPTH-1:0]      link_write;
  logic [LANES-1:0][RETURN_DEPTH-1:0]      link_from_writeback;
  logic [LANES-1:0][WRITEBACK_DEPTH-1:0]   writeback_select;
  logic [LANES-1:0][RETURN_DEPTH-1:0]     head_select;
  logic [LANES-1:0][RETURN_DEPTH-1:0]      slot_filled;
  logic [ID_W-1:0]                         head_id;
  logic [QUAD_COV_W-1:0]                   head_cov;
  logic                                    first_load;
  logic                                    second_load;
  logic                                    second_take;
  logic [WINDOW_DEPTH-1:0]                 second_onehot;
  logic [LANES-1:0]                        second_lanes;

  idw_tile_return u_return (
    .clk                 (render_clk),
    .reset_n             (reset_n),
    .scan_en             (scan_en),
    .allocate            (allocate),
    .allocate_reads      (allocate_reads),
    .allocate_links      (allocate_links),
    .allocate_id         (address_id),
    .allocate_cov        (address_cov),
    .slot_available      (slot_available),
    .link_match          (link_match),
    .sc_rt_valid         (sc_rt_valid),
    .writeback_free      (writeback_free),
    .writeback_used      (writeback_used),
    .writeback_row       (writeback_row),
    .return_write        (return_write),
    .link_write          (link_write),
    .link_from_writeback (link_from_writeback),
    .writeback_select    (writeback_select),
    .head_select         (head_select),
    .slot_filled         (slot_filled),
    .head_id             (head_id),
    .head_cov            (head_cov),
    .first_load          (first_load),
    .second_load         (second_load),
    .second_take         (second_take),
    .second_onehot       (second_onehot),
    .second_lanes        (second_lanes)
  );

  // ----------------------------------------------------------------
  // Write-back order
  // ----------------------------------------------------------------

  logic [WB_W-1:0]        writeback_tail;
  logic                   send_load;
  logic [WRITEBACK_DEPTH-1:0] send_select;
  logic [QUAD_ADDR_W-1:0] write_address;

  idw_tile_writeback u_writeback (
    .clk             (render_clk),
    .reset_n         (reset_n),
    .second_take     (second_take),
    .second_onehot   (second_onehot),
    .writeback_free  (writeback_free),
    .writeback_used  (writeback_used),
    .writeback_row   (writeback_row),
    .writeback_tail  (writeback_tail),
    .send_load       (send_load),
    .send_select     (send_select),
    .send_row        (send_row),
    .send_address    (send_address),
    .send_mask       (send_mask),
    .write_accepted  (write_accepted),
    .write_valid     (write_valid),
    .write_mask      (sc_wr_mask),
    .write_address   (write_address)
  );

  for (genvar k = 0; k < LANES; k++) begin : g_write_address
    assign sc_wr_addr[ADDR_W*k +: ADDR_W] = {write_address, 2'(k)};
  end

  // ----------------------------------------------------------------
  // Lanes
  // ----------------------------------------------------------------

  logic [LANES-1:0] lane_overflow;

  for (genvar k = 0; k < LANES; k++) begin : g_lane
    idw_tile_lane u_lane (
      .clk                 (render_clk),
      .scan_en             (scan_en),
      .sc_rt_valid         (sc_rt_valid),
      .sc_rt_data          (sc_rt_data[REC_W*k +: REC_W]),
      .return_write        (return_write[k]),
      .link_write          (link_write[k]),
      .link_from_writeback (link_from_writeback[k]),
      .writeback_select    (writeback_select[k]),
      .head_select         (head_select[k]),
      .slot_filled         (slot_filled[k]),
      .head_id             (head_id),
      .head_cov            (head_cov[COV_W*k +: COV_W]),
      .first_load          (first_load),
      .second_load         (second_load),
      .overflow            (lane_overflow[k]),
      .writeback_write     (second_take),
      .writeback_tail      (writeback_tail),
      .send_load           (send_load),
      .send_select         (send_select),
      .write_data          (sc_wr_data[REC_W*k +: REC_W])
    );
  end

  // ----------------------------------------------------------------
  // Events and idle
  // ----------------------------------------------------------------

  always_ff @(posedge render_clk) begin
    if (!reset_n) begin
      ev_quad      <= 1'b0;
      ev_drop      <= 1'b0;
      ev_pixels    <= '0;
      ev_repeats   <= '0;
      ev_overflows <= '0;
      ev_idle      <= 1'b1;
    end else begin
      ev_quad      <= link_valid;
      ev_drop      <= link_valid & link_dropped;
      ev_pixels    <= link_valid ? count_lanes(link_lanes) : '0;
      ev_repeats   <= link_valid ? count_lanes(link_hits) : '0;
      ev_overflows <= second_take ? count_lanes(lane_overflow & second_lanes) : '0;
      ev_idle      <= ~input_busy & ~link_valid & window_empty;
    end
  end

endmodule
