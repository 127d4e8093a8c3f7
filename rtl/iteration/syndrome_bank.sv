// ------------------------------------------------------------------
// syndrome_bank.sv  syndrome accumulators and holding copy
// ------------------------------------------------------------------

module syndrome_bank
  import gf_pkg::*;
(
  input  logic        core_clk,
  input  logic        core_rst_n,

  // Accumulate
  input  logic        acc_valid,
  input  logic        acc_first,
  input  logic        acc_last,
  input  logic [63:0] acc_bits [4],
  input  logic [29:0] acc_powers [4],

  // Patch
  input  logic        patch_valid,
  input  logic [5:0]  patch_group,
  input  logic [63:0] patch_mask,

  // Holding copy
  output logic        hold_loaded,
  input  logic [5:0]  read_codeword,
  output logic [30:0] read_syndrome
);

  localparam int LANES = 64;
  localparam int LAST_DEGREE = 1019;

  // ------------------------------------------------------------------
  // Patch powers
  // ------------------------------------------------------------------

  // Position 8q of the row before is the first source row's bit q, at
  // degree 1019 - q
  typedef logic [LANES*30-1:0] patch_table_t;

  function automatic patch_table_t build_patch_table();
    patch_table_t table_entries;
    int degree;
    for (int group = 0; group < LANES; group++) begin
      degree = LAST_DEGREE - group;
      table_entries[group*30 +: 30] = {gf_alpha_power(5 * degree), gf_alpha_power(3 * degree), gf_alpha_power(degree)};
    end
    return table_entries;
  endfunction

  localparam patch_table_t PATCH_TABLE = build_patch_table();

  // ------------------------------------------------------------------
  // Shared terms
  // ------------------------------------------------------------------

  logic [30:0] term_powers [4];
  logic [30:0] pair_powers [2];
  logic [30:0] patch_powers;
  logic        clear;
  logic        hold_load;

  always_comb begin
    for (int position = 0; position < 4; position++) begin
      term_powers[position] = {acc_valid, acc_powers[position] & {30{acc_valid}}};
    end
  end

  assign pair_powers[0] = term_powers[0] ^ term_powers[1];
  assign pair_powers[1] = term_powers[2] ^ term_powers[3];
  assign patch_powers = {patch_valid, PATCH_TABLE[patch_group*30 +: 30] & {30{patch_valid}}};
  assign clear = acc_valid & acc_first;
  assign hold_load = acc_valid & acc_last;

  // ------------------------------------------------------------------
  // Accumulators and holding copy
  // ------------------------------------------------------------------

  logic [30:0] sum_next [LANES];
  logic [30:0] hold [LANES];

  for (genvar lane = 0; lane < LANES; lane++) begin : gen_lane
    syndrome_accumulator accumulator (
      .core_clk     (core_clk),
      .clear        (clear),
      .bits         ({acc_bits[3][lane], acc_bits[2][lane], acc_bits[1][lane], acc_bits[0][lane]}),
      .term_powers  (term_powers),
      .pair_powers  (pair_powers),
      .patch_bit    (patch_mask[lane]),
      .patch_powers (patch_powers),
      .sum_next     (sum_next[lane])
    );

    always_ff @(posedge core_clk) begin
      if (hold_load) begin
        hold[lane] <= sum_next[lane];
      end
    end
  end

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      hold_loaded <= 1'b0;
    end else begin
      hold_loaded <= hold_load;
    end
  end

  // Readout as one-hot AND-OR, much smaller than a binary mux tree here
  logic [LANES-1:0] read_select;

  always_comb begin
    read_select = LANES'(1) << read_codeword;
    read_syndrome = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      read_syndrome = read_syndrome | (hold[lane] & {31{read_select[lane]}});
    end
  end

endmodule
