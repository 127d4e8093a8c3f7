// ------------------------------------------------------------------
// fec_decoder_tb.sv  self-checking bench of the whole decoder
// ------------------------------------------------------------------

`timescale 1ns/1ps

module fec_decoder_tb;

  import fec_pkg::*;

  // ================================================================
  // Vector layout
  // ================================================================

  localparam int CLEAN_ROWS     = 144;
  localparam int CLEAN_WORDS    = CLEAN_ROWS * ROW_BEATS;
  localparam int SCRIPT_WORDS   = 131072;
  localparam int NO_LINE        = 16'hFFFF;
  localparam int PUSH_ROWS      = 40;
  localparam int EXCESS_LIMIT   = 40;
  localparam int SUFFIX_LIMIT   = 16;
  localparam int DRAIN_CYCLES   = 20000;
  localparam int PRINT_LIMIT    = 16;
  localparam real DRIVE_DELAY   = 0.1;

  localparam logic [3:0] ROW             = 4'h1;
  localparam logic [3:0] IDLE            = 4'h2;
  localparam logic [3:0] CONFIG          = 4'h3;
  localparam logic [3:0] SCAN_MODE       = 4'h4;
  localparam logic [3:0] RX_RESET        = 4'h5;
  localparam logic [3:0] CORE_RESET      = 4'h6;
  localparam logic [3:0] FLIP_IN         = 4'h7;
  localparam logic [3:0] EXPECT_ROW      = 4'h8;
  localparam logic [3:0] EXPECT_FLIP     = 4'h9;
  localparam logic [3:0] EXPECT_RESPONSE = 4'hA;
  localparam logic [3:0] EXPECT_DATA     = 4'hB;
  localparam logic [3:0] EPOCH           = 4'hC;
  localparam logic [3:0] START           = 4'hE;
  localparam logic [3:0] FINISH          = 4'hF;

  localparam int EXACT           = 0;
  localparam int EITHER          = 1;
  localparam int SUFFIX          = 2;
  localparam int DROPPABLE       = 3;
  localparam int DROPPED_COUNT   = 4;
  localparam int DROPPABLE_COUNT = 5;
  localparam int DROP_RUN        = 4;

  // ================================================================
  // Design
  // ================================================================

  logic         core_clk;
  logic         rx_clk;
  logic         core_rst_n;
  logic         rx_rst_n;
  logic         rx_valid;
  logic         rx_sor;
  logic         rx_type;
  logic [127:0] rx_data;
  logic         out_valid;
  logic         out_sor;
  logic         out_type;
  logic [127:0] out_data;
  logic         alarm_uncorrectable;
  logic         scan_en;
  logic         scan_mode;
  logic [5:0]   scan_out;

  fec_decoder dut (
    .core_clk            (core_clk),
    .rx_clk              (rx_clk),
    .core_rst_n          (core_rst_n),
    .rx_rst_n            (rx_rst_n),
    .rx_valid            (rx_valid),
    .rx_sor              (rx_sor),
    .rx_type             (rx_type),
    .rx_data             (rx_data),
    .out_valid           (out_valid),
    .out_sor             (out_sor),
    .out_type            (out_type),
    .out_data            (out_data),
    .alarm_uncorrectable (alarm_uncorrectable),
    .scan_en             (scan_en),
    .scan_mode           (scan_mode),
    .scan_in             (6'b0),
    .scan_out            (scan_out)
  );

  // ================================================================
  // Run selection and clocks
  // ================================================================

  string test_name;
  real   period_ns;
  real   rx_period_ns;
  int    core_high_ps;
  int    core_low_ps;
  int    rx_high_ps;
  int    rx_low_ps;

  initial begin
    test_name = "workload";
    period_ns = 0.909;
    rx_period_ns = 1.111;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("period_ns=%f", period_ns));
    void'($value$plusargs("rx_period_ns=%f", rx_period_ns));
    core_high_ps = $rtoi(period_ns * 500.0 + 0.5);
    core_low_ps  = $rtoi(period_ns * 1000.0 + 0.5) - core_high_ps;
    rx_high_ps   = $rtoi(rx_period_ns * 500.0 + 0.5);
    rx_low_ps    = $rtoi(rx_period_ns * 1000.0 + 0.5) - rx_high_ps;
  end

  initial begin
    core_clk = 1'b0;
    #1;
    forever begin
      #(core_high_ps * 0.001) core_clk = 1'b1;
      #(core_low_ps * 0.001) core_clk = 1'b0;
    end
  end

  initial begin
    rx_clk = 1'b0;
    #1.3;
    forever begin
      #(rx_high_ps * 0.001) rx_clk = 1'b1;
      #(rx_low_ps * 0.001) rx_clk = 1'b0;
    end
  end

  // Watchdog, far beyond the longest run
  initial begin
    #2_000_000;
    $display("BENCH FAIL watchdog: run %s did not finish", test_name);
    $finish;
  end

  // ================================================================
  // Test ports
  // ================================================================

  localparam int SYNC_STAGES = 2;

  initial begin
    scan_en = 1'b0;
  end

  // The flow times no path from scan_en, so it may not move while the
  // clocks run
  always @(scan_en) begin
    if ($realtime > 0.0)
      $error("scan_en changed to %b with the clocks running", scan_en);
  end

  // Rising edges since each reset port was last low, as its synchronizer
  // counts them
  int core_release_edges;
  int rx_release_edges;

  always @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n)
      core_release_edges <= 0;
    else if (core_release_edges < SYNC_STAGES)
      core_release_edges <= core_release_edges + 1;
  end

  always @(posedge rx_clk or negedge rx_rst_n) begin
    if (!rx_rst_n)
      rx_release_edges <= 0;
    else if (rx_release_edges < SYNC_STAGES)
      rx_release_edges <= rx_release_edges + 1;
  end

  // The flow times no path from scan_mode either. It moves the reset
  // selects of the synchronizers, whose two inputs are equal while each
  // reset port is low or released for both stages, so the change then
  // reaches no register.
  always @(scan_mode) begin
    if ($realtime > 0.0 && (core_rst_n && core_release_edges < SYNC_STAGES
                            || rx_rst_n && rx_release_edges < SYNC_STAGES))
      $error("scan_mode changed to %b while a reset was being released (core %0d, rx %0d edges)",
             scan_mode, core_release_edges, rx_release_edges);
  end

`ifdef FAULT_SCAN_EN_PULSE
  // Planted fault: scan_en high for one core cycle in mid-run
  initial begin
    repeat (1000) @(posedge core_clk);
    #(DRIVE_DELAY);
    scan_en = 1'b1;
    @(posedge core_clk);
    #(DRIVE_DELAY);
    scan_en = 1'b0;
  end
