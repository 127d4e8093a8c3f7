// ------------------------------------------------------------------
// fec_iteration.sv  one decoding iteration over a ten-row ring
// ------------------------------------------------------------------

module fec_iteration #(
  parameter int ROOT_ENGINES = fec_pkg::ROOT_ENGINES
) (
  input  logic         core_clk,
  input  logic         core_rst_n,

  // Stream in
  input  logic         in_valid,
  input  logic         in_sor,
  input  logic         in_row_valid,
  input  logic         in_row_break,
  input  logic [127:0] in_data,

  // Stream out
  output logic         out_valid,
  output logic         out_sor,
  output logic         out_row_valid,
  output logic         out_row_break,
  output logic [127:0] out_data,

  // Configuration and row report
  input  logic         cfg_decode_enable,
  output logic         cnt_valid,
  output logic [7:0]   cnt_corrected,
  output logic [6:0]   cnt_uncorrectable,
  output logic         cnt_enabled,
  output logic         cnt_late,

  // Test
  input  logic         scan_en,
  input  logic         scan_mode,
  input  logic [3:0]   scan_in,
  output logic [3:0]   scan_out
);

  // ------------------------------------------------------------------
  // Reset
  // ------------------------------------------------------------------

  // The port reset arrives late in the cycle and fans out to every
  // control flop, so it is registered once here. The partition's logic
  // therefore enters and leaves reset one cycle after the port. The input
  // stage has no reset, so a beat in the first cycle with core_rst_n high
  // is still taken.
  logic reset_n;

  always_ff @(posedge core_clk) begin
    reset_n <= core_rst_n;
  end

  // Scan chains are stitched after synthesis
  assign scan_out = '0;

  // ------------------------------------------------------------------
  // Stream registers
  // ------------------------------------------------------------------

  logic         stage2_valid;
  logic [7:0]   stage2_beat;
  logic [127:0] stage2_data;
  logic [3:0]   stage2_write_pair;
  logic [3:0]   stage2_depart_pair;
  logic [3:0]   stage2_low_pair;
  logic [7:0]   stage2_low_word;
  logic [3:0]   stage2_high_pair;
  logic [7:0]   stage2_high_word;
  logic [19:0]  access_usage;
  logic [19:0]  stage2_usage;
  logic [19:0]  port_usage;
  logic         access_valid;
  logic [7:0]   access_beat;
  logic [3:0]   access_slot;
  logic         return_valid;
  logic [7:0]   return_beat;
  logic         return_first;
  logic         return_depart_valid;
  logic         return_depart_break;
  logic         accumulate_valid;
  logic         accumulate_first;
  logic         accumulate_last;
  logic [fec_pkg::ASSEMBLY_GROUPS-1:0][9:0] accumulate_low_select;
  logic [fec_pkg::ASSEMBLY_GROUPS-1:0][9:0] accumulate_high_select;
  logic [9:0]   accumulate_depart_select;
  logic [fec_pkg::ASSEMBLY_GROUPS-1:0][5:0] accumulate_low_group;
  logic [fec_pkg::ASSEMBLY_GROUPS-1:0][5:0] accumulate_high_group;
  logic         row_report;
  logic         row_rule;
  logic [3:0]   row_slot;

  stream_registers stream (
    .core_clk                 (core_clk),
    .core_rst_n               (reset_n),
    .in_valid                 (in_valid),
    .in_sor                   (in_sor),
    .in_row_valid             (in_row_valid),
    .in_row_break             (in_row_break),
    .in_data                  (in_data),
    .stage2_valid             (stage2_valid),
    .stage2_beat              (stage2_beat),
    .stage2_data              (stage2_data),
    .stage2_write_pair        (stage2_write_pair),
    .stage2_depart_pair       (stage2_depart_pair),
    .stage2_low_pair          (stage2_low_pair),
    .stage2_low_word          (stage2_low_word),
    .stage2_high_pair         (stage2_high_pair),
    .stage2_high_word         (stage2_high_word),
    .access_usage             (access_usage),
    .stage2_usage             (stage2_usage),
    .port_usage               (port_usage),
    .access_valid             (access_valid),
    .access_beat              (access_beat),
    .access_slot              (access_slot),
    .return_valid             (return_valid),
    .return_beat              (return_beat),
    .return_first             (return_first),
    .return_depart_valid      (return_depart_valid),
    .return_depart_break      (return_depart_break),
    .accumulate_valid         (accumulate_valid),
    .accumulate_first         (accumulate_first),
    .accumulate_last          (accumulate_last),
    .accumulate_low_select    (accumulate_low_select),
    .accumulate_high_select   (accumulate_high_select),
    .accumulate_depart_select (accumulate_depart_select),
    .accumulate_low_group     (accumulate_low_group),
    .accumulate_high_group    (accumulate_high_group),
    .row_report               (row_report),
    .row_rule                 (row_rule),
    .row_slot                 (row_slot)
  );

  // ------------------------------------------------------------------
  // Ring
  // ------------------------------------------------------------------

  logic [19:0]  flip_read_select;
  logic [7:0]   flip_read_address;
  logic [19:0]  flip_write_select;
  logic [7:0]   flip_write_address;
  logic [63:0]  flip_write_mask;
  logic [127:0] write_data;
  logic [63:0]  low_read  [10];
  logic [63:0]  high_read [10];

  sram_ring ring (
    .core_clk           (core_clk),
    .core_rst_n         (reset_n),
    .stage2_valid       (stage2_valid),
    .stage2_beat        (stage2_beat),
    .stage2_data        (stage2_data),
    .stage2_write_pair  (stage2_write_pair),
    .stage2_depart_pair (stage2_depart_pair),
    .stage2_low_pair    (stage2_low_pair),
    .stage2_low_word    (stage2_low_word),
    .stage2_high_pair   (stage2_high_pair),
    .stage2_high_word   (stage2_high_word),
    .flip_read_select   (flip_read_select),
    .flip_read_address  (flip_read_address),
    .flip_write_select  (flip_write_select),
    .flip_write_address (flip_write_address),
    .flip_write_mask    (flip_write_mask),
    .write_data         (write_data),
    .low_read           (low_read),
    .high_read          (high_read)
  );

  // ------------------------------------------------------------------
  // Codeword assembly and syndrome bank
  // ------------------------------------------------------------------

  logic        acc_valid;
  logic        acc_first;
  logic        acc_last;
  logic [63:0] acc_bits   [4];
  logic [29:0] acc_powers [4];
  logic        patch_valid;
  logic [5:0]  patch_group;
  logic [63:0] patch_mask;
  logic        hold_loaded;
  logic [5:0]  read_codeword;
  logic [30:0] read_syndrome;

  codeword_assembly assembly (
    .core_clk               (core_clk),
    .core_rst_n             (reset_n),
    .access_valid           (access_valid),
    .return_valid           (return_valid),
    .return_beat            (return_beat),
    .accumulate_valid       (accumulate_valid),
    .accumulate_first       (accumulate_first),
    .accumulate_last        (accumulate_last),
    .accumulate_low_select  (accumulate_low_select),
    .accumulate_high_select (accumulate_high_select),
    .accumulate_low_group   (accumulate_low_group),
    .accumulate_high_group  (accumulate_high_group),
    .write_data             (write_data),
    .low_read               (low_read),
    .high_read              (high_read),
    .acc_valid              (acc_valid),
    .acc_first              (acc_first),
    .acc_last               (acc_last),
    .acc_bits               (acc_bits),
    .acc_powers             (acc_powers)
  );

  syndrome_bank bank (
    .core_clk      (core_clk),
    .core_rst_n    (reset_n),
    .acc_valid     (acc_valid),
    .acc_first     (acc_first),
    .acc_last      (acc_last),
    .acc_bits      (acc_bits),
    .acc_powers    (acc_powers),
    .patch_valid   (patch_valid),
    .patch_group   (patch_group),
    .patch_mask    (patch_mask),
    .hold_loaded   (hold_loaded),
    .read_codeword (read_codeword),
    .read_syndrome (read_syndrome)
  );

  // ------------------------------------------------------------------
  // Decoder and write-back
  // ------------------------------------------------------------------

  logic       decode_start;
  logic       fix_valid;
  logic       fix_ready;
  logic [5:0] fix_codeword;
  logic [1:0] fix_count;
  logic [9:0] fix_degree [3];
  logic       fix_uncorrectable;
  logic       decode_done;

  codeword_decoder #(
    .ROOT_ENGINES (ROOT_ENGINES)
  ) decoder (
    .core_clk          (core_clk),
    .core_rst_n        (reset_n),
    .decode_start      (decode_start),
    .read_codeword     (read_codeword),
    .read_syndrome     (read_syndrome),
    .fix_valid         (fix_valid),
    .fix_ready         (fix_ready),
    .fix_codeword      (fix_codeword),
    .fix_count         (fix_count),
    .fix_degree        (fix_degree),
    .fix_uncorrectable (fix_uncorrectable),
    .decode_done       (decode_done)
  );

  // With two or three engines flips arrive about as fast as they can be
  // issued. The deeper queue holds those that wait for a free macro, so
  // the decoder is not stalled and the queue has more flips to choose
  // from.
  write_back #(
    .QUEUE_ENTRIES (ROOT_ENGINES == 1 ? 6 : 10)
  ) write (
    .core_clk           (core_clk),
    .core_rst_n         (reset_n),
    .hold_loaded        (hold_loaded),
    .cfg_decode_enable  (cfg_decode_enable),
    .row_rule           (row_rule),
    .row_slot           (row_slot),
    .row_report         (row_report),
    .access_usage       (access_usage),
    .stage2_usage       (stage2_usage),
    .port_usage         (port_usage),
    .access_valid       (access_valid),
    .access_beat        (access_beat),
    .access_slot        (access_slot),
    .decode_start       (decode_start),
    .fix_valid          (fix_valid),
    .fix_ready          (fix_ready),
    .fix_codeword       (fix_codeword),
    .fix_count          (fix_count),
    .fix_degree         (fix_degree),
    .fix_uncorrectable  (fix_uncorrectable),
    .decode_done        (decode_done),
    .flip_read_select   (flip_read_select),
    .flip_read_address  (flip_read_address),
    .flip_write_select  (flip_write_select),
    .flip_write_address (flip_write_address),
    .flip_write_mask    (flip_write_mask),
    .patch_valid        (patch_valid),
    .patch_group        (patch_group),
    .patch_mask         (patch_mask),
    .cnt_valid          (cnt_valid),
    .cnt_corrected      (cnt_corrected),
    .cnt_uncorrectable  (cnt_uncorrectable),
    .cnt_enabled        (cnt_enabled),
    .cnt_late           (cnt_late)
  );

  // ------------------------------------------------------------------
  // Output register
  // ------------------------------------------------------------------

  output_register departure (
    .core_clk                 (core_clk),
    .core_rst_n               (reset_n),
    .return_valid             (return_valid),
    .return_first             (return_first),
    .return_depart_valid      (return_depart_valid),
    .return_depart_break      (return_depart_break),
    .accumulate_valid         (accumulate_valid),
    .accumulate_depart_select (accumulate_depart_select),
    .low_read                 (low_read),
    .high_read                (high_read),
    .out_valid                (out_valid),
    .out_sor                  (out_sor),
    .out_row_valid            (out_row_valid),
    .out_row_break            (out_row_break),
    .out_data                 (out_data)
  );

endmodule
