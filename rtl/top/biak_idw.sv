// ------------------------------------------------------------------
// biak_idw.sv
// Biak-IDW primitive-ID surface writer, top level
// ------------------------------------------------------------------

module biak_idw
  import idw_pkg::*;
(
  // Clocks and resets
  input  logic                            render_clk,
  input  logic                            render_rst_n,
  input  logic                            fabric_clk,
  input  logic                            fabric_rst_n,

  // Pixel export
  input  logic                            px_valid,
  output logic                            px_ready,
  input  logic [SLOTS-1:0]                px_slot_valid,
  input  logic [SLOTS*ID_W-1:0]           px_id,
  input  logic [SLOTS*QUAD_COV_W-1:0]     px_cov,
  input  logic [SLOTS*POS_W-1:0]          px_qx,
  input  logic [SLOTS*POS_W-1:0]          px_qy,

  // Surface cache
  output logic [TILES-1:0]                sc_rd_valid,
  input  logic [TILES-1:0]                sc_rd_ready,
  output logic [TILES*LANES-1:0]          sc_rd_mask,
  output logic [TILES*LANES*ADDR_W-1:0]   sc_rd_addr,
  input  logic [TILES-1:0]                sc_rt_valid,
  input  logic [TILES*LANES*REC_W-1:0]    sc_rt_data,
  output logic [TILES-1:0]                sc_wr_valid,
  input  logic [TILES-1:0]                sc_wr_ready,
  output logic [TILES*LANES-1:0]          sc_wr_mask,
  output logic [TILES*LANES*ADDR_W-1:0]   sc_wr_addr,
  output logic [TILES*LANES*REC_W-1:0]    sc_wr_data,

  // AHB-Lite
  input  logic                            ahb_hsel,
  input  logic [11:0]                     ahb_haddr,
  input  logic [1:0]                      ahb_htrans,
  input  logic                            ahb_hwrite,
  input  logic [2:0]                      ahb_hsize,
  input  logic [31:0]                     ahb_hwdata,
  input  logic                            ahb_hready,
  output logic                            ahb_hreadyout,
  output logic [31:0]                     ahb_hrdata,
  output logic                            ahb_hresp,

  // Scan
  input  logic                            scan_en,
  input  logic                            scan_mode,
  // The top's own chains on scan_in are joined in layout
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [SCAN_CHAINS-1:0]          scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [SCAN_CHAINS-1:0]          scan_out
);

  localparam int SLOT_W     = QUAD_W + 3;
  localparam int COUNTERS   = 6;
  localparam int COUNTER_W  = 48;
  localparam int TOP_CHAINS = TOP_RENDER_CHAINS + TOP_FABRIC_CHAINS;

  //----------------------------------------------------------------
  // Resets
  //----------------------------------------------------------------

  logic render_hold_rst_n;
  logic port_open;
  logic port_open_next;
  logic render_awake;
  logic fabric_rst_q_n;

  idw_reset_ctrl u_reset_ctrl (
    .render_clk         (render_clk),
    .render_rst_n       (render_rst_n),
    .fabric_clk         (fabric_clk),
    .fabric_rst_n       (fabric_rst_n),
    .scan_mode          (scan_mode),
    .render_hold_rst_n  (render_hold_rst_n),
    .port_open          (port_open),
    .port_open_next     (port_open_next),
    .render_awake       (render_awake),
    .fabric_logic_rst_n (fabric_rst_q_n)
  );

  //----------------------------------------------------------------
  // Input buffer and distributor
  //----------------------------------------------------------------

  logic                         enable_next;
  logic                         beat_valid;
  logic [SLOTS-1:0]             beat_slot_valid;
  logic [SLOTS-1:0][SLOT_W-1:0] beat_slots;
  logic                         beat_take;
  logic                         input_busy;
  logic                         beat_busy;
  logic [TILES-1:0]             dispatch_valid;
  logic [TILES-1:0][QUAD_W-1:0] dispatch_quad;
  logic [TILES-1:0]             credit_return;
  logic                         stall;

  idw_input_buffer u_input_buffer (
    .clk             (render_clk),
    .rst_in_n        (render_hold_rst_n),
    .scan_en         (scan_en),
    .scan_mode       (scan_mode),
    .port_open       (port_open),
    .port_open_next  (port_open_next),
    .enable_next     (enable_next),
    .px_valid        (px_valid),
    .px_ready        (px_ready),
    .px_slot_valid   (px_slot_valid),
    .px_id           (px_id),
    .px_cov          (px_cov),
    .px_qx           (px_qx),
    .px_qy           (px_qy),
    .beat_valid      (beat_valid),
    .beat_slot_valid (beat_slot_valid),
    .beat_slots      (beat_slots),
    .beat_take       (beat_take),
    .busy            (input_busy),
    .stall           (stall)
  );

  idw_distributor u_distributor (
    .clk             (render_clk),
    .rst_in_n        (render_hold_rst_n),
    .scan_en         (scan_en),
    .beat_valid      (beat_valid),
    .beat_slot_valid (beat_slot_valid),
    .beat_slots      (beat_slots),
    .beat_take       (beat_take),
    .dispatch_valid  (dispatch_valid),
    .dispatch_quad   (dispatch_quad),
    .credit_return   (credit_return),
    .busy            (beat_busy)
  );

  //----------------------------------------------------------------
  // Trunk and tile FIFOs
  //----------------------------------------------------------------

  logic [TILES-1:0]              trunk_valid;
  logic [TILES-1:0][QUAD_W-1:0]  trunk_quad;
  logic [TILES-1:0]              fifo_credit;
  logic [TILES-1:0]              feed_idle;
  logic [TILES-1:0]              qd_valid;
  logic [TILES-1:0]              qd_ready;
  logic [TILES-1:0][QUAD_W-1:0]  qd_quad;
  logic [TILES-1:0]              tile_rst_q_n;
  logic [TILES-1:0][PITCH_W-1:0] tile_pitch;
  logic [PITCH_W-1:0]            pitch;
  logic                          pitch_load;

  // Tile events, raw and registered in the feed
  logic [TILES-1:0]              tile_ev_quad;
  logic [TILES-1:0]              tile_ev_drop;
  logic [TILES-1:0][2:0]         tile_ev_pixels;
  logic [TILES-1:0][2:0]         tile_ev_repeats;
  logic [TILES-1:0][2:0]         tile_ev_overflows;
  logic [TILES-1:0]              tile_ev_idle;
  logic [TILES-1:0]              feed_ev_quad;
  logic [TILES-1:0]              feed_ev_drop;
  logic [TILES-1:0][2:0]         feed_ev_pixels;
  logic [TILES-1:0][2:0]         feed_ev_repeats;
  logic [TILES-1:0][2:0]         feed_ev_overflows;

  for (genvar t = 0; t < TILES; t++) begin : g_feed
    idw_trunk_stage u_trunk (
      .clk        (render_clk),
      .rst_in_n   (render_hold_rst_n),
      .scan_en    (scan_en),
      .in_valid   (dispatch_valid[t]),
      .in_quad    (dispatch_quad[t]),
      .out_valid  (trunk_valid[t]),
      .out_quad   (trunk_quad[t]),
      .credit_in  (fifo_credit[t]),
      .credit_out (credit_return[t])
    );

    idw_tile_fifo u_fifo (
      .clk             (render_clk),
      .rst_in_n        (render_hold_rst_n),
      .scan_en         (scan_en),
      .in_valid        (trunk_valid[t]),
      .in_quad         (trunk_quad[t]),
      .out_valid       (qd_valid[t]),
      .out_quad        (qd_quad[t]),
      .out_ready       (qd_ready[t]),
      .credit          (fifo_credit[t]),
      .tile_rst_n      (tile_rst_q_n[t]),
      .ev_quad         (tile_ev_quad[t]),
      .ev_drop         (tile_ev_drop[t]),
      .ev_pixels       (tile_ev_pixels[t]),
      .ev_repeats      (tile_ev_repeats[t]),
      .ev_overflows    (tile_ev_overflows[t]),
      .event_quad      (feed_ev_quad[t]),
      .event_drop      (feed_ev_drop[t]),
      .event_pixels    (feed_ev_pixels[t]),
      .event_repeats   (feed_ev_repeats[t]),
      .event_overflows (feed_ev_overflows[t]),
      .ev_idle         (tile_ev_idle[t]),
      .idle            (feed_idle[t]),
      .pitch           (pitch),
      .pitch_load      (pitch_load),
      .tile_pitch      (tile_pitch[t])
    );
  end

  //----------------------------------------------------------------
  // Tiles
  //----------------------------------------------------------------

  // Quad word fields
  localparam int ID_LSB  = 0;
  localparam int COV_LSB = ID_LSB + ID_W;
  localparam int LX_LSB  = COV_LSB + QUAD_COV_W;
  localparam int LY_LSB  = LX_LSB + LX_W;

  idw_tile u_tile0 (
    .render_clk   (render_clk),
    .rst_sync_n   (tile_rst_q_n[0]),
    .qd_valid     (qd_valid[0]),
    .qd_ready     (qd_ready[0]),
    .qd_id        (qd_quad[0][ID_LSB +: ID_W]),
    .qd_cov       (qd_quad[0][COV_LSB +: QUAD_COV_W]),
    .qd_lx        (qd_quad[0][LX_LSB +: LX_W]),
    .qd_ly        (qd_quad[0][LY_LSB +: LY_W]),
    .cfg_pitch    (tile_pitch[0]),
    .ev_quad      (tile_ev_quad[0]),
    .ev_drop      (tile_ev_drop[0]),
    .ev_pixels    (tile_ev_pixels[0]),
    .ev_repeats   (tile_ev_repeats[0]),
    .ev_overflows (tile_ev_overflows[0]),
    .ev_idle      (tile_ev_idle[0]),
    .sc_rd_valid  (sc_rd_valid[0]),
    .sc_rd_ready  (sc_rd_ready[0]),
    .sc_rd_mask   (sc_rd_mask[0*LANES +: LANES]),
    .sc_rd_addr   (sc_rd_addr[0*LANES*ADDR_W +: LANES*ADDR_W]),
    .sc_rt_valid  (sc_rt_valid[0]),
    .sc_rt_data   (sc_rt_data[0*LANES*REC_W +: LANES*REC_W]),
    .sc_wr_valid  (sc_wr_valid[0]),
    .sc_wr_ready  (sc_wr_ready[0]),
    .sc_wr_mask   (sc_wr_mask[0*LANES +: LANES]),
    .sc_wr_addr   (sc_wr_addr[0*LANES*ADDR_W +: LANES*ADDR_W]),
    .sc_wr_data   (sc_wr_data[0*LANES*REC_W +: LANES*REC_W]),
    .scan_en      (scan_en),
    .scan_mode    (scan_mode),
    .scan_in      (scan_in[0*TILE_CHAINS +: TILE_CHAINS]),
    .scan_out     (scan_out[0*TILE_CHAINS +: TILE_CHAINS])
  );

  idw_tile u_tile1 (
    .render_clk   (render_clk),
    .rst_sync_n   (tile_rst_q_n[1]),
    .qd_valid     (qd_valid[1]),
    .qd_ready     (qd_ready[1]),
    .qd_id        (qd_quad[1][ID_LSB +: ID_W]),
    .qd_cov       (qd_quad[1][COV_LSB +: QUAD_COV_W]),
    .qd_lx        (qd_quad[1][LX_LSB +: LX_W]),
    .qd_ly        (qd_quad[1][LY_LSB +: LY_W]),
    .cfg_pitch    (tile_pitch[1]),
    .ev_quad      (tile_ev_quad[1]),
    .ev_drop      (tile_ev_drop[1]),
    .ev_pixels    (tile_ev_pixels[1]),
    .ev_repeats   (tile_ev_repeats[1]),
    .ev_overflows (tile_ev_overflows[1]),
    .ev_idle      (tile_ev_idle[1]),
    .sc_rd_valid  (sc_rd_valid[1]),
    .sc_rd_ready  (sc_rd_ready[1]),
    .sc_rd_mask   (sc_rd_mask[1*LANES +: LANES]),
    .sc_rd_addr   (sc_rd_addr[1*LANES*ADDR_W +: LANES*ADDR_W]),
    .sc_rt_valid  (sc_rt_valid[1]),
    .sc_rt_data   (sc_rt_data[1*LANES*REC_W +: LANES*REC_W]),
    .sc_wr_valid  (sc_wr_valid[1]),
    .sc_wr_ready  (sc_wr_ready[1]),
    .sc_wr_mask   (sc_wr_mask[1*LANES +: LANES]),
    .sc_wr_addr   (sc_wr_addr[1*LANES*ADDR_W +: LANES*ADDR_W]),
    .sc_wr_data   (sc_wr_data[1*LANES*REC_W +: LANES*REC_W]),
    .scan_en      (scan_en),
    .scan_mode    (scan_mode),
    .scan_in      (scan_in[1*TILE_CHAINS +: TILE_CHAINS]),
    .scan_out     (scan_out[1*TILE_CHAINS +: TILE_CHAINS])
  );

  idw_tile u_tile2 (
    .render_clk   (render_clk),
    .rst_sync_n   (tile_rst_q_n[2]),
    .qd_valid     (qd_valid[2]),
    .qd_ready     (qd_ready[2]),
    .qd_id        (qd_quad[2][ID_LSB +: ID_W]),
    .qd_cov       (qd_quad[2][COV_LSB +: QUAD_COV_W]),
    .qd_lx        (qd_quad[2][LX_LSB +: LX_W]),
    .qd_ly        (qd_quad[2][LY_LSB +: LY_W]),
    .cfg_pitch    (tile_pitch[2]),
    .ev_quad      (tile_ev_quad[2]),
    .ev_drop      (tile_ev_drop[2]),
    .ev_pixels    (tile_ev_pixels[2]),
    .ev_repeats   (tile_ev_repeats[2]),
    .ev_overflows (tile_ev_overflows[2]),
    .ev_idle      (tile_ev_idle[2]),
    .sc_rd_valid  (sc_rd_valid[2]),
    .sc_rd_ready  (sc_rd_ready[2]),
    .sc_rd_mask   (sc_rd_mask[2*LANES +: LANES]),
    .sc_rd_addr   (sc_rd_addr[2*LANES*ADDR_W +: LANES*ADDR_W]),
    .sc_rt_valid  (sc_rt_valid[2]),
    .sc_rt_data   (sc_rt_data[2*LANES*REC_W +: LANES*REC_W]),
    .sc_wr_valid  (sc_wr_valid[2]),
    .sc_wr_ready  (sc_wr_ready[2]),
    .sc_wr_mask   (sc_wr_mask[2*LANES +: LANES]),
    .sc_wr_addr   (sc_wr_addr[2*LANES*ADDR_W +: LANES*ADDR_W]),
    .sc_wr_data   (sc_wr_data[2*LANES*REC_W +: LANES*REC_W]),
    .scan_en      (scan_en),
    .scan_mode    (scan_mode),
    .scan_in      (scan_in[2*TILE_CHAINS +: TILE_CHAINS]),
    .scan_out     (scan_out[2*TILE_CHAINS +: TILE_CHAINS])
  );

  idw_tile u_tile3 (
    .render_clk   (render_clk),
    .rst_sync_n   (tile_rst_q_n[3]),
    .qd_valid     (qd_valid[3]),
    .qd_ready     (qd_ready[3]),
    .qd_id        (qd_quad[3][ID_LSB +: ID_W]),
    .qd_cov       (qd_quad[3][COV_LSB +: QUAD_COV_W]),
    .qd_lx        (qd_quad[3][LX_LSB +: LX_W]),
    .qd_ly        (qd_quad[3][LY_LSB +: LY_W]),
    .cfg_pitch    (tile_pitch[3]),
    .ev_quad      (tile_ev_quad[3]),
    .ev_drop      (tile_ev_drop[3]),
    .ev_pixels    (tile_ev_pixels[3]),
    .ev_repeats   (tile_ev_repeats[3]),
    .ev_overflows (tile_ev_overflows[3]),
    .ev_idle      (tile_ev_idle[3]),
    .sc_rd_valid  (sc_rd_valid[3]),
    .sc_rd_ready  (sc_rd_ready[3]),
    .sc_rd_mask   (sc_rd_mask[3*LANES +: LANES]),
    .sc_rd_addr   (sc_rd_addr[3*LANES*ADDR_W +: LANES*ADDR_W]),
    .sc_rt_valid  (sc_rt_valid[3]),
    .sc_rt_data   (sc_rt_data[3*LANES*REC_W +: LANES*REC_W]),
    .sc_wr_valid  (sc_wr_valid[3]),
    .sc_wr_ready  (sc_wr_ready[3]),
    .sc_wr_mask   (sc_wr_mask[3*LANES +: LANES]),
    .sc_wr_addr   (sc_wr_addr[3*LANES*ADDR_W +: LANES*ADDR_W]),
    .sc_wr_data   (sc_wr_data[3*LANES*REC_W +: LANES*REC_W]),
    .scan_en      (scan_en),
    .scan_mode    (scan_mode),
    .scan_in      (scan_in[3*TILE_CHAINS +: TILE_CHAINS]),
    .scan_out     (scan_out[3*TILE_CHAINS +: TILE_CHAINS])
  );

  idw_tile u_tile4 (
    .render_clk   (render_clk),
    .rst_sync_n   (tile_rst_q_n[4]),
    .qd_valid     (qd_valid[4]),
    .qd_ready     (qd_ready[4]),
    .qd_id        (qd_quad[4][ID_LSB +: ID_W]),
    .qd_cov       (qd_quad[4][COV_LSB +: QUAD_COV_W]),
    .qd_lx        (qd_quad[4][LX_LSB +: LX_W]),
    .qd_ly        (qd_quad[4][LY_LSB +: LY_W]),
    .cfg_pitch    (tile_pitch[4]),
    .ev_quad      (tile_ev_quad[4]),
    .ev_drop      (tile_ev_drop[4]),
    .ev_pixels    (tile_ev_pixels[4]),
    .ev_repeats   (tile_ev_repeats[4]),
    .ev_overflows (tile_ev_overflows[4]),
    .ev_idle      (tile_ev_idle[4]),
    .sc_rd_valid  (sc_rd_valid[4]),
    .sc_rd_ready  (sc_rd_ready[4]),
    .sc_rd_mask   (sc_rd_mask[4*LANES +: LANES]),
    .sc_rd_addr   (sc_rd_addr[4*LANES*ADDR_W +: LANES*ADDR_W]),
    .sc_rt_valid  (sc_rt_valid[4]),
    .sc_rt_data   (sc_rt_data[4*LANES*REC_W +: LANES*REC_W]),
    .sc_wr_valid  (sc_wr_valid[4]),
    .sc_wr_ready  (sc_wr_ready[4]),
    .sc_wr_mask   (sc_wr_mask[4*LANES +: LANES]),
    .sc_wr_addr   (sc_wr_addr[4*LANES*ADDR_W +: LANES*ADDR_W]),
    .sc_wr_data   (sc_wr_data[4*LANES*REC_W +: LANES*REC_W]),
    .scan_en      (scan_en),
    .scan_mode    (scan_mode),
    .scan_in      (scan_in[4*TILE_CHAINS +: TILE_CHAINS]),
    .scan_out     (scan_out[4*TILE_CHAINS +: TILE_CHAINS])
  );

  idw_tile u_tile5 (
    .render_clk   (render_clk),
    .rst_sync_n   (tile_rst_q_n[5]),
    .qd_valid     (qd_valid[5]),
    .qd_ready     (qd_ready[5]),
    .qd_id        (qd_quad[5][ID_LSB +: ID_W]),
    .qd_cov       (qd_quad[5][COV_LSB +: QUAD_COV_W]),
    .qd_lx        (qd_quad[5][LX_LSB +: LX_W]),
    .qd_ly        (qd_quad[5][LY_LSB +: LY_W]),
    .cfg_pitch    (tile_pitch[5]),
    .ev_quad      (tile_ev_quad[5]),
    .ev_drop      (tile_ev_drop[5]),
    .ev_pixels    (tile_ev_pixels[5]),
    .ev_repeats   (tile_ev_repeats[5]),
    .ev_overflows (tile_ev_overflows[5]),
    .ev_idle      (tile_ev_idle[5]),
    .sc_rd_valid  (sc_rd_valid[5]),
    .sc_rd_ready  (sc_rd_ready[5]),
    .sc_rd_mask   (sc_rd_mask[5*LANES +: LANES]),
    .sc_rd_addr   (sc_rd_addr[5*LANES*ADDR_W +: LANES*ADDR_W]),
    .sc_rt_valid  (sc_rt_valid[5]),
    .sc_rt_data   (sc_rt_data[5*LANES*REC_W +: LANES*REC_W]),
    .sc_wr_valid  (sc_wr_valid[5]),
    .sc_wr_ready  (sc_wr_ready[5]),
    .sc_wr_mask   (sc_wr_mask[5*LANES +: LANES]),
    .sc_wr_addr   (sc_wr_addr[5*LANES*ADDR_W +: LANES*ADDR_W]),
    .sc_wr_data   (sc_wr_data[5*LANES*REC_W +: LANES*REC_W]),
    .scan_en      (scan_en),
    .scan_mode    (scan_mode),
    .scan_in      (scan_in[5*TILE_CHAINS +: TILE_CHAINS]),
    .scan_out     (scan_out[5*TILE_CHAINS +: TILE_CHAINS])
  );

  idw_tile u_tile6 (
    .render_clk   (render_clk),
    .rst_sync_n   (tile_rst_q_n[6]),
    .qd_valid     (qd_valid[6]),
    .qd_ready     (qd_ready[6]),
    .qd_id        (qd_quad[6][ID_LSB +: ID_W]),
    .qd_cov       (qd_quad[6][COV_LSB +: QUAD_COV_W]),
    .qd_lx        (qd_quad[6][LX_LSB +: LX_W]),
    .qd_ly        (qd_quad[6][LY_LSB +: LY_W]),
    .cfg_pitch    (tile_pitch[6]),
    .ev_quad      (tile_ev_quad[6]),
    .ev_drop      (tile_ev_drop[6]),
    .ev_pixels    (tile_ev_pixels[6]),
    .ev_repeats   (tile_ev_repeats[6]),
    .ev_overflows (tile_ev_overflows[6]),
    .ev_idle      (tile_ev_idle[6]),
    .sc_rd_valid  (sc_rd_valid[6]),
    .sc_rd_ready  (sc_rd_ready[6]),
    .sc_rd_mask   (sc_rd_mask[6*LANES +: LANES]),
    .sc_rd_addr   (sc_rd_addr[6*LANES*ADDR_W +: LANES*ADDR_W]),
    .sc_rt_valid  (sc_rt_valid[6]),
    .sc_rt_data   (sc_rt_data[6*LANES*REC_W +: LANES*REC_W]),
    .sc_wr_valid  (sc_wr_valid[6]),
    .sc_wr_ready  (sc_wr_ready[6]),
    .sc_wr_mask   (sc_wr_mask[6*LANES +: LANES]),
    .sc_wr_addr   (sc_wr_addr[6*LANES*ADDR_W +: LANES*ADDR_W]),
    .sc_wr_data   (sc_wr_data[6*LANES*REC_W +: LANES*REC_W]),
    .scan_en      (scan_en),
    .scan_mode    (scan_mode),
    .scan_in      (scan_in[6*TILE_CHAINS +: TILE_CHAINS]),
    .scan_out     (scan_out[6*TILE_CHAINS +: TILE_CHAINS])
  );

  idw_tile u_tile7 (
    .render_clk   (render_clk),
    .rst_sync_n   (tile_rst_q_n[7]),
    .qd_valid     (qd_valid[7]),
    .qd_ready     (qd_ready[7]),
    .qd_id        (qd_quad[7][ID_LSB +: ID_W]),
    .qd_cov       (qd_quad[7][COV_LSB +: QUAD_COV_W]),
    .qd_lx        (qd_quad[7][LX_LSB +: LX_W]),
    .qd_ly        (qd_quad[7][LY_LSB +: LY_W]),
    .cfg_pitch    (tile_pitch[7]),
    .ev_quad      (tile_ev_quad[7]),
    .ev_drop      (tile_ev_drop[7]),
    .ev_pixels    (tile_ev_pixels[7]),
    .ev_repeats   (tile_ev_repeats[7]),
    .ev_overflows (tile_ev_overflows[7]),
    .ev_idle      (tile_ev_idle[7]),
    .sc_rd_valid  (sc_rd_valid[7]),
    .sc_rd_ready  (sc_rd_ready[7]),
    .sc_rd_mask   (sc_rd_mask[7*LANES +: LANES]),
    .sc_rd_addr   (sc_rd_addr[7*LANES*ADDR_W +: LANES*ADDR_W]),
    .sc_rt_valid  (sc_rt_valid[7]),
    .sc_rt_data   (sc_rt_data[7*LANES*REC_W +: LANES*REC_W]),
    .sc_wr_valid  (sc_wr_valid[7]),
    .sc_wr_ready  (sc_wr_ready[7]),
    .sc_wr_mask   (sc_wr_mask[7*LANES +: LANES]),
    .sc_wr_addr   (sc_wr_addr[7*LANES*ADDR_W +: LANES*ADDR_W]),
    .sc_wr_data   (sc_wr_data[7*LANES*REC_W +: LANES*REC_W]),
    .scan_en      (scan_en),
    .scan_mode    (scan_mode),
    .scan_in      (scan_in[7*TILE_CHAINS +: TILE_CHAINS]),
    .scan_out     (scan_out[7*TILE_CHAINS +: TILE_CHAINS])
  );

  // The top's own chains are stitched in layout
  assign scan_out[TILES*TILE_CHAINS +: TOP_CHAINS] = '0;

  //----------------------------------------------------------------
  // Counters and idle
  //----------------------------------------------------------------

  logic [COUNTERS-1:0][COUNTER_W-1:0] counters;
  logic                               counters_settled;
  logic                               render_idle;
  logic                               render_idle_report;

  idw_event_counters #(
    .COUNTERS  (COUNTERS),
    .COUNTER_W (COUNTER_W)
  ) u_counters (
    .clk          (render_clk),
    .rst_in_n     (render_hold_rst_n),
    .ev_quad      (feed_ev_quad),
    .ev_drop      (feed_ev_drop),
    .ev_pixels    (feed_ev_pixels),
    .ev_repeats   (feed_ev_repeats),
    .ev_overflows (feed_ev_overflows),
    .stall        (stall),
    .counters     (counters),
    .settled      (counters_settled)
  );

  idw_idle_detect u_idle_detect (
    .clk            (render_clk),
    .rst_in_n       (render_hold_rst_n),
    .input_busy     (input_busy),
    .beat_busy      (beat_busy),
    .dispatch_valid (dispatch_valid),
    .trunk_valid    (trunk_valid),
    .feed_idle      (feed_idle),
    .idle           (render_idle),
    .idle_report    (render_idle_report)
  );

  //----------------------------------------------------------------
  // Configuration crossing
  //----------------------------------------------------------------

  logic               update_req;
  logic               update_enable;
  logic [PITCH_W-1:0] update_pitch;
  logic               update_ack;
  logic               update_request;

  idw_config_render u_config_render (
    .clk            (render_clk),
    .rst_in_n       (render_hold_rst_n),
    .scan_en        (scan_en),
    .update_req     (update_req),
    .update_enable  (update_enable),
    .update_pitch   (update_pitch),
    .update_ack     (update_ack),
    .update_request (update_request),
    .idle           (render_idle),
    .enable_next    (enable_next),
    .pitch          (pitch),
    .pitch_load     (pitch_load)
  );

  //----------------------------------------------------------------
  // Snapshot crossing
  //----------------------------------------------------------------

  logic                               snap_req;
  logic                               snap_ack;
  logic [COUNTERS-1:0][COUNTER_W-1:0] snapshot;

  idw_snapshot_render #(
    .COUNTERS  (COUNTERS),
    .COUNTER_W (COUNTER_W)
  ) u_snapshot_render (
    .clk      (render_clk),
    .rst_in_n (render_hold_rst_n),
    .scan_en  (scan_en),
    .snap_req (snap_req),
    .snap_ack (snap_ack),
    .counters (counters),
    .settled  (counters_settled),
    .snapshot (snapshot)
  );

  //----------------------------------------------------------------
  // Fabric status
  //----------------------------------------------------------------

  logic render_awake_sync;
  logic render_pin_sync;
  logic render_in_reset;
  logic render_pin_in_reset;
  logic render_idle_sync;

  // Must track the render domain while the fabric domain is in reset
  idw_sync u_awake_sync (
    .clk   (fabric_clk),
    .rst_n (1'b1),
    .d     (render_awake),
    .q     (render_awake_sync)
  );

  idw_sync u_idle_sync (
    .clk   (fabric_clk),
    .rst_n (fabric_rst_q_n),
    .d     (render_idle_report),
    .q     (render_idle_sync)
  );

  // The render pin itself, seen in the fabric domain, marks a reset of both domains
  idw_sync u_render_pin_sync (
    .clk   (fabric_clk),
    .rst_n (1'b1),
    .d     (render_rst_n),
    .q     (render_pin_sync)
  );

  assign render_in_reset     = ~render_awake_sync;
  assign render_pin_in_reset = ~render_pin_sync;

  //----------------------------------------------------------------
  // Register slave
  //----------------------------------------------------------------

  logic                               fabric_enable;
  logic [PITCH_W-1:0]                 fabric_pitch;
  logic                               config_write;
  logic                               snap_write;
  logic                               update_busy;
  logic                               snap_busy;
  logic [COUNTERS-1:0][COUNTER_W-1:0] values;

  idw_ahb_slave #(
    .COUNTERS  (COUNTERS),
    .COUNTER_W (COUNTER_W)
  ) u_ahb_slave (
    .clk                 (fabric_clk),
    .rst_n               (fabric_rst_q_n),
    .scan_en             (scan_en),
    .ahb_hsel            (ahb_hsel),
    .ahb_haddr           (ahb_haddr),
    .ahb_htrans          (ahb_htrans),
    .ahb_hwrite          (ahb_hwrite),
    .ahb_hsize           (ahb_hsize),
    .ahb_hwdata          (ahb_hwdata),
    .ahb_hready          (ahb_hready),
    .ahb_hreadyout       (ahb_hreadyout),
    .ahb_hrdata          (ahb_hrdata),
    .ahb_hresp           (ahb_hresp),
    .render_in_reset     (render_in_reset),
    .render_pin_in_reset (render_pin_in_reset),
    .render_idle         (render_idle_sync),
    .update_busy         (update_busy),
    .snap_busy           (snap_busy),
    .values              (values),
    .enable              (fabric_enable),
    .pitch               (fabric_pitch),
    .config_write        (config_write),
    .snap_write          (snap_write)
  );

  idw_config_fabric u_config_fabric (
    .clk             (fabric_clk),
    .rst_n           (fabric_rst_q_n),
    .scan_en         (scan_en),
    .render_in_reset (render_in_reset),
    .config_write    (config_write),
    .enable          (fabric_enable),
    .pitch           (fabric_pitch),
    .update_req      (update_req),
    .update_enable   (update_enable),
    .update_pitch    (update_pitch),
    .update_ack      (update_ack),
    .update_request  (update_request),
    .busy            (update_busy)
  );

  idw_snapshot_fabric #(
    .COUNTERS  (COUNTERS),
    .COUNTER_W (COUNTER_W)
  ) u_snapshot_fabric (
    .clk             (fabric_clk),
    .rst_n           (fabric_rst_q_n),
    .scan_en         (scan_en),
    .render_in_reset (render_in_reset),
    .snap_write      (snap_write),
    .snap_req        (snap_req),
    .snap_ack        (snap_ack),
    .snapshot        (snapshot),
    .values          (values),
    .busy            (snap_busy)
  );

endmodule
