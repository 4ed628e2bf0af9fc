// ------------------------------------------------------------------
// idw_tile_window.sv
// In-flight window with address CAM and read requests
// ------------------------------------------------------------------

module idw_tile_window
  import idw_pkg::*;
(
  input  logic                                         clk,
  input  logic                                         reset_n,
  input  logic                                         scan_en,

  // Address stage
  input  logic                                         address_valid,
  input  logic                                         address_dropped,
  input  logic [ADDR_W-3:0]                            address_quad,
  input  logic [ADDR_W-3:0]                            address_compare,
  input  logic [LANES-1:0]                             address_lanes,
  output logic                                         address_take,

  // Return buffer allocation
  input  logic                                         slot_available,
  output logic                                         allocate,
  output logic [LANES-1:0]                             allocate_reads,
  output logic [LANES-1:0]                             allocate_links,

  // Read request register
  input  logic                                         read_accepted,
  output logic                                         read_valid,
  output logic [LANES-1:0]                             read_mask,
  output logic [ADDR_W-3:0]                            read_address,

  // Link stage
  output logic                                         link_valid,
  output logic                                         link_dropped,
  output logic [LANES-1:0]                             link_lanes,
  output logic [LANES-1:0]                             link_hits,
  output logic [LANES-1:0][WINDOW_DEPTH-1:0]           link_match,

  // Write side
  input  logic                                         write_accepted,
  input  logic [WINDOW_DEPTH-1:0]                      send_row,
  output logic [ADDR_W-3:0]                            send_address,
  output logic [LANES-1:0]                             send_mask,
  output logic                                         window_empty
);

  localparam int ROW_W       = $clog2(WINDOW_DEPTH);
  localparam int QUAD_ADDR_W = ADDR_W - 2;
  localparam int COUNT_W     = $clog2(WINDOW_DEPTH + 1);
  localparam int LAST_ROW    = WINDOW_DEPTH - 1;

  // Highest set bit as a one-hot vector, each bit from its own
  // reduction so that no carry chain forms
  function automatic logic [WINDOW_DEPTH-1:0] highest_onehot(input logic [WINDOW_DEPTH-1:0] bits);
    logic [WINDOW_DEPTH-1:0] result;
    for (int r = 0; r < WINDOW_DEPTH; r++)
      result[r] = bits[r] & ((bits >> (r + 1)) == '0);
    return result;
  endfunction

  // ----------------------------------------------------------------
  // Window rows
  // ----------------------------------------------------------------

  logic [WINDOW_DEPTH-1:0]                  row_valid;
  logic [WINDOW_DEPTH-1:0][LANES-1:0]       row_live;
  logic [WINDOW_DEPTH-1:0][QUAD_ADDR_W-1:0] row_address;
  logic [WINDOW_DEPTH-1:0]                  head_onehot;
  logic [ROW_W-1:0]                         tail_row;
  logic [COUNT_W-1:0]                       row_count;
  logic [WINDOW_DEPTH-1:0]                  row_load;
  logic [WINDOW_DEPTH-1:0]                  row_free;
  logic [LANES-1:0]                         allocate_lanes;

  always_comb begin
    for (int r = 0; r < WINDOW_DEPTH; r++) begin
      row_load[r] = allocate & (tail_row == ROW_W'(r));
      row_free[r] = write_accepted & head_onehot[r];
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      row_valid   <= '0;
      head_onehot <= WINDOW_DEPTH'(1);
      tail_row    <= '0;
      row_count   <= '0;
    end else begin
      row_valid <= (row_valid & ~row_free) | row_load;
      if (allocate)
        tail_row <= (tail_row == ROW_W'(LAST_ROW)) ? '0 : tail_row + 1'b1;
      if (write_accepted)
        head_onehot <= {head_onehot[WINDOW_DEPTH-2:0], head_onehot[WINDOW_DEPTH-1]};
      case ({allocate, write_accepted})
        2'b10:   row_count <= row_count + 1'b1;
        2'b01:   row_count <= row_count - 1'b1;
        default: row_count <= row_count;
      endcase
    end
  end

  for (genvar r = 0; r < WINDOW_DEPTH; r++) begin : g_row
    logic                   row_clk;
    logic [QUAD_ADDR_W-1:0] address_q;
    logic [LANES-1:0]       live_q;

    idw_clock_gate u_row_gate (
      .clk         (clk),
      .enable      (row_load[r]),
      .test_enable (scan_en),
      .clk_gated   (row_clk)
    );

    always_ff @(posedge row_clk) begin
      address_q <= address_quad;
      live_q    <= allocate_lanes;
    end

    assign row_address[r] = address_q;
    assign row_live[r]    = live_q;
  end

  // ----------------------------------------------------------------
  // Address CAM
  // ----------------------------------------------------------------

  logic [WINDOW_DEPTH-1:0]            address_match;
  logic [WINDOW_DEPTH-1:0]            below_tail;
  logic [LANES-1:0][WINDOW_DEPTH-1:0] lane_match;
  logic [LANES-1:0][WINDOW_DEPTH-1:0] youngest_match;
  logic [LANES-1:0]                   lane_hit;

  always_comb begin
    for (int r = 0; r < WINDOW_DEPTH; r++) begin
      address_match[r] = row_valid[r] & (row_address[r] == address_compare);
      below_tail[r]    = ROW_W'(r) < tail_row;
    end
  end

  // Rows below the tail are the youngest when the window wraps
  always_comb begin
    for (int k = 0; k < LANES; k++) begin
      for (int r = 0; r < WINDOW_DEPTH; r++)
        lane_match[k][r] = address_match[r] & row_live[r][k];
      if (|(lane_match[k] & below_tail))
        youngest_match[k] = highest_onehot(lane_match[k] & below_tail);
      else
        youngest_match[k] = highest_onehot(lane_match[k]);
    end
  end

  // A hit on the entry whose write is accepted in this cycle counts as
  // a miss, so the new read reaches the port after that write. Only the
  // head row can be accepted, and the late acceptance is applied last.
  always_comb begin
    for (int k = 0; k < LANES; k++)
      lane_hit[k] = ((lane_match[k] & ~head_onehot) != '0) | (((lane_match[k] & head_onehot) != '0) & ~write_accepted);
  end

  // ----------------------------------------------------------------
  // Allocation
  // ----------------------------------------------------------------

  logic spare_valid;
  logic space_ok;
  logic address_ok;

  assign allocate_lanes = address_lanes;
  assign allocate_reads = allocate_lanes & ~lane_hit;
  assign allocate_links = allocate_lanes & lane_hit;

  // Space is judged on registered state alone, so the cache's ready
  // signals reach no allocation enable
  assign space_ok     = (row_count != COUNT_W'(WINDOW_DEPTH)) & slot_available & ~spare_valid;
  assign address_ok   = (allocate_lanes == '0) | space_ok;
  assign address_take = address_valid & address_ok;
  assign allocate     = address_take & (allocate_lanes != '0);

  // ----------------------------------------------------------------
  // Read request register and spare
  // ----------------------------------------------------------------

  // A read that meets a stalled port waits in the spare register, and
  // allocation stops until the spare is empty.
  logic                   read_load;
  logic                   read_free;
  logic [LANES-1:0]       spare_mask;
  logic [QUAD_ADDR_W-1:0] spare_address;

  assign read_load = allocate & (allocate_reads != '0);
  assign read_free = ~read_valid | read_accepted;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      read_valid  <= 1'b0;
      spare_valid <= 1'b0;
    end else begin
      if (read_free)
        read_valid <= spare_valid | read_load;
      if (spare_valid)
        spare_valid <= ~read_free;
      else
        spare_valid <= read_load & ~read_free;
    end
  end

  // Request fields load on every allocation, and only the valid bits
  // wait for the late hit decision. The mask is reset so that the port
  // shows no unknown mask before the first read.
  always_ff @(posedge clk) begin
    if (!reset_n)
      read_mask <= '0;
    else if (read_free & spare_valid)
      read_mask <= spare_mask;
    else if (read_free & allocate)
      read_mask <= allocate_reads;
  end

  always_ff @(posedge clk) begin
    if (read_free & spare_valid)
      read_address <= spare_address;
    else if (read_free & allocate)
      read_address <= address_quad;
  end

  always_ff @(posedge clk) begin
    if (allocate & ~read_free) begin
      spare_mask    <= allocate_reads;
      spare_address <= address_quad;
    end
  end

  // ----------------------------------------------------------------
  // Link stage
  // ----------------------------------------------------------------

  logic link_clk;

  always_ff @(posedge clk) begin
    if (!reset_n)
      link_valid <= 1'b0;
    else
      link_valid <= address_take;
  end

  idw_clock_gate u_link_gate (
    .clk         (clk),
    .enable      (address_take),
    .test_enable (scan_en),
    .clk_gated   (link_clk)
  );

  always_ff @(posedge link_clk) begin
    link_dropped <= address_dropped;
    link_lanes   <= allocate_lanes;
    link_hits    <= allocate_links;
    link_match   <= youngest_match;
  end

  // ----------------------------------------------------------------
  // Write address and mask
  // ----------------------------------------------------------------

  always_comb begin
    send_address = '0;
    send_mask    = '0;
    for (int r = 0; r < WINDOW_DEPTH; r++) begin
      if (send_row[r]) begin
        send_address = send_address | row_address[r];
        send_mask    = send_mask | row_live[r];
      end
    end
  end
  assign window_empty = (row_count == '0);

endmodule
