// ------------------------------------------------------------------
// idw_tile_return.sv
// Return buffer slots, links and merge stage control
// ------------------------------------------------------------------

module idw_tile_return
  import idw_pkg::*;
(
  input  logic                                               clk,
  input  logic                                               reset_n,
  input  logic                                               scan_en,

  // Allocation
  input  logic                                               allocate,
  input  logic [LANES-1:0]                                   allocate_reads,
  input  logic [LANES-1:0]                                   allocate_links,
  input  logic [ID_W-1:0]                                    allocate_id,
  input  logic [QUAD_COV_W-1:0]                              allocate_cov,
  output logic                                               slot_available,

  // Link stage
  input  logic [LANES-1:0][WINDOW_DEPTH-1:0]                 link_match,

  // Returns
  input  logic                                               sc_rt_valid,

  // Write-back queue state
  input  logic                                               writeback_free,
  input  logic [WRITEBACK_DEPTH-1:0]                         writeback_used,
  input  logic [WRITEBACK_DEPTH-1:0][WINDOW_DEPTH-1:0]       writeback_row,

  // Lane controls
  output logic [LANES-1:0][RETURN_DEPTH-1:0]                 return_write,
  output logic [LANES-1:0][RETURN_DEPTH-1:0]                 link_write,
  output logic [LANES-1:0][RETURN_DEPTH-1:0]                 link_from_writeback,
  output logic [LANES-1:0][WRITEBACK_DEPTH-1:0]              writeback_select,
  output logic [LANES-1:0][RETURN_DEPTH-1:0]                 head_select,
  output logic [LANES-1:0][RETURN_DEPTH-1:0]                 slot_filled,
  output logic [ID_W-1:0]                                    head_id,
  output logic [QUAD_COV_W-1:0]                              head_cov,
  output logic                                               first_load,
  output logic                                               second_load,

  // Merge result
  output logic                                               second_take,
  output logic [WINDOW_DEPTH-1:0]                            second_onehot,
  output logic [LANES-1:0]                                   second_lanes
);

  localparam int ROW_W        = $clog2(WINDOW_DEPTH);
  localparam int SLOT_W       = $clog2(RETURN_DEPTH);
  localparam int SLOT_COUNT_W = $clog2(RETURN_DEPTH + 1);
  localparam int READ_DEPTH   = 16;
  localparam int READ_W       = $clog2(READ_DEPTH);
  localparam int LAST_SLOT    = RETURN_DEPTH - 1;
  localparam int LAST_ROW     = WINDOW_DEPTH - 1;

  // Lane state of a slot
  localparam logic [1:0] FILLED  = 2'd0;
  localparam logic [1:0] RETURN  = 2'd1;
  localparam logic [1:0] RESOLVE = 2'd2;
  localparam logic [1:0] LINKED  = 2'd3;

  function automatic logic [ROW_W-1:0] encode_row(input logic [WINDOW_DEPTH-1:0] onehot);
    logic [ROW_W-1:0] result;
    result = '0;
    for (int r = 0; r < WINDOW_DEPTH; r++) begin
      if (onehot[r])
        result = result | ROW_W'(r);
    end
    return result;
  endfunction

  // ----------------------------------------------------------------
  // Slot pointers
  // ----------------------------------------------------------------

  logic [RETURN_DEPTH-1:0] head_onehot;
  logic [SLOT_W-1:0]       tail_slot;
  logic [SLOT_COUNT_W-1:0] slot_count;
  logic [ROW_W-1:0]        merge_row;
  logic                    head_ready;

  // Merge stage state
  logic                    first_valid;
  logic [ROW_W-1:0]        first_row;
  logic [LANES-1:0]        first_lanes;
  logic                    second_valid;
  logic [ROW_W-1:0]        second_row;

  assign slot_available = (slot_count != SLOT_COUNT_W'(RETURN_DEPTH));

  // The head is kept one-hot, with a copy for each lane, so the slot
  // reads in front of the merge need no decoder
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      head_onehot <= RETURN_DEPTH'(1);
      head_select <= {LANES{RETURN_DEPTH'(1)}};
      tail_slot   <= '0;
      slot_count  <= '0;
      merge_row   <= '0;
    end else begin
      if (allocate)
        tail_slot <= (tail_slot == SLOT_W'(LAST_SLOT)) ? '0 : tail_slot + 1'b1;
      if (first_load) begin
        head_onehot <= {head_onehot[RETURN_DEPTH-2:0], head_onehot[RETURN_DEPTH-1]};
        for (int k = 0; k < LANES; k++)
          head_select[k] <= {head_select[k][RETURN_DEPTH-2:0], head_select[k][RETURN_DEPTH-1]};
        merge_row   <= (merge_row == ROW_W'(LAST_ROW)) ? '0 : merge_row + 1'b1;
      end
      case ({allocate, first_load})
        2'b10:   slot_count <= slot_count + 1'b1;
        2'b01:   slot_count <= slot_count - 1'b1;
        default: slot_count <= slot_count;
      endcase
    end
  end

  // ----------------------------------------------------------------
  // Outstanding reads
  // ----------------------------------------------------------------

  // Every outstanding read holds a slot, so the queue never overflows
  logic [READ_DEPTH-1:0][SLOT_W-1:0] read_slot;
  logic [READ_W-1:0]                 read_head;
  logic [READ_W-1:0]                 read_tail;
  logic                              read_push;
  logic                              return_valid;
  logic [RETURN_DEPTH-1:0]           return_target;

  assign read_push = allocate & (allocate_reads != '0);

  // The slot of a return is picked as the return register loads
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      read_head    <= '0;
      read_tail    <= '0;
      return_valid <= 1'b0;
    end else begin
      if (read_push)
        read_tail <= read_tail + 1'b1;
      if (sc_rt_valid)
        read_head <= read_head + 1'b1;
      return_valid <= sc_rt_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (sc_rt_valid)
      return_target <= RETURN_DEPTH'(1) << read_slot[read_head];
  end

  // The entry at the tail is free, so it is written on every
  // allocation and kept only when the quad reads
  always_ff @(posedge clk) begin
    if (allocate)
      read_slot[read_tail] <= tail_slot;
  end

  // ----------------------------------------------------------------
  // Slot contents
  // ----------------------------------------------------------------

  logic [RETURN_DEPTH-1:0][LANES-1:0][1:0]       slot_state;
  logic [RETURN_DEPTH-1:0][LANES-1:0][ROW_W-1:0] slot_link_row;
  logic [RETURN_DEPTH-1:0][ID_W-1:0]             slot_id;
  logic [RETURN_DEPTH-1:0][QUAD_COV_W-1:0]       slot_cov;
  logic [RETURN_DEPTH-1:0]                       slot_load;

  always_comb begin
    for (int j = 0; j < RETURN_DEPTH; j++)
      slot_load[j] = allocate & (tail_slot == SLOT_W'(j));
  end

  for (genvar j = 0; j < RETURN_DEPTH; j++) begin : g_slot
    logic                  slot_clk;
    logic [ID_W-1:0]       id_q;
    logic [QUAD_COV_W-1:0] cov_q;

    idw_clock_gate u_slot_gate (
      .clk         (clk),
      .enable      (slot_load[j]),
      .test_enable (scan_en),
      .clk_gated   (slot_clk)
    );

    always_ff @(posedge slot_clk) begin
      id_q  <= allocate_id;
      cov_q <= allocate_cov;
    end

    assign slot_id[j]  = id_q;
    assign slot_cov[j] = cov_q;
  end

  always_comb begin
    head_id  = '0;
    head_cov = '0;
    for (int j = 0; j < RETURN_DEPTH; j++) begin
      if (head_onehot[j]) begin
        head_id  = head_id | slot_id[j];
        head_cov = head_cov | slot_cov[j];
      end
    end
  end

  // ----------------------------------------------------------------
  // Link resolution
  // ----------------------------------------------------------------

  // A linked pixel takes its match's record from the second merge
  // stage or the write-back queue if the match has merged, and
  // otherwise waits for the match's merge.
  logic [SLOT_W-1:0]                         link_slot;
  logic [LANES-1:0]                          resolve;
  logic [LANES-1:0]                          from_second;
  logic [LANES-1:0][WRITEBACK_DEPTH-1:0]     from_writeback;
  logic [LANES-1:0]                          link_found;
  logic [LANES-1:0][ROW_W-1:0]               resolve_row;

  always_ff @(posedge clk) begin
    if (!reset_n)
      resolve <= '0;
    else
      resolve <= allocate ? allocate_links : '0;
  end

  always_ff @(posedge clk) begin
    if (allocate)
      link_slot <= tail_slot;
  end

  always_comb begin
    for (int k = 0; k < LANES; k++) begin
      from_second[k] = second_valid & ((link_match[k] & second_onehot) != '0);
      for (int s = 0; s < WRITEBACK_DEPTH; s++)
        from_writeback[k][s] = writeback_used[s] & ((link_match[k] & writeback_row[s]) != '0);
      link_found[k]  = from_second[k] | (from_writeback[k] != '0);
      resolve_row[k] = encode_row(link_match[k]);
    end
  end

  assign writeback_select = from_writeback;

  // ----------------------------------------------------------------
  // Slot writes
  // ----------------------------------------------------------------

  logic [LANES-1:0][RETURN_DEPTH-1:0] broadcast;
  logic [LANES-1:0][RETURN_DEPTH-1:0] resolve_here;

  always_comb begin
    for (int k = 0; k < LANES; k++) begin
      for (int j = 0; j < RETURN_DEPTH; j++) begin
        return_write[k][j]        = return_valid & return_target[j] & (slot_state[j][k] == RETURN);
        broadcast[k][j]           = second_valid & (slot_state[j][k] == LINKED) & (slot_link_row[j][k] == second_row);
        resolve_here[k][j]        = resolve[k] & (link_slot == SLOT_W'(j));
        link_write[k][j]          = broadcast[k][j] | (resolve_here[k][j] & link_found[k]);
        link_from_writeback[k][j] = resolve_here[k][j] & ~from_second[k];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      slot_state <= '0;
    end else begin
      for (int j = 0; j < RETURN_DEPTH; j++) begin
        for (int k = 0; k < LANES; k++) begin
          if (slot_load[j]) begin
            if (allocate_reads[k])
              slot_state[j][k] <= RETURN;
            else if (allocate_links[k])
              slot_state[j][k] <= RESOLVE;
            else
              slot_state[j][k] <= FILLED;
          end else if (return_write[k][j] | link_write[k][j]) begin
            slot_state[j][k] <= FILLED;
          end else if (resolve_here[k][j]) begin
            slot_state[j][k] <= LINKED;
          end
        end
      end
    end
  end

  // The filled bits repeat the FILLED state in registers of their own,
  // because they select the head record at the start of the merge loop
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      slot_filled <= '1;
    end else begin
      for (int j = 0; j < RETURN_DEPTH; j++) begin
        for (int k = 0; k < LANES; k++) begin
          if (slot_load[j])
            slot_filled[k][j] <= ~allocate_reads[k] & ~allocate_links[k];
          else if (return_write[k][j] | link_write[k][j])
            slot_filled[k][j] <= 1'b1;
          else if (resolve_here[k][j])
            slot_filled[k][j] <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int j = 0; j < RETURN_DEPTH; j++) begin
      for (int k = 0; k < LANES; k++) begin
        if (resolve_here[k][j])
          slot_link_row[j][k] <= resolve_row[k];
      end
    end
  end

  // ----------------------------------------------------------------
  // Merge stages
  // ----------------------------------------------------------------

  // A pixel linked to the quad in the second stage takes the merged
  // record on the forward path. One linked to the first stage waits
  // a cycle, which is the back-to-back repeat case.
  logic [LANES-1:0][1:0]       head_state;
  logic [LANES-1:0][ROW_W-1:0] head_link_row;
  logic [LANES-1:0]            head_lane_ready;
  logic [LANES-1:0]            head_lanes;
  logic                        first_take;
  logic                        first_free;
  logic                        second_free;

  always_comb begin
    head_state    = '0;
    head_link_row = '0;
    for (int j = 0; j < RETURN_DEPTH; j++) begin
      if (head_onehot[j]) begin
        head_state    = head_state | slot_state[j];
        head_link_row = head_link_row | slot_link_row[j];
      end
    end
  end

  always_comb begin
    for (int k = 0; k < LANES; k++) begin
      head_lane_ready[k] = (head_state[k] == FILLED)
                         | (second_valid & (head_state[k] == LINKED) & (head_link_row[k] == second_row));
      head_lanes[k]      = (head_cov[COV_W*k +: COV_W] != '0);
    end
  end

  assign head_ready  = (slot_count != '0) & (head_lane_ready == '1);
  assign second_take = second_valid & writeback_free;
  assign second_free = ~second_valid | second_take;
  assign first_take  = first_valid & second_free;
  assign first_free  = ~first_valid | first_take;
  assign first_load  = head_ready & first_free;
  assign second_load = first_take;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      first_valid  <= 1'b0;
      second_valid <= 1'b0;
    end else begin
      if (first_free)
        first_valid <= head_ready;
      if (second_free)
        second_valid <= first_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (first_load) begin
      first_row   <= merge_row;
      first_lanes <= head_lanes;
    end
    if (second_load) begin
      second_row    <= first_row;
      second_lanes  <= first_lanes;
      second_onehot <= WINDOW_DEPTH'(1) << first_row;
    end
  end

endmodule
