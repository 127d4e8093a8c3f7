// ------------------------------------------------------------------
// codeword_assembly.sv  row select, lane rotation and position powers
// ------------------------------------------------------------------

module codeword_assembly
  import fec_pkg::*;
  import gf_pkg::*;
(
  input  logic         core_clk,
  input  logic         core_rst_n,

  // Stages
  input  logic         access_valid,
  input  logic         return_valid,
  input  logic [7:0]   return_beat,
  input  logic         accumulate_valid,
  input  logic         accumulate_first,
  input  logic         accumulate_last,
  input  logic [ASSEMBLY_GROUPS-1:0][9:0] accumulate_low_select,
  input  logic [ASSEMBLY_GROUPS-1:0][9:0] accumulate_high_select,
  input  logic [ASSEMBLY_GROUPS-1:0][5:0] accumulate_low_group,
  input  logic [ASSEMBLY_GROUPS-1:0][5:0] accumulate_high_group,

  // Arriving beat and read registers
  input  logic [127:0] write_data,
  input  logic [63:0]  low_read  [10],
  input  logic [63:0]  high_read [10],

  // Syndrome bank
  output logic         acc_valid,
  output logic         acc_first,
  output logic         acc_last,
  output logic [63:0]  acc_bits   [4],
  output logic [29:0]  acc_powers [4]
);

  // Lower half: position 2k at degree 509-2k, position 2k+1 one lower
  localparam int FIRST_DEGREE = 509;
  localparam logic [29:0] EVEN_START = {gf_alpha_power(5 * FIRST_DEGREE), gf_alpha_power(3 * FIRST_DEGREE), gf_alpha_power(FIRST_DEGREE)};
  localparam logic [29:0] ODD_START = {gf_alpha_power(5 * (FIRST_DEGREE - 1)), gf_alpha_power(3 * (FIRST_DEGREE - 1)), gf_alpha_power(FIRST_DEGREE - 1)};

  // Two degrees down per beat: alpha^-2, alpha^-6 and alpha^-10
  localparam gf_t STEP_ONE = gf_alpha_power(1023 - 2);
  localparam gf_t STEP_THREE = gf_alpha_power(1023 - 6);
  localparam gf_t STEP_FIVE = gf_alpha_power(1023 - 10);

  function automatic logic [29:0] step_down(logic [29:0] powers);
    return {gf_multiply_constant(powers[29:20], STEP_FIVE), gf_multiply_constant(powers[19:10], STEP_THREE), gf_multiply_constant(powers[9:0], STEP_ONE)};
  endfunction

  // ------------------------------------------------------------------
  // Lower half, delayed to the read registers
  // ------------------------------------------------------------------

  logic [127:0] return_data;
  logic [127:0] accumulate_data;

  always_ff @(posedge core_clk) begin
    if (access_valid) begin
      return_data <= write_data;
    end
  end

  always_ff @(posedge core_clk) begin
    if (return_valid) begin
      accumulate_data <= return_data;
    end
  end

  // ------------------------------------------------------------------
  // Position powers
  // ------------------------------------------------------------------

  logic [29:0] low_powers;
  logic [29:0] high_powers;
  logic [29:0] upper_low_powers;
  logic [29:0] upper_high_powers;
  logic [29:0] even_powers;
  logic [29:0] odd_powers;

  upper_power_table upper_powers (
    .beat        (return_beat),
    .low_powers  (low_powers),
    .high_powers (high_powers)
  );

  always_ff @(posedge core_clk) begin
    if (return_valid) begin
      upper_low_powers <= low_powers;
      upper_high_powers <= high_powers;
    end
  end

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      even_powers <= EVEN_START;
      odd_powers <= ODD_START;
    end else if (accumulate_valid) begin
      even_powers <= accumulate_last ? EVEN_START : step_down(even_powers);
      odd_powers <= accumulate_last ? ODD_START : step_down(odd_powers);
    end
  end

  // ------------------------------------------------------------------
  // Upper half: row select and lane rotation
  // ------------------------------------------------------------------

  // Each lane group's row selects and rotation amounts come from its own
  // copy of the registers, so a select or rotation bit drives only the
  // gates of its group's lanes, not all 64
  localparam int GROUP_LANES = LANES / ASSEMBLY_GROUPS;

  // Codeword c of the arriving row takes lane (c - q) mod 64 of the word.
  // Level l of the rotation moves each lane by 2^l where bit l of the
  // amount is set; output lane c of every level takes the amount of
  // c's group.
  function automatic logic [63:0] rotate(logic [63:0] word, logic [ASSEMBLY_GROUPS-1:0][5:0] amount);
    logic [63:0] rotated;
    logic [63:0] moved;
    rotated = word;
    for (int level = 0; level < 6; level++) begin
      for (int lane = 0; lane < LANES; lane++) begin
        moved[lane] = amount[lane / GROUP_LANES][level] ? rotated[(lane - (1 << level)) & (LANES - 1)] : rotated[lane];
      end
      rotated = moved;
    end
    return rotated;
  endfunction

  logic [63:0] low_word;
  logic [63:0] high_word;

  always_comb begin
    low_word = '0;
    high_word = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      for (int pair = 0; pair < 10; pair++) begin
        low_word[lane] = low_word[lane] | (low_read[pair][lane] & accumulate_low_select[lane / GROUP_LANES][pair]);
        high_word[lane] = high_word[lane] | (high_read[pair][lane] & accumulate_high_select[lane / GROUP_LANES][pair]);
      end
    end
  end

  assign acc_valid = accumulate_valid;
  assign acc_first = accumulate_first;
  assign acc_last = accumulate_last;
  assign acc_bits[0] = accumulate_data[63:0];
  assign acc_bits[1] = accumulate_data[127:64];
  assign acc_bits[2] = rotate(low_word, accumulate_low_group);
  assign acc_bits[3] = rotate(high_word, accumulate_high_group);
  assign acc_powers[0] = even_powers;
  assign acc_powers[1] = odd_powers;
  assign acc_powers[2] = upper_low_powers;
  assign acc_powers[3] = upper_high_powers;

endmodule
