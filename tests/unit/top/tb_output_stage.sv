// ------------------------------------------------------------------
// tb_output_stage.sv  parity strip, row drop, responses and alarm
// ------------------------------------------------------------------

`timescale 1ps / 1ps

module tb_output_stage;

  localparam int PERIOD     = 909;
  localparam int ROW_BEATS  = 255;
  localparam int DATA_BEATS = 239;
  localparam int FIRST_ROW  = -10;
  localparam int LAST_ROW   = 120;
  localparam int ROWS       = LAST_ROW - FIRST_ROW + 10;

  logic         core_clk = 1'b0;
  logic         core_reset_n = 1'b0;
  logic         stream_valid = 1'b0;
  logic         stream_sor = 1'b0;
  logic         stream_row_valid = 1'b0;
  logic [127:0] stream_data = '0;
  logic         report_valid = 1'b0;
  logic [6:0]   report_uncorrectable = '0;
  logic         report_enabled = 1'b0;
  logic         response_valid = 1'b0;
  logic [7:0]   response_address = '0;
  logic         response_unmapped = 1'b0;
  logic [15:0]  response_tag = '0;
  logic [31:0]  response_value = '0;
  logic         response_dropped_reads = 1'b0;
  logic         clear_dropped_reads = 1'b0;
  logic         out_valid;
  logic         out_sor;
  logic         out_type;
  logic [127:0] out_data;
  logic         alarm_uncorrectable;

  integer seed = 11;
  int     errors = 0;
  bit     rows_done = 1'b0;

  always #(PERIOD / 2) core_clk = ~core_clk;

  output_stage dut (
    .core_clk               (core_clk),
    .core_reset_n           (core_reset_n),
    .stream_valid           (stream_valid),
    .stream_sor             (stream_sor),
    .stream_row_valid       (stream_row_valid),
    .stream_data            (stream_data),
    .report_valid           (report_valid),
    .report_uncorrectable   (report_uncorrectable),
    .report_enabled         (report_enabled),
    .response_valid         (response_valid),
    .response_address       (response_address),
    .response_unmapped      (response_unmapped),
    .response_tag           (response_tag),
    .response_value         (response_value),
    .response_dropped_reads (response_dropped_reads),
    .clear_dropped_reads    (clear_dropped_reads),
    .out_valid              (out_valid),
    .out_sor                (out_sor),
    .out_type               (out_type),
    .out_data               (out_data),
    .alarm_uncorrectable    (alarm_uncorrectable)
  );

  function automatic int unsigned random_value();
    return $unsigned($random(seed));
  endfunction

  function automatic logic [127:0] row_word(input int row, input int beat);
    return {32'(row), 32'(beat), 32'h600D_0000 ^ 32'(row), ~32'(beat)};
  endfunction

  // ================================================================
  // Row properties, indexed by row - FIRST_ROW
  // ================================================================

  bit row_valid [ROWS];
  bit row_failed [ROWS];
  bit row_enabled [ROWS];

  function automatic bit expected_alarm(input int row);
    bit alarm;
    bit later_disabled;
    alarm = 1'b0;
    later_disabled = 1'b0;
    for (int offset = 0; offset <= 8; offset++)
      alarm |= row_failed[row - FIRST_ROW + offset];
    for (int offset = 1; offset <= 8; offset++)
      later_disabled |= !row_enabled[row - FIRST_ROW + offset];
    return alarm || (!row_enabled[row - FIRST_ROW] && later_disabled);
  endfunction

  // ================================================================
  // Rows leaving the last partition and their reports
  // ================================================================

  task automatic beat_cycle(input int row, input int beat);
    // The report of row m comes while row m - 9 leaves, before its end
    report_valid = (beat == 250) && (row + 9 >= 0) && (row + 9 <= LAST_ROW + 8);
    report_uncorrectable = report_valid && row_failed[row + 9 - FIRST_ROW] ? 7'(1 + random_value() % 64) : 7'd0;
    report_enabled = report_valid && row_enabled[row + 9 - FIRST_ROW];
    stream_valid = 1'b1;
    stream_sor = (beat == 0);
    stream_row_valid = row_valid[row - FIRST_ROW];
    stream_data = row_valid[row - FIRST_ROW] ? row_word(row, beat) : '0;
  endtask

  task automatic quiet_cycle();
    report_valid = 1'b0;
    report_uncorrectable = '0;
    report_enabled = 1'b0;
    stream_valid = 1'b0;
    stream_sor = 1'b0;
    stream_row_valid = 1'b0;
    stream_data = '0;
  endtask

  initial begin
    // Rows before the first are the ones left after reset, not valid
    for (int index = 0; index < ROWS; index++) begin
      int row;
      row = index + FIRST_ROW;
      row_valid[index] = (row >= 0) && ((random_value() % 10) != 0);
      row_failed[index] = (random_value() % 12) == 0;
      row_enabled[index] = (row >= 0) && ((random_value() % 8) != 0);
    end
    repeat (3) @(negedge core_clk);
    core_reset_n = 1'b1;
    for (int row = FIRST_ROW; row <= LAST_ROW; row++) begin
      for (int beat = 0; beat < ROW_BEATS; beat++) begin
        // Full rate for some rows, gaps in others
        while ((row % 3 == 1) && ((random_value() % 5) == 0)) begin
          @(negedge core_clk);
          quiet_cycle();
        end
        @(negedge core_clk);
        beat_cycle(row, beat);
      end
    end
    @(negedge core_clk);
    quiet_cycle();
    rows_done = 1'b1;
  end

  // ================================================================
  // Read responses
  // ================================================================

  logic [63:0] sent [$];
  int          responses_sent = 0;
  int          responses_out = 0;
  int          responses_dropped = 0;
  int          clears_sent = 0;

  // A quarter of the reads are of DROPPED_READS, whose value the stage
  // fills in. A clear stands for a write of DROPPED_READS and so never
  // meets a read.
  initial begin
    @(posedge core_reset_n);
    forever begin
      @(negedge core_clk);
      clear_dropped_reads = 1'b0;
      // Sparse requests, with a burst now and then to fill the queue
      if (((random_value() % 40) == 0) || ((($time / PERIOD) % 5000) < 60)) begin
        response_valid = 1'b1;
        response_address = 8'(random_value());
        response_unmapped = random_value() % 2;
        response_tag = 16'(responses_sent);
        response_value = random_value();
        response_dropped_reads = (random_value() % 4) == 0;
        responses_sent++;
      end else begin
        response_valid = 1'b0;
        response_address = 'x;
        response_unmapped = 1'bx;
        response_tag = 'x;
        response_value = 'x;
        response_dropped_reads = 1'bx;
        clear_dropped_reads = (random_value() % 300) == 0;
        clears_sent += clear_dropped_reads;
      end
    end
  end

  // ================================================================
  // Checks at the ports
  // ================================================================

  int next_row = 0;
  int next_beat = 0;
  int rows_out = 0;
  int alarms = 0;
  int free_cycles = 0;

  // Queue model, one cycle behind the ports: a request's drop and the
  // entry it takes are seen in the cycle after it
  int          queue_count = 0;
  bit          request_before = 1'b0;
  bit          clear_before = 1'b0;
  bit          count_before = 1'b0;
  logic [31:0] value_before;
  logic [31:0] request_rest;
  longint      dropped_count = 0;
  int          counted_reads = 0;

  // Ports during the cycle that ends here
  always @(posedge core_clk) if (core_reset_n) begin
    bit drop;

    // The full check uses the entries at the start of the request cycle
    drop = request_before && (queue_count == 16);

    if (!out_valid && (out_sor || out_type || alarm_uncorrectable || (out_data !== '0))) begin
      $display("ERROR %0t: outputs set without a beat", $time);
      errors++;
    end

    if (out_valid && out_type) begin
      logic [63:0] expected;
      expected = sent.pop_front();
      if ((out_data !== {64'd0, expected}) || out_sor || alarm_uncorrectable) begin
        $display("ERROR %0t: response %h, expected %h", $time, out_data, expected);
        errors++;
      end
      responses_out++;
      queue_count--;
    end

    // DROPPED_READS holds every drop of an earlier request since the
    // last clear
    if (clear_before)
      dropped_count = 0;
    if (drop) begin
      responses_dropped++;
      dropped_count++;
    end else if (request_before) begin
      sent.push_back({count_before ? dropped_count[31:0] : value_before, request_rest});
      counted_reads += count_before;
      queue_count++;
    end
    request_before = response_valid;
    clear_before = clear_dropped_reads;
    count_before = response_dropped_reads;
    value_before = response_value;
    request_rest = {response_tag, 6'd0, response_unmapped, 1'b0, response_address};

    if (out_valid && !out_type) begin
      // Skip rows that are not valid
      while ((next_beat == 0) && !row_valid[next_row - FIRST_ROW] && (next_row <= LAST_ROW))
        next_row++;
      if (out_data !== row_word(next_row, next_beat)) begin
        $display("ERROR %0t: beat %h, expected row %0d beat %0d", $time, out_data, next_row, next_beat);
        errors++;
      end
      if (out_sor !== (next_beat == 0)) begin
        $display("ERROR %0t: start of row on beat %0d", $time, next_beat);
        errors++;
      end
      if (alarm_uncorrectable !== expected_alarm(next_row)) begin
        $display("ERROR %0t: alarm %b on row %0d, expected %b", $time, alarm_uncorrectable, next_row, expected_alarm(next_row));
        errors++;
      end
      alarms += alarm_uncorrectable && (next_beat == 0);
      next_beat++;
      if (next_beat == DATA_BEATS) begin
        next_beat = 0;
        next_row++;
        rows_out++;
      end
    end
  end

  initial begin
    wait (rows_done);
    repeat (40) @(negedge core_clk);
    while ((next_row <= LAST_ROW) && !row_valid[next_row - FIRST_ROW])
      next_row++;
    if ((next_row != LAST_ROW + 1) || (next_beat != 0)) begin
      $display("ERROR: stopped at row %0d beat %0d", next_row, next_beat);
      errors++;
    end
    if ((sent.size() != 0) || (responses_out + responses_dropped != responses_sent)) begin
      $display("ERROR: %0d responses sent, %0d out, %0d dropped, %0d left", responses_sent, responses_out,
               responses_dropped, sent.size());
      errors++;
    end
    if ((counted_reads == 0) || (clears_sent == 0)) begin
      $display("ERROR: %0d reads of DROPPED_READS and %0d clears", counted_reads, clears_sent);
      errors++;
    end
    $display("output_stage: %0d rows delivered, %0d with alarm, %0d responses out, %0d dropped, %0d %s, %0d clears",
             rows_out, alarms, responses_out, responses_dropped, counted_reads, "reads of DROPPED_READS", clears_sent);
    if (errors == 0)
      $display("PASS tb_output_stage");
    else
      $display("FAIL tb_output_stage: %0d errors", errors);
    $finish;
  end

endmodule
