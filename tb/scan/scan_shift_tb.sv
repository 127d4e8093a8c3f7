// ------------------------------------------------------------------
// scan_shift_tb.sv  scan shift bench for a level's netlist
// ------------------------------------------------------------------

`timescale 1ns/1ps

module scan_shift_tb;

  localparam int CHAINS = `SCAN_CHAINS;
  localparam int CYCLES = `SCAN_CYCLES;

  // ================================================================
  // Clocks
  // ================================================================

  // Both clocks at the 100 MHz shift rate, the receive clock a quarter
  // period behind
  logic core_clk = 1'b0;
  logic rx_clk   = 1'b0;

  always #5.0 core_clk = ~core_clk;

  initial begin
    #2.5;
    forever #5.0 rx_clk = ~rx_clk;
  end

  // ================================================================
  // Design
  // ================================================================

  logic [CHAINS-1:0] scan_in    = '0;
  wire  [CHAINS-1:0] scan_out;
  logic              scan_en    = 1'b1;
  logic              scan_mode  = 1'b1;
  logic              core_rst_n = 1'b1;
  logic              rx_rst_n   = 1'b1;

  // Shift mode, with the resets released through the synchronizers'
  // scan bypass and every functional input low
`ifdef SCAN_TOP
  fec_decoder dut (
    .core_clk            (core_clk),
    .rx_clk              (rx_clk),
    .core_rst_n          (core_rst_n),
    .rx_rst_n            (rx_rst_n),
    .rx_valid            (1'b0),
    .rx_sor              (1'b0),
    .rx_type             (1'b0),
    .rx_data             (128'd0),
    .out_valid           (),
    .out_sor             (),
    .out_type            (),
    .out_data            (),
    .alarm_uncorrectable (),
    .scan_en             (scan_en),
    .scan_mode           (scan_mode),
    .scan_in             (scan_in),
    .scan_out            (scan_out)
  );
`else
  fec_iteration dut (
    .core_clk          (core_clk),
    .core_rst_n        (core_rst_n),
    .in_valid          (1'b0),
    .in_sor            (1'b0),
    .in_row_valid      (1'b0),
    .in_row_break      (1'b0),
    .in_data           (128'd0),
    .out_valid         (),
    .out_sor           (),
    .out_row_valid     (),
    .out_row_break     (),
    .out_data          (),
    .cfg_decode_enable (1'b0),
    .cnt_valid         (),
    .cnt_corrected     (),
    .cnt_uncorrectable (),
    .cnt_enabled       (),
    .cnt_late          (),
    .scan_en           (scan_en),
    .scan_mode         (scan_mode),
    .scan_in           (scan_in),
    .scan_out          (scan_out)
  );
`endif

  // ================================================================
  // Test ports
  // ================================================================

  // The whole run is shift. scan_en, scan_mode and both resets stay at
  // their shift values, so no capture or reset edge takes place, and the
  // flow times no path from scan_en or scan_mode.
  always @(scan_en or scan_mode or core_rst_n or rx_rst_n) begin
    if ($realtime > 0.0)
      $error("scan_en %b, scan_mode %b, core_rst_n %b and rx_rst_n %b changed during shift",
             scan_en, scan_mode, core_rst_n, rx_rst_n);
  end

`ifdef FAULT_SCAN_EN_PULSE
  // Planted fault: a capture, scan_en low for one core edge
  initial begin
    repeat (100) @(negedge core_clk);
    scan_en = 1'b0;
    @(negedge core_clk);
    scan_en = 1'b1;
  end
`endif

`ifdef FAULT_RESET_PULSE
  // Planted fault: core_rst_n low for one core edge
  initial begin
    repeat (100) @(negedge core_clk);
    core_rst_n = 1'b0;
    @(negedge core_clk);
    core_rst_n = 1'b1;
  end
`endif

  // ================================================================
  // Shift
  // ================================================================

  // Each falling edge records scan_out and then presents the next
  // scan_in bit, which the following rising edge takes. A bit therefore
  // reaches scan_out exactly as many falling edges later as its chain
  // has flops.
  logic [CHAINS-1:0] stimulus [CYCLES];
  logic [CHAINS-1:0] rx_mask;
  string             stimulus_path;
  string             core_path;
  string             rx_path;
  int                core_log;
  int                rx_log;
  int                core_cycle = 0;
  int                rx_cycle   = 0;

  initial begin
    if (!$value$plusargs("stimulus=%s", stimulus_path) || !$value$plusargs("rx_mask=%h", rx_mask)
        || !$value$plusargs("core_log=%s", core_path) || !$value$plusargs("rx_log=%s", rx_path)) begin
      $display("SCAN SHIFT ERROR: +stimulus, +rx_mask, +core_log and +rx_log are required");
      $finish;
    end
    $readmemb(stimulus_path, stimulus);
    core_log = $fopen(core_path, "w");
    rx_log   = $fopen(rx_path, "w");
  end

  always @(negedge core_clk) begin
    if (core_cycle < CYCLES) begin
      $fdisplay(core_log, "%b", scan_out);
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (!rx_mask[chain])
          scan_in[chain] <= stimulus[core_cycle][chain];
      end
      core_cycle <= core_cycle + 1;
    end
  end

  always @(negedge rx_clk) begin
    if (rx_cycle < CYCLES) begin
      $fdisplay(rx_log, "%b", scan_out);
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (rx_mask[chain])
          scan_in[chain] <= stimulus[rx_cycle][chain];
      end
      rx_cycle <= rx_cycle + 1;
    end
  end

  initial begin
    wait (core_cycle == CYCLES && rx_cycle == CYCLES);
    $fclose(core_log);
    $fclose(rx_log);
    $display("SCAN SHIFT DONE");
    $finish;
  end

endmodule
