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
  logic       oldest;
  logic [8:0] order;
  logic [2:0] source;
  logic [5:0] step;
  logic [8:0] position;

  // Lower half: row m at position 509 - D. Upper half: bit 1019 - D in
  // source-row order, which is 64j + q for j = 0 to 6 and 447 + q for
  // j = 7, of position 8q + j of row m - 1 - j, in lane (c - q) mod 64.
  // Counting the upper half from 1020 - D for j = 7 puts that row's bits
  // at 448 + q, so j and q are the fields of order in both cases.
  assign upper = degree >= 10'd510;
  assign oldest = degree <= 10'd572;
  assign order = oldest ? 9'(10'd1020 - degree) : 9'(10'd1019 - degree);
  assign source = order[8:6];
  assign step = order[5:0];
  assign position = upper ? {step, source} : 9'(10'd509 - degree);
  assign age = upper ? {1'b0, source} + 4'd1 : 4'd0;
  assign lane = upper ? codeword - step : codeword;
  assign word = position[8:1];
  assign half = position[0];
  assign recent = ~upper & (position[2:0] == 3'd0);

endmodule
