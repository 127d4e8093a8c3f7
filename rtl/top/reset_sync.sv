// ------------------------------------------------------------------
// reset_sync.sv  reset synchronizer with scan bypass
// ------------------------------------------------------------------

module reset_sync (
  input  logic clock,
  input  logic reset_in_n,
  input  logic scan_mode,
  output logic reset_out_n
);

  logic [1:0] stages;

  // Asynchronous assert, two-stage release
  always_ff @(posedge clock or negedge reset_in_n) begin
    if (!reset_in_n)
      stages <= 2'b00;
    else
      stages <= {stages[0], 1'b1};
  end

  // Scan drives the reset straight from the port
  assign reset_out_n = scan_mode ? reset_in_n : stages[1];

endmodule
