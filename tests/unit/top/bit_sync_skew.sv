// ------------------------------------------------------------------
// bit_sync_skew.sv  synchronizer model with random late resolution
// ------------------------------------------------------------------

`timescale 1ps / 1ps

// Stands in for bit_sync in the FIFO bench. A bit that changed since
// the previous edge is taken one edge late at random, as a flop that
// resolves late would, so that bits crossing together can arrive in
// different cycles.

module bit_sync #(
  parameter int WIDTH = 1
) (
  input  logic             clock,
  input  logic [WIDTH-1:0] data_in,
  output logic [WIDTH-1:0] data_out
);

  logic [WIDTH-1:0] first_stage;
  logic [WIDTH-1:0] second_stage;
  logic [WIDTH-1:0] previous_input;
  integer           seed;

  initial begin
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    seed = seed * 7919 + WIDTH * 104729;
  end

  always @(posedge clock) begin
    for (int bit_index = 0; bit_index < WIDTH; bit_index++) begin
      if ((data_in[bit_index] !== previous_input[bit_index]) && (previous_input[bit_index] !== 1'bx) && ($random(seed) & 1))
        first_stage[bit_index] <= previous_input[bit_index];
      else
        first_stage[bit_index] <= data_in[bit_index];
    end
    second_stage   <= first_stage;
    previous_input <= data_in;
  end

  assign data_out = second_stage;

endmodule
