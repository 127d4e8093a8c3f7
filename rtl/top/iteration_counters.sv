// ------------------------------------------------------------------
// iteration_counters.sv  per-iteration row report counters
// ------------------------------------------------------------------

module iteration_counters (
  input  logic            core_clk,
  input  logic            core_reset_n,

  // Row reports of the four partitions
  input  logic [3:0]      report_valid,
  input  logic [3:0][7:0] report_corrected,
  input  logic [3:0][6:0] report_uncorrectable,
  input  logic [3:0]      report_late,

  // Clears from register writes
  input  logic [3:0]      clear_corrected,
  input  logic [3:0]      clear_uncorrectable,
  input  logic [3:0]      clear_misses,

  output logic [3:0][31:0] corrected_bits,
  output logic [3:0][31:0] uncorrectable,
  output logic [3:0][31:0] deadline_misses
);

  logic [3:0]      held_valid;
  logic [3:0][7:0] held_corrected;
  logic [3:0][6:0] held_uncorrectable;
  logic [3:0]      held_late;

  // South-edge report registers
  always_ff @(posedge core_clk) begin
    if (!core_reset_n)
      held_valid <= 4'd0;
    else
      held_valid <= report_valid;
  end

  always_ff @(posedge core_clk) begin
    for (int iteration = 0; iteration < 4; iteration++) begin
      if (report_valid[iteration]) begin
        held_corrected[iteration]     <= report_corrected[iteration];
        held_uncorrectable[iteration] <= report_uncorrectable[iteration];
        held_late[iteration]          <= report_late[iteration];
      end
    end
  end

  // Counters
  for (genvar iteration = 0; iteration < 4; iteration++) begin : g_iteration

    saturating_counter #(
      .STEP_BITS (8)
    ) u_corrected (
      .clock   (core_clk),
      .reset_n (core_reset_n),
      .clear   (clear_corrected[iteration]),
      .add     (held_valid[iteration]),
      .step    (held_corrected[iteration]),
      .count   (corrected_bits[iteration])
    );

    saturating_counter #(
      .STEP_BITS (7)
    ) u_uncorrectable (
      .clock   (core_clk),
      .reset_n (core_reset_n),
      .clear   (clear_uncorrectable[iteration]),
      .add     (held_valid[iteration]),
      .step    (held_uncorrectable[iteration]),
      .count   (uncorrectable[iteration])
    );

    saturating_counter #(
      .STEP_BITS (1)
    ) u_misses (
      .clock   (core_clk),
      .reset_n (core_reset_n),
      .clear   (clear_misses[iteration]),
      .add     (held_valid[iteration]),
      .step    (held_late[iteration]),
      .count   (deadline_misses[iteration])
    );

  end

endmodule
