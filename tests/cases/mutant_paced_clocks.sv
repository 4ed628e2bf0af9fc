// ------------------------------------------------------------------
// mutant_paced_clocks.sv
// The top on two clocks paced from one
// ------------------------------------------------------------------

// Each edge of clk may carry a render edge, a fabric edge or both, as the
// two pick inputs choose. The render clock skips at most one edge in a row,
// and a fabric edge is forced once two render edges have passed without
// one. Every real schedule of the 1.40 GHz render clock and the 800 MHz
// fabric clock, at any phase, is one of these: no more than two render
// edges fall between two fabric edges, and no two fabric edges between two
// render edges.

module biak_idw_paced
  import idw_pkg::*;
(
  // Master clock, the choice of edges, and resets
  input  logic                            clk,
  input  logic                            render_pick,
  input  logic                            fabric_pick,
  input  logic                            render_rst_n,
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
  input  logic [SCAN_CHAINS-1:0]          scan_in,
  output logic [SCAN_CHAINS-1:0]          scan_out
);

  // Pacing
  logic       render_tick;
  logic       fabric_tick;
  logic       render_skipped_q;
  logic [1:0] since_fabric_q;

  assign render_tick = render_pick | render_skipped_q;
  assign fabric_tick = fabric_pick | (since_fabric_q >= 2'd2);

  always_ff @(posedge clk) begin
    render_skipped_q <= ~render_tick;
    since_fabric_q   <= fabric_tick ? 2'd0 : since_fabric_q + 2'(render_tick);
  end

  // Clocks
  logic render_clk;
  logic fabric_clk;

  idw_clock_gate u_render_gate (
    .clk         (clk),
    .enable      (render_tick),
    .test_enable (1'b0),
    .clk_gated   (render_clk)
  );

  idw_clock_gate u_fabric_gate (
    .clk         (clk),
    .enable      (fabric_tick),
    .test_enable (1'b0),
    .clk_gated   (fabric_clk)
  );

  biak_idw u_top (.*);

endmodule
