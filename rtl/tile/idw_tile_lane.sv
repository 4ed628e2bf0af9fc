// ------------------------------------------------------------------
// idw_tile_lane.sv
// Record storage and merge of one lane
// ------------------------------------------------------------------

module idw_tile_lane
  import idw_pkg::*;
(
  input  logic                                 clk,
  input  logic                                 scan_en,

  // Return port
  input  logic                                 sc_rt_valid,
  input  logic [REC_W-1:0]                     sc_rt_data,

  // Return buffer writes
  input  logic [RETURN_DEPTH-1:0]              return_write,
  input  logic [RETURN_DEPTH-1:0]              link_write,
  input  logic [RETURN_DEPTH-1:0]              link_from_writeback,
  input  logic [WRITEBACK_DEPTH-1:0]           writeback_select,

  // Merge
  input  logic [RETURN_DEPTH-1:0]              head_select,
  input  logic [RETURN_DEPTH-1:0]              slot_filled,
  input  logic [ID_W-1:0]                      head_id,
  input  logic [COV_W-1:0]                     head_cov,
  input  logic                                 first_load,
  input  logic                                 second_load,
  output logic                                 overflow,

  // Write-back queue and write register
  input  logic                                 writeback_write,
  input  logic [$clog2(WRITEBACK_DEPTH)-1:0]   writeback_tail,
  input  logic                                 send_load,
  input  logic [WRITEBACK_DEPTH-1:0]           send_select,
  output logic [REC_W-1:0]                     write_data
);

  localparam int WB_W = $clog2(WRITEBACK_DEPTH);

  // ----------------------------------------------------------------
  // Return register
  // ----------------------------------------------------------------

  // Bits above the used width are ignored on return
  logic [REC_USED-1:0] return_record;
  logic                return_clk;

  idw_clock_gate u_return_gate (
    .clk         (clk),
    .enable      (sc_rt_valid),
    .test_enable (scan_en),
    .clk_gated   (return_clk)
  );

  always_ff @(posedge return_clk) begin
    return_record <= sc_rt_data[REC_USED-1:0];
  end

  // ----------------------------------------------------------------
  // Return buffer
  // ----------------------------------------------------------------

  logic [REC_USED-1:0] slot_record [RETURN_DEPTH];
  logic [REC_USED-1:0] writeback_record [WRITEBACK_DEPTH];
  logic [REC_USED-1:0] merged_record;
  logic [REC_USED-1:0] linked_record;

  // Match's record from the write-back queue
  always_comb begin
    linked_record = '0;
    for (int s = 0; s < WRITEBACK_DEPTH; s++) begin
      if (writeback_select[s])
        linked_record = linked_record | writeback_record[s];
    end
  end

  for (genvar j = 0; j < RETURN_DEPTH; j++) begin : g_slot
    logic                slot_clk;
    logic [REC_USED-1:0] record_q;

    idw_clock_gate u_slot_gate (
      .clk         (clk),
      .enable      (return_write[j] | link_write[j]),
      .test_enable (scan_en),
      .clk_gated   (slot_clk)
    );

    always_ff @(posedge slot_clk) begin
      if (return_write[j])
        record_q <= return_record;
      else if (link_from_writeback[j])
        record_q <= linked_record;
      else
        record_q <= merged_record;
    end

    assign slot_record[j] = record_q;
  end

  // ----------------------------------------------------------------
  // Merge
  // ----------------------------------------------------------------

  // A head slot that is not yet filled takes the second stage's record.
  // Both selects come straight from registers, which keeps the forward
  // loop within its two cycles.
  logic [RETURN_DEPTH-1:0] head_filled;
  logic                    head_forward;
  logic [REC_USED-1:0]     head_record;

  assign head_filled  = head_select & slot_filled;
  assign head_forward = ((head_select & ~slot_filled) != '0);

  always_comb begin
    head_record = head_forward ? merged_record : '0;
    for (int j = 0; j < RETURN_DEPTH; j++) begin
      if (head_filled[j])
        head_record = head_record | slot_record[j];
    end
  end

  idw_tile_merge u_merge (
    .clk          (clk),
    .scan_en      (scan_en),
    .first_load   (first_load),
    .second_load  (second_load),
    .record_in    (head_record),
    .id_in        (head_id),
    .cov_in       (head_cov),
    .record_out   (merged_record),
    .overflow_out (overflow)
  );

  // ----------------------------------------------------------------
  // Write-back queue
  // ----------------------------------------------------------------

  for (genvar s = 0; s < WRITEBACK_DEPTH; s++) begin : g_writeback
    logic                writeback_clk;
    logic [REC_USED-1:0] record_q;

    idw_clock_gate u_writeback_gate (
      .clk         (clk),
      .enable      (writeback_write & (writeback_tail == WB_W'(s))),
      .test_enable (scan_en),
      .clk_gated   (writeback_clk)
    );

    always_ff @(posedge writeback_clk) begin
      record_q <= merged_record;
    end

    assign writeback_record[s] = record_q;
  end

  // ----------------------------------------------------------------
  // Write request register
  // ----------------------------------------------------------------

  logic [REC_USED-1:0] write_record;
  logic                write_clk;

  idw_clock_gate u_write_gate (
    .clk         (clk),
    .enable      (send_load),
    .test_enable (scan_en),
    .clk_gated   (write_clk)
  );

  logic [REC_USED-1:0] send_record;

  always_comb begin
    send_record = '0;
    for (int s = 0; s < WRITEBACK_DEPTH; s++) begin
      if (send_select[s])
        send_record = send_record | writeback_record[s];
    end
  end

  always_ff @(posedge write_clk) begin
    write_record <= send_record;
  end

  assign write_data = {{(REC_W - REC_USED){1'b0}}, write_record};

endmodule
