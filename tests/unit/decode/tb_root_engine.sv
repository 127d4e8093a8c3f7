// ------------------------------------------------------------------
// tb_root_engine.sv  locators four or more cycles apart, with stalls
// ------------------------------------------------------------------

module tb_root_engine;
  import gf_pkg::*;

  logic       core_clk = 1'b0;
  logic       core_rst_n = 1'b0;
  logic       advance = 1'b0;
  logic       abandon = 1'b0;
  logic       start = 1'b0;
  gf_t        lambda [4];
  logic       parity = 1'b0;
  logic       clean = 1'b0;
  logic       result_valid;
  logic       result_flips;
  logic [1:0] result_count;
  logic [9:0] result_degree [3];
  logic       result_uncorrectable;

  root_engine dut (.*);

  always #5 core_clk = ~core_clk;

  initial begin
    string stimulus;
    string results;
    int    source;
    int    sink;
    int    cases;
    int    outputs;
    int    since;
    int    fields;
    gf_t   coefficient [4];
    int    case_parity;
    int    case_clean;

    if (!$value$plusargs("stimulus=%s", stimulus) || !$value$plusargs("results=%s", results)) begin
      $fatal(1, "stimulus and results files are required");
    end
    source = $fopen(stimulus, "r");
    sink = $fopen(results, "w");
    for (int index = 0; index < 4; index++) begin
      lambda[index] = '0;
    end

    repeat (2) @(negedge core_clk);
    core_rst_n = 1'b1;

    cases = 0;
    outputs = 0;
    since = 100;
    fields = 6;
    while (fields == 6 || outputs < cases) begin
      @(negedge core_clk);
      advance = ($urandom_range(99) < 85);
      start = 1'b0;
      if (advance && since >= 4 && fields == 6 && $urandom_range(99) < 60) begin
        fields = $fscanf(source, "%h %h %h %h %d %d\n", coefficient[0], coefficient[1], coefficient[2], coefficient[3], case_parity, case_clean);
        if (fields == 6) begin
          start = 1'b1;
          lambda = coefficient;
          parity = case_parity[0];
          clean = case_clean[0];
          cases++;
        end
      end
      #1;
      if (advance && result_valid) begin
        $fdisplay(sink, "%0d %0d %0d %03h %03h %03h", result_flips, result_uncorrectable, result_count, result_degree[0], result_degree[1], result_degree[2]);
        outputs++;
      end
      if (advance) begin
        since = start ? 1 : since + 1;
      end
    end
    $fclose(sink);
    $finish;
  end

endmodule
