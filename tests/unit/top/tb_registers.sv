// ------------------------------------------------------------------
// tb_registers.sv  register map, counters and request ordering
// ------------------------------------------------------------------

`timescale 1ps / 1ps

module tb_registers;

  localparam int PERIOD = 909;

  logic             core_clk = 1'b0;
  logic             core_reset_n = 1'b0;
  logic             request_valid = 1'b0;
  logic [7:0]       request_address = '0;
  logic             request_write = 1'b0;
  logic [15:0]      request_tag = '0;
  logic [3:0]       request_value = '0;
  logic             framing_error = 1'b0;
  logic [3:0]       report_valid = '0;
  logic [3:0][7:0]  report_corrected = '0;
  logic [3:0][6:0]  report_uncorrectable = '0;
  logic [3:0]       report_late = '0;
  logic [3:0]       clear_corrected;
  logic [3:0]       clear_uncorrectable;
  logic [3:0]       clear_misses;
  logic [3:0][31:0] corrected_bits;
  logic [3:0][31:0] uncorrectable;
  logic [3:0][31:0] deadline_misses;
  logic [3:0]       decode_enable;
  logic             response_valid;
  logic [7:0]       response_address;
  logic             response_unmapped;
  logic [15:0]      response_tag;
  logic [31:0]      response_value;
  logic             response_dropped_reads;
  logic             clear_dropped_reads;

  int          errors = 0;
  int          reads = 0;
  logic [15:0] next_tag = 16'h1000;

  localparam logic [55:0] UNMAPPED = {8'h05, 8'h0F, 8'h1C, 8'h1F, 8'h20, 8'h81, 8'hFF};

  // Model of every counter, by address
  longint      model [256];

  always #(PERIOD / 2) core_clk = ~core_clk;

  config_handler u_config (
    .core_clk               (core_clk),
    .core_reset_n           (core_reset_n),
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
    .core_reset_n         (core_reset_n),
    .report_valid         (report_valid),
    .report_corrected     (report_corrected),
    .report_uncorrectable (report_uncorrectable),
    .report_late          (report_late),
    .clear_corrected      (clear_corrected),
    .clear_uncorrectable  (clear_uncorrectable),
    .clear_misses         (clear_misses),
    .corrected_bits       (corrected_bits),
    .uncorrectable        (uncorrectable),
    .deadline_misses      (deadline_misses)
  );

  // ================================================================
  // Requests and responses
  // ================================================================

  // Expected responses, in order
  logic [7:0]  expect_address [$];
  logic [15:0] expect_tag [$];
  logic [31:0] expect_value [$];
  logic        expect_unmapped [$];

  // DROPPED_READS is kept at the response queue. Its reads carry a flag
  // and a zero value, and a write to it gives one clear in the next cycle.
  logic        clear_due = 1'b0;
  int          clears = 0;

  always @(posedge core_clk)
    clear_due <= request_valid && request_write && (request_address == 8'h03);

  always @(negedge core_clk) begin
    if (clear_dropped_reads !== clear_due) begin
      $display("ERROR %0t: clear of DROPPED_READS %b, expected %b", $time, clear_dropped_reads, clear_due);
      errors++;
    end
    clears += clear_dropped_reads;
    if (response_valid) begin
      logic [31:0] value;
      logic [7:0]  address;
      value = expect_value.pop_front();
      address = expect_address.pop_front();
      if ((response_address !== address) || (response_tag !== expect_tag.pop_front()) ||
          (response_unmapped !== expect_unmapped.pop_front()) || (response_value !== value) ||
          (response_dropped_reads !== (address == 8'h03))) begin
        $display("ERROR %0t: response address %h tag %h unmapped %b value %h drop flag %b, expected value %h",
                 $time, response_address, response_tag, response_unmapped, response_value,
                 response_dropped_reads, value);
        errors++;
      end
      reads++;
    end
  end

  task automatic clear_request();
    request_valid = 1'b0;
    request_write = 1'b0;
    request_address = 'x;
    request_tag = 'x;
    request_value = 'x;
  endtask

  // One request in the next cycle
  task automatic write_register(input logic [7:0] address, input logic [3:0] value);
    @(negedge core_clk);
    request_valid = 1'b1;
    request_write = 1'b1;
    request_address = address;
    request_tag = 16'hDEAD;
    request_value = value;
  endtask

  task automatic read_register(input logic [7:0] address, input logic [31:0] value, input bit unmapped);
    @(negedge core_clk);
    request_valid = 1'b1;
    request_write = 1'b0;
    request_address = address;
    request_tag = next_tag;
    request_value = 4'hA;
    expect_address.push_back(address);
    expect_tag.push_back(next_tag);
    expect_value.push_back(value);
    expect_unmapped.push_back(unmapped);
    next_tag = next_tag + 16'd7;
  endtask

  task automatic idle(input int cycles);
    repeat (cycles) begin
      @(negedge core_clk);
      clear_request();
      report_valid = '0;
      framing_error = 1'b0;
    end
  endtask

  function automatic logic [31:0] saturate(input longint value);
    return (value > 64'hFFFF_FFFF) ? 32'hFFFF_FFFF : value[31:0];
  endfunction

  task automatic read_all_counters();
    read_register(8'h02, saturate(model[8'h02]), 1'b0);
    read_register(8'h03, saturate(model[8'h03]), 1'b0);
    for (int address = 8'h10; address < 8'h1C; address++)
      read_register(8'(address), saturate(model[address]), 1'b0);
  endtask

  // Reports in one cycle; the counters hold them two cycles later
  task automatic report(input int iteration, input int corrected, input int failed, input bit late);
    report_valid[iteration] = 1'b1;
    report_corrected[iteration] = 8'(corrected);
    report_uncorrectable[iteration] = 7'(failed);
    report_late[iteration] = late;
    model[8'h10 + iteration] += corrected;
    model[8'h14 + iteration] += failed;
    model[8'h18 + iteration] += late;
  endtask

  // ================================================================
  // Cases
  // ================================================================

  initial begin
    for (int address = 0; address < 256; address++)
      model[address] = 0;
    idle(3);
    core_reset_n = 1'b1;
    idle(2);

    // Reset values and the fixed registers
    read_register(8'h00, 32'h4645_4331, 1'b0);
    read_register(8'h01, 32'h0000_000F, 1'b0);
    read_register(8'h04, 32'(fec_pkg::ROOT_ENGINES), 1'b0);
    read_all_counters();
    idle(2);
    if (decode_enable !== 4'hF) begin
      $display("ERROR: decode enable %b after reset", decode_enable);
      errors++;
    end

    // Addresses that are not mapped
    for (int index = 0; index < 7; index++)
      read_register(UNMAPPED[8 * index +: 8], 32'd0, 1'b1);

    // CONTROL, read back in the next cycle; read-only and unmapped
    // writes change nothing
    write_register(8'h01, 4'h5);
    read_register(8'h01, 32'h5, 1'b0);
    idle(1);
    if (decode_enable !== 4'h5) begin
      $display("ERROR: decode enable %b after write", decode_enable);
      errors++;
    end
    write_register(8'h00, 4'h0);
    write_register(8'h04, 4'h0);
    write_register(8'h05, 4'h0);
    write_register(8'h21, 4'h0);
    read_register(8'h00, 32'h4645_4331, 1'b0);
    read_register(8'h04, 32'(fec_pkg::ROOT_ENGINES), 1'b0);
    read_register(8'h01, 32'h5, 1'b0);
    write_register(8'h01, 4'hA);
    write_register(8'h01, 4'h3);
    read_register(8'h01, 32'h3, 1'b0);
    idle(2);

    // Counting: reports on every partition and framing errors
    for (int round = 0; round < 200; round++) begin
      @(negedge core_clk);
      clear_request();
      report_valid = '0;
      for (int iteration = 0; iteration < 4; iteration++)
        if (($urandom % 3) == 0)
          report(iteration, $urandom % 193, $urandom % 65, $urandom % 2);
      framing_error = ($urandom % 4) == 0;
      model[8'h02] += framing_error;
    end
    idle(3);
    read_all_counters();
    idle(3);

    // A write of any value clears a counter
    for (int address = 8'h10; address < 8'h1C; address += 3) begin
      write_register(8'(address), 4'h9);
      model[address] = 0;
    end
    write_register(8'h02, 4'h0);
    model[8'h02] = 0;
    write_register(8'h03, 4'hF);
    read_all_counters();
    idle(3);

    // Clear meeting a report: the counter holds the new report. The
    // report is taken in the cycle after it arrives, as is the write.
    @(negedge core_clk);
    report(1, 50, 3, 1'b1);
    @(negedge core_clk);
    report_valid = '0;
    request_valid = 1'b1;
    request_write = 1'b1;
    request_address = 8'h11;
    request_tag = '0;
    request_value = '0;
    model[8'h11] = 50;
    @(negedge core_clk);
    clear_request();
    read_register(8'h11, 32'd50, 1'b0);
    idle(2);

    // Read meeting a report returns the value before it
    @(negedge core_clk);
    clear_request();
    report(2, 17, 0, 1'b0);
    expect_address.push_back(8'h12);
    expect_tag.push_back(16'h0BEE);
    expect_value.push_back(saturate(model[8'h12] - 17));
    expect_unmapped.push_back(1'b0);
    request_valid = 1'b1;
    request_write = 1'b0;
    request_address = 8'h12;
    request_tag = 16'h0BEE;
    @(negedge core_clk);
    report_valid = '0;
    expect_address.push_back(8'h12);
    expect_tag.push_back(16'h0BEF);
    expect_value.push_back(saturate(model[8'h12] - 17));
    expect_unmapped.push_back(1'b0);
    request_tag = 16'h0BEF;
    @(negedge core_clk);
    clear_request();
    read_register(8'h12, saturate(model[8'h12]), 1'b0);
    idle(2);

    // Saturation at 0xFFFFFFFF
    force u_counters.g_iteration[3].u_corrected.count = 32'hFFFF_FF00;
    force u_config.u_framing_errors.count = 32'hFFFF_FFFE;
    @(negedge core_clk);
    release u_counters.g_iteration[3].u_corrected.count;
    release u_config.u_framing_errors.count;
    model[8'h13] = 64'hFFFF_FF00;
    model[8'h02] = 64'hFFFF_FFFE;
    for (int round = 0; round < 5; round++) begin
      @(negedge core_clk);
      report_valid = '0;
      report(3, 192, 0, 1'b0);
      framing_error = 1'b1;
      model[8'h02] += 1;
    end
    idle(3);
    read_register(8'h13, 32'hFFFF_FFFF, 1'b0);
    read_register(8'h02, 32'hFFFF_FFFF, 1'b0);
    write_register(8'h13, 4'h0);
    read_register(8'h13, 32'h0, 1'b0);
    idle(3);

    // Core reset returns CONTROL and clears every counter
    core_reset_n = 1'b0;
    idle(2);
    core_reset_n = 1'b1;
    for (int address = 0; address < 256; address++)
      model[address] = 0;
    read_register(8'h01, 32'hF, 1'b0);
    read_all_counters();
    idle(4);

    if (clears != 1) begin
      $display("ERROR: %0d clears of DROPPED_READS for one write", clears);
      errors++;
    end
    if (expect_value.size() != 0) begin
      $display("ERROR: %0d responses missing", expect_value.size());
      errors++;
    end
    $display("registers: %0d reads answered", reads);
    if (errors == 0)
      $display("PASS tb_registers");
    else
      $display("FAIL tb_registers: %0d errors", errors);
    $finish;
  end

endmodule
