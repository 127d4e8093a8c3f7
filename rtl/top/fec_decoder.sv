// ------------------------------------------------------------------
// fec_decoder.sv  CI-BCH receive decoder top level
// ------------------------------------------------------------------

module fec_decoder (
  input  logic         core_clk,
  input  logic         rx_clk,
  input  logic         core_rst_n,
  input  logic         rx_rst_n,

  // Input stream (west)
  input  logic         rx_valid,
  input  logic         rx_sor,
  input  logic         rx_type,
  input  logic [127:0] rx_data,

  // Output stream and alarm (east)
  output logic         out_valid,
  output logic         out_sor,
  output logic         out_type,
  output logic [127:0] out_data,
  output logic         alarm_uncorrectable,

  // Test (south)
  input  logic         scan_en,
  input  logic         scan_mode,
  input  logic [5:0]   scan_in,
  output logic [5:0]   scan_out
);

  // Resets and receive FIFO
  logic              core_reset_n;
  logic              rx_reset_n;
  logic              reset_south_n;
  logic              reset_east_n;
  logic              reset_output_n;
  logic              output_stage_reset_n;
  logic [3:0]        reset_iteration_n;
  logic              fifo_valid;
  logic              fifo_sor;
  logic              fifo_type;
  logic [127:0]      fifo_data;
  logic              receive_restart;

  // Row stream into each partition and out of each partition
  logic [3:0]        in_valid;
  logic [3:0]        in_sor;
  logic [3:0]        in_row_valid;
  logic [3:0]        in_row_break;
  logic [3:0][127:0] in_data;
  logic [3:0]        part_valid;
  logic [3:0]        part_sor;
  logic [3:0]        part_row_valid;
  logic [3:0]        part_row_break;
  logic [3:0][127:0] part_data;

  // Row reports
  logic [3:0]        cnt_valid;
  logic [3:0][7:0]   cnt_corrected;
  logic [3:0][6:0]   cnt_uncorrectable;
  logic [3:0]        cnt_enabled;
  logic [3:0]        cnt_late;

  // Scan chains 0 to 3 through the partitions
  logic [4:0][3:0]   chain;

  // Configuration
  logic              request_valid;
  logic [7:0]        request_address;
  logic              request_write;
  logic [15:0]       request_tag;
  logic [3:0]        request_value;
  logic              framing_error;
  logic [3:0]        decode_enable;
  logic [3:0]        clear_corrected;
  logic [3:0]        clear_uncorrectable;
  logic [3:0]        clear_misses;
  logic [3:0][31:0]  corrected_bits;
  logic [3:0][31:0]  uncorrectable;
  logic [3:0][31:0]  deadline_misses;
  logic              response_valid;
  logic [7:0]        response_address;
  logic              response_unmapped;
  logic [15:0]       response_tag;
  logic [31:0]       response_value;
  logic              response_dropped_reads;
  logic              clear_dropped_reads;
  logic              staged_valid;
  logic [7:0]        staged_address;
  logic              staged_unmapped;
  logic [15:0]       staged_tag;
  logic [31:0]       staged_value;
  logic              staged_dropped_reads;
  logic              staged_clear_dropped;

  // ================================================================
  // Resets
  // ================================================================

  reset_sync u_core_reset (
    .clock       (core_clk),
    .reset_in_n  (core_rst_n),
    .scan_mode   (scan_mode),
    .reset_out_n (core_reset_n)
  );

  reset_sync u_rx_reset (
    .clock       (rx_clk),
    .reset_in_n  (rx_rst_n),
    .scan_mode   (scan_mode),
    .reset_out_n (rx_reset_n)
  );

  // The output stage has a synchronizer of its own at the east end, so
  // that every output is still cleared at the first core edge of a reset
  reset_sync u_core_reset_east (
    .clock       (core_clk),
    .reset_in_n  (core_rst_n),
    .scan_mode   (scan_mode),
    .reset_out_n (reset_east_n)
  );

  // Core reset distribution
  // The counters, the configuration handler, the partitions and the
  // spine take the west synchronizer's reset through one register stage,
  // so that no reset path crosses the die in one cycle. The copies are
  // kept apart, because synthesis merges registers with one input.
  (* keep *)
  always_ff @(posedge core_clk) begin
    reset_south_n <= core_reset_n;
  end

  (* keep *)
  always_ff @(posedge core_clk) begin
    reset_iteration_n[0] <= core_reset_n;
  end

  (* keep *)
  always_ff @(posedge core_clk) begin
    reset_iteration_n[1] <= core_reset_n;
  end

  (* keep *)
  always_ff @(posedge core_clk) begin
    reset_iteration_n[2] <= core_reset_n;
  end

  (* keep *)
  always_ff @(posedge core_clk) begin
    reset_iteration_n[3] <= core_reset_n;
  end

  (* keep *)
  always_ff @(posedge core_clk) begin
    reset_output_n <= core_reset_n;
  end

  // The last partition clears its outputs two cycles after the west
  // synchronizer asserts, so the output stage also waits for the
  // registered copy. Otherwise a reset pulse shorter than a cycle lets a
  // stray row beat reach out_data.
  assign output_stage_reset_n = reset_east_n && reset_output_n;

  // ================================================================
  // Receive FIFO and ingress
  // ================================================================

  rx_fifo u_rx_fifo (
    .rx_clk          (rx_clk),
    .rx_reset_n      (rx_reset_n),
    .rx_valid        (rx_valid),
    .rx_sor          (rx_sor),
    .rx_type         (rx_type),
    .rx_data         (rx_data),
    .core_clk        (core_clk),
    .core_reset_n    (core_reset_n),
    .read_valid      (fifo_valid),
    .read_sor        (fifo_sor),
    .read_type       (fifo_type),
    .read_data       (fifo_data),
    .receive_restart (receive_restart)
  );

  row_ingress u_ingress (
    .core_clk         (core_clk),
    .core_reset_n     (core_reset_n),
    .beat_valid       (fifo_valid),
    .beat_sor         (fifo_sor),
    .beat_type        (fifo_type),
    .beat_data        (fifo_data),
    .receive_restart  (receive_restart),
    .stream_valid     (in_valid[0]),
    .stream_sor       (in_sor[0]),
    .stream_row_valid (in_row_valid[0]),
    .stream_row_break (in_row_break[0]),
    .stream_data      (in_data[0]),
    .request_valid    (request_valid),
    .request_address  (request_address),
    .request_write    (request_write),
    .request_tag      (request_tag),
    .request_value    (request_value),
    .framing_error    (framing_error)
  );

  // ================================================================
  // Partitions and spine
  // ================================================================

  assign chain[0] = scan_in[3:0];

  fec_iteration u_iteration0 (
    .core_clk          (core_clk),
    .core_rst_n        (reset_iteration_n[0]),
    .in_valid          (in_valid[0]),
    .in_sor            (in_sor[0]),
    .in_row_valid      (in_row_valid[0]),
    .in_row_break      (in_row_break[0]),
    .in_data           (in_data[0]),
    .out_valid         (part_valid[0]),
    .out_sor           (part_sor[0]),
    .out_row_valid     (part_row_valid[0]),
    .out_row_break     (part_row_break[0]),
    .out_data          (part_data[0]),
    .cfg_decode_enable (decode_enable[0]),
    .cnt_valid         (cnt_valid[0]),
    .cnt_corrected     (cnt_corrected[0]),
    .cnt_uncorrectable (cnt_uncorrectable[0]),
    .cnt_enabled       (cnt_enabled[0]),
    .cnt_late          (cnt_late[0]),
    .scan_en           (scan_en),
    .scan_mode         (scan_mode),
    .scan_in           (chain[0]),
    .scan_out          (chain[1])
  );

  spine_stage u_spine0 (
    .core_clk      (core_clk),
    .core_reset_n  (reset_iteration_n[1]),
    .in_valid      (part_valid[0]),
    .in_sor        (part_sor[0]),
    .in_row_valid  (part_row_valid[0]),
    .in_row_break  (part_row_break[0]),
    .in_data       (part_data[0]),
    .out_valid     (in_valid[1]),
    .out_sor       (in_sor[1]),
    .out_row_valid (in_row_valid[1]),
    .out_row_break (in_row_break[1]),
    .out_data      (in_data[1])
  );

  fec_iteration u_iteration1 (
    .core_clk          (core_clk),
    .core_rst_n        (reset_iteration_n[1]),
    .in_valid          (in_valid[1]),
    .in_sor            (in_sor[1]),
    .in_row_valid      (in_row_valid[1]),
    .in_row_break      (in_row_break[1]),
    .in_data           (in_data[1]),
    .out_valid         (part_valid[1]),
    .out_sor           (part_sor[1]),
    .out_row_valid     (part_row_valid[1]),
    .out_row_break     (part_row_break[1]),
    .out_data          (part_data[1]),
    .cfg_decode_enable (decode_enable[1]),
    .cnt_valid         (cnt_valid[1]),
    .cnt_corrected     (cnt_corrected[1]),
    .cnt_uncorrectable (cnt_uncorrectable[1]),
    .cnt_enabled       (cnt_enabled[1]),
    .cnt_late          (cnt_late[1]),
    .scan_en           (scan_en),
    .scan_mode         (scan_mode),
    .scan_in           (chain[1]),
    .scan_out          (chain[2])
  );

  spine_stage u_spine1 (
    .core_clk      (core_clk),
    .core_reset_n  (reset_iteration_n[2]),
    .in_valid      (part_valid[1]),
    .in_sor        (part_sor[1]),
    .in_row_valid  (part_row_valid[1]),
    .in_row_break  (part_row_break[1]),
    .in_data       (part_data[1]),
    .out_valid     (in_valid[2]),
    .out_sor       (in_sor[2]),
    .out_row_valid (in_row_valid[2]),
    .out_row_break (in_row_break[2]),
    .out_data      (in_data[2])
  );

  fec_iteration u_iteration2 (
    .core_clk          (core_clk),
    .core_rst_n        (reset_iteration_n[2]),
    .in_valid          (in_valid[2]),
    .in_sor            (in_sor[2]),
    .in_row_valid      (in_row_valid[2]),
    .in_row_break      (in_row_break[2]),
    .in_data           (in_data[2]),
    .out_valid         (part_valid[2]),
    .out_sor           (part_sor[2]),
    .out_row_valid     (part_row_valid[2]),
    .out_row_break     (part_row_break[2]),
    .out_data          (part_data[2]),
    .cfg_decode_enable (decode_enable[2]),
    .cnt_valid         (cnt_valid[2]),
    .cnt_corrected     (cnt_corrected[2]),
    .cnt_uncorrectable (cnt_uncorrectable[2]),
    .cnt_enabled       (cnt_enabled[2]),
    .cnt_late          (cnt_late[2]),
    .scan_en           (scan_en),
    .scan_mode         (scan_mode),
    .scan_in           (chain[2]),
    .scan_out          (chain[3])
  );

  spine_stage u_spine2 (
    .core_clk      (core_clk),
    .core_reset_n  (reset_iteration_n[3]),
    .in_valid      (part_valid[2]),
    .in_sor        (part_sor[2]),
    .in_row_valid  (part_row_valid[2]),
    .in_row_break  (part_row_break[2]),
    .in_data       (part_data[2]),
    .out_valid     (in_valid[3]),
    .out_sor       (in_sor[3]),
    .out_row_valid (in_row_valid[3]),
    .out_row_break (in_row_break[3]),
    .out_data      (in_data[3])
  );

  fec_iteration u_iteration3 (
    .core_clk          (core_clk),
    .core_rst_n        (reset_iteration_n[3]),
    .in_valid          (in_valid[3]),
    .in_sor            (in_sor[3]),
    .in_row_valid      (in_row_valid[3]),
    .in_row_break      (in_row_break[3]),
    .in_data           (in_data[3]),
    .out_valid         (part_valid[3]),
    .out_sor           (part_sor[3]),
    .out_row_valid     (part_row_valid[3]),
    .out_row_break     (part_row_break[3]),
    .out_data          (part_data[3]),
    .cfg_decode_enable (decode_enable[3]),
    .cnt_valid         (cnt_valid[3]),
    .cnt_corrected     (cnt_corrected[3]),
    .cnt_uncorrectable (cnt_uncorrectable[3]),
    .cnt_enabled       (cnt_enabled[3]),
    .cnt_late          (cnt_late[3]),
    .scan_en           (scan_en),
    .scan_mode         (scan_mode),
    .scan_in           (chain[3]),
    .scan_out          (chain[4])
  );

  // The flow stitches chains 4 (core_clk) and 5 (rx_clk) of the top
  assign scan_out = {2'b00, chain[4]};

  // ================================================================
  // Configuration and counters
  // ================================================================

  config_handler u_config (
    .core_clk               (core_clk),
    .core_reset_n           (reset_south_n),
    .request_valid          (request_valid),
    .request_address        (request_address),
    .request_write          (request_write),
    .request_tag            (request_tag),
    .request_value          (request_value),
    .framing_error          (framing_error),
    .corrected_bits         (corrected_bits),
    .uncorrectable          (uncorrectable),
    .deadline_misses        (deadline_misses),
    .clear_corrected        (clear_corrected),
    .clear_uncorrectable    (clear_uncorrectable),
    .clear_misses           (clear_misses),
    .decode_enable          (decode_enable),
    .response_valid         (response_valid),
    .response_address       (response_address),
    .response_unmapped      (response_unmapped),
    .response_tag           (response_tag),
    .response_value         (response_value),
    .response_dropped_reads (response_dropped_reads),
    .clear_dropped_reads    (clear_dropped_reads)
  );

  iteration_counters u_counters (
    .core_clk             (core_clk),
    .core_reset_n         (reset_south_n),
    .report_valid         (cnt_valid),
    .report_corrected     (cnt_corrected),
    .report_uncorrectable (cnt_uncorrectable),
    .report_late          (cnt_late),
    .clear_corrected      (clear_corrected),
    .clear_uncorrectable  (clear_uncorrectable),
    .clear_misses         (clear_misses),
    .corrected_bits       (corrected_bits),
    .uncorrectable        (uncorrectable),
    .deadline_misses      (deadline_misses)
  );

  // ================================================================
  // Response stage
  // ================================================================

  // Read responses cross the die from the configuration handler to the
  // output stage, about 660 um, so they take one register stage on the
  // way. Responses have no fixed latency.
  always_ff @(posedge core_clk) begin
    if (!reset_south_n) begin
      staged_valid         <= 1'b0;
      staged_clear_dropped <= 1'b0;
    end else begin
      staged_valid         <= response_valid;
      staged_clear_dropped <= clear_dropped_reads;
    end
  end

  always_ff @(posedge core_clk) begin
    staged_address       <= response_address;
    staged_unmapped      <= response_unmapped;
    staged_tag           <= response_tag;
    staged_value         <= response_value;
    staged_dropped_reads <= response_dropped_reads;
  end

  // ================================================================
  // Output stage
  // ================================================================

  output_stage u_output (
    .core_clk               (core_clk),
    .core_reset_n           (output_stage_reset_n),
    .stream_valid           (part_valid[3]),
    .stream_sor             (part_sor[3]),
    .stream_row_valid       (part_row_valid[3]),
    .stream_data            (part_data[3]),
    .report_valid           (cnt_valid[3]),
    .report_uncorrectable   (cnt_uncorrectable[3]),
    .report_enabled         (cnt_enabled[3]),
    .response_valid         (staged_valid),
    .response_address       (staged_address),
    .response_unmapped      (staged_unmapped),
    .response_tag           (staged_tag),
    .response_value         (staged_value),
    .response_dropped_reads (staged_dropped_reads),
    .clear_dropped_reads    (staged_clear_dropped),
    .out_valid              (out_valid),
    .out_sor                (out_sor),
    .out_type               (out_type),
    .out_data               (out_data),
    .alarm_uncorrectable    (alarm_uncorrectable)
  );

endmodule
