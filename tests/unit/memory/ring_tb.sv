// ------------------------------------------------------------------
// ring_tb.sv  ring and write-back bench with scripted flips
// ------------------------------------------------------------------

`timescale 1ns / 1ps

module ring_tb;

  localparam int BEATS = 255;
  localparam int ROWS = 24;

  logic core_clk = 1'b0;
  logic core_rst_n = 1'b0;

  always #0.4545 core_clk = ~core_clk;

  int cycle = 0;

  always @(posedge core_clk) begin
    cycle <= cycle + 1;
  end

  // ------------------------------------------------------------------
  // Units under test
  // ------------------------------------------------------------------

  logic         in_valid = 1'b0;
  logic         in_sor = 1'b0;
  logic [127:0] in_data = '0;
  logic         stage2_valid;
  logic [7:0]   stage2_beat;
  logic [127:0] stage2_data;
  logic [3:0]   stage2_write_pair;
  logic [3:0]   stage2_depart_pair;
  logic [3:0]   stage2_low_pair;
  logic [7:0]   stage2_low_word;
  logic [3:0]   stage2_high_pair;
  logic [7:0]   stage2_high_word;
  logic [19:0]  access_usage;
  logic [19:0]  stage2_usage;
  logic [19:0]  port_usage;
  logic         access_valid;
  logic [7:0]   access_beat;
  logic [3:0]   access_slot;
  logic         return_valid;
  logic [7:0]   return_beat;
  logic         return_first;
  logic         return_depart_valid;
  logic         return_depart_break;
  logic         accumulate_valid;
  logic         accumulate_first;
  logic         accumulate_last;
  logic [fec_pkg::ASSEMBLY_GROUPS-1:0][9:0] accumulate_low_select;
  logic [fec_pkg::ASSEMBLY_GROUPS-1:0][9:0] accumulate_high_select;
  logic [9:0]   accumulate_depart_select;
  logic [fec_pkg::ASSEMBLY_GROUPS-1:0][5:0] accumulate_low_group;
  logic [fec_pkg::ASSEMBLY_GROUPS-1:0][5:0] accumulate_high_group;
  logic         row_report;
  logic         row_rule;
  logic [3:0]   row_slot;
  logic [19:0]  flip_read_select;
  logic [7:0]   flip_read_address;
  logic [19:0]  flip_write_select;
  logic [7:0]   flip_write_address;
  logic [63:0]  flip_write_mask;
  logic [127:0] write_data;
  logic [63:0]  low_read  [10];
  logic [63:0]  high_read [10];
  logic         hold_loaded;
  logic         decode_start;
  logic         fix_valid = 1'b0;
  logic         fix_ready;
  logic [5:0]   fix_codeword = '0;
  logic [1:0]   fix_count = '0;
  logic [9:0]   fix_degree [3];
  logic         fix_uncorrectable = 1'b0;
  logic         decode_done = 1'b0;
  logic         patch_valid;
  logic [5:0]   patch_group;
  logic [63:0]  patch_mask;
  logic         cnt_valid;
  logic [7:0]   cnt_corrected;
  logic [6:0]   cnt_uncorrectable;
  logic         cnt_enabled;
  logic         cnt_late;
  logic         out_valid;
  logic         out_sor;
  logic         out_row_valid;
  logic         out_row_break;
  logic [127:0] out_data;

  stream_registers stream (
    .core_clk                 (core_clk),
    .core_rst_n               (core_rst_n),
    .in_valid                 (in_valid),
    .in_sor                   (in_sor),
    .in_row_valid             (1'b1),
    .in_row_break             (1'b0),
    .in_data                  (in_data),
    .stage2_valid             (stage2_valid),
    .stage2_beat              (stage2_beat),
    .stage2_data              (stage2_data),
    .stage2_write_pair        (stage2_write_pair),
    .stage2_depart_pair       (stage2_depart_pair),
    .stage2_low_pair          (stage2_low_pair),
    .stage2_low_word          (stage2_low_word),
    .stage2_high_pair         (stage2_high_pair),
    .stage2_high_word         (stage2_high_word),
    .access_usage             (access_usage),
    .stage2_usage             (stage2_usage),
    .port_usage               (port_usage),
    .access_valid             (access_valid),
    .access_beat              (access_beat),
    .access_slot              (access_slot),
    .return_valid             (return_valid),
    .return_beat              (return_beat),
    .return_first             (return_first),
    .return_depart_valid      (return_depart_valid),
    .return_depart_break      (return_depart_break),
    .accumulate_valid         (accumulate_valid),
    .accumulate_first         (accumulate_first),
    .accumulate_last          (accumulate_last),
    .accumulate_low_select    (accumulate_low_select),
    .accumulate_high_select   (accumulate_high_select),
    .accumulate_depart_select (accumulate_depart_select),
    .accumulate_low_group     (accumulate_low_group),
    .accumulate_high_group    (accumulate_high_group),
    .row_report               (row_report),
    .row_rule                 (row_rule),
    .row_slot                 (row_slot)
  );

  sram_ring ring (
    .core_clk           (core_clk),
    .core_rst_n         (core_rst_n),
    .stage2_valid       (stage2_valid),
    .stage2_beat        (stage2_beat),
    .stage2_data        (stage2_data),
    .stage2_write_pair  (stage2_write_pair),
    .stage2_depart_pair (stage2_depart_pair),
    .stage2_low_pair    (stage2_low_pair),
    .stage2_low_word    (stage2_low_word),
    .stage2_high_pair   (stage2_high_pair),
    .stage2_high_word   (stage2_high_word),
    .flip_read_select   (flip_read_select),
    .flip_read_address  (flip_read_address),
    .flip_write_select  (flip_write_select),
    .flip_write_address (flip_write_address),
    .flip_write_mask    (flip_write_mask),
    .write_data         (write_data),
    .low_read           (low_read),
    .high_read          (high_read)
  );

  // The syndrome bank's hold strobe
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      hold_loaded <= 1'b0;
    end else begin
      hold_loaded <= accumulate_valid & accumulate_last;
    end
  end

  write_back write (
    .core_clk           (core_clk),
    .core_rst_n         (core_rst_n),
    .hold_loaded        (hold_loaded),
    .cfg_decode_enable  (1'b1),
    .row_rule           (row_rule),
    .row_slot           (row_slot),
    .row_report         (row_report),
    .access_usage       (access_usage),
    .stage2_usage       (stage2_usage),
    .port_usage         (port_usage),
    .access_valid       (access_valid),
    .access_beat        (access_beat),
    .access_slot        (access_slot),
    .decode_start       (decode_start),
    .fix_valid          (fix_valid),
    .fix_ready          (fix_ready),
    .fix_codeword       (fix_codeword),
    .fix_count          (fix_count),
    .fix_degree         (fix_degree),
    .fix_uncorrectable  (fix_uncorrectable),
    .decode_done        (decode_done),
    .flip_read_select   (flip_read_select),
    .flip_read_address  (flip_read_address),
    .flip_write_select  (flip_write_select),
    .flip_write_address (flip_write_address),
    .flip_write_mask    (flip_write_mask),
    .patch_valid        (patch_valid),
    .patch_group        (patch_group),
    .patch_mask         (patch_mask),
    .cnt_valid          (cnt_valid),
    .cnt_corrected      (cnt_corrected),
    .cnt_uncorrectable  (cnt_uncorrectable),
    .cnt_enabled        (cnt_enabled),
    .cnt_late           (cnt_late)
  );

  output_register departure (
    .core_clk                 (core_clk),
    .core_rst_n               (core_rst_n),
    .return_valid             (return_valid),
    .return_first             (return_first),
    .return_depart_valid      (return_depart_valid),
    .return_depart_break      (return_depart_break),
    .accumulate_valid         (accumulate_valid),
    .accumulate_depart_select (accumulate_depart_select),
    .low_read                 (low_read),
    .high_read                (high_read),
    .out_valid                (out_valid),
    .out_sor                  (out_sor),
    .out_row_valid            (out_row_valid),
    .out_row_break            (out_row_break),
    .out_data                 (out_data)
  );

  // ------------------------------------------------------------------
  // Access table and ring geometry, from the committed table
  // ------------------------------------------------------------------

  int low_row [BEATS];
  int low_word [BEATS];
  int high_row [BEATS];
  int high_word [BEATS];
  int recent_beat [64];

  initial begin
    string folder;
    string line;
    int handle;
    int beat;
    int values [5];
    if (!$value$plusargs("table=%s", folder)) begin
      $fatal(1, "no +table=FILE");
    end
    handle = $fopen(folder, "r");
    while ($fgets(line, handle)) begin
      if ($sscanf(line, "%d,%d,%d,%d,%d", values[0], values[1], values[2], values[3], values[4]) == 5) begin
        beat = values[0];
        low_row[beat] = values[1];
        low_word[beat] = values[2];
        high_row[beat] = values[3];
        high_word[beat] = values[4];
        if (values[1] == 1) begin
          recent_beat[values[2] / 4] = beat;
        end
      end
    end
    $fclose(handle);
  end

  function automatic int macro_of(int row, int word, int half);
    return 2 * ((row + word) % 10) + half;
  endfunction

  // Macros that beat b of row n takes at the pins
  function automatic logic [19:0] usage(int row, int beat);
    logic [19:0] macros;
    int depart;
    depart = (beat == BEATS - 1) ? (row + 1) % 10 : (row + beat + 1) % 10;
    macros = '0;
    macros[2 * ((row + beat) % 10)] = 1'b1;
    macros[2 * ((row + beat) % 10) + 1] = 1'b1;
    macros[2 * depart] = 1'b1;
    macros[2 * depart + 1] = 1'b1;
    macros[macro_of(row - low_row[beat] + 10, low_word[beat], 0)] = 1'b1;
    macros[macro_of(row - high_row[beat] + 10, high_word[beat], 1)] = 1'b1;
    return macros;
  endfunction

  // ------------------------------------------------------------------
  // Stream, with the idle cycles that the cases need
  // ------------------------------------------------------------------

  logic [127:0] reference [ROWS][BEATS];
  int           accepted_at [ROWS][BEATS];
  int           idle_before [ROWS][BEATS];
  int           errors = 0;

  task automatic fault(string text);
    $display("FAULT cycle %0d: %s", cycle, text);
    errors++;
  endtask

  initial begin
    for (int row = 0; row < ROWS; row++) begin
      for (int beat = 0; beat < BEATS; beat++) begin
        reference[row][beat] = {$urandom(), $urandom(), $urandom(), $urandom()};
        idle_before[row][beat] = 0;
        accepted_at[row][beat] = -1;
      end
    end

    // Row 8's case: beat 100 of row 9 with idle cycles on both sides
    idle_before[9][100] = 3;
    idle_before[9][101] = 3;

    // Everything is driven on the falling edge, in the cycle that the
    // monitors see at the next rising edge
    repeat (4) @(negedge core_clk);
    core_rst_n = 1'b1;
    @(negedge core_clk);
    for (int row = 0; row < ROWS; row++) begin
      for (int beat = 0; beat < BEATS; beat++) begin
        in_valid = 1'b0;
        repeat (idle_before[row][beat]) @(negedge core_clk);
        in_valid = 1'b1;
        in_sor = beat == 0;
        in_data = reference[row][beat];
        accepted_at[row][beat] = cycle;
        @(negedge core_clk);
      end
    end
    in_valid = 1'b0;
    repeat (20) @(negedge core_clk);
    finish();
  end

  task automatic wait_cycle(int target);
    while (cycle < target) begin
      @(negedge core_clk);
    end
  endtask

  task automatic wait_accepted(int row, int beat);
    while (accepted_at[row][beat] < 0) begin
      @(negedge core_clk);
    end
  endtask

  // ------------------------------------------------------------------
  // Scripted decoder
  // ------------------------------------------------------------------

  // The decoder is replaced by scripted results, so that flips can be
  // timed against the stream to the cycle. Each decode row from 8 to 12
  // carries one case of the ring access model, while the next row arrives.

  // A result accepted in cycle a gives its flip to the queue at the end of
  // cycle a + 3, so that the flip can be chosen in cycle a + 4 and read in
  // cycle a + 5. Acceptance is taken from a monitor, which samples before
  // the edge.
  int taken_cycle = -1;

  always @(posedge core_clk) begin
    if (fix_valid && fix_ready) begin
      taken_cycle <= cycle;
    end
  end

  task automatic deliver(int at, int codeword, int degree);
    wait_cycle(at);
    fix_valid = 1'b1;
    fix_codeword = 6'(codeword);
    fix_count = 2'd1;
    fix_degree[0] = 10'(degree);
    fix_degree[1] = '0;
    fix_degree[2] = '0;
    do begin
      @(negedge core_clk);
    end while (taken_cycle < at);
    if (taken_cycle != at) begin
      fault($sformatf("result for cycle %0d taken in cycle %0d", at, taken_cycle));
    end
    fix_valid = 1'b0;
  endtask

  // Bit (row, position, lane) as a flip of decode row m
  task automatic flip_reference(int row, int position, int lane);
    logic [127:0] word;
    word = reference[row][position / 2];
    word[64 * (position % 2) + lane] = ~word[64 * (position % 2) + lane];
    reference[row][position / 2] = word;
  endtask

  function automatic int lower_degree(int position);
    return 509 - position;
  endfunction

  int decode_row = 0;
  int landed [ROWS];
  int late_expected [ROWS];

  initial begin
    for (int row = 0; row < ROWS; row++) begin
      landed[row] = 0;
      late_expected[row] = 0;
    end
  end

  always @(posedge core_clk) begin
    if (decode_start) begin
      fork
        run_case(decode_row_of_hold());
      join_none
    end
  end

  // The hold strobe follows the last beat of the row just completed
  function automatic int decode_row_of_hold();
    int row;
    row = 0;
    for (int candidate = 0; candidate < ROWS; candidate++) begin
      if (accepted_at[candidate][BEATS - 1] >= 0) begin
        row = candidate;
      end
    end
    return row;
  endfunction

  // Flip reads and writes seen, by the cycle in which they are at the
  // pins, one cycle after the write-back requests them
  int read_cycle [$];
  int read_macro [$];
  int read_word [$];
  int write_cycle [$];
  int write_macro [$];
  int write_word [$];
  logic [63:0] write_mask [$];
  int patch_cycle [$];
  int patch_group_seen [$];
  logic [63:0] patch_mask_seen [$];

  function automatic int macro_index(logic [19:0] select);
    for (int macro = 0; macro < 20; macro++) begin
      if (select[macro]) begin
        return macro;
      end
    end
    return -1;
  endfunction

  always @(posedge core_clk) begin
    if (core_rst_n && flip_read_select != '0) begin
      read_cycle.push_back(cycle + 1);
      read_macro.push_back(macro_index(flip_read_select));
      read_word.push_back(flip_read_address);
    end
    if (core_rst_n && flip_write_select != '0) begin
      write_cycle.push_back(cycle + 1);
      write_macro.push_back(macro_index(flip_write_select));
      write_word.push_back(flip_write_address);
      write_mask.push_back(flip_write_mask);
    end
    if (core_rst_n && patch_valid) begin
      patch_cycle.push_back(cycle);
      patch_group_seen.push_back(patch_group);
      patch_mask_seen.push_back(patch_mask);
    end
  end

  function automatic int find_read(int macro, int word, int from);
    for (int index = 0; index < read_cycle.size(); index++) begin
      if (read_macro[index] == macro && read_word[index] == word && read_cycle[index] >= from) begin
        return read_cycle[index];
      end
    end
    return -1;
  endfunction

  function automatic int count_writes(int macro, int word);
    int found;
    found = 0;
    for (int index = 0; index < write_cycle.size(); index++) begin
      if (write_macro[index] == macro && write_word[index] == word) begin
        found++;
      end
    end
    return found;
  endfunction

  task automatic run_case(int row);
    int follow;
    int macro;
    int word;
    int at;
    int read;
    int group;
    int table_beat;
    int lane;
    int start;
    int arrival;
    int first;
    logic [19:0] earlier_usage;
    logic [19:0] later_usage;
    logic [19:0] at_pins;
    logic [19:0] at_write;
    follow = row + 1;
    case (row)

      // Beat 100 of row 9 writes pair 9, and a flip to row 8 word 11 (pair
      // 9, low) reaches the queue as the beat enters stage 1. The read waits
      // one cycle for the beat to pass stage 1 and writes two cycles later.
      8: begin
        word = 11;
        macro = macro_of(row, word, 0);
        wait_accepted(follow, 99);
        at = accepted_at[follow][99] + 4 - 3;
        deliver(at, 3, lower_degree(2 * word));
        flip_reference(row, 2 * word, 3);
        landed[row] = 1;
        decode_done = 1'b1;
        @(negedge core_clk);
        decode_done = 1'b0;
        wait_accepted(follow, 100);
        wait_cycle(accepted_at[follow][100] + 6);
        read = find_read(macro, word, 0);
        if (read != accepted_at[follow][100] + 2) begin
          fault($sformatf("row 8 case: flip read in cycle %0d, expected %0d", read, accepted_at[follow][100] + 2));
        end
        if (count_writes(macro, word) != 1) begin
          fault("row 8 case: flip not written once");
        end
      end

      // Three codewords flip row 9 word 20 (low) in consecutive cycles.
      // The second reaches the queue as the first is read and the third
      // while it is in flight, and one write carries all three lanes.
      9: begin
        word = 20;
        macro = macro_of(row, word, 0);
        wait_accepted(follow, 60);
        at = accepted_at[follow][60] + 1;
        deliver(at, 5, lower_degree(2 * word));
        deliver(at + 1, 6, lower_degree(2 * word));
        deliver(at + 2, 7, lower_degree(2 * word));
        flip_reference(row, 2 * word, 5);
        flip_reference(row, 2 * word, 6);
        flip_reference(row, 2 * word, 7);
        landed[row] = 3;
        decode_done = 1'b1;
        @(negedge core_clk);
        decode_done = 1'b0;
        wait_cycle(at + 20);
        if (count_writes(macro, word) != 1) begin
          fault($sformatf("row 9 case: %0d writes, expected one", count_writes(macro, word)));
        end
        for (int index = 0; index < write_cycle.size(); index++) begin
          if (write_macro[index] == macro && write_word[index] == word && write_mask[index] != 64'he0) begin
            fault($sformatf("row 9 case: write mask %h", write_mask[index]));
          end
        end
      end

      // Row 11 reads row 10 word 4q at beat 191 + r(q). A flip to that word
      // read one cycle before the table read is written after it, and is
      // patched into row 11's syndromes once.
      10: begin
        lane = 7;
        group = -1;
        for (int candidate = 0; candidate < 64 && group < 0; candidate++) begin
          macro = macro_of(row, 4 * candidate, 0);
          table_beat = recent_beat[candidate];
          if (table_beat > 191 && table_beat < BEATS - 1) begin
            earlier_usage = usage(follow, table_beat - 1);
            later_usage = usage(follow, table_beat + 1);
            if (!earlier_usage[macro] && !later_usage[macro]) begin
              group = candidate;
            end
          end
        end
        word = 4 * group;
        macro = macro_of(row, word, 0);
        table_beat = recent_beat[group];
        wait_accepted(follow, table_beat - 4);
        at = accepted_at[follow][table_beat - 4] + 1;
        deliver(at, lane, lower_degree(8 * group));
        flip_reference(row, 8 * group, lane);
        landed[row] = 1;
        decode_done = 1'b1;
        @(negedge core_clk);
        decode_done = 1'b0;
        wait_accepted(follow, table_beat);
        wait_cycle(accepted_at[follow][table_beat] + 8);
        read = find_read(macro, word, 0);
        if (read != accepted_at[follow][table_beat] + 2) begin
          fault($sformatf("row 10 case: flip read in cycle %0d, table read in cycle %0d", read, accepted_at[follow][table_beat] + 3));
        end
        if (patch_cycle.size() != 1 || patch_group_seen[0] != group || patch_mask_seen[0] != (64'b1 << ((lane + group) % 64))) begin
          fault($sformatf("row 10 case: %0d patches, expected one for group %0d", patch_cycle.size(), group));
        end
      end

      // Flip A to row 11 word 4q after row 12 read it. Flip B to the same
      // word reaches the queue in A's write cycle, so it is read after that
      // write and lands, with a patch, on its own.
      11: begin
        group = 3;
        word = 4 * group;
        macro = macro_of(row, word, 0);
        wait_accepted(follow, recent_beat[group] + 8);

        // A reaches the queue at the end of cycle r-2 for a read in cycle r
        // that finds its macro free, and B in cycle r+2, A's write cycle
        start = recent_beat[group] + 8;
        arrival = accepted_at[follow][start] + 4;
        forever begin
          at_pins = usage(follow, start + arrival + 2 - 3 - accepted_at[follow][start]);
          at_write = usage(follow, start + arrival + 2 - 1 - accepted_at[follow][start]);
          if (!at_pins[macro] && !at_write[macro]) begin
            break;
          end
          arrival++;
        end
        deliver(arrival - 3, 20, lower_degree(8 * group));
        deliver(arrival + 1, 21, lower_degree(8 * group));
        flip_reference(row, 8 * group, 20);
        flip_reference(row, 8 * group, 21);
        landed[row] = 2;
        decode_done = 1'b1;
        @(negedge core_clk);
        decode_done = 1'b0;
        wait_cycle(arrival + 30);
        first = find_read(macro, word, 0);
        if (first != arrival + 2) begin
          fault($sformatf("row 11 case: first read in cycle %0d, expected %0d", first, arrival + 2));
        end
        if (count_writes(macro, word) != 2 || find_read(macro, word, first + 1) <= first + 2) begin
          fault("row 11 case: the second flip was not read after the first write");
        end
        if (patch_cycle.size() != 3 || patch_mask_seen[1] != (64'b1 << ((20 + group) % 64)) || patch_mask_seen[2] != (64'b1 << ((21 + group) % 64))) begin
          fault("row 11 case: expected one patch per flip");
        end
      end

      // A flip to row 12 word 2 (pair n+1, low) reaches the queue as beat
      // 254 of row 13, whose departing read takes that pair, enters stage
      // 1. It is never read: the window closes and the row is late.
      12: begin
        word = 2;
        macro = macro_of(row, word, 0);
        wait_accepted(follow, BEATS - 5);
        at = accepted_at[follow][BEATS - 5] + 1;
        deliver(at, 9, lower_degree(2 * word));
        late_expected[row] = 1;
        wait_accepted(follow, BEATS - 1);
        wait_cycle(accepted_at[follow][BEATS - 1] + 10);
        if (find_read(macro, word, 0) >= 0) begin
          fault("row 12 case: flip read after the deadline");
        end
      end

      default: begin
        @(negedge core_clk);
        decode_done = 1'b1;
        @(negedge core_clk);
        decode_done = 1'b0;
      end
    endcase
  endtask

  // ------------------------------------------------------------------
  // Departing beats and reports
  // ------------------------------------------------------------------

  // No control output is unknown once the reset has been seen, with the
  // ring's content unknown in a four-state simulator
  logic [66:0] control_outputs;

  assign control_outputs = {out_valid, out_sor, out_row_valid, out_row_break, cnt_valid, cnt_corrected, cnt_uncorrectable,
                            cnt_enabled, cnt_late, patch_valid, fix_ready, decode_start, flip_read_select, flip_write_select,
                            accumulate_valid, hold_loaded};

  always @(posedge core_clk) begin
    if (core_rst_n && $isunknown(control_outputs)) begin
      fault("control output unknown");
    end
  end

  int departed = 0;
  int reported = 0;

  always @(posedge core_clk) begin
    if (core_rst_n && out_valid) begin
      if (departed >= 10 * BEATS) begin
        if (!out_row_valid || out_data !== reference[departed / BEATS - 10][departed % BEATS]) begin
          fault($sformatf("row %0d word %0d departs as %h, expected %h", departed / BEATS - 10, departed % BEATS,
                          out_data, reference[departed / BEATS - 10][departed % BEATS]));
        end
      end
      departed++;
    end
    if (core_rst_n && cnt_valid) begin
      if (cnt_late != late_expected[reported]) begin
        fault($sformatf("row %0d: late %0b", reported, cnt_late));
      end
      if (cnt_enabled != (reported >= 8)) begin
        fault($sformatf("row %0d: enabled %0b", reported, cnt_enabled));
      end
      if (cnt_corrected != landed[reported]) begin
        fault($sformatf("row %0d: corrected %0d, expected %0d", reported, cnt_corrected, landed[reported]));
      end
      reported++;
    end
  end

  task automatic finish();
    $display("beats out %0d, reports %0d, flip reads %0d, writes %0d, patches %0d, faults %0d",
             departed, reported, read_cycle.size(), write_cycle.size(), patch_cycle.size(), errors);
    if (errors == 0 && reported == ROWS - 1) begin
      $display("PASS ring cases");
    end else begin
      $display("FAIL ring cases");
    end
    $finish;
  endtask

endmodule
