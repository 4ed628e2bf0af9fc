// ------------------------------------------------------------------
// idw_tile_writeback.sv
// Write-back queue order and write request register
// ------------------------------------------------------------------

module idw_tile_writeback
  import idw_pkg::*;
(
  input  logic                                                 clk,
  input  logic                                                 reset_n,

  // Merge result
  input  logic                                                 second_take,
  input  logic [WINDOW_DEPTH-1:0]                              second_onehot,
  output logic                                                 writeback_free,

  // Queue state for links and lanes
  output logic [WRITEBACK_DEPTH-1:0]                           writeback_used,
  output logic [WRITEBACK_DEPTH-1:0][WINDOW_DEPTH-1:0]         writeback_row,
  output logic [$clog2(WRITEBACK_DEPTH)-1:0]                   writeback_tail,
  output logic                                                 send_load,
  output logic [WRITEBACK_DEPTH-1:0]                           send_select,

  // Window row of the next write
  output logic [WINDOW_DEPTH-1:0]                              send_row,
  input  logic [ADDR_W-3:0]                                    send_address,
  input  logic [LANES-1:0]                                     send_mask,

  // Write request register
  input  logic                                                 write_accepted,
  output logic                                                 write_valid,
  output logic [LANES-1:0]                                     write_mask,
  output logic [ADDR_W-3:0]                                    write_address
);

  localparam int WB_W    = $clog2(WRITEBACK_DEPTH);
  localparam int COUNT_W = $clog2(WRITEBACK_DEPTH + 1);

  // ----------------------------------------------------------------
  // Queue pointers
  // ----------------------------------------------------------------

  // An entry stays until its write is accepted, so a link can copy
  // its record while it waits on the port.
  logic [WB_W-1:0]    head_slot;
  logic [COUNT_W-1:0] used_count;
  logic [COUNT_W-1:0] unsent_count;

  assign writeback_free  = (used_count != COUNT_W'(WRITEBACK_DEPTH));
  assign send_load       = (unsent_count != '0) & (~write_valid | write_accepted);

  always_comb begin
    send_row = '0;
    for (int s = 0; s < WRITEBACK_DEPTH; s++) begin
      if (send_select[s])
        send_row = send_row | writeback_row[s];
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      head_slot      <= '0;
      send_select    <= WRITEBACK_DEPTH'(1);
      writeback_tail <= '0;
      used_count     <= '0;
      unsent_count   <= '0;
      writeback_used <= '0;
    end else begin
      if (second_take)
        writeback_tail <= writeback_tail + 1'b1;
      if (send_load)
        send_select <= {send_select[WRITEBACK_DEPTH-2:0], send_select[WRITEBACK_DEPTH-1]};
      if (write_accepted)
        head_slot <= head_slot + 1'b1;
      case ({second_take, write_accepted})
        2'b10:   used_count <= used_count + 1'b1;
        2'b01:   used_count <= used_count - 1'b1;
        default: used_count <= used_count;
      endcase
      case ({second_take, send_load})
        2'b10:   unsent_count <= unsent_count + 1'b1;
        2'b01:   unsent_count <= unsent_count - 1'b1;
        default: unsent_count <= unsent_count;
      endcase
      for (int s = 0; s < WRITEBACK_DEPTH; s++) begin
        if (second_take & (writeback_tail == WB_W'(s)))
          writeback_used[s] <= 1'b1;
        else if (write_accepted & (head_slot == WB_W'(s)))
          writeback_used[s] <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int s = 0; s < WRITEBACK_DEPTH; s++) begin
      if (second_take & (writeback_tail == WB_W'(s)))
        writeback_row[s] <= second_onehot;
    end
  end

  // ----------------------------------------------------------------
  // Write request register
  // ----------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!reset_n)
      write_valid <= 1'b0;
    else if (send_load)
      write_valid <= 1'b1;
    else if (write_accepted)
      write_valid <= 1'b0;
  end

  // The mask is reset so that the port shows no unknown mask before the first write
  always_ff @(posedge clk) begin
    if (!reset_n)
      write_mask <= '0;
    else if (send_load)
      write_mask <= send_mask;
  end

  always_ff @(posedge clk) begin
    if (send_load)
      write_address <= send_address;
  end

endmodule
