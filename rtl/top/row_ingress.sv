// ------------------------------------------------------------------
// row_ingress.sv  row framing and configuration split
// ------------------------------------------------------------------

module row_ingress #(
  parameter int ROOT_ENGINES = fec_pkg::ROOT_ENGINES
) (
  input  logic         core_clk,
  input  logic         core_reset_n,

  // Receive FIFO
  input  logic         beat_valid,
  input  logic         beat_sor,
  input  logic         beat_type,
  input  logic [127:0] beat_data,
  input  logic         receive_restart,

  // First partition
  output logic         stream_valid,
  output logic         stream_sor,
  output logic         stream_row_valid,
  output logic         stream_row_break,
  output logic [127:0] stream_data,

  // Configuration handler
  output logic         request_valid,
  output logic [7:0]   request_address,
  output logic         request_write,
  output logic [15:0]  request_tag,
  output logic [3:0]   request_value,
  output logic         framing_error
);

  localparam logic [7:0] LAST_BEAT = 8'(fec_pkg::ROW_BEATS - 1);

  // WAIT drops row data silently up to a start of row. COMPLETE follows
  // a whole row and counts a stray beat once.
  typedef enum logic [1:0] {
    FRAME_WAIT     = 2'd0,
    FRAME_ROW      = 2'd1,
    FRAME_COMPLETE = 2'd2,
    FRAME_FILL     = 2'd3
  } frame_state_t;

  logic         held_valid;
  logic         held_sor;
  logic         held_type;
  logic         held_restart;
  logic [127:0] held_data;

  frame_state_t frame_state;
  frame_state_t frame_state_next;
  logic [7:0]   beat_count;
  logic         break_pending;
  logic         row_break;
  logic         filler_slot;

  logic         row_beat;
  logic         row_start;
  logic         row_middle;
  logic         last_beat;
  logic         deliver_data;
  logic         deliver_filler;
  logic         start;
  logic         cut;
  logic         stray;
  logic         set_break;

  // ================================================================
  // Input stage
  // ================================================================

  always_ff @(posedge core_clk) begin
    if (!core_reset_n) begin
      held_valid   <= 1'b0;
      held_sor     <= 1'b0;
      held_type    <= 1'b0;
      held_restart <= 1'b0;
    end else begin
      held_valid   <= beat_valid;
      held_sor     <= beat_sor;
      held_type    <= beat_type;
      held_restart <= receive_restart;
    end
  end

  always_ff @(posedge core_clk) begin
    held_data <= beat_data;
  end

  // ================================================================
  // Framing
  // ================================================================

  assign row_beat   = held_valid && !held_type;
  assign row_start  = row_beat && held_sor;
  assign row_middle = row_beat && !held_sor;
  assign last_beat  = (beat_count == LAST_BEAT);

  // Filler rate
  if (ROOT_ENGINES >= 2) begin : g_full_rate
    assign filler_slot = 1'b1;
  end else begin : g_engine_rate
    // One engine is rated for 9 beats in every 11 cycles
    logic [3:0] phase;

    always_ff @(posedge core_clk) begin
      if (!core_reset_n)
        phase <= 4'd0;
      else if (phase == 4'd10)
        phase <= 4'd0;
      else
        phase <= phase + 4'd1;
    end

    assign filler_slot = (phase < 4'd9);
  end

  // A restart never shares a cycle with a beat
  always_comb begin
    frame_state_next = frame_state;
    deliver_data     = 1'b0;
    deliver_filler   = 1'b0;
    start            = 1'b0;
    cut              = 1'b0;
    stray            = 1'b0;
    case (frame_state)
      FRAME_WAIT: begin
        if (row_start) begin
          start            = 1'b1;
          deliver_data     = 1'b1;
          frame_state_next = FRAME_ROW;
        end
      end
      FRAME_ROW: begin
        if (row_start || held_restart) begin
          cut              = 1'b1;
          frame_state_next = FRAME_FILL;
        end else if (row_middle) begin
          deliver_data = 1'b1;
          if (last_beat)
            frame_state_next = FRAME_COMPLETE;
        end
      end
      FRAME_COMPLETE: begin
        if (row_start) begin
          start            = 1'b1;
          deliver_data     = 1'b1;
          frame_state_next = FRAME_ROW;
        end else if (row_middle) begin
          stray            = 1'b1;
          frame_state_next = FRAME_WAIT;
        end else if (held_restart) begin
          frame_state_next = FRAME_WAIT;
        end
      end
      FRAME_FILL: begin
        if (filler_slot) begin
          deliver_filler = 1'b1;
          if (last_beat)
            frame_state_next = FRAME_WAIT;
        end
      end
      default: begin
        frame_state_next = FRAME_WAIT;
      end
    endcase
  end

  assign set_break = cut || stray || held_restart;

  always_ff @(posedge core_clk) begin
    if (!core_reset_n) begin
      frame_state   <= FRAME_WAIT;
      break_pending <= 1'b0;
      row_break     <= 1'b0;
      beat_count    <= 8'd0;
    end else begin
      frame_state <= frame_state_next;
      if (set_break)
        break_pending <= 1'b1;
      else if (start)
        break_pending <= 1'b0;
      if (start)
        row_break <= break_pending;
      if (start)
        beat_count <= 8'd1;
      else if (deliver_data || deliver_filler)
        beat_count <= beat_count + 8'd1;
    end
  end

  // ================================================================
  // Partition and request registers
  // ================================================================

  always_ff @(posedge core_clk) begin
    if (!core_reset_n) begin
      stream_valid     <= 1'b0;
      stream_sor       <= 1'b0;
      stream_row_valid <= 1'b0;
      stream_row_break <= 1'b0;
      request_valid    <= 1'b0;
      framing_error    <= 1'b0;
    end else begin
      stream_valid     <= deliver_data || deliver_filler;
      stream_sor       <= start;
      stream_row_valid <= deliver_data;
      stream_row_break <= start ? break_pending : (row_break && (deliver_data || deliver_filler));
      request_valid    <= held_valid && held_type;
      framing_error    <= cut || stray;
    end
  end

  // Filler beats and empty cycles carry zero data
  always_ff @(posedge core_clk) begin
    stream_data <= deliver_data ? held_data : 128'd0;
  end

  // Only CONTROL[3:0] takes written data
  always_ff @(posedge core_clk) begin
    if (held_valid && held_type) begin
      request_address <= held_data[7:0];
      request_write   <= held_data[8];
      request_tag     <= held_data[31:16];
      request_value   <= held_data[35:32];
    end
  end

  // The FIFO sends a restart in a cycle without a beat
  // Checked from two cycles after reset, for a random register start
  assert property (@(posedge core_clk) disable iff (!core_reset_n) !$past(core_reset_n, 2) || !(held_restart && held_valid));

endmodule
