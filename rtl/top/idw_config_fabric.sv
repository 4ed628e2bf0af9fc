// ------------------------------------------------------------------
// idw_config_fabric.sv
// Fabric side of the enable and pitch update
// ------------------------------------------------------------------

module idw_config_fabric
  import idw_pkg::*;
(
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,
  input  logic               render_in_reset,

  // Register values and their write strobe
  input  logic               config_write,
  input  logic               enable,
  input  logic [PITCH_W-1:0] pitch,

  // Held bus and handshake towards the render side
  output logic               update_req,
  output logic               update_enable,
  output logic [PITCH_W-1:0] update_pitch,
  input  logic               update_ack,
  input  logic               update_request,

  output logic               busy
);

  //----------------------------------------------------------------
  // Handshake
  //----------------------------------------------------------------

  logic ack_sync;
  logic request_sync;
  logic wanted_q;
  logic req_q;
  logic start;
  logic abandon;

  // Not cleared by the fabric reset, so an update in flight runs to its end
  idw_sync u_ack_sync (
    .clk   (clk),
    .rst_n (1'b1),
    .d     (update_ack),
    .q     (ack_sync)
  );

  idw_sync u_request_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (update_request),
    .q     (request_sync)
  );

  assign start = rst_n & (wanted_q | request_sync) & ~req_q & ~ack_sync;

  // With the render side also in reset nothing can capture, so the handshake
  // is dropped. This is also what gives req a value at power-up.
  assign abandon = ~rst_n & render_in_reset;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wanted_q <= 1'b1;
    end else if (start) begin
      wanted_q <= config_write;
    end else begin
      wanted_q <= wanted_q | config_write;
    end
  end

  always_ff @(posedge clk) begin
    if (abandon) begin
      req_q <= 1'b0;
    end else if (start) begin
      req_q <= 1'b1;
    end else if (ack_sync) begin
      req_q <= 1'b0;
    end
  end

  //----------------------------------------------------------------
  // Transfer register
  //----------------------------------------------------------------

  // Loads only while no handshake is in flight and is never reset, so the
  // render side always captures a whole word.
  logic               transfer_clk;
  logic               transfer_enable_q;
  logic [PITCH_W-1:0] transfer_pitch_q;

  idw_clock_gate u_transfer_gate (
    .clk         (clk),
    .enable      (start),
    .test_enable (scan_en),
    .clk_gated   (transfer_clk)
  );

  always_ff @(posedge transfer_clk) begin
    transfer_enable_q <= enable;
    transfer_pitch_q  <= pitch;
  end

  assign update_req    = req_q;
  assign update_enable = transfer_enable_q;
  assign update_pitch  = transfer_pitch_q;
  assign busy          = wanted_q | request_sync | req_q | ack_sync;

endmodule
