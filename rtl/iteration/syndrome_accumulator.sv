// ------------------------------------------------------------------
// syndrome_accumulator.sv  S1, S3, S5 and parity of one codeword
// ------------------------------------------------------------------

module syndrome_accumulator (
  input  logic        core_clk,
  input  logic        clear,
  input  logic [3:0]  bits,
  input  logic [30:0] term_powers [4],
  input  logic [30:0] pair_powers [2],
  input  logic        patch_bit,
  input  logic [30:0] patch_powers,
  output logic [30:0] sum_next
);

  logic [30:0] sum;
  logic [2:0]  low_select;
  logic [2:0]  high_select;
  logic [2:0]  base_select;
  logic [30:0] low_term;
  logic [30:0] high_term;
  logic [30:0] base;

  // One-hot choice per position pair
  // Each pair of bits picks none, either power or their precomputed sum, so
  // the late bits pass one AND-OR level before the two XOR levels.
  assign low_select[0] = bits[0] & ~bits[1];
  assign low_select[1] = ~bits[0] & bits[1];
  assign low_select[2] = bits[0] & bits[1];
  assign high_select[0] = bits[2] & ~bits[3];
  assign high_select[1] = ~bits[2] & bits[3];
  assign high_select[2] = bits[2] & bits[3];

  assign low_term = (term_powers[0] & {31{low_select[0]}}) | (term_powers[1] & {31{low_select[1]}}) | (pair_powers[0] & {31{low_select[2]}});
  assign high_term = (term_powers[2] & {31{high_select[0]}}) | (term_powers[3] & {31{high_select[1]}}) | (pair_powers[1] & {31{high_select[2]}});

  // Restart and patch
  assign base_select[0] = ~clear & ~patch_bit;
  assign base_select[1] = ~clear & patch_bit;
  assign base_select[2] = clear & patch_bit;
  assign base = (sum & {31{base_select[0]}}) | ((sum ^ patch_powers) & {31{base_select[1]}}) | (patch_powers & {31{base_select[2]}});

  assign sum_next = base ^ (low_term ^ high_term);

  always_ff @(posedge core_clk) begin
    sum <= sum_next;
  end

endmodule
