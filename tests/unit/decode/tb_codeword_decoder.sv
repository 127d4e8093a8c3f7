// ------------------------------------------------------------------
// tb_codeword_decoder.sv  rows of syndromes through bank and decoder
// ------------------------------------------------------------------

module tb_codeword_decoder #(
  parameter int ROOT_ENGINES = 2
);

  localparam int LANES = 64;

  logic        core_clk = 1'b0;
  logic        core_rst_n = 1'b0;
  logic        acc_valid = 1'b0;
  logic        acc_first = 1'b0;
  logic        acc_last = 1'b0;
  logic [63:0] acc_bits [4];
  logic [29:0] acc_powers [4];
  logic        hold_loaded;
  logic [5:0]  read_codeword;
  logic [30:0] read_syndrome;
  logic        decode_start = 1'b0;
  logic        fix_valid;
  logic        fix_ready = 1'b1;
  logic [5:0]  fix_codeword;
  logic [1:0]  fix_count;
  logic [9:0]  fix_degree [3];
  logic        fix_uncorrectable;
  logic        decode_done;

  syndrome_bank bank (
    .core_clk      (core_clk),
    .core_rst_n    (core_rst_n),
    .acc_valid     (acc_valid),
    .acc_first     (acc_first),
    .acc_last      (acc_last),
    .acc_bits      (acc_bits),
    .acc_powers    (acc_powers),
    .patch_valid   (1'b0),
    .patch_group   (6'd0),
    .patch_mask    (64'd0),
    .hold_loaded   (hold_loaded),
    .read_codeword (read_codeword),
    .read_syndrome (read_syndrome)
  );

  codeword_decoder #(.ROOT_ENGINES(ROOT_ENGINES)) dut (.*);

  always #5 core_clk = ~core_clk;

  // Results and done, tagged with the row being decoded
  int row = -1;
  int started;
  int cycle = 0;
  int sink;
  int random_ready = 0;

  // Control outputs are known from the first cycle after reset
  always @(negedge core_clk) begin
    if (core_rst_n && ($isunknown(hold_loaded) || $isunknown(read_codeword) || $isunknown(fix_valid) || $isunknown(decode_done))) begin
      $display("FAIL unknown control output at cycle %0d", cycle);
      $fatal(1);
    end
  end

  always @(posedge core_clk) begin
    cycle <= cycle + 1;
    if (row >= 0 && fix_valid && fix_ready) begin
      $fdisplay(sink, "F %0d %0d %0d %0d %0d %0d %0d", row, fix_codeword, fix_count, fix_degree[0], fix_degree[1], fix_degree[2], fix_uncorrectable);
    end
    if (row >= 0 && decode_done) begin
      $fdisplay(sink, "D %0d %0d", row, cycle - started);
    end
  end

  always @(negedge core_clk) begin
    fix_ready <= random_ready ? ($urandom_range(99) < 60) : 1'b1;
  end

  logic [30:0] words [LANES];

  // Load one row of syndrome words into the holding copy in 31 beats
  task automatic load_row();
    for (int beat = 0; beat < 31; beat++) begin
      @(negedge core_clk);
      acc_valid = 1'b1;
      acc_first = beat == 0;
      acc_last = beat == 30;
      for (int position = 0; position < 4; position++) begin
        acc_bits[position] = '0;
        acc_powers[position] = '0;
      end
      for (int lane = 0; lane < LANES; lane++) begin
        if (beat < 30) begin
          acc_bits[0][lane] = words[lane][beat];
        end else begin
          acc_bits[0][lane] = words[lane][30] ^ ^words[lane][29:0];
        end
      end
      if (beat < 30) begin
        acc_powers[0] = 30'(1) << beat;
      end
    end
    @(negedge core_clk);
    acc_valid = 1'b0;
    acc_first = 1'b0;
    acc_last = 1'b0;
  endtask

  task automatic start_decode(input int number);
    wait (hold_loaded);
    @(negedge core_clk);
    row = number;
    started = cycle;
    decode_start = 1'b1;
    @(negedge core_clk);
    decode_start = 1'b0;
  endtask

  initial begin
    string stimulus;
    string results;
    int    source;
    int    rows;
    logic [30:0] word;
    logic [30:0] all_words [$];

    if (!$value$plusargs("stimulus=%s", stimulus) || !$value$plusargs("results=%s", results)) begin
      $fatal(1, "stimulus and results files are required");
    end
    source = $fopen(stimulus, "r");
    sink = $fopen(results, "w");
    while ($fscanf(source, "%h\n", word) == 1) begin
      all_words.push_back(word);
    end
    rows = all_words.size() / LANES;

    // A reset input that is high for the first two cycles, as the
    // partition's registered reset can be, over registers that start random
    if ($test$plusargs("late_reset")) begin
      core_rst_n = 1'b1;
      repeat (2) @(negedge core_clk);
      core_rst_n = 1'b0;
    end
    repeat (3) @(negedge core_clk);
    core_rst_n = 1'b1;

    for (int number = 0; number < rows; number++) begin
      for (int lane = 0; lane < LANES; lane++) begin
        words[lane] = all_words[number * LANES + lane];
      end
      random_ready = number != 0 && number != rows - 1;
      load_row();
      start_decode(number);

      // The row before the last is cut short by the next start
      if (number == rows - 2) begin
        repeat (60) @(negedge core_clk);
      end else begin
        wait (decode_done);
        @(negedge core_clk);
      end
    end
    repeat (5) @(negedge core_clk);
    $fclose(sink);
    $finish;
  end

endmodule
