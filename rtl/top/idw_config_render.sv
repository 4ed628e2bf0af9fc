// ------------------------------------------------------------------
// idw_config_render.sv
// Render side of the enable and pitch update
// ------------------------------------------------------------------

module idw_config_render
  import idw_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst_in_n,
  input  logic                          scan_en,

  // Held bus and handshake from the fabric side
  input  logic                          update_req,
  input  logic                          update_enable,
  input  logic [PITCH_W-1:0]            update_pitch,
  output logic                          update_ack,
  output logic                          update_request,

  input  logic                          idle,

  output logic                          enable_next,
  output logic [PITCH_W-1:0]            pitch,
  output logic                          pitch_load
);

  // Reset copy
  logic rst_q_n;

  always_ff @(posedge clk) begin
    rst_q_n <= rst_in_n;
  end

  //----------------------------------------------------------------
  // Capture
  //----------------------------------------------------------------

  logic               req_sync;
  logic               ack_q;
  logic               captured_q;
  logic               pending_q;
  logic               capture;
  logic               capture_clk;
  logic               new_enable_q;
  logic [PITCH_W-1:0] new_pitch_q;

  idw_sync u_req_sync (
    .clk   (clk),
    .rst_n (rst_q_n),
    .d     (update_req),
    .q     (req_sync)
  );

  assign capture = req_sync & ~ack_q & ~captured_q & ~pending_q;

  // The bus is held from before req rises until ack is seen, so it is stable here
  idw_clock_gate u_capture_gate (
    .clk         (clk),
    .enable      (capture | ~rst_q_n),
    .test_enable (scan_en),
    .clk_gated   (capture_clk)
  );

  always_ff @(posedge capture_clk) begin
    if (!rst_q_n) begin
      new_enable_q <= 1'b0;
      new_pitch_q  <= '0;
    end else begin
      new_enable_q <= update_enable;
      new_pitch_q  <= update_pitch;
    end
  end

  //----------------------------------------------------------------
  // Apply
  //----------------------------------------------------------------

  logic               enable_q;
  logic               armed_q;
  logic               request_q;
  logic               same_pitch;
  logic               apply_now;
  logic               apply_pending;
  logic               pitch_clk;
  logic [PITCH_W-1:0] pitch_q;

  assign same_pitch    = (new_pitch_q == pitch_q);
  assign apply_now     = captured_q & same_pitch;

  // Armed one edge after pending, so the idle flag already covers the last accepted beat
  assign apply_pending = pending_q & armed_q & idle;

  always_comb begin
    if (captured_q) begin
      enable_next = same_pitch & new_enable_q;
    end else if (apply_pending) begin
      enable_next = new_enable_q;
    end else begin
      enable_next = enable_q;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_q_n) begin
      captured_q <= 1'b0;
      pending_q  <= 1'b0;
      armed_q    <= 1'b0;
      enable_q   <= 1'b0;
      ack_q      <= 1'b0;
      request_q  <= 1'b1;
    end else begin
      captured_q <= capture;
      pending_q  <= (pending_q & ~apply_pending) | (captured_q & ~same_pitch);
      armed_q    <= pending_q & ~apply_pending;
      enable_q   <= enable_next;
      if (apply_now | apply_pending) begin
        ack_q     <= 1'b1;
        request_q <= 1'b0;
      end else if (!req_sync) begin
        ack_q <= 1'b0;
      end
    end
  end

  idw_clock_gate u_pitch_gate (
    .clk         (clk),
    .enable      (apply_pending | ~rst_q_n),
    .test_enable (scan_en),
    .clk_gated   (pitch_clk)
  );

  always_ff @(posedge pitch_clk) begin
    if (!rst_q_n) begin
      pitch_q <= '0;
    end else begin
      pitch_q <= new_pitch_q;
    end
  end

  //----------------------------------------------------------------
  // Pitch copies at the tiles
  //----------------------------------------------------------------

  // Each tile's feed holds a copy that takes the strip-long wire. The copies
  // load a cycle late, while the block is still idle and px_ready is still low.
  logic copy_load_q;

  always_ff @(posedge clk) begin
    if (!rst_q_n) begin
      copy_load_q <= 1'b0;
    end else begin
      copy_load_q <= apply_pending;
    end
  end

  assign update_ack     = ack_q;
  assign update_request = request_q;
  assign pitch          = pitch_q;
  assign pitch_load     = copy_load_q;

endmodule
