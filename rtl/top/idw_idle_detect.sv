// ------------------------------------------------------------------
// idw_idle_detect.sv
// Render-side empty flag for pitch changes
// ------------------------------------------------------------------

module idw_idle_detect
  import idw_pkg::*;
(
  input  logic             clk,
  input  logic             rst_in_n,

  input  logic             input_busy,
  input  logic             beat_busy,
  input  logic [TILES-1:0] dispatch_valid,
  input  logic [TILES-1:0] trunk_valid,
  input  logic [TILES-1:0] fifo_empty,
  input  logic [TILES-1:0] handoff,
  input  logic [TILES-1:0] ev_idle,

  output logic             idle
);

  // Reset copy
  logic rst_q_n;

  always_ff @(posedge clk) begin
    rst_q_n <= rst_in_n;
  end

  // A quad handed to a tile shows in ev_idle two edges later (the tile's
  // register and this one), so the last two hand-offs count as busy.
  logic [TILES-1:0] handoff_q;
  logic [TILES-1:0] handoff_late_q;
  logic [TILES-1:0] ev_idle_q;
  logic             idle_q;

  always_ff @(posedge clk) begin
    if (!rst_q_n) begin
      handoff_q      <= '0;
      handoff_late_q <= '0;
      ev_idle_q      <= '0;
      idle_q         <= 1'b0;
    end else begin
      handoff_q      <= handoff;
      handoff_late_q <= handoff_q;
      ev_idle_q      <= ev_idle;
      idle_q         <= ~input_busy
                      & ~beat_busy
                      & ~|dispatch_valid
                      & ~|trunk_valid
                      & &fifo_empty
                      & ~|handoff_q
                      & ~|handoff_late_q
                      & &ev_idle_q;
    end
  end

  assign idle = idle_q;

endmodule
