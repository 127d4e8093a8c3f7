// ------------------------------------------------------------------
// config_handler.sv  register writes and read responses
// ------------------------------------------------------------------

module config_handler (
  input  logic             core_clk,
  input  logic             core_reset_n,

  // Requests from the ingress
  input  logic             request_valid,
  input  logic [7:0]       request_address,
  input  logic             request_write,
  input  logic [15:0]      request_tag,
  input  logic [3:0]       request_value,

  // Events
  input  logic             framing_error,

  // Iteration counters
  input  logic [3:0][31:0] corrected_bits,
  input  logic [3:0][31:0] uncorrectable,
  input  logic [3:0][31:0] deadline_misses,
  output logic [3:0]       clear_corrected,
  output logic [3:0]       clear_uncorrectable,
  output logic [3:0]       clear_misses,

  // Partitions
  output logic [3:0]       decode_enable,

  // Read responses
  output logic             response_valid,
  output logic [7:0]       response_address,
  output logic             response_unmapped,
  output logic [15:0]      response_tag,
  output logic [31:0]      response_value,

  // DROPPED_READS, kept at the response queue
  output logic             response_dropped_reads,
  output logic             clear_dropped_reads
);

  // ================================================================
  // Register map
  // ================================================================

  localparam logic [31:0] IDENTITY_VALUE = 32'h4645_4331;
  localparam logic [31:0] PARAMETERS     = 32'(fec_pkg::ROOT_ENGINES);

  localparam logic [7:0] ADDRESS_IDENTITY    = 8'h00;
  localparam logic [7:0] ADDRESS_CONTROL     = 8'h01;
  localparam logic [7:0] ADDRESS_FRAMING     = 8'h02;
  localparam logic [7:0] ADDRESS_DROPPED     = 8'h03;
  localparam logic [7:0] ADDRESS_PARAMETERS  = 8'h04;
  localparam logic [5:0] GROUP_CORRECTED     = 6'b0001_00;
  localparam logic [5:0] GROUP_UNCORRECTABLE = 6'b0001_01;
  localparam logic [5:0] GROUP_MISSES        = 6'b0001_10;

  logic [7:0]  address;
  logic [5:0]  group;
  logic [1:0]  index;
  logic        write_strobe;
  logic        read_strobe;

  logic [3:0]  control;
  logic [31:0] framing_errors;
  logic [3:0]  counter_select;

  logic [31:0] corrected_value;
  logic [31:0] uncorrectable_value;
  logic [31:0] misses_value;
  logic [31:0] read_value;
  logic        mapped;

  assign address      = request_address;
  assign group        = request_address[7:2];
  assign index        = request_address[1:0];
  assign write_strobe = request_valid && request_write;
  assign read_strobe  = request_valid && !request_write;

  // ================================================================
  // Writes
  // ================================================================

  always_ff @(posedge core_clk) begin
    if (!core_reset_n)
      control <= 4'hF;
    else if (write_strobe && (address == ADDRESS_CONTROL))
      control <= request_value;
  end

  assign decode_enable = control;

  // Counter clears
  always_comb begin
    counter_select = 4'd0;
    counter_select[index] = 1'b1;
  end

  assign clear_corrected     = (write_strobe && (group == GROUP_CORRECTED))     ? counter_select : 4'd0;
  assign clear_uncorrectable = (write_strobe && (group == GROUP_UNCORRECTABLE)) ? counter_select : 4'd0;
  assign clear_misses        = (write_strobe && (group == GROUP_MISSES))        ? counter_select : 4'd0;

  saturating_counter #(
    .STEP_BITS (1)
  ) u_framing_errors (
    .clock   (core_clk),
    .reset_n (core_reset_n),
    .clear   (write_strobe && (address == ADDRESS_FRAMING)),
    .add     (framing_error),
    .step    (1'b1),
    .count   (framing_errors)
  );

  // ================================================================
  // Reads
  // ================================================================

  assign corrected_value     = corrected_bits[index];
  assign uncorrectable_value = uncorrectable[index];
  assign misses_value        = deadline_misses[index];

  always_comb begin
    read_value = 32'd0;
    mapped     = 1'b1;
    case (address)
      ADDRESS_IDENTITY:
        read_value = IDENTITY_VALUE;
      ADDRESS_CONTROL:
        read_value = {28'd0, control};
      ADDRESS_FRAMING:
        read_value = framing_errors;
      ADDRESS_DROPPED:
        read_value = 32'd0;
      ADDRESS_PARAMETERS:
        read_value = PARAMETERS;
      default:
        if (group == GROUP_CORRECTED)
          read_value = corrected_value;
        else if (group == GROUP_UNCORRECTABLE)
          read_value = uncorrectable_value;
        else if (group == GROUP_MISSES)
          read_value = misses_value;
        else
          mapped = 1'b0;
    endcase
  end

  // A read of DROPPED_READS gets its value where the drops are decided,
  // after every earlier request has met the queue. The clear travels
  // with the responses, so it too keeps the order of the requests.
  always_ff @(posedge core_clk) begin
    if (!core_reset_n) begin
      response_valid      <= 1'b0;
      clear_dropped_reads <= 1'b0;
    end else begin
      response_valid      <= read_strobe;
      clear_dropped_reads <= write_strobe && (address == ADDRESS_DROPPED);
    end
  end

  always_ff @(posedge core_clk) begin
    if (read_strobe) begin
      response_address       <= address;
      response_unmapped      <= !mapped;
      response_tag           <= request_tag;
      response_value         <= read_value;
      response_dropped_reads <= address == ADDRESS_DROPPED;
    end
  end

endmodule
