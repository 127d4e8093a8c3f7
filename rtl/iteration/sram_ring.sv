// ------------------------------------------------------------------
// sram_ring.sv  ten-row ring, macro arbitration and read registers
// ------------------------------------------------------------------

module sram_ring (
  input  logic         core_clk,
  input  logic         core_rst_n,

  // Stream accesses of the beat in stage 2
  input  logic         stage2_valid,
  input  logic [7:0]   stage2_beat,
  input  logic [127:0] stage2_data,
  input  logic [3:0]   stage2_write_pair,
  input  logic [3:0]   stage2_depart_pair,
  input  logic [3:0]   stage2_low_pair,
  input  logic [7:0]   stage2_low_word,
  input  logic [3:0]   stage2_high_pair,
  input  logic [7:0]   stage2_high_word,

  // Flip read and write, at the pins in the next cycle
  input  logic [19:0]  flip_read_select,
  input  logic [7:0]   flip_read_address,
  input  logic [19:0]  flip_write_select,
  input  logic [7:0]   flip_write_address,
  input  logic [63:0]  flip_write_mask,

  // Arriving beat as written, for the accumulate delay
  output logic [127:0] write_data,

  // Read registers, valid two cycles after their access
  output logic [63:0]  low_read   [10],
  output logic [63:0]  high_read  [10]
);

  localparam int MACROS = 20;
  localparam logic [7:0] LAST_BEAT = 8'd254;

  // ------------------------------------------------------------------
  // Requests of the next access cycle
  // ------------------------------------------------------------------

  logic [7:0]        depart_address;
  logic [MACROS-1:0] stream_write;
  logic [MACROS-1:0] stream_depart;
  logic [MACROS-1:0] stream_table;

  // Row n-9 word 0 leaves at beat 254, otherwise row n-10 word k+1
  assign depart_address = (stage2_beat == LAST_BEAT) ? 8'd0 : stage2_beat + 8'd1;

  for (genvar macro = 0; macro < MACROS; macro++) begin : gen_request
    localparam logic [3:0] PAIR = 4'(macro / 2);
    localparam bit HIGH = (macro % 2) == 1;

    assign stream_write[macro] = stage2_valid & (stage2_write_pair == PAIR);
    assign stream_depart[macro] = stage2_valid & (stage2_depart_pair == PAIR);
    assign stream_table[macro] = stage2_valid & ((HIGH ? stage2_high_pair : stage2_low_pair) == PAIR);
  end

  always_ff @(posedge core_clk) begin
    if (stage2_valid) begin
      write_data <= stage2_data;
    end
  end

  // ------------------------------------------------------------------
  // Flip data
  // ------------------------------------------------------------------

  // A flip's word is read in cycle s and returns in cycle s+1, when its
  // flipped copy is registered here for the write in cycle s+2
  logic [63:0] macro_read [MACROS];
  logic [63:0] flip_word;
  logic [63:0] flip_data;

  always_comb begin
    flip_word = '0;
    for (int macro = 0; macro < MACROS; macro++) begin
      flip_word = flip_word | (macro_read[macro] & {64{flip_write_select[macro]}});
    end
  end

  always_ff @(posedge core_clk) begin
    if (|flip_write_select) begin
      flip_data <= flip_word ^ flip_write_mask;
    end
  end

  // ------------------------------------------------------------------
  // Access registers, macros and read registers
  // ------------------------------------------------------------------

  logic [63:0] read_data [MACROS];

  for (genvar macro = 0; macro < MACROS; macro++) begin : gen_macro
    localparam bit HIGH = (macro % 2) == 1;

    logic [4:0]  requests;
    logic        requested;
    logic [7:0]  address_next;
    logic        enable;
    logic        write;
    logic        flip_select;
    logic        read_returning;
    logic [7:0]  address;
    logic [63:0] macro_write;

    assign requests = {stream_write[macro], stream_depart[macro], stream_table[macro], flip_read_select[macro], flip_write_select[macro]};
    assign requested = |requests;

    always_comb begin
      if (stream_write[macro]) begin
        address_next = stage2_beat;
      end else if (stream_depart[macro]) begin
        address_next = depart_address;
      end else if (stream_table[macro]) begin
        address_next = HIGH ? stage2_high_word : stage2_low_word;
      end else if (flip_write_select[macro]) begin
        address_next = flip_write_address;
      end else begin
        address_next = flip_read_address;
      end
    end

    always_ff @(posedge core_clk) begin
      if (!core_rst_n) begin
        enable <= 1'b0;
        write <= 1'b0;
        flip_select <= 1'b0;
        read_returning <= 1'b0;
      end else begin
        enable <= requested;
        write <= stream_write[macro] | flip_write_select[macro];
        flip_select <= flip_write_select[macro];
        read_returning <= enable & ~write;
      end
    end

    always_ff @(posedge core_clk) begin
      if (requested) begin
        address <= address_next;
      end
    end

    assign macro_write = flip_select ? flip_data : (HIGH ? write_data[127:64] : write_data[63:0]);

    sram_256x64 memory (
      .core_clk   (core_clk),
      .enable     (enable),
      .write      (write),
      .address    (address),
      .write_data (macro_write),
      .read_data  (macro_read[macro])
    );

    always_ff @(posedge core_clk) begin
      if (read_returning) begin
        read_data[macro] <= macro_read[macro];
      end
    end

    // One access per macro and cycle
    // Checked from two cycles after reset, for a random register start
    assert property (@(posedge core_clk) disable iff (!core_rst_n) !$past(core_rst_n, 2) || (requests & (requests - 1'b1)) == '0)
      else $error("macro %0d: requests meet in one cycle", macro);
  end

  for (genvar pair = 0; pair < 10; pair++) begin : gen_read
    assign low_read[pair] = read_data[2*pair];
    assign high_read[pair] = read_data[2*pair+1];
  end

endmodule
