// ------------------------------------------------------------------
// rx_fifo.sv  receive FIFO with two-sided reset handshake
// ------------------------------------------------------------------

module rx_fifo (
  // Receive side
  input  logic         rx_clk,
  input  logic         rx_reset_n,
  input  logic         rx_valid,
  input  logic         rx_sor,
  input  logic         rx_type,
  input  logic [127:0] rx_data,

  // Core side
  input  logic         core_clk,
  input  logic         core_reset_n,
  output logic         read_valid,
  output logic         read_sor,
  output logic         read_type,
  output logic [127:0] read_data,
  output logic         receive_restart
);

  // Bit 2 of the write state is the cleared flag, so that the flag
  // crosses straight from a flop
  typedef enum logic [2:0] {
    WRITE_HOLD     = 3'b000,
    WRITE_SETTLE_1 = 3'b001,
    WRITE_SETTLE_2 = 3'b010,
    WRITE_WAIT     = 3'b100,
    WRITE_RUN      = 3'b101
  } write_state_t;

  // Bit 0 is the first acknowledge (stopped, cleared flag seen low) and
  // bit 1 the second (read pointer cleared, reading)
  typedef enum logic [1:0] {
    READ_IDLE    = 2'b00,
    READ_BLOCKED = 2'b01,
    READ_RUN     = 2'b11
  } read_state_t;

  // Write side
  write_state_t write_state;
  logic         write_cleared;
  logic         block_ack_sync;
  logic         clear_ack_sync;
  logic         clear_write_pointer;
  logic         write_enable;
  logic         input_valid;
  logic         input_sor;
  logic         input_type;
  logic [127:0] input_data;
  logic [7:0]   write_binary;
  logic [7:0]   write_binary_next;
  logic [7:0]   write_gray;
  logic [1:0]   flag_store [128];

  // Read side
  read_state_t  read_state;
  logic         block_ack;
  logic         clear_ack;
  logic         write_cleared_sync;
  logic [7:0]   write_gray_sync;
  logic         read_enable;
  logic [7:0]   read_binary;
  logic [7:0]   read_binary_next;
  logic [7:0]   read_gray;

  // ================================================================
  // Write side (rx_clk)
  // ================================================================

  // West-edge input registers
  always_ff @(posedge rx_clk) begin
    if (!rx_reset_n)
      input_valid <= 1'b0;
    else
      input_valid <= rx_valid;
  end

  always_ff @(posedge rx_clk) begin
    input_sor  <= rx_sor;
    input_type <= rx_type;
    input_data <= rx_data;
  end

  // Acknowledges from the read side
  bit_sync #(
    .WIDTH (2)
  ) u_ack_sync (
    .clock    (rx_clk),
    .data_in  ({clear_ack, block_ack}),
    .data_out ({clear_ack_sync, block_ack_sync})
  );

  // Handshake, write half. The pointer is cleared only while the read
  // side is stopped and has seen the cleared flag low.
  assign write_cleared       = write_state[2];
  assign clear_write_pointer = rx_reset_n && (write_state == WRITE_HOLD) && block_ack_sync && !clear_ack_sync;
  assign write_enable        = (write_state == WRITE_RUN) && input_valid;

  // The cleared flag rises two cycles after the clear, so that the
  // cleared pointer has passed its synchronizers before the flag is seen
  always_ff @(posedge rx_clk) begin
    if (!rx_reset_n) begin
      write_state <= WRITE_HOLD;
    end else begin
      case (write_state)
        WRITE_HOLD:
          if (clear_write_pointer)
            write_state <= WRITE_SETTLE_1;
        WRITE_SETTLE_1:
          write_state <= WRITE_SETTLE_2;
        WRITE_SETTLE_2:
          write_state <= WRITE_WAIT;
        WRITE_WAIT:
          if (!block_ack_sync)
            write_state <= WRITE_HOLD;
          else if (clear_ack_sync)
            write_state <= WRITE_RUN;
        WRITE_RUN:
          if (!block_ack_sync)
            write_state <= WRITE_HOLD;
        default:
          write_state <= WRITE_HOLD;
      endcase
    end
  end

  // The write pointer has no reset. A receive reset must leave it alone
  // until the read side has stopped, or the reader would take entries
  // of an earlier lap.
  assign write_binary_next = write_binary + 8'd1;

  always_ff @(posedge rx_clk) begin
    if (clear_write_pointer) begin
      write_binary <= 8'd0;
      write_gray   <= 8'd0;
    end else if (write_enable) begin
      write_binary <= write_binary_next;
      write_gray   <= write_binary_next ^ (write_binary_next >> 1);
    end
  end

  // Storage
  always_ff @(posedge rx_clk) begin
    if (write_enable)
      flag_store[write_binary[6:0]] <= {input_sor, input_type};
  end

  regfile_128x64 u_regfile_low (
    .write_clock   (rx_clk),
    .write_enable  (write_enable),
    .write_address (write_binary[6:0]),
    .write_data    (input_data[63:0]),
    .read_clock    (core_clk),
    .read_enable   (read_enable),
    .read_address  (read_binary[6:0]),
    .read_data     (read_data[63:0])
  );

  regfile_128x64 u_regfile_high (
    .write_clock   (rx_clk),
    .write_enable  (write_enable),
    .write_address (write_binary[6:0]),
    .write_data    (input_data[127:64]),
    .read_clock    (core_clk),
    .read_enable   (read_enable),
    .read_address  (read_binary[6:0]),
    .read_data     (read_data[127:64])
  );

  // ================================================================
  // Read side (core_clk)
  // ================================================================

  // Cleared flag and write pointer from the write side
  bit_sync #(
    .WIDTH (9)
  ) u_write_sync (
    .clock    (core_clk),
    .data_in  ({write_cleared, write_gray}),
    .data_out ({write_cleared_sync, write_gray_sync})
  );

  // Handshake, read half
  assign block_ack = read_state[0];
  assign clear_ack = read_state[1];

  always_ff @(posedge core_clk) begin
    if (!core_reset_n) begin
      read_state <= READ_IDLE;
    end else begin
      case (read_state)
        READ_IDLE:
          if (!write_cleared_sync)
            read_state <= READ_BLOCKED;
        READ_BLOCKED:
          if (write_cleared_sync)
            read_state <= READ_RUN;
        READ_RUN:
          if (!write_cleared_sync)
            read_state <= READ_BLOCKED;
        default:
          read_state <= READ_IDLE;
      endcase
    end
  end

  // Only a receive reset takes the cleared flag down while reading
  always_ff @(posedge core_clk) begin
    if (!core_reset_n)
      receive_restart <= 1'b0;
    else
      receive_restart <= (read_state == READ_RUN) && !write_cleared_sync;
  end

  // Reads stop in the cycle that sees the flag low, so the restart
  // pulse comes after the last beat and in a cycle of its own
  assign read_enable      = (read_state == READ_RUN) && write_cleared_sync && (read_gray != write_gray_sync);
  assign read_binary_next = read_binary + 8'd1;

  always_ff @(posedge core_clk) begin
    if (read_state == READ_BLOCKED) begin
      read_binary <= 8'd0;
      read_gray   <= 8'd0;
    end else if (read_enable) begin
      read_binary <= read_binary_next;
      read_gray   <= read_binary_next ^ (read_binary_next >> 1);
    end
  end

  // Beat flags, aligned with the macro read data. The flag store is
  // read across the clock boundary. An entry is stable from before its
  // pointer value has passed the synchronizers.
  always_ff @(posedge core_clk) begin
    if (!core_reset_n) begin
      read_valid <= 1'b0;
      read_sor   <= 1'b0;
      read_type  <= 1'b0;
    end else begin
      read_valid <= read_enable;
      read_sor   <= read_enable && flag_store[read_binary[6:0]][1];
      read_type  <= read_enable && flag_store[read_binary[6:0]][0];
    end
  end

  // The reader never falls more than 128 entries behind
  function automatic logic [7:0] gray_to_binary(input logic [7:0] gray);
    logic [7:0] binary;
    binary[7] = gray[7];
    for (int position = 6; position >= 0; position--)
      binary[position] = binary[position + 1] ^ gray[position];
    return binary;
  endfunction

  // Checked from two cycles after reset, for a random register start
  assert property (@(posedge core_clk) disable iff (!core_reset_n) !($past(core_reset_n, 2) && read_state == READ_RUN && write_cleared_sync) || (gray_to_binary(write_gray_sync) - read_binary) <= 8'd128);

endmodule
