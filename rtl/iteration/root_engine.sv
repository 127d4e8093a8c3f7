// ------------------------------------------------------------------
// root_engine.sv  closed-form roots of the error locator
// ------------------------------------------------------------------

module root_engine
  import gf_pkg::*;
(
  input  logic       core_clk,
  input  logic       core_rst_n,
  input  logic       advance,
  input  logic       abandon,

  // Locator in, at least four cycles apart
  input  logic       start,
  input  gf_t        lambda [4],
  input  logic       parity,
  input  logic       clean,

  // Outcome, one per codeword
  output logic       result_valid,
  output logic       result_flips,
  output logic [1:0] result_count,
  output logic [9:0] result_degree [3],
  output logic       result_uncorrectable
);

  // The roots y = alpha^D of the reversed locator are y = (l1 + v) / l0,
  // where v^3 + A v + E = 0, A = l1^2 + l0 l2 and E = l0 (l1 l2 + l0 l3).
  // With A not zero and h = A^-1/2, y = (t + w) / q with t = l1 h,
  // q = l0 h and w^3 + w = E h^3, which a table solves. With A zero, v is
  // a cube root of E. A degree-2 locator gives the extra root v = l1
  // (y = 0), which is dropped.
  //
  // A codeword takes offsets 0 to 10, one per cycle. Codewords enter at
  // least four cycles apart, so a register loaded at offset t holds until
  // offset t + 4, and a multiplier or the log table can serve up to four
  // consecutive offsets.

  localparam int OFFSETS = 11;
  localparam gf_t OMEGA = gf_alpha_power(341);

  logic [OFFSETS-1:0] at;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n || abandon) begin
      at <= '0;
    end else if (advance) begin
      at <= {at[OFFSETS-2:0], start};
    end
  end

  // ------------------------------------------------------------------
  // Locator register
  // ------------------------------------------------------------------

  gf_t  l0;
  gf_t  l1;
  gf_t  l2;
  gf_t  l3;
  logic in_parity;
  logic in_clean;

  always_ff @(posedge core_clk) begin
    if (advance && start) begin
      l0 <= lambda[0];
      l1 <= lambda[1];
      l2 <= lambda[2];
      l3 <= lambda[3];
      in_parity <= parity;
      in_clean <= clean;
    end
  end

  // ------------------------------------------------------------------
  // Shared multipliers
  // ------------------------------------------------------------------

  gf_t  a_term;
  gf_t  b_product;
  gf_t  e_term;
  gf_t  norm;
  gf_t  norm_power;
  gf_t  scale;
  gf_t  e_power_18;
  gf_t  e_power_96;
  gf_t  root_or_scaled;
  gf_t  shift;
  gf_t  base;
  gf_t  coefficient;
  logic a_zero;

  gf_t first_left;
  gf_t first_right;
  gf_t second_left;
  gf_t second_right;
  gf_t third_left;
  gf_t third_right;
  gf_t first_product;
  gf_t second_product;
  gf_t third_product;

  // Operand selects are one-hot, as codewords are four offsets apart
  function automatic gf_t pick(logic select, gf_t value);
    return value & {GF_BITS{select}};
  endfunction

  // First: l0 l2, l0 (l1 l2), E^18, then E h or the cube root E^114,
  // which share one register
  assign first_left = pick(at[0] || at[1], l0)
                    | pick(at[2], gf_square(e_term))
                    | pick(at[3] && !a_zero, e_term)
                    | pick(at[3] && a_zero, e_power_18);
  assign first_right = pick(at[0], l2)
                     | pick(at[1], b_product)
                     | pick(at[2], gf_frobenius(e_term, 4))
                     | pick(at[3] && !a_zero, scale)
                     | pick(at[3] && a_zero, e_power_96);

  // Second: l1 l2, l0^2 l3, E^96, then t = l1 h
  assign second_left = pick(at[0] || at[3], l1)
                     | pick(at[1], gf_square(l0))
                     | pick(at[2], gf_frobenius(e_term, 5));
  assign second_right = pick(at[0], l2)
                      | pick(at[1], l3)
                      | pick(at[2], gf_frobenius(e_term, 6))
                      | pick(at[3], scale);

  // Third: the norm A^33, h = A^16 N^-1/2, q = l0 h, then c = E h^3 or
  // the cube of the cube root
  assign third_left = pick(at[1], a_term)
                    | pick(at[2], gf_frobenius(a_term, 4))
                    | pick(at[3], l0)
                    | pick(at[4] && !a_zero, gf_square(scale))
                    | pick(at[4] && a_zero, gf_square(root_or_scaled));
  assign third_right = pick(at[1], gf_frobenius(a_term, 5))
                     | pick(at[2], norm_power)
                     | pick(at[3], scale)
                     | pick(at[4], root_or_scaled);

  assign first_product = gf_multiply(first_left, first_right);
  assign second_product = gf_multiply(second_left, second_right);
  assign third_product = gf_multiply(third_left, third_right);

  // ------------------------------------------------------------------
  // Offsets 0 to 4: A, E, h and the table coefficient
  // ------------------------------------------------------------------

  norm_power_table norm_lookup (
    .norm  (norm),
    .power (norm_power)
  );

  always_ff @(posedge core_clk) begin
    if (advance && at[0]) begin
      a_term <= gf_square(l1) ^ first_product;
      b_product <= second_product;
    end
    if (advance && at[1]) begin
      e_term <= first_product ^ second_product;
      norm <= third_product;
      a_zero <= a_term == '0;
    end
    if (advance && at[2]) begin
      scale <= third_product;
      e_power_18 <= first_product;
      e_power_96 <= second_product;
    end
    if (advance && at[3]) begin
      root_or_scaled <= first_product;
      shift <= a_zero ? l1 : second_product;
      base <= a_zero ? l0 : third_product;
    end
    if (advance && at[4]) begin
      coefficient <= third_product;
    end
  end

  // ------------------------------------------------------------------
  // Locator class
  // ------------------------------------------------------------------

  logic [1:0] degree;
  logic       degree_none;
  logic       class_parity;
  logic       class_clean;
  logic [1:0] class_degree;
  logic       class_invalid;
  logic       class_a_zero;

  always_comb begin
    degree = 2'd0;
    degree_none = 1'b0;
    if (l3 != '0) begin
      degree = 2'd3;
    end else if (l2 != '0) begin
      degree = 2'd2;
    end else if (l1 != '0) begin
      degree = 2'd1;
    end else if (l0 == '0) begin
      degree_none = 1'b1;
    end
  end

  always_ff @(posedge core_clk) begin
    if (advance && at[3]) begin
      class_parity <= in_parity;
      class_clean <= in_clean;
      class_degree <= degree;
      class_invalid <= degree_none || degree == 2'd0 || degree[0] != in_parity || l0 == '0;
      class_a_zero <= a_zero;
    end
  end

  // ------------------------------------------------------------------
  // Offset 5: roots and numerators n = t + w
  // ------------------------------------------------------------------

  logic [20:0] cubic_roots;
  gf_t         root_0;
  gf_t         root_1;
  gf_t         numerator_0;
  gf_t         numerator_1;
  gf_t         numerator_2;
  logic        roots_found;
  logic        flag_parity;
  logic        flag_clean;
  logic [1:0]  flag_degree;
  logic        flag_invalid;

  cubic_root_table cubic_lookup (
    .coefficient (coefficient),
    .roots       (cubic_roots)
  );

  // Without three roots the table gives zeros, so a degree-1 locator
  // leaves n0 = t. With A zero the coefficient register holds the cube of
  // the cube root, to be compared with E.
  assign root_0 = class_a_zero ? root_or_scaled : cubic_roots[9:0];
  assign root_1 = class_a_zero ? gf_multiply_constant(root_or_scaled, OMEGA) : cubic_roots[19:10];

  always_ff @(posedge core_clk) begin
    if (advance && at[5]) begin
      numerator_0 <= shift ^ root_0;
      numerator_1 <= shift ^ root_1;
      numerator_2 <= shift ^ root_0 ^ root_1;
      roots_found <= class_a_zero ? coefficient == e_term && e_term != '0 : cubic_roots[20];
      flag_parity <= class_parity;
      flag_clean <= class_clean;
      flag_degree <= class_degree;
      flag_invalid <= class_invalid;
    end
  end

  // ------------------------------------------------------------------
  // Offsets 5 to 9: logarithms and degrees
  // ------------------------------------------------------------------

  gf_t        log_select;
  logic [9:0] log_value;
  logic [9:0] log_base;
  logic [9:0] log_numerator;
  logic [9:0] difference;
  logic [9:0] degree_0;
  logic [9:0] degree_1;
  logic [9:0] degree_2;

  assign log_select = pick(at[5], base)
                    | pick(at[6], numerator_0)
                    | pick(at[7], numerator_1)
                    | pick(at[8], numerator_2);

  log_table log_lookup (
    .value     (log_select),
    .logarithm (log_value)
  );

  // D = log n - log q modulo 1023
  assign difference = log_numerator >= log_base ? log_numerator - log_base : log_numerator - log_base - 10'd1;

  always_ff @(posedge core_clk) begin
    if (advance && at[5]) begin
      log_base <= log_value;
    end
    if (advance && (at[6] || at[7] || at[8])) begin
      log_numerator <= log_value;
    end
    if (advance && at[7]) begin
      degree_0 <= difference;
    end
    if (advance && at[8]) begin
      degree_1 <= difference;
    end
    if (advance && at[9]) begin
      degree_2 <= difference;
    end
  end

  // ------------------------------------------------------------------
  // Offset 9: outcome flags
  // ------------------------------------------------------------------

  logic       final_parity;
  logic       final_clean;
  logic [1:0] final_degree;
  logic       final_invalid;
  logic       final_found;
  logic       final_zero_0;
  logic       final_zero_1;

  always_ff @(posedge core_clk) begin
    if (advance && at[9]) begin
      final_parity <= flag_parity;
      final_clean <= flag_clean;
      final_degree <= flag_degree;
      final_invalid <= flag_invalid;
      final_found <= roots_found;
      final_zero_0 <= numerator_0 == '0;
      final_zero_1 <= numerator_1 == '0;
    end
  end

  // ------------------------------------------------------------------
  // Offset 10: outcome
  // ------------------------------------------------------------------

  logic [9:0] chosen_0;
  logic [9:0] chosen_1;
  logic       in_range_0;
  logic       in_range_1;
  logic       in_range_2;
  logic       correctable;

  // Degrees 1020 to 1022 lie outside the codeword
  assign in_range_0 = degree_0[9:2] != 8'hFF;
  assign in_range_1 = degree_1[9:2] != 8'hFF;
  assign in_range_2 = degree_2[9:2] != 8'hFF;

  // A degree-2 locator has exactly one zero numerator, which is skipped
  assign chosen_0 = final_zero_0 ? degree_1 : degree_0;
  assign chosen_1 = final_zero_0 || final_zero_1 ? degree_2 : degree_1;

  always_comb begin
    correctable = 1'b0;
    case (final_degree)
      2'd1:    correctable = in_range_0;
      2'd2:    correctable = final_found && (final_zero_0 ? in_range_1 : in_range_0) && (final_zero_0 || final_zero_1 ? in_range_2 : in_range_1);
      2'd3:    correctable = final_found && in_range_0 && in_range_1 && in_range_2;
      default: correctable = 1'b0;
    endcase
  end

  always_comb begin
    result_valid = at[10];
    result_count = 2'd0;
    result_degree[0] = '0;
    result_degree[1] = '0;
    result_degree[2] = '0;
    if (final_clean) begin
      result_uncorrectable = final_parity;
    end else if (final_invalid || !correctable) begin
      result_uncorrectable = 1'b1;
    end else begin
      result_uncorrectable = 1'b0;
      result_count = final_degree;
      result_degree[0] = chosen_0;
      if (final_degree != 2'd1) begin
        result_degree[1] = chosen_1;
      end
      if (final_degree == 2'd3) begin
        result_degree[2] = degree_2;
      end
    end
    result_flips = result_uncorrectable || result_count != 2'd0;
  end

  // ------------------------------------------------------------------
  // Checks
  // ------------------------------------------------------------------

  // In gate-level runs the reset input is unknown for up to two cycles,
  // because the partition's reset register and the top's synchronizer
  // start random. Each check therefore also needs the input high two
  // cycles earlier, which $past gives as low until two cycles have been
  // sampled.
  assert property (@(posedge core_clk) disable iff (!core_rst_n) !($past(core_rst_n, 2) && advance && start) || at[2:0] == '0)
    else $error("root_engine: codewords less than four cycles apart");

endmodule
