// ------------------------------------------------------------------
// x_after_reset_tb.sv  unknown outputs of the top after reset
// ------------------------------------------------------------------

`timescale 1ns/1ps

module x_after_reset_tb;

  localparam int RESET_CYCLES = 20;
  localparam int READ_START   = 40;
  localparam int READS        = 5;
  localparam int ROW_BEATS    = 255;
  localparam int REACH_ROWS   = 40;

  logic         core_clk;
  logic         rx_clk;
  logic         core_rst_n;
  logic         rx_rst_n;
  logic         rx_valid;
  logic         rx_sor;
  logic         rx_type;
  logic [127:0] rx_data;
  wire          out_valid;
  wire          out_sor;
  wire          out_type;
  wire  [127:0] out_data;
  wire          alarm_uncorrectable;
  wire  [5:0]   scan_out;

  fec_decoder dut (
    .core_clk            (core_clk),
    .rx_clk              (rx_clk),
    .core_rst_n          (core_rst_n),
    .rx_rst_n            (rx_rst_n),
    .rx_valid            (rx_valid),
    .rx_sor              (rx_sor),
    .rx_type             (rx_type),
    .rx_data             (rx_data),
    .out_valid           (out_valid),
    .out_sor             (out_sor),
    .out_type            (out_type),
    .out_data            (out_data),
    .alarm_uncorrectable (alarm_uncorrectable),
    .scan_en             (1'b0),
    .scan_mode           (1'b0),
    .scan_in             (6'b0),
    .scan_out            (scan_out)
  );

  // ================================================================
  // Clocks
  // ================================================================

  initial begin
    core_clk = 1'b0;
    forever #0.4545 core_clk = !core_clk;
  end

  initial begin
    rx_clk = 1'b0;
    #0.3;
    forever #0.5555 rx_clk = !rx_clk;
  end

  // ================================================================
  // Resets and configuration reads
  // ================================================================

  int check_cycles;
  int rows;
  int released;
  int sent;
  int responses;
  int row_beats;
  int unknown;
  int judged;
  int tail;

  initial begin
    check_cycles = 1000;
    rows         = 0;
    void'($value$plusargs("check_cycles=%d", check_cycles));
    void'($value$plusargs("rows=%d", rows));
    released   = 0;
    sent       = 0;
    core_rst_n = 1'b0;
    rx_rst_n   = 1'b0;
    rx_valid   = 1'b0;
    rx_sor     = 1'b0;
    rx_type    = 1'b0;
    rx_data    = '0;

    repeat (RESET_CYCLES) @(negedge core_clk);
    core_rst_n = 1'b1;
    @(negedge rx_clk);
    rx_rst_n = 1'b1;
    released = 1;

    // Reads of IDENTITY and CONTROL once the FIFO handshake is done
    repeat (READ_START) @(negedge rx_clk);
    for (int read = 0; read < READS; read++) begin
      rx_valid = 1'b1;
      rx_type  = 1'b1;
      rx_data  = '0;
      rx_data[7:0]   = 8'(read % 2);
      rx_data[31:16] = 16'(read + 1);
      @(negedge rx_clk);
    end
    rx_valid = 1'b0;
    rx_type  = 1'b0;
    rx_data  = '0;

    // All-zero rows, which are codewords, at the full receive rate
    repeat (READ_START) @(negedge rx_clk);
    for (int row = 0; row < rows; row++) begin
      for (int beat = 0; beat < ROW_BEATS; beat++) begin
        rx_valid = 1'b1;
        rx_sor   = (beat == 0);
        @(negedge rx_clk);
      end
    end
    rx_valid = 1'b0;
    rx_sor   = 1'b0;
    sent     = 1;
  end

  // ================================================================
  // Outputs
  // ================================================================

  // Every output but the scan chains, judged at each core edge from
  // the release of the resets to check_cycles after the last row. The
  // reduction stands in for $isunknown,
  // which Icarus gets wrong on a concatenation of nets.
  initial begin
    responses = 0;
    row_beats = 0;
    unknown   = 0;
    tail      = 0;
    wait (released);
    for (judged = 0; judged < check_cycles || tail < check_cycles; judged++) begin
      @(posedge core_clk);
      tail = sent ? tail + 1 : 0;
      #0.1;
      if ((^{out_valid, out_sor, out_type, alarm_uncorrectable, out_data}) === 1'bx) begin
        if (unknown < 8) begin
          $display("unknown output %0d cycles after release: out_valid %b out_sor %b out_type %b alarm_uncorrectable %b out_data %h",
                   judged, out_valid, out_sor, out_type, alarm_uncorrectable, out_data);
        end
        unknown++;
      end
      if (out_valid === 1'b1 && out_type === 1'b1) begin
        $display("read response %0d cycles after release: %h", judged, out_data[63:0]);
        responses++;
      end
      if (out_valid === 1'b1 && out_type === 1'b0) begin
        row_beats++;
      end
    end
    $display("%0d cycles judged, %0d rows sent, %0d row beats and %0d read responses delivered",
             judged, rows, row_beats, responses);
    if (unknown != 0) begin
      $display("x_after_reset: FAIL, outputs unknown in %0d cycles after reset", unknown);
    end else if (responses != READS) begin
      $display("x_after_reset: FAIL, %0d read responses for %0d reads", responses, READS);
    end else if (rows > REACH_ROWS && row_beats == 0) begin
      $display("x_after_reset: FAIL, no row delivered of %0d sent", rows);
    end else begin
      $display("x_after_reset: PASS, no unknown output after reset, %0d reads answered, %0d row beats delivered",
               READS, row_beats);
    end
    $finish;
  end

endmodule
