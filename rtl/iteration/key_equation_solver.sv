// ------------------------------------------------------------------
// key_equation_solver.sv  dual-processing pipelined SiBM, three iterations
// ------------------------------------------------------------------

module key_equation_solver
  import gf_pkg::*;
(
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        advance,
  input  logic        abandon,

  // Syndromes in
  output logic        load_ready,
  input  logic        load_valid,
  input  logic [30:0] load_syndrome,

  // Locator out
  output logic        lambda_valid,
  output gf_t         lambda [4],
  output logic        lambda_parity,
  output logic        lambda_clean
);

  // Two slots circulate: the operand slot feeds the processing elements and
  // the result slot holds their output, so each codeword gets one iteration
  // every second cycle and two codewords share the hardware.
  //
  // Only the entries that reach lambda are kept. delta_0 and delta_3 share a
  // register, as do the units that compute delta_0 and delta_3 and those
  // that compute delta_2 and delta_4, because each pair is live in
  // different iterations. delta_9, theta_8 and theta_9 only hold 0 or 1.
  typedef struct packed {
    logic [1:0] iteration;
    logic       parity;
    logic       clean;
    logic       swap;
    logic [2:0] kappa_half;
    gf_t        gamma;
    gf_t        delta_0_3;
    gf_t        delta_2;
    gf_t        delta_4;
    gf_t        delta_5;
    gf_t        delta_6;
    gf_t        delta_7;
    gf_t        delta_8;
    logic       delta_9;
    gf_t        theta_1;
    gf_t        theta_3;
    gf_t        theta_4;
    gf_t        theta_5;
    gf_t        theta_6;
    gf_t        theta_7;
    logic       theta_8;
    logic       theta_9;
  } slot_t;

  logic  operand_valid;
  logic  result_valid;
  logic  operand_valid_next;
  slot_t operand_slot;
  slot_t result_slot;
  slot_t computed;
  slot_t initial_slot;
  slot_t operand_next;

  // ------------------------------------------------------------------
  // One iteration
  // ------------------------------------------------------------------

  logic last_iteration;
  gf_t  unit_a_delta;
  gf_t  unit_a_theta;
  gf_t  unit_b_delta;
  gf_t  unit_b_theta;
  gf_t  unit_a;
  gf_t  unit_b;
  gf_t  unit_c;
  gf_t  unit_d;

  assign last_iteration = operand_slot.iteration == 2'd2;

  // Operands of the shared units
  assign unit_a_delta = last_iteration ? operand_slot.delta_5 : operand_slot.delta_2;
  assign unit_a_theta = last_iteration ? operand_slot.theta_4 : operand_slot.theta_1;
  assign unit_b_delta = last_iteration ? operand_slot.delta_6 : operand_slot.delta_4;
  assign unit_b_theta = last_iteration ? operand_slot.theta_5 : operand_slot.theta_3;

  // delta_i' = gamma * delta_(i+2) + delta_0 * theta_(i+1)
  assign unit_a = gf_multiply(operand_slot.gamma, unit_a_delta) ^ gf_multiply(operand_slot.delta_0_3, unit_a_theta);
  assign unit_b = gf_multiply(operand_slot.gamma, unit_b_delta) ^ gf_multiply(operand_slot.delta_0_3, unit_b_theta);
  assign unit_c = gf_multiply(operand_slot.gamma, operand_slot.delta_7) ^ gf_multiply(operand_slot.delta_0_3, operand_slot.theta_6);
  assign unit_d = gf_multiply(operand_slot.gamma, operand_slot.delta_8) ^ gf_multiply(operand_slot.delta_0_3, operand_slot.theta_7);

  always_comb begin
    computed = operand_slot;
    computed.iteration = operand_slot.iteration + 2'd1;
    computed.swap = 1'b0;

    computed.delta_0_3 = unit_a;
    computed.delta_2 = unit_b;
    computed.delta_4 = unit_b;
    computed.delta_5 = unit_c;
    computed.delta_6 = unit_d;
    computed.delta_7 = (operand_slot.gamma & {GF_BITS{operand_slot.delta_9}}) ^ (operand_slot.delta_0_3 & {GF_BITS{operand_slot.theta_8}});
    computed.delta_8 = operand_slot.delta_0_3 & {GF_BITS{operand_slot.theta_9}};
    computed.delta_9 = 1'b0;

    // Swap theta to the shifted delta, or hold it
    if (operand_slot.swap) begin
      computed.gamma = operand_slot.delta_0_3;
      computed.kappa_half = -operand_slot.kappa_half;
      computed.theta_1 = operand_slot.delta_2;
      computed.theta_3 = operand_slot.delta_4;
      computed.theta_4 = operand_slot.delta_5;
      computed.theta_5 = operand_slot.delta_6;
      computed.theta_6 = operand_slot.delta_7;
      computed.theta_7 = operand_slot.delta_8;
      computed.theta_8 = operand_slot.delta_9;
      computed.theta_9 = 1'b0;
    end else begin
      computed.kappa_half = operand_slot.kappa_half + 3'd1;
    end
  end

  // ------------------------------------------------------------------
  // Load or recirculate
  // ------------------------------------------------------------------

  gf_t syndrome_1;
  gf_t syndrome_3;
  gf_t syndrome_5;
  logic recirculate;

  assign syndrome_1 = load_syndrome[9:0];
  assign syndrome_3 = load_syndrome[19:10];
  assign syndrome_5 = load_syndrome[29:20];

  always_comb begin
    initial_slot = '0;
    initial_slot.parity = load_syndrome[30];
    initial_slot.clean = load_syndrome[29:0] == '0;
    initial_slot.swap = syndrome_1 != '0;
    initial_slot.gamma = gf_t'(1);
    initial_slot.delta_0_3 = syndrome_1;
    initial_slot.delta_2 = syndrome_3;
    initial_slot.delta_4 = syndrome_5;
    initial_slot.delta_9 = 1'b1;
    initial_slot.theta_1 = gf_square(syndrome_1);
    initial_slot.theta_3 = gf_frobenius(syndrome_1, 2);
    initial_slot.theta_4 = syndrome_5;
    initial_slot.theta_9 = 1'b1;
  end

  assign recirculate = result_valid && result_slot.iteration != 2'd3;
  assign load_ready = !recirculate;
  assign operand_valid_next = recirculate || load_valid;

  // The swap decision for the coming iteration is taken here, so that the
  // zero test of delta_0 stays out of the multiplier stage.
  always_comb begin
    if (load_valid && load_ready) begin
      operand_next = initial_slot;
    end else begin
      operand_next = result_slot;
      operand_next.swap = result_slot.delta_0_3 != '0 && !result_slot.kappa_half[2];
    end
  end

  // ------------------------------------------------------------------
  // Slot registers
  // ------------------------------------------------------------------

  always_ff @(posedge core_clk) begin
    if (!core_rst_n || abandon) begin
      operand_valid <= 1'b0;
      result_valid <= 1'b0;
    end else if (advance) begin
      operand_valid <= operand_valid_next;
      result_valid <= operand_valid;
    end
  end

  always_ff @(posedge core_clk) begin
    if (advance) begin
      operand_slot <= operand_next;
      result_slot <= computed;
    end
  end

  // ------------------------------------------------------------------
  // Locator
  // ------------------------------------------------------------------

  // delta_7 is the x^4 coefficient, zero for every pattern of up to three
  // errors. A longer locator goes out as zero, which the root engine
  // takes as uncorrectable, because its low terms alone can pass for a
  // valid locator of lower degree.
  logic beyond_cubic;

  assign beyond_cubic = result_slot.delta_7 != '0;

  assign lambda_valid = result_valid && result_slot.iteration == 2'd3;
  assign lambda[0] = beyond_cubic ? '0 : result_slot.delta_0_3;
  assign lambda[1] = beyond_cubic ? '0 : result_slot.delta_4;
  assign lambda[2] = beyond_cubic ? '0 : result_slot.delta_5;
  assign lambda[3] = beyond_cubic ? '0 : result_slot.delta_6;
  assign lambda_parity = result_slot.parity;
  assign lambda_clean = result_slot.clean;

endmodule
