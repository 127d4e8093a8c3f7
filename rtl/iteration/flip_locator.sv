// ------------------------------------------------------------------
// flip_locator.sv  degree of a decoded codeword to row position
// ------------------------------------------------------------------

module flip_locator (
  input  logic [5:0] codeword,
  input  logic [9:0] degree,
  output logic [3:0] age,
  output logic [7:0] word,
  output logic       half,
  output logic [5:0] lane,
  output logic       recent
);

  logic       upper;
  logic [8:0] position;

  // Lower half: row m at position 509 - D. Upper half: position 1019 - D
  // of row m - 1 - (p mod 8), in lane (c - p div 8) mod 64.
  assign upper = degree >= 10'd510;
  assign position = upper ? 9'(10'd1019 - degree) : 9'(10'd509 - degree);
  assign age = upper ? {1'b0, position[2:0]} + 4'd1 : 4'd0;
  assign lane = upper ? codeword - position[8:3] : codeword;
  assign word = position[8:1];
  assign half = position[0];
  assign recent = ~upper & (position[2:0] == 3'd0);

endmodule
