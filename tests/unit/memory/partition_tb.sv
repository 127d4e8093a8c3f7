// ------------------------------------------------------------------
// partition_tb.sv  fec_iteration smoke bench against the row model
// ------------------------------------------------------------------

`timescale 1ns / 1ps

module partition_tb #(
  parameter int ROOT_ENGINES = 2
);

  localparam int BEATS = 255;
  localparam int MAX_BEATS = 64 * BEATS;
  localparam int LATENCY = 5;

  logic         core_clk = 1'b0;
  logic         core_rst_n = 1'b0;
  logic         in_valid = 1'b0;
  logic         in_sor = 1'b0;
  logic         in_row_valid = 1'b0;
  logic         in_row_break = 1'b0;
  logic [127:0] in_data = '0;
  logic         out_valid;
  logic         out_sor;
  logic         out_row_valid;
  logic         out_row_break;
  logic [127:0] out_data;
  logic         cfg_decode_enable = 1'b1;
  logic         cnt_valid;
  logic [7:0]   cnt_corrected;
  logic [6:0]   cnt_uncorrectable;
  logic         cnt_enabled;
  logic         cnt_late;
  logic [3:0]   scan_out;

  fec_iteration #(
    .ROOT_ENGINES (ROOT_ENGINES)
  ) dut (
    .core_clk          (core_clk),
    .core_rst_n        (core_rst_n),
    .in_valid          (in_valid),
    .in_sor            (in_sor),
    .in_row_valid      (in_row_valid),
    .in_row_break      (in_row_break),
    .in_data           (in_data),
    .out_valid         (out_valid),
    .out_sor           (out_sor),
    .out_row_valid     (out_row_valid),
    .out_row_break     (out_row_break),
    .out_data          (out_data),
    .cfg_decode_enable (cfg_decode_enable),
    .cnt_valid         (cnt_valid),
    .cnt_corrected     (cnt_corrected),
    .cnt_uncorrectable (cnt_uncorrectable),
    .cnt_enabled       (cnt_enabled),
    .cnt_late          (cnt_late),
    .scan_en           (1'b0),
    .scan_mode         (1'b0),
    .scan_in           (4'd0),
    .scan_out          (scan_out)
  );

  always #0.4545 core_clk = ~core_clk;

  // ------------------------------------------------------------------
  // Case files
  // ------------------------------------------------------------------

  logic [127:0] stimulus_data [MAX_BEATS];
  logic [3:0]   stimulus_flags [MAX_BEATS];
  logic [127:0] expected_data [MAX_BEATS];
  logic [3:0]   expected_flags [MAX_BEATS];
  logic [19:0]  expected_reports [64];
  string        folder;
  int           rows;
  int           gap_percent;
  int           errors;

  initial begin
    if (!$value$plusargs("case=%s", folder)) begin
      $fatal(1, "no +case=FOLDER");
    end
    if (!$value$plusargs("rows=%d", rows)) begin
      rows = 24;
    end
    if (!$value$plusargs("gaps=%d", gap_percent)) begin
      gap_percent = 0;
    end
    $readmemh({folder, "/in_data.hex"}, stimulus_data, 0, rows * BEATS - 1);
    $readmemh({folder, "/in_flags.hex"}, stimulus_flags, 0, rows * BEATS - 1);
    $readmemh({folder, "/out_data.hex"}, expected_data, 0, rows * BEATS - 1);
    $readmemh({folder, "/out_flags.hex"}, expected_flags, 0, rows * BEATS - 1);
    $readmemh({folder, "/reports.hex"}, expected_reports, 0, rows - 2);
  end

  // ------------------------------------------------------------------
  // Stimulus
  // ------------------------------------------------------------------

  int cycle = 0;
  int sent = 0;
  int accepted_cycle [$];

  always @(posedge core_clk) begin
    cycle <= cycle + 1;
  end

  initial begin
    errors = 0;
    repeat (5) @(posedge core_clk);
    core_rst_n <= 1'b1;

    // The first beat is offered in the first cycle after the reset
    while (sent < rows * BEATS) begin
      if ($urandom_range(99) >= gap_percent) begin
        in_valid <= 1'b1;
        in_sor <= (sent % BEATS) == 0;
        in_row_valid <= stimulus_flags[sent][0];
        in_row_break <= stimulus_flags[sent][1];
        in_data <= stimulus_data[sent];
        sent++;
      end else begin
        in_valid <= 1'b0;
        in_sor <= 1'b0;
        in_data <= 'x;
      end
      @(posedge core_clk);
    end
    in_valid <= 1'b0;
    in_sor <= 1'b0;
    repeat (40) @(posedge core_clk);
    finish();
  end

  int row_end_cycle [$];
  int accepted = 0;

  always @(posedge core_clk) begin
    if (in_valid) begin
      accepted_cycle.push_back(cycle);
      if (accepted % BEATS == BEATS - 1 && accepted >= BEATS) begin
        row_end_cycle.push_back(cycle);
      end
      accepted++;
    end
  end

  // ------------------------------------------------------------------
  // Checks
  // ------------------------------------------------------------------

  int received = 0;
  int reported = 0;
  int late_rows = 0;

  task automatic fault(string text);
    if (errors < 20) begin
      $display("FAULT cycle %0d: %s", cycle, text);
    end
    errors++;
  endtask

  // No control output is unknown once the reset has been seen
  logic [24:0] control_outputs;

  assign control_outputs = {out_valid, out_sor, out_row_valid, out_row_break, cnt_valid, cnt_corrected, cnt_uncorrectable, cnt_enabled, cnt_late, scan_out};

  always @(posedge core_clk) begin
    if (core_rst_n && $isunknown(control_outputs)) begin
      fault("control output unknown");
    end
  end

  always @(posedge core_clk) begin
    if (core_rst_n && out_valid) begin
      if (accepted_cycle.size() == 0) begin
        fault("out_valid without an accepted beat");
      end else begin
        if (cycle != accepted_cycle[0] + LATENCY) begin
          fault($sformatf("beat %0d left %0d cycles after its input", received, cycle - accepted_cycle[0]));
        end
        void'(accepted_cycle.pop_front());
      end
      if (out_sor != ((received % BEATS) == 0)) begin
        fault($sformatf("beat %0d: out_sor %0b", received, out_sor));
      end
      if ({out_row_break, out_row_valid} != expected_flags[received][1:0]) begin
        fault($sformatf("beat %0d: row flags %0b%0b, expected %0b", received, out_row_break, out_row_valid, expected_flags[received][1:0]));
      end
      if (out_data !== expected_data[received]) begin
        fault($sformatf("beat %0d: data %h, expected %h", received, out_data, expected_data[received]));
      end
      received++;
    end else if (core_rst_n) begin
      if ({out_sor, out_row_valid, out_row_break} != 3'b000 || out_data !== '0) begin
        fault("outputs not zero without out_valid");
      end
    end
  end

  always @(posedge core_clk) begin
    if (core_rst_n && cnt_valid) begin
      if (row_end_cycle.size() == 0 || cycle != row_end_cycle[0] + 2) begin
        fault($sformatf("row %0d report not in the second cycle after beat 254 of the next row", reported));
      end else begin
        void'(row_end_cycle.pop_front());
      end
      if ({cnt_late, cnt_enabled, cnt_uncorrectable, cnt_corrected} != expected_reports[reported][16:0]) begin
        fault($sformatf("row %0d report: corrected %0d uncorrectable %0d enabled %0b late %0b, expected %h",
                        reported, cnt_corrected, cnt_uncorrectable, cnt_enabled, cnt_late, expected_reports[reported]));
      end
      if (cnt_late) begin
        late_rows++;
      end
      reported++;
    end else if (core_rst_n) begin
      if ({cnt_corrected, cnt_uncorrectable, cnt_enabled, cnt_late} != '0) begin
        fault("report fields not zero without cnt_valid");
      end
    end
  end

  // Activity, for the log. The wait of a flip runs from the cycle it
  // opens a queue entry to the read of its word.
  int flip_writes = 0;
  int patches = 0;
  int longest_wait = 0;
  int queued_at [20 * 256];

  function automatic int word_key(logic [19:0] select, logic [7:0] word);
    for (int macro = 0; macro < 20; macro++) begin
      if (select[macro]) begin
        return 256 * macro + word;
      end
    end
    return 0;
  endfunction

  initial begin
    for (int key = 0; key < 20 * 256; key++) begin
      queued_at[key] = -1;
    end
  end

  always @(posedge core_clk) begin
    if (core_rst_n) begin
      flip_writes += int'(dut.write.flip_write_select != '0);
      patches += int'(dut.write.patch_valid);
      if (dut.write.queue.allocate != '0) begin
        queued_at[word_key(dut.write.flip_select, dut.write.flip_word)] = cycle;
      end
      if (dut.write.flip_read_select != '0 && queued_at[word_key(dut.write.flip_read_select, dut.write.flip_read_address)] >= 0) begin
        if (cycle - queued_at[word_key(dut.write.flip_read_select, dut.write.flip_read_address)] > longest_wait) begin
          longest_wait = cycle - queued_at[word_key(dut.write.flip_read_select, dut.write.flip_read_address)];
        end
        queued_at[word_key(dut.write.flip_read_select, dut.write.flip_read_address)] = -1;
      end
    end
  end

  task automatic finish();
    // Every accepted beat takes one departing beat out
    if (received != rows * BEATS) begin
      fault($sformatf("%0d beats left, %0d expected", received, rows * BEATS));
    end
    if (reported != rows - 1) begin
      fault($sformatf("%0d row reports, expected %0d", reported, rows - 1));
    end
    $display("beats out %0d, row reports %0d, late rows %0d, flip writes %0d, patches %0d, longest wait %0d, faults %0d",
             received, reported, late_rows, flip_writes, patches, longest_wait, errors);
    if (errors == 0) begin
      $display("PASS %s gaps %0d%%", folder, gap_percent);
    end else begin
      $display("FAIL %s gaps %0d%%", folder, gap_percent);
    end
    $finish;
  endtask

endmodule
