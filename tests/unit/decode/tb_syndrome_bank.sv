// ------------------------------------------------------------------
// tb_syndrome_bank.sv  cycle-by-cycle stimulus from a file
// ------------------------------------------------------------------

module tb_syndrome_bank;

  logic        core_clk = 1'b0;
  logic        core_rst_n = 1'b0;
  logic        acc_valid = 1'b0;
  logic        acc_first = 1'b0;
  logic        acc_last = 1'b0;
  logic [63:0] acc_bits [4];
  logic [29:0] acc_powers [4];
  logic        patch_valid = 1'b0;
  logic [5:0]  patch_group = '0;
  logic [63:0] patch_mask = '0;
  logic        hold_loaded;
  logic [5:0]  read_codeword = '0;
  logic [30:0] read_syndrome;

  syndrome_bank dut (.*);

  always #5 core_clk = ~core_clk;

  initial begin
    string stimulus;
    string results;
    int    source;
    int    sink;
    int    valid;
    int    first;
    int    last;
    int    patch;
    int    fields;

    if (!$value$plusargs("stimulus=%s", stimulus) || !$value$plusargs("results=%s", results)) begin
      $fatal(1, "stimulus and results files are required");
    end
    source = $fopen(stimulus, "r");
    sink = $fopen(results, "w");
    for (int position = 0; position < 4; position++) begin
      acc_bits[position] = '0;
      acc_powers[position] = '0;
    end

    // Reset
    repeat (2) @(negedge core_clk);
    core_rst_n = 1'b1;

    // One line per cycle, outputs sampled before the clock edge
    while (!$feof(source)) begin
      @(negedge core_clk);
      fields = $fscanf(source, "%d %d %d %h %h %h %h %h %h %h %h %d %h %h %h\n", valid, first, last,
                       acc_bits[0], acc_bits[1], acc_bits[2], acc_bits[3],
                       acc_powers[0], acc_powers[1], acc_powers[2], acc_powers[3],
                       patch, patch_group, patch_mask, read_codeword);
      if (fields != 15) begin
        break;
      end
      acc_valid = valid[0];
      acc_first = first[0];
      acc_last = last[0];
      patch_valid = patch[0];
      #1;
      $fdisplay(sink, "%0d %08h", hold_loaded, read_syndrome);
    end
    $fclose(sink);
    $finish;
  end

endmodule
