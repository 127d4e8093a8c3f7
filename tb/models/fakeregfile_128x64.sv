// ------------------------------------------------------------------
// fakeregfile_128x64.sv  simulation model of the two-clock macro
// ------------------------------------------------------------------

// Pin names follow the kit's Liberty view. Writes and reads are both
// registered on their own clock. The read data is undefined after an
// edge without a read, so that logic relying on a held value shows X.

module fakeregfile_128x64 (
  input  logic        wclk,
  input  logic        wen_in,
  input  logic [6:0]  waddr_in,
  input  logic [63:0] wdata_in,
  input  logic [63:0] wmask_in,
  input  logic        rclk,
  input  logic        ren_in,
  input  logic [6:0]  raddr_in,
  output logic [63:0] rdata_out
);

  logic [63:0] memory [128];

  // Write port
  always @(posedge wclk) begin
    if (wen_in === 1'bx || (wen_in && $isunknown(waddr_in))) begin
      for (int entry = 0; entry < 128; entry++)
        memory[entry] <= 'x;
    end else if (wen_in) begin
      memory[waddr_in] <= (memory[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
    end
  end

  // Read port
  always @(posedge rclk) begin
    if (ren_in === 1'b1)
      rdata_out <= memory[raddr_in];
    else
      rdata_out <= 'x;
  end

endmodule
