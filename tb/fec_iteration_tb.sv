// ------------------------------------------------------------------
// fec_iteration_tb.sv  self-checking bench of one iteration
// ------------------------------------------------------------------

`timescale 1ns/1ps

module fec_iteration_tb;

  import fec_pkg::*;

  // ================================================================
  // Vector layout
  // ================================================================

  localparam int CLEAN_ROWS   = 144;
  localparam int CLEAN_WORDS  = CLEAN_ROWS * ROW_BEATS;
  localparam int SCRIPT_WORDS = 65536;
  localparam int LATENCY      = 5;
  localparam int REPORT_DELAY = 2;
  localparam int PRINT_LIMIT  = 12;
  localparam real DRIVE_DELAY = 0.1;

  localparam logic [3:0] SLOT     = 4'h1;
  localparam logic [3:0] RESET    = 4'h2;
  localparam logic [3:0] FLIP_IN  = 4'h3;
  localparam logic [3:0] FLIP_OUT = 4'h4;
  localparam logic [3:0] REPORT   = 4'h5;
  localparam logic [3:0] START    = 4'h6;
  localparam logic [3:0] FINISH   = 4'hF;

  // ================================================================
  // Design
  // ================================================================

  logic         core_clk;
  logic         core_rst_n;
  logic         in_valid;
  logic         in_sor;
  logic         in_row_valid;
  logic         in_row_break;
  logic [127:0] in_data;
  logic         out_valid;
  logic         out_sor;
  logic         out_row_valid;
  logic         out_row_break;
  logic [127:0] out_data;
  logic         cfg_decode_enable;
  logic         cnt_valid;
  logic [7:0]   cnt_corrected;
  logic [6:0]   cnt_uncorrectable;
  logic         cnt_enabled;
  logic         cnt_late;
  logic         scan_en;
  logic         scan_mode;
  logic [3:0]   scan_out;

  fec_iteration dut (
    .core_clk          (core_clk),
    .core_rst_n        (core_rst_n),
    .in_valid          (in_valid),
    .in_sor            (in_sor),
    .in_row_valid      (in_row_valid),
    .in_row_break      (in_row_break),
    .in_data           (in_data),
    .out_valid         (out_valid),
    .out_sor           (out_sor),
    .out_row_valid     (out_row_valid),
    .out_row_break     (out_row_break),
    .out_data          (out_data),
    .cfg_decode_enable (cfg_decode_enable),
    .cnt_valid         (cnt_valid),
    .cnt_corrected     (cnt_corrected),
    .cnt_uncorrectable (cnt_uncorrectable),
    .cnt_enabled       (cnt_enabled),
    .cnt_late          (cnt_late),
    .scan_en           (scan_en),
    .scan_mode         (scan_mode),
    .scan_in           (4'b0),
    .scan_out          (scan_out)
  );

  // ================================================================
  // Run selection and clock
  // ================================================================

  string test_name;
  string vector_file;
  string vector_folder;
  real   period_ns;
  int    gap_percent;
  bit    full_rate;
  int    high_ps;
  int    low_ps;

  initial begin
    test_name = "latency";
    vector_folder = "tests/cases";
    period_ns = 0.909;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("cases=%s", vector_folder));
    void'($value$plusargs("period_ns=%f", period_ns));
    gap_percent = 0;
    full_rate = 1'b0;
    case (test_name)
      "latency": vector_file = "stream";
      "gaps": begin
        vector_file = "stream";
        gap_percent = 30;
      end
      "interleave", "rotation": begin
        vector_file = test_name;
        full_rate = 1'b1;
      end
      default: vector_file = test_name;
    endcase
    high_ps = $rtoi(period_ns * 500.0 + 0.5);
    low_ps  = $rtoi(period_ns * 1000.0 + 0.5) - high_ps;
  end

  initial begin
    core_clk = 1'b0;
    #1;
    forever begin
      #(high_ps * 0.001) core_clk = 1'b1;
      #(low_ps * 0.001) core_clk = 1'b0;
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

  initial begin
    scan_en = 1'b0;
    scan_mode = 1'b0;
  end

  // The flow times no path from scan_en or scan_mode, so neither may
  // move while core_clk runs
  always @(scan_en or scan_mode) begin
    if ($realtime > 0.0)
      $error("scan_en %b and scan_mode %b changed with core_clk running", scan_en, scan_mode);
  end

`ifdef FAULT_SCAN_EN_PULSE
  // Planted fault: scan_en high for one cycle in mid-run
  initial begin
    repeat (1000) @(posedge core_clk);
    #(DRIVE_DELAY);
    scan_en = 1'b1;
    @(posedge core_clk);
    #(DRIVE_DELAY);
    scan_en = 1'b0;
  end
