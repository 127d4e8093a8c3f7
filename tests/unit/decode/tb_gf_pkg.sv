// ------------------------------------------------------------------
// tb_gf_pkg.sv  field functions against a file and a log table
// ------------------------------------------------------------------

module tb_gf_pkg;
  import gf_pkg::*;

  initial begin
    string  stimulus;
    string  results;
    int     source;
    int     sink;
    int     times;
    int     exponent;
    int     mismatches;
    gf_t    left;
    gf_t    right;
    gf_t    value;
    int     logarithm [1 << GF_BITS];
    gf_t    antilog [GF_ORDER];

    if (!$value$plusargs("stimulus=%s", stimulus) || !$value$plusargs("results=%s", results)) begin
      $fatal(1, "stimulus and results files are required");
    end
    source = $fopen(stimulus, "r");
    sink = $fopen(results, "w");

    // Case by case
    while ($fscanf(source, "%h %h %d %d\n", left, right, times, exponent) == 4) begin
      $fdisplay(sink, "%03h %03h %03h %03h %03h %03h", gf_square(left), gf_square_root(left), gf_frobenius(left, times),
                gf_multiply(left, right), gf_multiply_constant(left, right), gf_alpha_power(exponent));
    end

    // Every product, against logarithms built by shifting with x^10 = x^3 + 1
    value = gf_t'(1);
    for (int index = 0; index < GF_ORDER; index++) begin
      antilog[index] = value;
      logarithm[value] = index;
      value = {value[8:0], 1'b0} ^ (value[9] ? gf_t'('h009) : '0);
    end
    mismatches = 0;
    for (int a = 1; a < (1 << GF_BITS); a++) begin
      for (int b = 0; b < (1 << GF_BITS); b++) begin
        left = gf_t'(a);
        right = gf_t'(b);
        value = b == 0 ? '0 : antilog[(logarithm[a] + logarithm[b]) % GF_ORDER];
        if (gf_multiply(left, right) !== value || gf_multiply(right, left) !== value) begin
          mismatches++;
        end
      end
      if (gf_multiply('0, gf_t'(a)) !== '0) begin
        mismatches++;
      end
    end
    $fdisplay(sink, "products %0d", mismatches);

    $fclose(sink);
    $finish;
  end

endmodule
