// ------------------------------------------------------------------
// fakeram_256x64.sv  simulation model of the 256x64 SRAM macro
// ------------------------------------------------------------------

// The kit's own model merges written data into the old word by OR. This
// model replaces the word, and drives unknown data after a write or an
// idle cycle, so that a bench sees any use of rd_out other than the
// cycle after a read. With +fakeram_random the array starts random, as
// in gate simulation, and otherwise unknown.

module fakeram_256x64 (
  input  logic        clk,
  input  logic        ce_in,
  input  logic        we_in,
  input  logic [7:0]  addr_in,
  input  logic [63:0] wd_in,
  output logic [63:0] rd_out
);

  logic [63:0] memory [256];

  initial begin
    if ($test$plusargs("fakeram_random")) begin
      for (int word = 0; word < 256; word++) begin
        memory[word] = {$urandom(), $urandom()};
      end
    end
  end

  always @(posedge clk) begin
    if (ce_in === 1'b1 && (^{we_in, addr_in} === 1'bx)) begin
      $error("fakeram_256x64: unknown write enable or address with ce_in set");
      for (int word = 0; word < 256; word++) begin
        memory[word] <= 'x;
      end
      rd_out <= 'x;
    end else if (ce_in === 1'b1 && we_in === 1'b1) begin
      memory[addr_in] <= wd_in;
      rd_out <= 'x;
    end else if (ce_in === 1'b1) begin
      rd_out <= memory[addr_in];
    end else begin
      rd_out <= 'x;
    end
  end

endmodule
