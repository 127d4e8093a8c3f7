// ------------------------------------------------------------------
// output_stage.sv  parity strip, read responses and alarm
// ------------------------------------------------------------------

module output_stage (
  input  logic         core_clk,
  input  logic         core_reset_n,

  // Last partition
  input  logic         stream_valid,
  input  logic         stream_sor,
  input  logic         stream_row_valid,
  input  logic [127:0] stream_data,
  input  logic         report_valid,
  input  logic [6:0]   report_uncorrectable,
  input  logic         report_enabled,

  // Read responses
  input  logic         response_valid,
  input  logic [7:0]   response_address,
  input  logic         response_unmapped,
  input  logic [15:0]  response_tag,
  input  logic [31:0]  response_value,
  input  logic         response_dropped_reads,
  input  logic         clear_dropped_reads,

  // East-edge ports
  output logic         out_valid,
  output logic         out_sor,
  output logic         out_type,
  output logic [127:0] out_data,
  output logic         alarm_uncorrectable
);

  localparam logic [7:0] DATA_BEATS = 8'(fec_pkg::DATA_BEATS);
  localparam int         QUEUE_SIZE = 16;
  localparam int         ENTRY_BITS = 57;

  // Rows n to n + 8, newest at bit 0 and row n at bit 8
  localparam int WINDOW = fec_pkg::REACH_ROWS + 1;

  logic                  beat_valid;
  logic                  beat_sor;
  logic                  beat_row_valid;
  logic [127:0]          beat_data;
  logic [7:0]            beat_count;
  logic                  data_beat;
  logic                  row_beat;

  logic                  held_report;
  logic                  held_failed;
  logic                  held_enabled;
  logic [WINDOW-1:0]     failed_window;
  logic [WINDOW-1:0]     disabled_window;
  logic                  window_alarm;
  logic                  row_alarm;
  logic                  beat_alarm;

  logic [ENTRY_BITS-1:0] queue [QUEUE_SIZE];
  logic [3:0]            queue_head;
  logic [3:0]            queue_tail;
  logic [4:0]            queue_count;
  logic                  queue_full;
  logic                  push;
  logic                  pop;
  logic [ENTRY_BITS-1:0] head_entry;
  logic [63:0]           response_word;
  logic                  dropped;
  logic [31:0]           dropped_reads;
  logic [31:0]           entry_value;

  // ================================================================
  // Input registers
  // ================================================================

  always_ff @(posedge core_clk) begin
    if (!core_reset_n) begin
      beat_valid     <= 1'b0;
      beat_sor       <= 1'b0;
      beat_row_valid <= 1'b0;
      held_report    <= 1'b0;
      held_failed    <= 1'b0;
      held_enabled   <= 1'b0;
    end else begin
      beat_valid     <= stream_valid;
      beat_sor       <= stream_sor;
      beat_row_valid <= stream_row_valid;
      held_report    <= report_valid;
      held_failed    <= (report_uncorrectable != 7'd0);
      held_enabled   <= report_enabled;
    end
  end

  always_ff @(posedge core_clk) begin
    beat_data <= stream_data;
  end

  // ================================================================
  // Row beats
  // ================================================================

  always_ff @(posedge core_clk) begin
    if (!core_reset_n)
      beat_count <= 8'd0;
    else if (beat_valid && beat_sor)
      beat_count <= 8'd1;
    else if (beat_valid)
      beat_count <= beat_count + 8'd1;
  end

  // Parity beats and rows that are not valid are dropped
  assign data_beat = beat_sor || (beat_count < DATA_BEATS);
  assign row_beat  = beat_valid && beat_row_valid && data_beat;

  // ================================================================
  // Alarm
  // ================================================================

  // The report of row n + 8 arrives before row n starts to leave, and
  // that of row n + 9 only after, so the window holds rows n to n + 8
  // when beat 0 of row n is here.
  always_ff @(posedge core_clk) begin
    if (!core_reset_n) begin
      failed_window   <= '0;
      disabled_window <= '0;
    end else if (held_report) begin
      failed_window   <= {failed_window[WINDOW-2:0], held_failed};
      disabled_window <= {disabled_window[WINDOW-2:0], !held_enabled};
    end
  end

  assign window_alarm = (|failed_window) || (disabled_window[WINDOW-1] && (|disabled_window[WINDOW-2:0]));

  always_ff @(posedge core_clk) begin
    if (!core_reset_n)
      row_alarm <= 1'b0;
    else if (beat_valid && beat_sor)
      row_alarm <= window_alarm;
  end

  assign beat_alarm = beat_sor ? window_alarm : row_alarm;

  // ================================================================
  // Response queue
  // ================================================================

  assign queue_full = (queue_count == 5'(QUEUE_SIZE));
  assign push       = response_valid && !queue_full;
  assign pop        = (queue_count != 5'd0) && !row_beat;
  assign dropped    = response_valid && queue_full;

  always_ff @(posedge core_clk) begin
    if (!core_reset_n) begin
      queue_head  <= 4'd0;
      queue_tail  <= 4'd0;
      queue_count <= 5'd0;
    end else begin
      if (push)
        queue_tail <= queue_tail + 4'd1;
      if (pop)
        queue_head <= queue_head + 4'd1;
      if (push && !pop)
        queue_count <= queue_count + 5'd1;
      else if (pop && !push)
        queue_count <= queue_count - 5'd1;
    end
  end

  // DROPPED_READS
  saturating_counter #(
    .STEP_BITS (1)
  ) u_dropped_reads (
    .clock   (core_clk),
    .reset_n (core_reset_n),
    .clear   (clear_dropped_reads),
    .add     (dropped),
    .step    (1'b1),
    .count   (dropped_reads)
  );

  assign entry_value = response_dropped_reads ? dropped_reads : response_value;

  always_ff @(posedge core_clk) begin
    if (push)
      queue[queue_tail] <= {entry_value, response_tag, response_unmapped, response_address};
  end

  assign head_entry    = queue[queue_head];
  assign response_word = {head_entry[56:25], head_entry[24:9], 6'd0, head_entry[8], 1'b0, head_entry[7:0]};

  // ================================================================
  // East-edge output registers
  // ================================================================

  always_ff @(posedge core_clk) begin
    if (!core_reset_n) begin
      out_valid           <= 1'b0;
      out_sor             <= 1'b0;
      out_type            <= 1'b0;
      out_data            <= 128'd0;
      alarm_uncorrectable <= 1'b0;
    end else begin
      out_valid           <= row_beat || pop;
      out_sor             <= row_beat && beat_sor;
      out_type            <= pop;
      alarm_uncorrectable <= row_beat && beat_alarm;
      if (row_beat)
        out_data <= beat_data;
      else if (pop)
        out_data <= {64'd0, response_word};
      else
        out_data <= 128'd0;
    end
  end

endmodule
