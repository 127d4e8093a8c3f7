// ------------------------------------------------------------------
// tb_key_equation_solver.sv  random loads and stalls from a file
// ------------------------------------------------------------------

module tb_key_equation_solver;
  import gf_pkg::*;

  logic        core_clk = 1'b0;
  logic        core_rst_n = 1'b0;
  logic        advance = 1'b0;
  logic        abandon = 1'b0;
  logic        load_ready;
  logic        load_valid = 1'b0;
  logic [30:0] load_syndrome = '0;
  logic        lambda_valid;
  gf_t         lambda [4];
  logic        lambda_parity;
  logic        lambda_clean;

  key_equation_solver dut (.*);

  always #5 core_clk = ~core_clk;

  initial begin
    string stimulus;
    string results;
    int    source;
    int    sink;
    int    words;
    int    outputs;
    logic [30:0] queue [$];
    logic [30:0] word;

    if (!$value$plusargs("stimulus=%s", stimulus) || !$value$plusargs("results=%s", results)) begin
      $fatal(1, "stimulus and results files are required");
    end
    source = $fopen(stimulus, "r");
    sink = $fopen(results, "w");
    while ($fscanf(source, "%h\n", word) == 1) begin
      queue.push_back(word);
    end
    words = queue.size();
    outputs = 0;

    repeat (2) @(negedge core_clk);
    core_rst_n = 1'b1;

    while (outputs < words) begin
      @(negedge core_clk);
      advance = ($urandom_range(99) < 85);
      load_valid = queue.size() != 0 && ($urandom_range(99) < 80);
      load_syndrome = queue.size() != 0 ? queue[0] : '0;
      #1;
      if (advance && lambda_valid) begin
        $fdisplay(sink, "%03h %03h %03h %03h %0d %0d", lambda[0], lambda[1], lambda[2], lambda[3], lambda_parity, lambda_clean);
        outputs++;
      end
      if (advance && load_valid && load_ready) begin
        void'(queue.pop_front());
      end
    end
    $fclose(sink);
    $finish;
  end

endmodule
