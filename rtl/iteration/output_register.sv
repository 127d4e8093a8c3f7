// ------------------------------------------------------------------
// output_register.sv  departing beat and its row flags
// ------------------------------------------------------------------

module output_register (
  input  logic         core_clk,
  input  logic         core_rst_n,

  // Stages
  input  logic         return_valid,
  input  logic         return_first,
  input  logic         return_depart_valid,
  input  logic         return_depart_break,
  input  logic         accumulate_valid,
  input  logic [9:0]   accumulate_depart_select,

  // Read registers
  input  logic [63:0]  low_read  [10],
  input  logic [63:0]  high_read [10],

  // Stream out
  output logic         out_valid,
  output logic         out_sor,
  output logic         out_row_valid,
  output logic         out_row_break,
  output logic [127:0] out_data
);

  logic [127:0] depart_word;
  logic [127:0] next_word;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      out_valid <= 1'b0;
      out_sor <= 1'b0;
      out_row_valid <= 1'b0;
      out_row_break <= 1'b0;
    end else begin
      out_valid <= return_valid;
      out_sor <= return_valid & return_first;
      out_row_valid <= return_valid & return_depart_valid;
      out_row_break <= return_valid & return_depart_break;
    end
  end

  always_comb begin
    depart_word = '0;
    for (int pair = 0; pair < 10; pair++) begin
      depart_word[63:0] = depart_word[63:0] | (low_read[pair] & {64{accumulate_depart_select[pair]}});
      depart_word[127:64] = depart_word[127:64] | (high_read[pair] & {64{accumulate_depart_select[pair]}});
    end
  end

  // Each beat reads the word that leaves with the next accepted beat, so
  // the register holds it across any gap in the stream.
  always_ff @(posedge core_clk) begin
    if (accumulate_valid) begin
      next_word <= depart_word;
    end
  end

  assign out_data = next_word & {128{out_row_valid}};

endmodule