`endif

  // ================================================================
  // Vectors
  // ================================================================

  logic [127:0] clean [CLEAN_WORDS];
  logic [63:0]  script [SCRIPT_WORDS];

  typedef struct {
    int source;
    int valid_beats;
    bit row_break;
    int fed;
    int reset_cycles;
    bit reset_enable;
    int period;
  } slot_t;

  typedef struct {
    int corrected;
    int uncorrectable;
    bit enabled;
    bit late;
  } report_t;

  slot_t        slots [$];
  logic [127:0] input_flips [int];
  logic [127:0] output_flips [int];
  report_t      reports [int];
  bit           start_enable;
  int           vector_engines;
  int           vector_rows;

  function automatic int key(int slot, int beat);
    return slot * 256 + beat;
  endfunction

  task automatic load_vectors();
    int     index;
    logic [3:0] tag;
    logic [63:0] word;
    slot_t  slot;
    report_t report;
    int     bit_index;

    for (int i = 0; i < SCRIPT_WORDS; i++)
      script[i] = '0;
    $readmemh("tests/cases/rows.hex", clean);
    $readmemh({vector_folder, "/iteration_", vector_file, ".hex"}, script);

    index = 0;
    forever begin
      word = script[index];
      tag = word[63:60];
      index++;
      case (tag)
        START: begin
          start_enable = word[0];
          vector_engines = int'(word[11:8]);
          vector_rows = int'(word[31:16]);
        end
        SLOT: begin
          slot.source = int'(word[15:0]);
          slot.valid_beats = int'(word[24:16]);
          slot.row_break = word[25];
          slot.fed = int'(word[40:32]);
          slot.period = int'(word[50:41]);
          slot.reset_cycles = 0;
          slot.reset_enable = 1'b1;
          slots.push_back(slot);
        end
        RESET: begin
          slots[slots.size() - 1].reset_cycles = int'(word[15:0]);
          slots[slots.size() - 1].reset_enable = word[16];
        end
        FLIP_IN, FLIP_OUT: begin
          bit_index = int'(word[30:24]);
          if (tag == FLIP_IN) begin
            if (!input_flips.exists(key(int'(word[15:0]), int'(word[23:16]))))
              input_flips[key(int'(word[15:0]), int'(word[23:16]))] = '0;
            input_flips[key(int'(word[15:0]), int'(word[23:16]))][bit_index] ^= 1'b1;
          end else begin
            if (!output_flips.exists(key(int'(word[15:0]), int'(word[23:16]))))
              output_flips[key(int'(word[15:0]), int'(word[23:16]))] = '0;
            output_flips[key(int'(word[15:0]), int'(word[23:16]))][bit_index] ^= 1'b1;
          end
        end
        REPORT: begin
          report.corrected = int'(word[23:16]);
          report.uncorrectable = int'(word[30:24]);
          report.enabled = word[31];
          report.late = word[32];
          reports[int'(word[15:0])] = report;
        end
        FINISH: break;
        default: begin
          $display("BENCH FAIL vectors: bad record %h at word %0d of %s", word, index - 1, vector_file);
          $finish;
        end
      endcase
    end
  endtask

  function automatic logic [127:0] input_beat(int slot, int beat);
    logic [127:0] value;
    value = clean[slots[slot].source * ROW_BEATS + beat];
    if (input_flips.exists(key(slot, beat)))
      value ^= input_flips[key(slot, beat)];
    if (slots[slot].valid_beats != 0 && beat >= slots[slot].valid_beats)
      value = '0;
    return value;
  endfunction

  function automatic logic [127:0] output_beat(int slot, int beat);
    logic [127:0] value;
    value = clean[slots[slot].source * ROW_BEATS + beat];
    if (output_flips.exists(key(slot, beat)))
      value ^= output_flips[key(slot, beat)];
    return value;
  endfunction

  // ================================================================
  // Stimulus
  // ================================================================

  // Beat identity beside the driven beat, sampled with it
  int  drive_slot;
  int  drive_epoch_slot;
  int  drive_beat;
  int  epoch_first_slot;
  bit  stimulus_done;
  int  cycle;
  int  last_beat_cycle;

  logic [31:0] random_state;

  function automatic int next_random(int range);
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return int'(random_state % range);
  endfunction

  // Inputs change shortly after the edge, so every process samples them alike
  task automatic next_cycle();
    @(posedge core_clk);
    #(DRIVE_DELAY);
  endtask

  task automatic drive_idle(bit junk);
    in_valid = 1'b0;
    if (junk) begin
      in_sor = next_random(2) == 1;
      in_row_valid = next_random(2) == 1;
      in_row_break = next_random(2) == 1;
      in_data = {4{random_state}};
    end else begin
      in_sor = 1'b0;
      in_row_valid = 1'b0;
      in_row_break = 1'b0;
      in_data = '0;
    end
    drive_slot = -1;
  endtask

  // Beat pacing: every cycle, nine in eleven with one root engine, or random gaps
  function automatic bit may_send();
    if (full_rate)
      return 1'b1;
    if (gap_percent != 0)
      return next_random(100) >= gap_percent;
    if (ROOT_ENGINES == 1)
      return (cycle % 11) < 9;
    return 1'b1;
  endfunction

  initial begin : stimulus
    int epoch_slot;
    int pause;

    in_valid = 1'b0;
    in_sor = 1'b0;
    in_row_valid = 1'b0;
    in_row_break = 1'b0;
    in_data = '0;
    core_rst_n = 1'b0;
    drive_slot = -1;
    drive_epoch_slot = 0;
    drive_beat = 0;
    epoch_first_slot = 0;
    stimulus_done = 1'b0;
    last_beat_cycle = 0;
    random_state = 32'h1F2E3D4C;
    start_enable = 1'b1;
    vector_engines = 0;
    vector_rows = 0;
    #0.1;
    load_vectors();
    if (vector_engines != ROOT_ENGINES || vector_rows != CLEAN_ROWS) begin
      $display("BENCH FAIL vectors were made for ROOT_ENGINES = %0d and %0d clean rows, the bench has %0d and %0d; run tests/cases/generate.py",
               vector_engines, vector_rows, ROOT_ENGINES, CLEAN_ROWS);
      $finish;
    end
    cfg_decode_enable = start_enable;
    $display("run %s: %0d slots from iteration_%s.hex, gaps %0d%%, ROOT_ENGINES %0d",
             test_name, slots.size(), vector_file, gap_percent, ROOT_ENGINES);
    if (full_rate)
      $display("run %s: one beat in every cycle", test_name);

    repeat (4) next_cycle();
    epoch_slot = 0;
    for (int slot = 0; slot < slots.size(); slot++) begin

      // Long pause at some row starts when gaps are on, never before a slot with a period
      if (gap_percent != 0 && epoch_slot != 0 && slots[slot].period == 0 && next_random(4) == 0) begin
        pause = 20 + next_random(400);
        repeat (pause) begin
          drive_idle(1'b1);
          next_cycle();
        end
      end

      for (int beat = 0; beat < slots[slot].fed; beat++) begin
        // A slot with a period goes at full rate, and its beat 254 exactly
        // that many cycles after the beat 254 before it
        if (slots[slot].period != 0) begin
          while (beat == ROW_BEATS - 1 && cycle + 1 < last_beat_cycle + slots[slot].period) begin
            drive_idle(1'b1);
            next_cycle();
          end
        end else begin
          // The first beat after a reset goes in the release cycle
          while (core_rst_n && !may_send()) begin
            drive_idle(1'b1);
            next_cycle();
          end
        end
        core_rst_n = 1'b1;
        in_valid = 1'b1;
        in_sor = beat == 0;
        in_row_valid = beat < slots[slot].valid_beats;
        in_row_break = slots[slot].row_break;
        in_data = input_beat(slot, beat);
        drive_slot = slot;
        drive_epoch_slot = epoch_slot;
        drive_beat = beat;
        next_cycle();
        if (beat == ROW_BEATS - 1)
          last_beat_cycle = cycle;
      end
      epoch_slot++;

      // Reset in mid-row, with junk beats offered while it lasts
      if (slots[slot].reset_cycles != 0) begin
        core_rst_n = 1'b0;
        cfg_decode_enable = slots[slot].reset_enable;
        repeat (slots[slot].reset_cycles) begin
          in_valid = 1'b1;
          in_sor = next_random(2) == 1;
          in_row_valid = 1'b1;
          in_row_break = 1'b0;
          in_data = {4{random_state}};
          drive_slot = -1;
          next_cycle();
        end
        epoch_slot = 0;
        epoch_first_slot = slot + 1;
      end
    end
    drive_idle(1'b0);
    repeat (LATENCY + REPORT_DELAY + 20) next_cycle();
    stimulus_done = 1'b1;
  end

  // ================================================================
  // Checks
  // ================================================================

  typedef struct {
    int           due;
    bit           sor;
    bit           row_valid;
    bit           row_break;
    bit           check_break;
    logic [127:0] data;
    int           slot;
    int           beat;
    bit           optional;
  } beat_t;

  typedef struct {
    int      due;
    int      slot;
    report_t report;
    bit      optional;
  } due_report_t;

  beat_t       pending [$];
  due_report_t pending_reports [$];
  int          beats_checked;
  int          reports_checked;
  int          misses;
  int          timing_misses;
  int          data_misses;
  int          flag_misses;
  int          report_misses;
  int          late_reports;
  int          reset_edges;

  function automatic void miss(string text);
    misses++;
    if (misses <= PRINT_LIMIT)
      $display("MISS cycle %0d: %s", cycle, text);
  endfunction

  // Expected departing beat for a beat accepted in epoch slot e: slot e - 10
  function automatic beat_t departing(int epoch_slot, int beat);
    beat_t expected;
    int    slot;
    expected.due = cycle + LATENCY;
    expected.sor = beat == 0;
    expected.beat = beat;
    expected.optional = 1'b0;
    if (epoch_slot < RING_ROWS) begin
      expected.slot = -1;
      expected.row_valid = 1'b0;
      expected.row_break = 1'b0;
      expected.check_break = 1'b0;
      expected.data = '0;
    end else begin
      slot = epoch_first_slot + epoch_slot - RING_ROWS;
      expected.slot = slot;
      expected.row_valid = slots[slot].valid_beats == ROW_BEATS;
      expected.row_break = slots[slot].row_break;
      expected.check_break = 1'b1;
      expected.data = expected.row_valid ? output_beat(slot, beat) : '0;
    end
    return expected;
  endfunction

  function automatic void check_departing();
    beat_t expected;
    if (pending.size() != 0 && pending[0].due == cycle) begin
      expected = pending.pop_front();
      if (out_valid !== 1'b1 && expected.optional)
        return;
      if (out_valid !== 1'b1) begin
        timing_misses++;
        miss($sformatf("out_valid low, expected slot %0d beat %0d", expected.slot, expected.beat));
        return;
      end
      beats_checked++;
      if (out_sor !== expected.sor || out_row_valid !== expected.row_valid
          || (expected.check_break && out_row_break !== expected.row_break)) begin
        flag_misses++;
        miss($sformatf("slot %0d beat %0d flags sor %b valid %b break %b, expected %b %b %b",
                       expected.slot, expected.beat, out_sor, out_row_valid, out_row_break,
                       expected.sor, expected.row_valid, expected.row_break));
      end
      if (out_data !== expected.data) begin
        data_misses++;
        miss($sformatf("slot %0d beat %0d data differs in %0d bits", expected.slot, expected.beat,
                       $countones(out_data ^ expected.data)));
      end
    end else if (out_valid !== 1'b0 || out_sor !== 1'b0 || out_row_valid !== 1'b0
                 || out_row_break !== 1'b0 || out_data !== '0) begin
      timing_misses++;
      miss($sformatf("output not idle: valid %b sor %b row_valid %b break %b data %h",
                     out_valid, out_sor, out_row_valid, out_row_break, out_data));
    end
  endfunction

  function automatic void check_report();
    due_report_t report;
    if (cnt_valid === 1'b1 && cnt_late !== 1'b0)
      late_reports++;
    if (pending_reports.size() != 0 && pending_reports[0].due == cycle) begin
      report = pending_reports.pop_front();
      if (cnt_valid !== 1'b1 && report.optional)
        return;
      if (cnt_valid !== 1'b1) begin
        report_misses++;
        miss($sformatf("no report of slot %0d", report.slot));
        return;
      end
      reports_checked++;
      if (cnt_corrected !== report.report.corrected[7:0]
          || cnt_uncorrectable !== report.report.uncorrectable[6:0]
          || cnt_enabled !== report.report.enabled || cnt_late !== report.report.late) begin
        report_misses++;
        miss($sformatf("report of slot %0d: corrected %0d uncorrectable %0d enabled %b late %b, expected %0d %0d %b %b",
                       report.slot, cnt_corrected, cnt_uncorrectable, cnt_enabled, cnt_late,
                       report.report.corrected, report.report.uncorrectable,
                       report.report.enabled, report.report.late));
      end
    end else if (cnt_valid !== 1'b0 || cnt_corrected !== '0 || cnt_uncorrectable !== '0
                 || cnt_enabled !== 1'b0 || cnt_late !== 1'b0) begin
      report_misses++;
      miss($sformatf("report port not idle: valid %b corrected %0d uncorrectable %0d enabled %b late %b",
                     cnt_valid, cnt_corrected, cnt_uncorrectable, cnt_enabled, cnt_late));
    end
  endfunction

  // The specification does not say whether a reset cancels beats and
  // reports in flight, so each may still leave, and must then be right.
  function automatic void flush();
    foreach (pending[index])
      if (pending[index].due > cycle)
        pending[index].optional = 1'b1;
    foreach (pending_reports[index])
      if (pending_reports[index].due > cycle)
        pending_reports[index].optional = 1'b1;
  endfunction

  // Beat 254 of a slot brings the report of the slot before it
  function automatic void accept();
    due_report_t report;
    if (drive_slot < 0) begin
      miss("bench drove a beat without identity");
      return;
    end
    pending.push_back(departing(drive_epoch_slot, drive_beat));
    if (drive_beat == ROW_BEATS - 1 && drive_epoch_slot > 0) begin
      report.due = cycle + REPORT_DELAY;
      report.slot = drive_slot - 1;
      report.optional = 1'b0;
      if (reports.exists(report.slot)) begin
        report.report = reports[report.slot];
        pending_reports.push_back(report);
      end else begin
        miss($sformatf("vectors hold no report of slot %0d", report.slot));
      end
    end
  endfunction

  // Nothing is judged until the first reset has been seen at three edges,
  // because registers start unknown and the reset may be registered inside
  always @(posedge core_clk) begin
    cycle <= cycle + 1;
    if (reset_edges == 3) begin
      check_departing();
      check_report();
    end
    if (!core_rst_n) begin
      if (reset_edges < 3)
        reset_edges <= reset_edges + 1;
      flush();
    end
    if (core_rst_n && in_valid)
      accept();
  end

  // ================================================================
  // Macro monitor
  // ================================================================

  // Between edges, once every macro has sampled its pins, and from the
  // first reset on, since the macros start with random controls
  always @(negedge core_clk) begin
    if (reset_edges == 3)
      fakeram_monitor_pkg::sample();
  end

  // ================================================================
  // Verdict
  // ================================================================

  initial begin
    cycle = 0;
    misses = 0;
    beats_checked = 0;
    reports_checked = 0;
    timing_misses = 0;
    data_misses = 0;
    flag_misses = 0;
    report_misses = 0;
    late_reports = 0;
    reset_edges = 0;
    wait (stimulus_done);
    @(posedge core_clk);
    $display("run %s: %0d cycles, %0d departing beats and %0d reports checked", test_name, cycle,
             beats_checked, reports_checked);
    $display("run %s: misses %0d (timing %0d, data %0d, flags %0d, reports %0d), late reports %0d",
             test_name, misses, timing_misses, data_misses, flag_misses, report_misses, late_reports);
    fakeram_monitor_pkg::report();
    $display("FIGURE cycles %0d", cycle);
    if (misses != 0 || beats_checked == 0 || reports_checked == 0)
      $display("BENCH FAIL run %s", test_name);
    else
      $display("BENCH PASS");
    $finish;
  end

endmodule
