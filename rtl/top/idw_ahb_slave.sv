// ------------------------------------------------------------------
// idw_ahb_slave.sv
// AHB-Lite register slave on the fabric clock
// ------------------------------------------------------------------

module idw_ahb_slave
  import idw_pkg::*;
#(
  parameter int COUNTERS  = 6,
  parameter int COUNTER_W = 48
) (
  input  logic                               clk,
  input  logic                               rst_n,
  input  logic                               scan_en,

  // AHB-Lite
  input  logic                               ahb_hsel,
  input  logic [11:0]                        ahb_haddr,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [1:0]                         ahb_htrans,
  input  logic                               ahb_hwrite,
  input  logic [2:0]                         ahb_hsize,
  input  logic [31:0]                        ahb_hwdata,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic                               ahb_hready,
  output logic                               ahb_hreadyout,
  output logic [31:0]                        ahb_hrdata,
  output logic                               ahb_hresp,

  // Status from the other units
  input  logic                               render_in_reset,
  input  logic                               render_pin_in_reset,
  input  logic                               render_idle,
  input  logic                               update_busy,
  input  logic                               snap_busy,
  input  logic [COUNTERS-1:0][COUNTER_W-1:0] values,

  // Registers
  output logic                               enable,
  output logic [PITCH_W-1:0]                 pitch,
  output logic                               config_write,
  output logic                               snap_write
);

  localparam logic [3:0] CTRL     = 4'h0;
  localparam logic [3:0] PITCH    = 4'h1;
  localparam logic [3:0] STATUS   = 4'h2;
  localparam logic [3:0] SNAPSHOT = 4'h3;
  localparam logic [3:0] COUNTER0 = 4'h4;

  //----------------------------------------------------------------
  // Address phase
  //----------------------------------------------------------------

  // No reset clears these, so an access that starts while the fabric domain
  // is in reset is held and performed after it.
  logic        ap_valid_q;
  logic        ap_write_q;
  logic [11:0] ap_addr_q;
  logic [2:0]  ap_size_q;

  // A plain enable rather than a clock gate, because ahb_hready arrives late
  // in the cycle and a gate's enable is due a clock tree earlier
  always_ff @(posedge clk) begin
    if (ahb_hready) begin
      ap_write_q <= ahb_hwrite;
      ap_addr_q  <= ahb_haddr;
      ap_size_q  <= ahb_hsize;
    end
  end

  // Cleared only while both reset pins are asserted, which is how it gets a
  // value at power-up. A fabric reset alone keeps the access.
  always_ff @(posedge clk) begin
    ap_valid_q <= (~rst_n & render_pin_in_reset) ? 1'b0
                : ahb_hready                     ? ahb_hsel & ahb_htrans[1]
                :                                  ap_valid_q;
  end

  //----------------------------------------------------------------
  // Data phase
  //----------------------------------------------------------------

  logic [3:0] index;
  logic       error;
  logic       counter_read;
  logic       start;
  logic       second_q;
  logic       write_now;
  logic       read_load;

  assign index        = ap_addr_q[5:2];
  assign error        = (ap_addr_q[11:6] != '0) | (ap_addr_q[1:0] != '0) | (ap_size_q != 3'b010);
  assign counter_read = ~ap_write_q & (index >= COUNTER0);

  // The first data-phase cycle waits while the fabric domain is in reset, and a
  // counter read also waits for a snapshot unless the render domain is in reset.
  assign start     = ap_valid_q & ~second_q & rst_n;
  assign write_now = start & ~error & ap_write_q;
  assign read_load = start & ~error & ~ap_write_q & ~(counter_read & snap_busy & ~render_in_reset);

  // Second cycle of an ERROR or of a read, which finishes even if a reset starts
  always_ff @(posedge clk) begin
    second_q <= start & (error | read_load);
  end

  always_comb begin
    if (!ap_valid_q) begin
      ahb_hreadyout = 1'b1;
      ahb_hresp     = 1'b0;
    end else if (second_q) begin
      ahb_hreadyout = 1'b1;
      ahb_hresp     = error;
    end else begin
      ahb_hreadyout = write_now;
      ahb_hresp     = start & error;
    end
  end

  //----------------------------------------------------------------
  // Registers
  //----------------------------------------------------------------

  logic               ctrl_write;
  logic               pitch_write;
  logic               ctrl_clk;
  logic               pitch_clk;
  logic               enable_q;
  logic [PITCH_W-1:0] pitch_q;

  assign ctrl_write   = write_now & (index == CTRL);
  assign pitch_write  = write_now & (index == PITCH);
  assign config_write = ctrl_write | pitch_write;
  assign snap_write   = write_now & (index == SNAPSHOT);

  idw_clock_gate u_ctrl_gate (
    .clk         (clk),
    .enable      (ctrl_write | ~rst_n),
    .test_enable (scan_en),
    .clk_gated   (ctrl_clk)
  );

  always_ff @(posedge ctrl_clk) begin
    if (!rst_n) begin
      enable_q <= 1'b0;
    end else begin
      enable_q <= ahb_hwdata[0];
    end
  end

  idw_clock_gate u_pitch_gate (
    .clk         (clk),
    .enable      (pitch_write | ~rst_n),
    .test_enable (scan_en),
    .clk_gated   (pitch_clk)
  );

  always_ff @(posedge pitch_clk) begin
    if (!rst_n) begin
      pitch_q <= '0;
    end else begin
      pitch_q <= ahb_hwdata[PITCH_W-1:0];
    end
  end

  assign enable = enable_q;
  assign pitch  = pitch_q;

  //----------------------------------------------------------------
  // Read data
  //----------------------------------------------------------------

  logic [31:0]                 read_value;
  logic [2:0]                  counter;
  logic [7:0][COUNTER_W-1:0]   counter_words;
  logic                        read_clk;
  logic [31:0]                 hrdata_q;

  // Indexes 6 and 7 are never decoded, the padding only keeps the read in range
  assign counter       = 3'((index - COUNTER0) >> 1);
  assign counter_words = {{(8 - COUNTERS) * COUNTER_W{1'b0}}, values};

  always_comb begin
    case (index)
      CTRL:     read_value = 32'(enable_q);
      PITCH:    read_value = 32'(pitch_q);
      STATUS:   read_value = {28'd0, snap_busy, render_in_reset, update_busy, render_idle};
      SNAPSHOT: read_value = '0;
      default: begin
        if (index[0]) begin
          read_value = 32'(counter_words[counter][COUNTER_W-1:32]);
        end else begin
          read_value = counter_words[counter][31:0];
        end
      end
    endcase
  end

  idw_clock_gate u_read_gate (
    .clk         (clk),
    .enable      (read_load),
    .test_enable (scan_en),
    .clk_gated   (read_clk)
  );

  always_ff @(posedge read_clk) begin
    hrdata_q <= read_value;
  end

  assign ahb_hrdata = hrdata_q;

endmodule
