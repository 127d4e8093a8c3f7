// ------------------------------------------------------------------
// tb_row_ingress.sv  ingress framing cases and filler rate
// ------------------------------------------------------------------

`timescale 1ps / 1ps

module tb_row_ingress #(
  parameter int ENGINES = 2
);

  localparam int PERIOD    = 909;
  localparam int ROW_BEATS = 255;
  localparam int MAX_ROWS  = 256;

  logic         core_clk = 1'b0;
  logic         core_reset_n = 1'b0;
  logic         beat_valid = 1'b0;
  logic         beat_sor = 1'b0;
  logic         beat_type = 1'b0;
  logic [127:0] beat_data = '0;
  logic         receive_restart = 1'b0;
  logic         stream_valid;
  logic         stream_sor;
  logic         stream_row_valid;
  logic         stream_row_break;
  logic [127:0] stream_data;
  logic         request_valid;
  logic [7:0]   request_address;
  logic         request_write;
  logic [15:0]  request_tag;
  logic [3:0]   request_value;
  logic         framing_error;

  int     errors = 0;
  integer seed = 5 + ENGINES;

  function automatic int unsigned random_value();
    return $unsigned($random(seed));
  endfunction

  always #(PERIOD / 2) core_clk = ~core_clk;

  row_ingress #(
    .ROOT_ENGINES (ENGINES)
  ) dut (
    .core_clk         (core_clk),
    .core_reset_n     (core_reset_n),
    .beat_valid       (beat_valid),
    .beat_sor         (beat_sor),
    .beat_type        (beat_type),
    .beat_data        (beat_data),
    .receive_restart  (receive_restart),
    .stream_valid     (stream_valid),
    .stream_sor       (stream_sor),
    .stream_row_valid (stream_row_valid),
    .stream_row_break (stream_row_break),
    .stream_data      (stream_data),
    .request_valid    (request_valid),
    .request_address  (request_address),
    .request_write    (request_write),
    .request_tag      (request_tag),
    .request_value    (request_value),
    .framing_error    (framing_error)
  );

  // Row beat data: input row number and beat number
  function automatic logic [127:0] row_word(input int row, input int beat);
    return {32'hC0DE_0000 | 32'(row), 32'(beat), ~32'(row), ~32'(beat)};
  endfunction

  // ================================================================
  // Output collection
  // ================================================================

  int row_first [MAX_ROWS];
  int row_valid_beats [MAX_ROWS];
  bit row_break [MAX_ROWS];
  int rows_out = 0;
  int beat_in_row = 0;
  bit in_row = 1'b0;
  int framing_errors = 0;
  bit filler_window [11];
  bit filling_window [11];
  bit filling_before = 1'b0;
  int rate_windows = 0;

  // Configuration beats sent and received
  logic [63:0] config_sent [$];
  int configs_seen = 0;

  always @(negedge core_clk) begin
    if (framing_error)
      framing_errors++;

    // Quiet cycles carry nothing
    if (!stream_valid && (stream_sor || stream_row_valid || stream_row_break || (stream_data !== '0))) begin
      $display("ERROR %0t: stream fields set without a beat", $time);
      errors++;
    end

    if (stream_valid) begin
      if (stream_sor) begin
        if (in_row) begin
          $display("ERROR %0t: start of row after %0d beats", $time, beat_in_row);
          errors++;
        end
        in_row = 1'b1;
        beat_in_row = 0;
        row_first[rows_out] = stream_row_valid ? int'(stream_data[127:96] & 32'hFFFF) : -1;
        row_valid_beats[rows_out] = 0;
        row_break[rows_out] = stream_row_break;
      end else if (!in_row) begin
        $display("ERROR %0t: beat outside a row", $time);
        errors++;
      end
      if (in_row) begin
        if (stream_row_break !== row_break[rows_out]) begin
          $display("ERROR %0t: break changes inside a row", $time);
          errors++;
        end
        if (stream_row_valid) begin
          if (row_valid_beats[rows_out] != beat_in_row) begin
            $display("ERROR %0t: valid beat after filler", $time);
            errors++;
          end
          if (stream_data !== row_word(row_first[rows_out], beat_in_row)) begin
            $display("ERROR %0t: row %0d beat %0d carries %h", $time, row_first[rows_out], beat_in_row, stream_data);
            errors++;
          end
          row_valid_beats[rows_out]++;
        end else if (stream_data !== '0) begin
          $display("ERROR %0t: filler beat with data", $time);
          errors++;
        end
        beat_in_row++;
        if (beat_in_row == ROW_BEATS) begin
          in_row = 1'b0;
          rows_out++;
        end
      end
    end

    // Filler rate over 11 cycles spent wholly in filling: 9 with one
    // engine, else 11. The beat seen here was decided in the previous
    // cycle.
    for (int index = 10; index > 0; index--) begin
      filler_window[index] = filler_window[index - 1];
      filling_window[index] = filling_window[index - 1];
    end
    filler_window[0] = stream_valid && !stream_row_valid;
    filling_window[0] = filling_before;
    filling_before = (dut.frame_state == 2'd3);
    begin
      int fillers;
      int filling;
      fillers = 0;
      filling = 0;
      for (int index = 0; index < 11; index++) begin
        fillers += filler_window[index];
        filling += filling_window[index];
      end
      if ((filling == 11) && (fillers != ((ENGINES >= 2) ? 11 : 9))) begin
        $display("ERROR %0t: %0d filler beats in 11 cycles", $time, fillers);
        errors++;
      end
      if (filling == 11)
        rate_windows++;
    end

    // Configuration requests, in order
    if (request_valid) begin
      logic [63:0] expected;
      expected = config_sent.pop_front();
      if ((request_address !== expected[7:0]) || (request_write !== expected[8]) ||
          (request_tag !== expected[31:16]) || (request_value !== expected[35:32])) begin
        $display("ERROR %0t: request %h, expected %h", $time, {request_tag, request_write, request_address}, expected);
        errors++;
      end
      configs_seen++;
    end
  end

  // ================================================================
  // Stimulus
  // ================================================================

  int config_count = 0;

  task automatic idle(input int cycles);
    repeat (cycles) begin
      @(negedge core_clk);
      beat_valid = 1'b0;
      beat_sor = 1'b0;
      beat_type = 1'b0;
      beat_data = 'x;
      receive_restart = 1'b0;
    end
  endtask

  task automatic send_config();
    logic [63:0] word;
    @(negedge core_clk);
    word = {28'h0, 4'(config_count), 16'(config_count * 3 + 1), 7'h55, 1'(config_count % 2), 8'(config_count)};
    config_sent.push_back(word);
    config_count++;
    beat_valid = 1'b1;
    beat_sor = config_count % 2;
    beat_type = 1'b1;
    beat_data = {64'hFFFF_FFFF_FFFF_FFFF, word};
    receive_restart = 1'b0;
  endtask

  // Beats first to last of input row, with a gap or a configuration beat
  // at random between beats
  task automatic send_row(input int row, input int first, input int last, input bit sor);
    for (int beat = first; beat <= last; beat++) begin
      if ((random_value() % 8) == 0)
        idle(1);
      if ((random_value() % 16) == 0)
        send_config();
      @(negedge core_clk);
      beat_valid = 1'b1;
      beat_sor = sor && (beat == first);
      beat_type = 1'b0;
      beat_data = row_word(row, beat);
      receive_restart = 1'b0;
    end
  endtask

  task automatic restart();
    @(negedge core_clk);
    beat_valid = 1'b0;
    beat_sor = 1'b0;
    beat_type = 1'b0;
    beat_data = 'x;
    receive_restart = 1'b1;
  endtask

  // Checks on the rows collected so far
  int rows_checked = 0;
  int errors_checked = 0;

  task automatic expect_row(input int first, input int valid_beats, input bit break_bit);
    idle(0);
    if (rows_checked >= rows_out) begin
      $display("ERROR: row %0d missing (input row %0d)", rows_checked, first);
      errors++;
    end else if ((row_first[rows_checked] != first) || (row_valid_beats[rows_checked] != valid_beats) ||
                 (row_break[rows_checked] != break_bit)) begin
      $display("ERROR: row %0d is input row %0d with %0d valid beats and break %0d, expected %0d, %0d, %0d",
               rows_checked, row_first[rows_checked], row_valid_beats[rows_checked], row_break[rows_checked],
               first, valid_beats, break_bit);
      errors++;
    end
    rows_checked++;
  endtask

  task automatic expect_errors(input int count, input string label);
    if (framing_errors - errors_checked != count) begin
      $display("ERROR: %s: %0d framing errors, expected %0d", label, framing_errors - errors_checked, count);
      errors++;
    end
    errors_checked = framing_errors;
  endtask

  task automatic expect_no_row(input string label);
    if ((rows_out != rows_checked) || in_row) begin
      $display("ERROR: %s: unexpected row", label);
      errors++;
    end
  endtask

  task automatic drain();
    idle(ROW_BEATS * 12 / 9 + 20);
  endtask

  initial begin
    idle(4);
    core_reset_n = 1'b1;

    // Row beats before the first start of row are dropped silently
    send_row(0, 40, 60, 1'b0);
    idle(5);
    expect_no_row("before first row");
    expect_errors(0, "before first row");

    // Whole rows with gaps and configuration beats
    send_row(1, 0, 254, 1'b1);
    send_row(2, 0, 254, 1'b1);
    send_row(3, 0, 254, 1'b1);
    drain();
    expect_row(1, 255, 1'b0);
    expect_row(2, 255, 1'b0);
    expect_row(3, 255, 1'b0);
    expect_errors(0, "whole rows");

    // Early start of row: the row is cut and the new one discarded whole
    send_row(4, 0, 99, 1'b1);
    send_row(5, 0, 254, 1'b1);
    send_row(6, 0, 254, 1'b1);
    drain();
    expect_row(4, 100, 1'b0);
    expect_row(6, 255, 1'b1);
    expect_errors(1, "early start of row");

    // A start of row during filling is discarded with its row, and the
    // first start of row after the filling is taken
    send_row(7, 0, 9, 1'b1);
    send_row(8, 0, 19, 1'b1);
    send_row(9, 0, 29, 1'b1);
    idle(300);
    send_row(10, 0, 254, 1'b1);
    drain();
    expect_row(7, 10, 1'b0);
    expect_row(10, 255, 1'b1);
    expect_errors(1, "start of row during filling");

    // Beats after the 255th are discarded and counted once
    send_row(11, 0, 254, 1'b1);
    send_row(11, 255, 274, 1'b0);
    send_row(12, 0, 254, 1'b1);
    drain();
    expect_row(11, 255, 1'b0);
    expect_row(12, 255, 1'b1);
    expect_errors(1, "long row");

    // Receive reset in mid-row: cut and counted, break on the next row
    send_row(13, 0, 149, 1'b1);
    restart();
    send_row(14, 20, 40, 1'b0);
    idle(200);
    send_row(15, 0, 254, 1'b1);
    drain();
    expect_row(13, 150, 1'b0);
    expect_row(15, 255, 1'b1);
    expect_errors(1, "receive reset in a row");

    // Receive reset between rows: not counted, break on the next row
    send_row(16, 0, 254, 1'b1);
    idle(3);
    restart();
    send_row(17, 0, 254, 1'b1);
    send_row(18, 0, 254, 1'b1);
    drain();
    expect_row(16, 255, 1'b0);
    expect_row(17, 255, 1'b1);
    expect_row(18, 255, 1'b0);
    expect_errors(0, "receive reset between rows");

    // Receive reset during filling adds nothing but keeps the break
    send_row(19, 0, 4, 1'b1);
    send_row(20, 0, 4, 1'b1);
    idle(20);
    restart();
    idle(300);
    send_row(21, 0, 254, 1'b1);
    drain();
    expect_row(19, 5, 1'b0);
    expect_row(21, 255, 1'b1);
    expect_errors(1, "receive reset during filling");

    // Cut in the first beat after a complete row
    send_row(22, 0, 254, 1'b1);
    send_row(23, 0, 0, 1'b1);
    send_row(24, 0, 254, 1'b1);
    idle(100);
    send_row(25, 0, 254, 1'b1);
    drain();
    expect_row(22, 255, 1'b0);
    expect_row(23, 1, 1'b0);
    expect_row(25, 255, 1'b1);
    expect_errors(1, "cut after one beat");

    // Back-to-back rows with no gap and a core reset in mid-row
    for (int row = 26; row < 30; row++) begin
      for (int beat = 0; beat < ROW_BEATS; beat++) begin
        @(negedge core_clk);
        beat_valid = 1'b1;
        beat_sor = (beat == 0);
        beat_type = 1'b0;
        beat_data = row_word(row, beat);
        receive_restart = 1'b0;
      end
    end
    send_row(30, 0, 99, 1'b1);
    idle(2);
    expect_row(26, 255, 1'b0);
    expect_row(27, 255, 1'b0);
    expect_row(28, 255, 1'b0);
    expect_row(29, 255, 1'b0);
    core_reset_n = 1'b0;
    idle(3);
    in_row = 1'b0;
    core_reset_n = 1'b1;
    send_row(31, 10, 254, 1'b0);
    send_row(32, 0, 254, 1'b1);
    drain();
    expect_row(32, 255, 1'b0);
    expect_errors(0, "back-to-back rows and core reset");

    idle(20);
    expect_no_row("end");
    if (configs_seen != config_count) begin
      $display("ERROR: %0d configuration beats sent, %0d forwarded", config_count, configs_seen);
      errors++;
    end

    $display("row_ingress: %0d rows delivered, %0d framing errors, %0d configuration beats, %0d engines, %0d rate windows",
             rows_out, framing_errors, configs_seen, ENGINES, rate_windows);
    if (errors == 0)
      $display("PASS tb_row_ingress engines %0d", ENGINES);
    else
      $display("FAIL tb_row_ingress engines %0d: %0d errors", ENGINES, errors);
    $finish;
  end

endmodule
