// ------------------------------------------------------------------
// saturating_counter.sv  32-bit saturating event counter
// ------------------------------------------------------------------

module saturating_counter #(
  parameter int STEP_BITS = 1
) (
  input  logic                 clock,
  input  logic                 reset_n,
  input  logic                 clear,
  input  logic                 add,
  input  logic [STEP_BITS-1:0] step,
  output logic [31:0]          count
);

  logic [32:0] sum;
  logic [31:0] sum_saturated;

  assign sum           = {1'b0, count} + 33'(step);
  assign sum_saturated = sum[32] ? 32'hFFFF_FFFF : sum[31:0];

  // A clear meeting an addition leaves just the new step
  always_ff @(posedge clock) begin
    if (!reset_n)
      count <= 32'd0;
    else if (clear)
      count <= add ? 32'(step) : 32'd0;
    else if (add)
      count <= sum_saturated;
  end

endmodule
