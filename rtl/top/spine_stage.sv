// ------------------------------------------------------------------
// spine_stage.sv  row register between two partitions
// ------------------------------------------------------------------

module spine_stage (
  input  logic         core_clk,
  input  logic         core_reset_n,

  input  logic         in_valid,
  input  logic         in_sor,
  input  logic         in_row_valid,
  input  logic         in_row_break,
  input  logic [127:0] in_data,

  output logic         out_valid,
  output logic         out_sor,
  output logic         out_row_valid,
  output logic         out_row_break,
  output logic [127:0] out_data
);

  always_ff @(posedge core_clk) begin
    if (!core_reset_n) begin
      out_valid     <= 1'b0;
      out_sor       <= 1'b0;
      out_row_valid <= 1'b0;
      out_row_break <= 1'b0;
    end else begin
      out_valid     <= in_valid;
      out_sor       <= in_sor;
      out_row_valid <= in_row_valid;
      out_row_break <= in_row_break;
    end
  end

  always_ff @(posedge core_clk) begin
    out_data <= in_data;
  end

endmodule