`endif

`ifdef FAULT_SCAN_MODE_EARLY
  // Planted fault: scan_mode raised one core edge after the first core
  // reset release, and lowered once both synchronizers have settled
  initial begin
    @(posedge core_rst_n);
    @(posedge core_clk);
    #(DRIVE_DELAY);
    scan_mode = 1'b1;
    repeat (40) @(posedge core_clk);
    #(DRIVE_DELAY);
    scan_mode = 1'b0;
  end
`endif

  // ================================================================
  // Vectors
  // ================================================================

  typedef struct {
    logic [3:0]  kind;
    logic [59:0] fields;
  } action_t;

  typedef struct {
    bit epoch;
    int number;
    int source;
    bit alarm;
    int push;
    bit optional;
  } row_t;

  typedef struct {
    int          tag;
    int          address;
    bit          unmapped;
    int          mode;
    int          group;
    int          place;
    bit          alternative;
    logic [31:0] first;
    logic [31:0] second;
  } response_t;

  logic [127:0] clean [CLEAN_WORDS];
  logic [63:0]  script [SCRIPT_WORDS];
  action_t      actions [$];
  row_t         rows [$];
  response_t    responses [$];
  logic [127:0] input_flips [int];
  logic [127:0] output_flips [int];
  int           vector_engines;
  int           vector_rows;
  int           group_size [int];
  int           group_mode [int];
  bit           drop_runs_expected;

  function automatic int line_key(int line, int beat);
    return line * 512 + beat;
  endfunction

  function automatic int row_key(int number, int beat);
    return number * 256 + beat;
  endfunction

  task automatic load_vectors();
    int          index;
    logic [3:0]  tag;
    logic [63:0] word;
    action_t     action;
    row_t        row;
    response_t   response;
    int          key;

    for (int i = 0; i < SCRIPT_WORDS; i++)
      script[i] = '0;
    $readmemh("tests/cases/rows.hex", clean);
    $readmemh({"tests/cases/decoder_", test_name, ".hex"}, script);

    index = 0;
    forever begin
      word = script[index];
      tag = word[63:60];
      index++;
      case (tag)
        START: begin
          vector_engines = int'(word[11:8]);
          vector_rows = int'(word[31:16]);
        end
        ROW, IDLE, CONFIG, SCAN_MODE, RX_RESET, CORE_RESET: begin
          action.kind = tag;
          action.fields = word[59:0];
          actions.push_back(action);
        end
        FLIP_IN: begin
          key = line_key(int'(word[15:0]), int'(word[23:16]));
          if (!input_flips.exists(key))
            input_flips[key] = '0;
          input_flips[key][word[30:24]] ^= 1'b1;
        end
        EXPECT_ROW: begin
          row.epoch = 1'b0;
          row.number = int'(word[15:0]);
          row.source = int'(word[31:16]);
          row.alarm = word[32];
          row.push = int'(word[48:33]);
          row.optional = word[49];
          rows.push_back(row);
        end
        EPOCH: begin
          row.epoch = 1'b1;
          row.optional = 1'b1;
          rows.push_back(row);
        end
        EXPECT_FLIP: begin
          key = row_key(int'(word[15:0]), int'(word[23:16]));
          if (!output_flips.exists(key))
            output_flips[key] = '0;
          output_flips[key][word[30:24]] ^= 1'b1;
        end
        EXPECT_RESPONSE: begin
          response.tag = int'(word[15:0]);
          response.address = int'(word[23:16]);
          response.unmapped = word[24];
          response.mode = int'(word[27:25]);
          response.group = int'(word[35:28]);
          response.alternative = word[36];
          if (!group_size.exists(response.group))
            group_size[response.group] = 0;
          group_mode[response.group] = response.mode;
          if (response.mode == DROPPABLE_COUNT)
            drop_runs_expected = 1'b1;
          response.place = group_size[response.group];
          group_size[response.group]++;
          response.first = script[index][31:0];
          index++;
          response.second = response.first;
          if (response.alternative) begin
            response.second = script[index][31:0];
            index++;
          end
          responses.push_back(response);
        end
        FINISH: break;
        default: begin
          $display("BENCH FAIL vectors: bad record %h at word %0d of decoder_%s.hex", word, index - 1, test_name);
          $finish;
        end
      endcase
    end
  endtask

  function automatic logic [127:0] line_beat(int line, int source, int beat);
    logic [127:0] value;
    if (beat >= ROW_BEATS)
      return clean[((source + 64) % CLEAN_ROWS) * ROW_BEATS + beat - ROW_BEATS];
    value = clean[source * ROW_BEATS + beat];
    if (input_flips.exists(line_key(line, beat)))
      value ^= input_flips[line_key(line, beat)];
    return value;
  endfunction

  function automatic logic [127:0] expected_beat(int number, int source, int beat);
    logic [127:0] value;
    value = clean[source * ROW_BEATS + beat];
    if (output_flips.exists(row_key(number, beat)))
      value ^= output_flips[row_key(number, beat)];
    return value;
  endfunction

  // ================================================================
  // Stimulus on rx_clk
  // ================================================================

  int  drive_line;
  int  drive_beat;
  bit  stimulus_done;
  bit  core_reset_request;
  bit  core_reset_done;
  int  core_reset_cycles;
  real input_time [int];
  real first_row_time;
  real last_row_time;
  int  row_beats_sent;

  // Inputs change shortly after the edge, so every process samples them alike
  task automatic next_rx();
    @(posedge rx_clk);
    #(DRIVE_DELAY);
  endtask

  task automatic drive_idle();
    rx_valid = 1'b0;
    rx_sor = 1'b0;
    rx_type = 1'b0;
    rx_data = '0;
    drive_line = -1;
  endtask

  task automatic receive_reset(int cycles);
    rx_rst_n = 1'b0;
    repeat (cycles) next_rx();
    rx_rst_n = 1'b1;
  endtask

  initial begin : stimulus
    action_t action;
    int      line;
    int      source;
    int      first;
    int      count;
    bit      sor;
    logic [59:0]  fields;
    logic [127:0] packet;
    logic [31:0]  junk;

    rx_valid = 1'b0;
    rx_sor = 1'b0;
    rx_type = 1'b0;
    rx_data = '0;
    rx_rst_n = 1'b0;
    core_rst_n = 1'b0;
    scan_mode = 1'b0;
    drive_line = -1;
    drive_beat = 0;
    stimulus_done = 1'b0;
    core_reset_request = 1'b0;
    core_reset_done = 1'b0;
    core_reset_cycles = 0;
    row_beats_sent = 0;
    first_row_time = 0.0;
    last_row_time = 0.0;
    vector_engines = 0;
    vector_rows = 0;
    drop_runs_expected = 1'b0;
    junk = 32'h6C8E9CF5;
    #0.1;
    load_vectors();
    if (vector_engines != ROOT_ENGINES || vector_rows != CLEAN_ROWS) begin
      $display("BENCH FAIL vectors were made for ROOT_ENGINES = %0d and %0d clean rows, the bench has %0d and %0d; run tests/cases/generate.py",
               vector_engines, vector_rows, ROOT_ENGINES, CLEAN_ROWS);
      $finish;
    end
    $display("run %s: %0d actions, %0d rows and %0d read responses expected", test_name, actions.size(),
             rows.size(), responses.size());

    // Both resets at the start, released in their own domains
    repeat (20) @(posedge core_clk);
    #(DRIVE_DELAY);
    core_rst_n = 1'b1;
    next_rx();
    rx_rst_n = 1'b1;

    foreach (actions[index]) begin
      action = actions[index];
      fields = action.fields;
      case (action.kind)
        ROW: begin
          line = int'(fields[15:0]);
          source = int'(fields[31:16]);
          first = int'(fields[40:32]);
          count = int'(fields[49:41]);
          sor = fields[50];
          for (int beat = first; beat < first + count; beat++) begin
            rx_valid = 1'b1;
            rx_sor = sor && beat == first;
            rx_type = 1'b0;
            rx_data = line_beat(line, source, beat);
            drive_line = line;
            drive_beat = beat;
            next_rx();
          end
        end
        IDLE: begin
          drive_idle();
          repeat (int'(fields[31:0])) next_rx();
        end
        CONFIG: begin
          // Reserved fields and the start-of-row bit carry junk, which must be ignored
          junk = junk ^ (junk << 13);
          junk = junk ^ (junk >> 17);
          junk = junk ^ (junk << 5);
          packet = '0;
          packet[7:0] = fields[7:0];
          packet[8] = fields[8];
          packet[15:9] = junk[6:0];
          packet[31:16] = fields[24:9];
          packet[63:32] = fields[56:25];
          packet[127:64] = {junk, ~junk};
          rx_valid = 1'b1;
          rx_sor = junk[7];
          rx_type = 1'b1;
          rx_data = packet;
          drive_line = -1;
          next_rx();
        end
        SCAN_MODE: begin
          scan_mode = fields[0];
        end
        RX_RESET: begin
          if (fields[16]) begin
            fork
              receive_reset(int'(fields[15:0]));
            join_none
          end else begin
            drive_idle();
            receive_reset(int'(fields[15:0]));
          end
        end
        CORE_RESET: begin
          core_reset_cycles = int'(fields[15:0]);
          core_reset_done = 1'b0;
          core_reset_request = 1'b1;
          // The next action starts at the release, so the first receive edge after it samples that action
          if (!fields[16]) begin
            drive_idle();
            wait (core_reset_done);
          end
        end
        default: ;
      endcase
    end
    drive_idle();
    next_rx();
    stimulus_done = 1'b1;
  end

  // Core reset pulses on core_clk, requested by the stimulus
  always @(posedge core_clk) begin
    if (core_reset_request) begin
      core_reset_request = 1'b0;
      #(DRIVE_DELAY);
      core_rst_n = 1'b0;
      repeat (core_reset_cycles) @(posedge core_clk);
      #(DRIVE_DELAY);
      core_rst_n = 1'b1;
      core_reset_done = 1'b1;
    end
  end

  // Input times of row beats, at the edge that samples them
  always @(posedge rx_clk) begin
    if (rx_valid && !rx_type && drive_line >= 0) begin
      input_time[line_key(drive_line, drive_beat)] = $realtime;
      if (row_beats_sent == 0)
        first_row_time = $realtime;
      last_row_time = $realtime;
      row_beats_sent++;
    end
  end

  // ================================================================
  // Output checks on core_clk
  // ================================================================

  int  cycle;
  int  misses;
  int  row_index;
  int  row_beat;
  int  response_index;
  int  reset_edges;
  int  first_reset_edges;
  bit  close_pending;
  bit  core_reset_seen;
  int  beats_matched;
  int  beats_expected;
  int  rows_delivered;
  int  responses_seen;
  real excess_cycles;
  int  missing_in_group [int];
  int  answered_in_group [int];
  int  first_answer [int];
  int  dropped_run [int];
  int  drop_runs_checked;

  function automatic void miss(string text);
    misses++;
    if (misses <= PRINT_LIMIT)
      $display("MISS %0.3f ns: %s", $realtime, text);
  endfunction

  // A core reset drops the rest of the current epoch's rows
  function automatic void close_epoch();
    if (row_index < rows.size() && !rows[row_index].epoch && row_beat != 0 && !rows[row_index].optional)
      miss($sformatf("row %0d cut by a core reset after %0d beats", rows[row_index].number, row_beat));
    if (row_beat != 0)
      row_index++;
    while (row_index < rows.size() && !rows[row_index].epoch) begin
      if (!rows[row_index].optional)
        miss($sformatf("row %0d not delivered before a core reset", rows[row_index].number));
      row_index++;
    end
    if (row_index < rows.size())
      row_index++;
    row_beat = 0;
  endfunction

  function automatic void check_row_beat();
    row_t         row;
    logic [127:0] expected;
    bit           good;
    real          excess;

    if (row_index < rows.size() && !rows[row_index].epoch && out_sor && row_beat != 0) begin
      miss($sformatf("row %0d ends after %0d beats", rows[row_index].number, row_beat));
      row_index++;
      row_beat = 0;
    end
    if (row_index >= rows.size() || rows[row_index].epoch) begin
      miss($sformatf("unexpected row beat, sor %b data %h", out_sor, out_data));
      return;
    end

    row = rows[row_index];
    expected = expected_beat(row.number, row.source, row_beat);
    good = 1'b1;
    if (out_sor !== (row_beat == 0)) begin
      good = 1'b0;
      miss($sformatf("row %0d beat %0d: out_sor %b", row.number, row_beat, out_sor));
    end
    if (out_data !== expected) begin
      good = 1'b0;
      miss($sformatf("row %0d beat %0d: data differs in %0d bits", row.number, row_beat,
                     $countones(out_data ^ expected)));
    end
    if (alarm_uncorrectable !== row.alarm) begin
      good = 1'b0;
      miss($sformatf("row %0d beat %0d: alarm %b, expected %b", row.number, row_beat, alarm_uncorrectable,
                     row.alarm));
    end
    if (good && !row.optional)
      beats_matched++;

    // Latency beyond forty row periods, against the beat that pushes this one out
    if (row.push != NO_LINE && input_time.exists(line_key(row.push, row_beat))) begin
      excess = ($realtime - input_time[line_key(row.push, row_beat)]) / period_ns;
      if (excess > excess_cycles)
        excess_cycles = excess;
      if (excess > EXCESS_LIMIT)
        miss($sformatf("row %0d beat %0d leaves %0.1f cycles after its push beat", row.number, row_beat, excess));
    end

    row_beat++;
    if (row_beat == DATA_BEATS) begin
      row_index++;
      row_beat = 0;
      rows_delivered++;
    end
  endfunction

  function automatic void skip_response(int index);
    response_t response;
    response = responses[index];
    case (response.mode)
      SUFFIX: begin
        missing_in_group[response.group]++;
        if (answered_in_group.exists(response.group))
          miss($sformatf("read %0d after reset %0d missing, though an earlier read was answered", response.tag, response.group));
      end
      DROPPABLE, DROPPABLE_COUNT: begin
        missing_in_group[response.group]++;
        dropped_run[response.group]++;
      end
      default:
        miss($sformatf("read %0d (address %02h) never answered", response.tag, response.address));
    endcase
  endfunction

  function automatic void check_response();
    int          tag;
    int          found;
    response_t   response;
    logic [31:0] value;
    logic [31:0] count;
    bit          good;

    responses_seen++;
    if (out_sor !== 1'b0 || alarm_uncorrectable !== 1'b0 || out_data[127:64] !== '0 || out_data[15:10] !== '0
        || out_data[8] !== 1'b0)
      miss($sformatf("read response with sor %b alarm %b data %h", out_sor, alarm_uncorrectable, out_data));
    tag = int'(out_data[31:16]);
    found = -1;
    for (int index = response_index; index < responses.size(); index++) begin
      if (responses[index].tag == tag) begin
        found = index;
        break;
      end
    end
    if (found < 0) begin
      miss($sformatf("unexpected read response, tag %0d data %h", tag, out_data[63:0]));
      return;
    end
    for (int index = response_index; index < found; index++)
      skip_response(index);
    response_index = found + 1;
    response = responses[found];

    value = out_data[63:32];
    good = out_data[7:0] == response.address[7:0] && out_data[9] == response.unmapped;
    case (response.mode)
      EITHER: good &= value == response.first || value == response.second;
      DROPPED_COUNT: begin
        if (!missing_in_group.exists(response.group))
          missing_in_group[response.group] = 0;
        good &= value == response.first + missing_in_group[response.group];
        if (missing_in_group[response.group] == 0)
          miss($sformatf("read %0d: no read was dropped in group %0d", tag, response.group));
      end
      DROPPABLE_COUNT: begin
        if (!missing_in_group.exists(response.group))
          missing_in_group[response.group] = 0;
        if (!dropped_run.exists(response.group))
          dropped_run[response.group] = 0;
        count = response.first + missing_in_group[response.group];
        if (value != count)
          miss($sformatf("read %0d: DROPPED_READS %0d, expected %0d, with the %0d reads before it discarded",
                         tag, value, count, dropped_run[response.group]));
        if (dropped_run[response.group] >= DROP_RUN) begin
          if (drop_runs_checked == 0)
            $display("read %0d: DROPPED_READS %0d, expected %0d, with the %0d reads before it discarded",
                     tag, value, count, dropped_run[response.group]);
          drop_runs_checked++;
        end
      end
      SUFFIX: begin
        if (!answered_in_group.exists(response.group)) begin
          first_answer[response.group] = response.place;
          if (response.place > SUFFIX_LIMIT)
            miss($sformatf("read %0d: %0d reads after the reset were discarded, more than %0d", tag,
                           response.place, SUFFIX_LIMIT));
        end
        answered_in_group[response.group]++;
        good &= value == response.first;
      end
      default: good &= value == response.first;
    endcase
    dropped_run[response.group] = 0;
    if (!good)
      miss($sformatf("read %0d: address %02h unmapped %b value %h, expected %02h %b %h%s", tag, out_data[7:0],
                     out_data[9], value, response.address, response.unmapped, response.first,
                     response.alternative ? $sformatf(" or %h", response.second) : ""));
  endfunction

  function automatic void check_output();
    if (reset_edges > 2 && (out_valid !== 1'b0 || alarm_uncorrectable !== 1'b0))
      miss("output active during a core reset");
    if (out_valid !== 1'b1) begin
      if (out_valid !== 1'b0 || out_sor !== 1'b0 || out_type !== 1'b0 || out_data !== '0
          || alarm_uncorrectable !== 1'b0)
        miss($sformatf("output not idle: valid %b sor %b type %b alarm %b data %h", out_valid, out_sor, out_type,
                       alarm_uncorrectable, out_data));
    end else if (out_type === 1'b0) begin
      check_row_beat();
    end else begin
      check_response();
    end
  endfunction

  always @(posedge core_clk) begin
    cycle <= cycle + 1;

    // A core reset ends the epoch from the edge after the one that sees it
    if (close_pending) begin
      close_epoch();
      close_pending = 1'b0;
    end
    if (!core_rst_n) begin
      if (!core_reset_seen && first_reset_edges == 3)
        close_pending = 1'b1;
      core_reset_seen = 1'b1;
      reset_edges++;
    end else begin
      core_reset_seen = 1'b0;
      reset_edges = 0;
    end

    // Nothing is judged until the first reset has been seen at three edges
    if (!core_rst_n && first_reset_edges < 3)
      first_reset_edges <= first_reset_edges + 1;
    if (first_reset_edges == 3)
      check_output();
  end

  // ================================================================
  // Macro monitor
  // ================================================================

  // Between edges, once every macro has sampled its pins, and from the
  // first reset on, since the macros start with random controls
  always @(negedge core_clk) begin
    if (first_reset_edges == 3)
      fakeram_monitor_pkg::sample();
  end

  // ================================================================
  // Verdict and figures
  // ================================================================

  function automatic bit outputs_complete();
    for (int index = row_index; index < rows.size(); index++)
      if (!rows[index].optional)
        return 1'b0;
    for (int index = response_index; index < responses.size(); index++)
      if (responses[index].mode != SUFFIX && responses[index].mode != DROPPABLE
          && responses[index].mode != DROPPABLE_COUNT)
        return 1'b0;
    return 1'b1;
  endfunction

  initial begin
    int  drain;
    int  lost;
    real rate;

    cycle = 0;
    misses = 0;
    row_index = 0;
    row_beat = 0;
    response_index = 0;
    reset_edges = 0;
    first_reset_edges = 0;
    close_pending = 1'b0;
    core_reset_seen = 1'b1;
    beats_matched = 0;
    rows_delivered = 0;
    responses_seen = 0;
    drop_runs_checked = 0;
    excess_cycles = 0.0;
    wait (stimulus_done);

    drain = 0;
    while (!outputs_complete() && drain < DRAIN_CYCLES) begin
      @(posedge core_clk);
      drain++;
    end
    repeat (200) @(posedge core_clk);

    // Whatever is still expected never came
    beats_expected = 0;
    foreach (rows[index])
      if (!rows[index].epoch && !rows[index].optional)
        beats_expected += DATA_BEATS;
    for (int index = row_index; index < rows.size(); index++)
      if (!rows[index].optional)
        miss($sformatf("row %0d never delivered (%0d beats seen)", rows[index].number,
                       index == row_index ? row_beat : 0));
    for (int index = response_index; index < responses.size(); index++)
      skip_response(index);
    foreach (group_mode[group])
      if (group_mode[group] == SUFFIX && !answered_in_group.exists(group))
        miss($sformatf("no read after reset %0d was answered", group));
    if (drop_runs_expected && drop_runs_checked == 0)
      miss($sformatf("no read of DROPPED_READS was answered right after %0d discarded reads", DROP_RUN));
    lost = beats_expected - beats_matched;

    $display("run %s: %0d cycles, %0d rows delivered, %0d read responses, %0d beats lost", test_name, cycle,
             rows_delivered, responses_seen, lost);
    $display("run %s: latency beyond %0d row periods at most %0.2f core cycles", test_name, PUSH_ROWS,
             excess_cycles);
    if (test_name == "workload") begin
      rate = row_beats_sent * 128.0 / (last_row_time - first_row_time + rx_period_ns);
      $display("FIGURE line_rate_gbps %0.2f", rate);
      $display("FIGURE lost_beats %0d", lost);
      $display("FIGURE latency_excess_cycles %0d", $rtoi($ceil(excess_cycles)));
    end
    fakeram_monitor_pkg::report();
    $display("FIGURE cycles %0d", cycle);
    if (misses != 0 || rows.size() != 0 && rows_delivered == 0 && beats_expected != 0)
      $display("BENCH FAIL run %s: %0d misses", test_name, misses);
    else
      $display("BENCH PASS");
    $finish;
  end

endmodule
