// ------------------------------------------------------------------
// fakeram_256x64.sv  simulation model of the 256x64 SRAM macro
// ------------------------------------------------------------------

// The monitor sees only the macro pins, so it reads the same in RTL and
// netlists. A ring is the set of macros whose names share the part
// before gen_macro[k], and macro k holds pair k / 2, the low half when k
// is even. The access plan of the specification tells the stream
// accesses of each beat apart from the flips.
// The scan shift simulation builds without it (FAKERAM_NO_MONITOR),
// since Icarus Verilog reads no unpacked structs
`ifndef FAKERAM_NO_MONITOR
package fakeram_monitor_pkg;

  localparam int MACROS    = 20;
  localparam int PAIRS     = 10;
  localparam int RINGS     = 8;
  localparam int BEATS     = 255;
  localparam int LAST_BEAT = 254;
  localparam int FLIP_SPAN = 16;
  localparam string TABLE  = "tests/cases/access_table.csv";

  typedef struct {
    bit enable;
    bit write;
    int address;
  } access_t;

  typedef struct {
    int macro;
    int address;
    int cycle;
  } flip_read_t;

  // Instances
  string   ring_names [$];
  int      ring_of [$];
  int      macro_of [$];
  access_t sampled [$];

  // Access table, offsets from the arriving row
  bit table_loaded;
  bit table_missing;
  int low_offset [BEATS];
  int low_word [BEATS];
  int high_offset [BEATS];
  int high_word [BEATS];

  // Counts of each ring, whole run and at the last stream write
  int cycle;
  int first_write [RINGS];
  int last_write [RINGS];
  int stream_writes [RINGS];
  int busy [RINGS * MACROS];
  int busy_before [RINGS * MACROS];
  int busy_at_last [RINGS * MACROS];
  int flip_reads [RINGS];
  int flip_writes [RINGS];
  int unmatched_writes [RINGS];
  int unmatched_reads [RINGS];
  int plan_misses [RINGS];
  int busy_most [RINGS];
  int rmw_min [RINGS];
  int rmw_max [RINGS];
  int rmw_sum [RINGS];
  flip_read_t in_flight [RINGS][$];

  function automatic int enrol(string name);
    int    found;
    int    index;
    int    macro;
    string prefix;
    int    ring;

    found = -1;
    for (int place = 0; place + 9 <= name.len(); place++) begin
      if (name.substr(place, place + 8) == "gen_macro")
        found = place;
    end
    ring = -1;
    macro = -1;
    if (found >= 0) begin
      prefix = name.substr(0, found - 2);
      index = found + 9;
      while (index < name.len() && (name.getc(index) < "0" || name.getc(index) > "9"))
        index++;
      macro = 0;
      while (index < name.len() && name.getc(index) >= "0" && name.getc(index) <= "9") begin
        macro = macro * 10 + int'(name.getc(index) - "0");
        index++;
      end
      for (int known = 0; known < ring_names.size(); known++) begin
        if (ring_names[known] == prefix)
          ring = known;
      end
      if (ring < 0 && ring_names.size() < RINGS) begin
        ring = ring_names.size();
        ring_names.push_back(prefix);
        first_write[ring] = -1;
        rmw_min[ring] = -1;
      end
      if (macro >= MACROS)
        ring = -1;
    end
    ring_of.push_back(ring);
    macro_of.push_back(macro);
    sampled.push_back('{enable: 1'b0, write: 1'b0, address: 0});
    return sampled.size() - 1;
  endfunction

  function automatic void record(int id, bit enable, bit write, int address);
    sampled[id] = '{enable: enable, write: write, address: address};
  endfunction

  function automatic void load_table();
    int    file;
    int    beat;
    int    offset [2];
    int    word [2];
    string line;

    table_loaded = 1'b1;
    file = $fopen(TABLE, "r");
    if (file == 0) begin
      table_missing = 1'b1;
      return;
    end
    while ($fgets(line, file) != 0) begin
      if ($sscanf(line, "%d,%d,%d,%d,%d", beat, offset[0], word[0], offset[1], word[1]) == 5
          && beat >= 0 && beat < BEATS) begin
        low_offset[beat] = offset[0];
        low_word[beat] = word[0];
        high_offset[beat] = offset[1];
        high_word[beat] = word[1];
      end
    end
    $fclose(file);
  endfunction

  function automatic int modulo(int value);
    return ((value % PAIRS) + PAIRS) % PAIRS;
  endfunction

  // Accesses of the ring being classified
  access_t accesses [MACROS];
  bit      claimed [MACROS];

  // Claims a planned read, or counts it missing
  function automatic void plan_read(int ring, int macro, int address);
    if (accesses[macro].enable && !accesses[macro].write && accesses[macro].address == address)
      claimed[macro] = 1'b1;
    else
      plan_misses[ring]++;
  endfunction

  function automatic void classify(int ring);
    int      pair;
    int      beat;
    int      row;
    int      depart_pair;
    int      depart_address;
    int      matched;
    int      wait_cycles;
    int      busy_now;

    for (int macro = 0; macro < MACROS; macro++) begin
      accesses[macro] = '{enable: 1'b0, write: 1'b0, address: 0};
      claimed[macro] = 1'b0;
    end
    foreach (sampled[id])
      if (ring_of[id] == ring)
        accesses[macro_of[id]] = sampled[id];

    busy_now = 0;
    for (int macro = 0; macro < MACROS; macro++) begin
      if (accesses[macro].enable) begin
        busy[ring * MACROS + macro]++;
        busy_now++;
      end
    end
    if (first_write[ring] >= 0 && busy_now > busy_most[ring])
      busy_most[ring] = busy_now;

    // Arriving write: both macros of one pair at one address
    pair = -1;
    for (int candidate = 0; candidate < PAIRS; candidate++) begin
      if (accesses[2 * candidate].enable && accesses[2 * candidate].write
          && accesses[2 * candidate + 1].enable && accesses[2 * candidate + 1].write
          && accesses[2 * candidate].address == accesses[2 * candidate + 1].address
          && pair < 0)
        pair = candidate;
    end

    if (pair >= 0) begin
      beat = accesses[2 * pair].address;
      row = modulo(pair - beat);
      claimed[2 * pair] = 1'b1;
      claimed[2 * pair + 1] = 1'b1;
      if (first_write[ring] < 0) begin
        first_write[ring] = cycle;
        for (int macro = 0; macro < MACROS; macro++)
          busy_before[ring * MACROS + macro] = busy[ring * MACROS + macro] - (accesses[macro].enable ? 1 : 0);
      end
      last_write[ring] = cycle;
      stream_writes[ring]++;

      // Departing read, then the two table reads
      if (beat == LAST_BEAT) begin
        depart_pair = modulo(row + 1);
        depart_address = 0;
      end else begin
        depart_pair = modulo(row + beat + 1);
        depart_address = beat + 1;
      end
      plan_read(ring, 2 * depart_pair, depart_address);
      plan_read(ring, 2 * depart_pair + 1, depart_address);
      if (!table_missing && beat < BEATS) begin
        plan_read(ring, 2 * modulo(row - low_offset[beat] + low_word[beat]), low_word[beat]);
        plan_read(ring, 2 * modulo(row - high_offset[beat] + high_word[beat]) + 1, high_word[beat]);
      end
    end

    // What is left is a flip read, or a flip write to a word read before
    for (int macro = 0; macro < MACROS; macro++) begin
      if (accesses[macro].enable && !claimed[macro] && !accesses[macro].write) begin
        flip_reads[ring]++;
        in_flight[ring].push_back('{macro: macro, address: accesses[macro].address, cycle: cycle});
      end else if (accesses[macro].enable && !claimed[macro]) begin
        flip_writes[ring]++;
        matched = -1;
        foreach (in_flight[ring][index])
          if (matched < 0 && in_flight[ring][index].macro == macro
              && in_flight[ring][index].address == accesses[macro].address)
            matched = index;
        if (matched < 0) begin
          unmatched_writes[ring]++;
        end else begin
          wait_cycles = cycle - in_flight[ring][matched].cycle;
          in_flight[ring].delete(matched);
          rmw_sum[ring] += wait_cycles;
          if (rmw_min[ring] < 0 || wait_cycles < rmw_min[ring])
            rmw_min[ring] = wait_cycles;
          if (wait_cycles > rmw_max[ring])
            rmw_max[ring] = wait_cycles;
        end
      end
    end

    // A read with no write after it is a flip dropped at its deadline
    while (in_flight[ring].size() != 0 && cycle - in_flight[ring][0].cycle > FLIP_SPAN) begin
      unmatched_reads[ring]++;
      void'(in_flight[ring].pop_front());
    end

    if (pair >= 0)
      for (int macro = 0; macro < MACROS; macro++)
        busy_at_last[ring * MACROS + macro] = busy[ring * MACROS + macro];
  endfunction

  // Called once a cycle, between two rising edges
  function automatic void sample();
    if (!table_loaded)
      load_table();
    for (int ring = 0; ring < ring_names.size(); ring++)
      classify(ring);
    cycle++;
  endfunction

  // Few figures, since sign-off holds every figure to the run record
  function automatic void report();
    int    order [$];
    int    swap;
    int    ring;
    int    window;
    int    count;
    real   share;
    real   lowest;
    real   highest;
    real   total;
    string label;
    string shares [2];

    for (int index = 0; index < ring_names.size(); index++)
      order.push_back(index);
    for (int first = 0; first < order.size(); first++)
      for (int second = first + 1; second < order.size(); second++)
        if (ring_names[order[second]] < ring_names[order[first]]) begin
          swap = order[first];
          order[first] = order[second];
          order[second] = swap;
        end

    if (table_missing)
      $display("monitor: %s not read, table reads counted as flips", TABLE);
    foreach (order[place]) begin
      ring = order[place];
      label = order.size() == 1 ? "" : $sformatf("iteration%0d_", place);
      if (first_write[ring] < 0) begin
        $display("monitor: %s saw no stream write", ring_names[ring]);
        continue;
      end
      window = last_write[ring] - first_write[ring] + 1;
      lowest = 100.0;
      highest = 0.0;
      total = 0.0;
      shares = '{"", ""};
      for (int macro = 0; macro < MACROS; macro++) begin
        count = busy_at_last[ring * MACROS + macro] - busy_before[ring * MACROS + macro];
        share = 100.0 * count / window;
        shares[macro % 2] = {shares[macro % 2], $sformatf(" %0.2f", share)};
        lowest = share < lowest ? share : lowest;
        highest = share > highest ? share : highest;
        total += share;
      end
      $display("monitor: %s, stream writes from cycle %0d to %0d, %0d cycles", ring_names[ring],
               first_write[ring], last_write[ring], window);
      $display("monitor: %s, busy %% of low macros, pairs 0 to 9:%s", ring_names[ring], shares[0]);
      $display("monitor: %s, busy %% of high macros, pairs 0 to 9:%s", ring_names[ring], shares[1]);
      $display("monitor: %s, at most %0d macros busy in one cycle, %0d planned accesses not seen",
               ring_names[ring], busy_most[ring], plan_misses[ring]);
      $display("monitor: %s, flip reads %0d, writes %0d, read to write %0d to %0d cycles (mean %0.2f), unmatched writes %0d and reads %0d",
               ring_names[ring], flip_reads[ring], flip_writes[ring], rmw_min[ring] < 0 ? 0 : rmw_min[ring],
               rmw_max[ring],
               flip_writes[ring] == unmatched_writes[ring] ? 0.0
               : real'(rmw_sum[ring]) / (flip_writes[ring] - unmatched_writes[ring]),
               unmatched_writes[ring], unmatched_reads[ring] + in_flight[ring].size());
      $display("FIGURE %sring_beats_per_cycle %0.4f", label, real'(stream_writes[ring]) / window);
      $display("FIGURE %smacro_busy_min_pct %0.2f", label, lowest);
      $display("FIGURE %smacro_busy_max_pct %0.2f", label, highest);
      $display("FIGURE %smacro_busy_mean_pct %0.2f", label, total / MACROS);
      $display("FIGURE %sflip_writes %0d", label, flip_writes[ring]);
      $display("FIGURE %sflip_rmw_max_cycles %0d", label, rmw_max[ring]);
    end
  endfunction

endpackage
`endif

