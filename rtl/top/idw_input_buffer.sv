// ------------------------------------------------------------------
// idw_input_buffer.sv
// Pixel-export skid buffer with registered ready
// ------------------------------------------------------------------

module idw_input_buffer
  import idw_pkg::*;
#(
  parameter int SLOT_W = QUAD_W + 3
) (
  input  logic                              clk,
  input  logic                              rst_in_n,
  input  logic                              scan_en,
  input  logic                              scan_mode,
  input  logic                              port_open,
  input  logic                              port_open_next,
  input  logic                              enable_next,

  // Pixel export
  input  logic                              px_valid,
  output logic                              px_ready,
  input  logic [SLOTS-1:0]                  px_slot_valid,
  input  logic [SLOTS*ID_W-1:0]             px_id,
  input  logic [SLOTS*QUAD_COV_W-1:0]       px_cov,
  input  logic [SLOTS*POS_W-1:0]            px_qx,
  input  logic [SLOTS*POS_W-1:0]            px_qy,

  // Beat towards the distributor
  output logic                              beat_valid,
  output logic [SLOTS-1:0]                  beat_slot_valid,
  output logic [SLOTS-1:0][SLOT_W-1:0]      beat_slots,
  input  logic                              beat_take,
  output logic                              busy,

  // Cycle with a beat offered and refused, registered
  output logic                              stall
);

  // Reset copy
  logic rst_q_n;

  always_ff @(posedge clk) begin
    rst_q_n <= rst_in_n;
  end

  //----------------------------------------------------------------
  // Slot words
  //----------------------------------------------------------------

  logic [SLOTS-1:0][SLOT_W-1:0] port_slots;

  for (genvar s = 0; s < SLOTS; s++) begin : g_slot
    logic [POS_W-1:0] qx;
    logic [POS_W-1:0] qy;
    logic [2:0]       tile;

    assign qx   = px_qx[s*POS_W +: POS_W];
    assign qy   = px_qy[s*POS_W +: POS_W];
    assign tile = {qx[2] ^ qy[0], qx[1:0]};

    assign port_slots[s] = {tile,
                            qy[LY_W-1:0],
                            qx[POS_W-1 -: LX_W],
                            px_cov[s*QUAD_COV_W +: QUAD_COV_W],
                            px_id[s*ID_W +: ID_W]};
  end

  //----------------------------------------------------------------
  // Skid register
  //----------------------------------------------------------------

  logic                         px_ready_q;
  logic                         ready_q;
  logic                         ready;
  logic                         handshake;
  logic                         stall_q;
  logic                         skid_valid_q;
  logic                         skid_select_q;
  logic                         skid_valid_next;
  logic                         skid_load;
  logic                         skid_clk;
  logic [SLOTS-1:0]             skid_slot_valid_q;
  logic [SLOTS-1:0][SLOT_W-1:0] skid_slots_q;

  // The ready register holds the reset gates' next value, so only the
  // synchroniser's own gate follows it to the pin. A twin of the register
  // serves the logic here, which keeps the pin's net to one load.
  assign px_ready  = px_ready_q & port_open & ~scan_mode;
  assign ready     = ready_q & port_open & ~scan_mode;
  assign handshake = px_valid & ready;

  // A beat goes to the skid register only when the beat register keeps its own
  assign skid_load       = handshake & ~beat_take;
  assign skid_valid_next = skid_valid_q ? ~beat_take : skid_load;

  always_ff @(posedge clk) begin
    if (!rst_q_n) begin
      skid_valid_q  <= 1'b0;
      skid_select_q <= 1'b0;
      px_ready_q    <= 1'b0;
      ready_q       <= 1'b0;
      stall_q       <= 1'b0;
    end else begin
      skid_valid_q  <= skid_valid_next;
      skid_select_q <= skid_valid_next;
      px_ready_q    <= ~skid_valid_next & enable_next & port_open_next;
      ready_q       <= ~skid_valid_next & enable_next & port_open_next;
      stall_q       <= px_valid & ~ready;
    end
  end

  idw_clock_gate u_skid_gate (
    .clk         (clk),
    .enable      (skid_load),
    .test_enable (scan_en),
    .clk_gated   (skid_clk)
  );

  always_ff @(posedge skid_clk) begin
    skid_slot_valid_q <= px_slot_valid;
    skid_slots_q      <= port_slots;
  end

  //----------------------------------------------------------------
  // Beat out
  //----------------------------------------------------------------

  assign beat_valid      = skid_valid_q | handshake;
  assign beat_slot_valid = skid_valid_q ? skid_slot_valid_q : px_slot_valid;
  assign busy            = skid_valid_q;
  assign stall           = stall_q;

  // The wide quad select has a twin of the skid flag, so the tile fields that
  // the distributor decodes see a light load
  for (genvar s = 0; s < SLOTS; s++) begin : g_beat
    assign beat_slots[s][SLOT_W-1:QUAD_W] = skid_valid_q ? skid_slots_q[s][SLOT_W-1:QUAD_W] : port_slots[s][SLOT_W-1:QUAD_W];
    assign beat_slots[s][QUAD_W-1:0]      = skid_select_q ? skid_slots_q[s][QUAD_W-1:0] : port_slots[s][QUAD_W-1:0];
  end

endmodule
