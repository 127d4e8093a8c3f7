// ------------------------------------------------------------------
// tb_rx_fifo.sv  receive FIFO traffic and reset handshake bench
// ------------------------------------------------------------------

`timescale 1ps / 1ps

module tb_rx_fifo;

  localparam int RX_PERIOD   = 1111;
  localparam int CORE_PERIOD = 909;
  localparam int MAX_BEATS   = 400000;
  localparam int MAX_EVENTS  = 4096;

  // Beats in flight when a reset asserts may be lost
  localparam int FLIGHT_PS   = 14 * CORE_PERIOD;

  // Accepted from the first cycle after the handshake, at most 16
  // receive cycles after the later release (+accept=N to change)
  longint accept_ps = 16 * RX_PERIOD;

  logic         rx_clk = 1'b0;
  logic         core_clk = 1'b0;
  logic         rx_rst_n = 1'b0;
  logic         core_rst_n = 1'b0;
  logic         rx_reset_n;
  logic         core_reset_n;
  logic         rx_valid = 1'b0;
  logic         rx_sor = 1'b0;
  logic         rx_type = 1'b0;
  logic [127:0] rx_data = '0;
  logic         read_valid;
  logic         read_sor;
  logic         read_type;
  logic [127:0] read_data;
  logic         receive_restart;

  integer seed;
  integer first_seed;
  integer accept_cycles;

  function automatic int unsigned random_value();
    return $unsigned($random(seed));
  endfunction
  int     valid_percent = 100;
  bit     traffic = 1'b1;

  // Presented beats
  int     presented = 0;
  longint present_time [MAX_BEATS];

  // Reset events, both domains
  int     events = 0;
  longint event_assert [MAX_EVENTS];
  longint event_release [MAX_EVENTS];
  bit     event_rx [MAX_EVENTS];
  longint rx_assert_time = -1;
  longint core_assert_time = -1;

  // Checker state
  int     delivered = 0;
  int     last_seq = -1;
  longint barrier = -1;
  int     restarts = 0;
  int     restarts_at_last = 0;
  longint core_assert_at_last = -1;
  int     errors = 0;
  int     lost = 0;
  int     latency_min = 1000;
  int     latency_max = 0;
  longint both_released = -1;
  int     accept_max = 0;

  // ================================================================
  // Clocks and device
  // ================================================================

  initial begin
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    first_seed = seed;
    if ($value$plusargs("accept=%d", accept_cycles))
      accept_ps = accept_cycles * RX_PERIOD;
    #(random_value() % RX_PERIOD);
    forever begin
      #(RX_PERIOD / 2) rx_clk = 1'b1;
      #(RX_PERIOD - RX_PERIOD / 2) rx_clk = 1'b0;
    end
  end

  initial begin
    #((random_value() + 7) % CORE_PERIOD);
    forever begin
      #(CORE_PERIOD / 2) core_clk = 1'b1;
      #(CORE_PERIOD - CORE_PERIOD / 2) core_clk = 1'b0;
    end
  end

  reset_sync u_rx_reset (
    .clock       (rx_clk),
    .reset_in_n  (rx_rst_n),
    .scan_mode   (1'b0),
    .reset_out_n (rx_reset_n)
  );

  reset_sync u_core_reset (
    .clock       (core_clk),
    .reset_in_n  (core_rst_n),
    .scan_mode   (1'b0),
    .reset_out_n (core_reset_n)
  );

  rx_fifo dut (
    .rx_clk          (rx_clk),
    .rx_reset_n      (rx_reset_n),
    .rx_valid        (rx_valid),
    .rx_sor          (rx_sor),
    .rx_type         (rx_type),
    .rx_data         (rx_data),
    .core_clk        (core_clk),
    .core_reset_n    (core_reset_n),
    .read_valid      (read_valid),
    .read_sor        (read_sor),
    .read_type       (read_type),
    .read_data       (read_data),
    .receive_restart (receive_restart)
  );

  function automatic logic [127:0] pattern(input int seq);
    return {~seq, seq * 32'd2654435761, seq ^ 32'h5A5A_A5A5, seq};
  endfunction

  // ================================================================
  // Receive side stimulus
  // ================================================================

  // The beat driven here is sampled at the next rising edge
  always @(negedge rx_clk) begin
    if (traffic && ((random_value() % 100) < valid_percent)) begin
      rx_valid = 1'b1;
      rx_data  = pattern(presented);
      rx_sor   = (presented % 7) == 0;
      rx_type  = (presented % 5) == 0;
      present_time[presented] = $time + RX_PERIOD / 2;
      presented++;
    end else begin
      rx_valid = 1'b0;
      rx_data  = 'x;
      rx_sor   = 1'bx;
      rx_type  = 1'bx;
    end
  end

  // ================================================================
  // Reset events
  // ================================================================

  task automatic rx_reset(input longint duration);
    int index;
    index = events;
    events++;
    rx_rst_n = 1'b0;
    rx_assert_time = $time;
    event_assert[index] = $time;
    event_release[index] = 64'h7FFF_FFFF_FFFF_FFFF;
    event_rx[index] = 1'b1;
    #(duration);
    rx_rst_n = 1'b1;
    event_release[index] = $time;
  endtask

  task automatic core_reset(input longint duration);
    int index;
    index = events;
    events++;
    core_rst_n = 1'b0;
    core_assert_time = $time;
    event_assert[index] = $time;
    event_release[index] = 64'h7FFF_FFFF_FFFF_FFFF;
    event_rx[index] = 1'b0;
    #(duration);
    core_rst_n = 1'b1;
    event_release[index] = $time;
  endtask

  always @(posedge rx_rst_n or posedge core_rst_n) begin
    if (rx_rst_n && core_rst_n)
      both_released = $time;
  end

  // After a core reset no earlier beat may come out. The beat already
  // on the outputs when it asserts is still taken.
  always @(negedge core_rst_n) begin
    longint assert_time;
    assert_time = $time;
    #(CORE_PERIOD + 1);
    if (assert_time > barrier)
      barrier = assert_time;
  end

  function automatic longint latest_release();
    longint latest;
    latest = 0;
    for (int index = 0; index < events; index++)
      if ((event_release[index] > latest) && (event_release[index] < $time))
        latest = event_release[index];
    return latest;
  endfunction

  // A lost beat must lie in the window of some reset
  function automatic bit loss_allowed(input int seq);
    longint t;
    t = present_time[seq];
    for (int index = 0; index < events; index++)
      if ((t >= event_assert[index] - FLIGHT_PS) && ((event_release[index] > t) || (t - event_release[index] <= accept_ps)))
        return 1'b1;
    if (!rx_rst_n && (t >= rx_assert_time - FLIGHT_PS))
      return 1'b1;
    if (!core_rst_n && (t >= core_assert_time - FLIGHT_PS))
      return 1'b1;
    return 1'b0;
  endfunction

  // ================================================================
  // Core side checks
  // ================================================================

  always @(negedge core_clk) begin
    if (receive_restart) begin
      restarts++;
      if (rx_assert_time > barrier)
        barrier = rx_assert_time;
    end
    if (read_valid) begin
      int seq;
      int latency;
      seq = read_data[31:0];
      if ((seq < 0) || (seq >= presented) || (read_data !== pattern(seq))) begin
        $display("ERROR %0t: corrupt beat %h", $time, read_data);
        errors++;
      end else begin
        if (seq <= last_seq) begin
          $display("ERROR %0t: beat %0d after %0d (duplicate or reordered)", $time, seq, last_seq);
          errors++;
        end
        if (present_time[seq] <= barrier) begin
          $display("ERROR %0t: stale beat %0d presented at %0t, before the reset at %0t", $time, seq, present_time[seq], barrier);
          errors++;
        end
        if ((read_sor !== ((seq % 7) == 0)) || (read_type !== ((seq % 5) == 0))) begin
          $display("ERROR %0t: flags of beat %0d", $time, seq);
          errors++;
        end
        for (int missing = last_seq + 1; missing < seq; missing++) begin
          lost++;
          if (!loss_allowed(missing)) begin
            $display("ERROR %0t: beat %0d presented at %0t was lost, %0d receive cycles after the later release",
                     $time, missing, present_time[missing], (present_time[missing] - latest_release()) / RX_PERIOD);
            errors++;
          end
        end
        // A receive reset alone between two beats gives one restart pulse
        if (last_seq >= 0) begin
          bit rx_between;
          bit core_between;
          rx_between = 1'b0;
          core_between = 1'b0;
          for (int index = 0; index < events; index++) begin
            if ((event_assert[index] > present_time[last_seq]) && (event_assert[index] < present_time[seq])) begin
              if (event_rx[index])
                rx_between = 1'b1;
              else
                core_between = 1'b1;
            end
          end
          if (rx_between && !core_between && (restarts == restarts_at_last)) begin
            $display("ERROR %0t: receive reset without a restart pulse before beat %0d", $time, seq);
            errors++;
          end
          if (!rx_between && !core_between && (restarts != restarts_at_last)) begin
            $display("ERROR %0t: restart pulse without a receive reset before beat %0d", $time, seq);
            errors++;
          end
        end
        latency = int'(($time - (CORE_PERIOD - CORE_PERIOD / 2) - present_time[seq] + CORE_PERIOD / 2) / CORE_PERIOD);
        if (latency < latency_min)
          latency_min = latency;
        if (latency > latency_max)
          latency_max = latency;
        // Receive cycles from the later release to the first beat taken
        if ((both_released >= 0) && (present_time[seq] > both_released)) begin
          int accept;
          accept = int'((present_time[seq] - both_released + RX_PERIOD - 1) / RX_PERIOD);
          if ((valid_percent == 100) && (accept > accept_max))
            accept_max = accept;
          both_released = -1;
        end
        last_seq = seq;
        restarts_at_last = restarts;
        delivered++;
      end
    end
  end

  // ================================================================
  // Sequence
  // ================================================================

  // Resets are applied away from the receive clock edges
  task automatic run(input int cycles);
    repeat (cycles) @(posedge rx_clk);
    #(1 + (random_value() % (RX_PERIOD - 2)));
  endtask

  initial begin
    int case_rx_first;
    #1;
    case_rx_first = random_value() % 2;

    // Power-up with both resets, released in either order
    #(20 * RX_PERIOD);
    if (case_rx_first) begin
      rx_rst_n = 1'b1;
      #(7 * CORE_PERIOD + 123);
      core_rst_n = 1'b1;
    end else begin
      core_rst_n = 1'b1;
      #(7 * RX_PERIOD + 321);
      rx_rst_n = 1'b1;
    end
    event_assert[0]  = 0;
    event_release[0] = $time;
    event_rx[0]      = case_rx_first ? 1'b0 : 1'b1;
    events = 1;
    run(400);

    // Each reset alone in mid-traffic
    rx_reset(20 * RX_PERIOD + 77);
    run(300);
    core_reset(20 * CORE_PERIOD + 55);
    run(300);

    // Short pulses of one and two cycles, and a glitch
    rx_reset(RX_PERIOD);
    run(200);
    rx_reset(2 * RX_PERIOD);
    run(200);
    rx_reset(150);
    run(200);
    core_reset(CORE_PERIOD);
    run(200);
    core_reset(2 * CORE_PERIOD);
    run(200);
    core_reset(150);
    run(200);

    // A second reset inside the handshake of the first
    rx_reset(3 * RX_PERIOD);
    run(4);
    core_reset(CORE_PERIOD);
    run(200);
    core_reset(3 * CORE_PERIOD);
    run(6);
    rx_reset(RX_PERIOD);
    run(200);
    rx_reset(RX_PERIOD);
    run(8);
    rx_reset(RX_PERIOD);
    run(200);

    // Random resets and random gaps in the traffic
    valid_percent = 70;
    for (int round = 0; round < 150; round++) begin
      int choice;
      longint duration;
      choice = random_value() % 3;
      duration = 100 + (random_value() % (12 * RX_PERIOD));
      if (choice == 0) begin
        rx_reset(duration);
      end else if (choice == 1) begin
        core_reset(duration);
      end else begin
        fork
          rx_reset(duration);
          begin
            #(random_value() % (10 * RX_PERIOD));
            core_reset(100 + (random_value() % (6 * CORE_PERIOD)));
          end
        join
      end
      run(random_value() % 120);
    end

    // Drain
    valid_percent = 100;
    run(300);
    traffic = 1'b0;
    run(100);
    if (last_seq != presented - 1) begin
      $display("ERROR: last delivered beat %0d, last presented %0d", last_seq, presented - 1);
      errors++;
    end

    $display("rx_fifo: %0d presented, %0d delivered, %0d lost in reset windows, %0d restarts, %0d resets",
             presented, delivered, lost, restarts, events);
    $display("rx_fifo: latency from input register to read data %0d to %0d core cycles", latency_min, latency_max);
    $display("rx_fifo: first beat taken at most %0d receive cycles after the later release", accept_max);
    if (errors == 0)
      $display("PASS tb_rx_fifo seed %0d", first_seed);
    else
      $display("FAIL tb_rx_fifo seed %0d: %0d errors", first_seed, errors);
    $finish;
  end

endmodule