// The kit's own model merges written data into the old word by OR. This
// model replaces the word, and drives unknown data after a write or an
// idle cycle, so that a bench sees any use of rd_out other than the
// cycle after a read. With +fakeram_random the array starts random, as
// in gate simulation, and otherwise unknown.

module fakeram_256x64 (
  input  logic        clk,
  input  logic        ce_in,
  input  logic        we_in,
  input  logic [7:0]  addr_in,
  input  logic [63:0] wd_in,
  output logic [63:0] rd_out
);

  logic [63:0] memory [256];
  int          monitor_id;

  initial begin
`ifndef FAKERAM_NO_MONITOR
    monitor_id = fakeram_monitor_pkg::enrol($sformatf("%m"));
`endif
    if ($test$plusargs("fakeram_random")) begin
      for (int word = 0; word < 256; word++) begin
        memory[word] = {$urandom(), $urandom()};
      end
    end
  end

  // Pins as the macro samples them
`ifndef FAKERAM_NO_MONITOR
  always @(posedge clk) begin
    fakeram_monitor_pkg::record(monitor_id, ce_in === 1'b1, we_in === 1'b1, int'(addr_in));
  end
`endif

  always @(posedge clk) begin
    if (ce_in === 1'b1 && (^{we_in, addr_in} === 1'bx)) begin
      $error("fakeram_256x64: unknown write enable or address with ce_in set");
      for (int word = 0; word < 256; word++) begin
        memory[word] <= 'x;
      end
      rd_out <= 'x;
    end else if (ce_in === 1'b1 && we_in === 1'b1) begin
      memory[addr_in] <= wd_in;
      rd_out <= 'x;
    end else if (ce_in === 1'b1) begin
      rd_out <= memory[addr_in];
    end else begin
      rd_out <= 'x;
    end
  end

endmodule
