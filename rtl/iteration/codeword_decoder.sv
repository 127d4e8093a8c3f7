// ------------------------------------------------------------------
// codeword_decoder.sv  solver, root engines and result queue of a row
// ------------------------------------------------------------------

module codeword_decoder
  import gf_pkg::*;
#(
  parameter int ROOT_ENGINES = 2
) (
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        decode_start,

  // Holding copy
  output logic [5:0]  read_codeword,
  input  logic [30:0] read_syndrome,

  // Results
  output logic        fix_valid,
  input  logic        fix_ready,
  output logic [5:0]  fix_codeword,
  output logic [1:0]  fix_count,
  output logic [9:0]  fix_degree [3],
  output logic        fix_uncorrectable,
  output logic        decode_done
);

  localparam int CODEWORDS = 64;

  // One engine takes a codeword every four cycles, so with one engine the
  // solver is loaded with a pair every eight cycles. With more engines the
  // solver's own pace of a pair every six cycles applies.
  localparam int PAIR_CYCLES = ROOT_ENGINES == 1 ? 8 : 6;

  logic advance;
  logic abandon;

  assign abandon = decode_start;

  // ------------------------------------------------------------------
  // Syndrome readout
  // ------------------------------------------------------------------

  logic        active;
  logic [6:0]  read_pointer;
  logic        pending_valid;
  logic [30:0] pending;
  logic [2:0]  pace;
  logic        load_allowed;
  logic        load_ready;
  logic        load_taken;
  logic        read_taken;

  assign read_codeword = read_pointer[5:0];
  assign load_allowed = ROOT_ENGINES > 1 || pace < 3'd2;
  assign load_taken = pending_valid && load_allowed && load_ready;
  assign read_taken = active && !read_pointer[6] && (!pending_valid || load_taken);

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      read_pointer <= '0;
      pending_valid <= 1'b0;
      pace <= '0;
    end else if (decode_start) begin
      read_pointer <= '0;
      pending_valid <= 1'b0;
      pace <= 3'(PAIR_CYCLES - 1);
    end else if (advance && active) begin
      if (read_taken) begin
        read_pointer <= read_pointer + 7'd1;
      end
      pending_valid <= read_taken || (pending_valid && !load_taken);
      pace <= pace == 3'(PAIR_CYCLES - 1) ? 3'd0 : pace + 3'd1;
    end
  end

  always_ff @(posedge core_clk) begin
    if (advance && read_taken) begin
      pending <= read_syndrome;
    end
  end

  // ------------------------------------------------------------------
  // Key-equation solver
  // ------------------------------------------------------------------

  logic lambda_valid;
  gf_t  lambda [4];
  logic lambda_parity;
  logic lambda_clean;

  key_equation_solver solver (
    .core_clk      (core_clk),
    .core_rst_n    (core_rst_n),
    .advance       (advance),
    .abandon       (abandon),
    .load_ready    (load_ready),
    .load_valid    (pending_valid && load_allowed),
    .load_syndrome (pending),
    .lambda_valid  (lambda_valid),
    .lambda        (lambda),
    .lambda_parity (lambda_parity),
    .lambda_clean  (lambda_clean)
  );

  // ------------------------------------------------------------------
  // Dispatch to the engines in turn
  // ------------------------------------------------------------------

  logic                    dispatch_valid;
  gf_t                     dispatch_lambda [4];
  logic                    dispatch_parity;
  logic                    dispatch_clean;
  logic [ROOT_ENGINES-1:0] engine_start;

  if (ROOT_ENGINES == 1) begin : gen_single

    // The second locator of a pair waits here for four cycles
    logic       waiting;
    gf_t        waiting_lambda [4];
    logic       waiting_parity;
    logic       waiting_clean;
    logic [1:0] busy;

    assign dispatch_valid = busy == '0 && (waiting || lambda_valid);
    assign dispatch_lambda = waiting ? waiting_lambda : lambda;
    assign dispatch_parity = waiting ? waiting_parity : lambda_parity;
    assign dispatch_clean = waiting ? waiting_clean : lambda_clean;
    assign engine_start = dispatch_valid;

    always_ff @(posedge core_clk) begin
      if (!core_rst_n || abandon) begin
        waiting <= 1'b0;
        busy <= '0;
      end else if (advance) begin
        waiting <= lambda_valid && (waiting || busy != '0) || waiting && !dispatch_valid;
        busy <= dispatch_valid ? 2'd3 : busy - 2'(busy != '0);
      end
    end

    // Same start-up gate as the checks at the end
    assert property (@(posedge core_clk) disable iff (!core_rst_n) !($past(core_rst_n, 2) && advance && lambda_valid && waiting && busy != '0))
      else $error("codeword_decoder: locator arrived with the engine and buffer busy");

    always_ff @(posedge core_clk) begin
      if (advance && lambda_valid && (waiting || busy != '0)) begin
        waiting_lambda <= lambda;
        waiting_parity <= lambda_parity;
        waiting_clean <= lambda_clean;
      end
    end

  end else begin : gen_turns

    logic [$clog2(ROOT_ENGINES)-1:0] turn;

    assign dispatch_valid = lambda_valid;
    assign dispatch_lambda = lambda;
    assign dispatch_parity = lambda_parity;
    assign dispatch_clean = lambda_clean;

    always_comb begin
      engine_start = '0;
      engine_start[turn] = lambda_valid;
    end

    always_ff @(posedge core_clk) begin
      if (!core_rst_n || abandon) begin
        turn <= '0;
      end else if (advance && lambda_valid) begin
        turn <= turn == ($clog2(ROOT_ENGINES))'(ROOT_ENGINES - 1) ? '0 : turn + 1'b1;
      end
    end

  end

  // ------------------------------------------------------------------
  // Root engines
  // ------------------------------------------------------------------

  logic [ROOT_ENGINES-1:0] result_valid;
  logic [ROOT_ENGINES-1:0] result_flips;
  logic [1:0]              result_count [ROOT_ENGINES];
  logic [29:0]             result_degrees [ROOT_ENGINES];
  logic [ROOT_ENGINES-1:0] result_uncorrectable;

  for (genvar engine = 0; engine < ROOT_ENGINES; engine++) begin : gen_engine
    logic [9:0] degree [3];

    root_engine root_finder (
      .core_clk             (core_clk),
      .core_rst_n           (core_rst_n),
      .advance              (advance),
      .abandon              (abandon),
      .start                (engine_start[engine]),
      .lambda               (dispatch_lambda),
      .parity               (dispatch_parity),
      .clean                (dispatch_clean),
      .result_valid         (result_valid[engine]),
      .result_flips         (result_flips[engine]),
      .result_count         (result_count[engine]),
      .result_degree        (degree),
      .result_uncorrectable (result_uncorrectable[engine])
    );

    assign result_degrees[engine] = {degree[2], degree[1], degree[0]};
  end

  // Engines finish in codeword order and never in the same cycle
  logic       outcome_valid;
  logic       outcome_flips;
  logic [1:0] outcome_count;
  logic [9:0] outcome_degree [3];
  logic       outcome_uncorrectable;

  always_comb begin
    outcome_valid = |result_valid;
    outcome_flips = 1'b0;
    outcome_count = '0;
    outcome_degree[0] = '0;
    outcome_degree[1] = '0;
    outcome_degree[2] = '0;
    outcome_uncorrectable = 1'b0;
    for (int engine = 0; engine < ROOT_ENGINES; engine++) begin
      if (result_valid[engine]) begin
        outcome_flips = outcome_flips | result_flips[engine];
        outcome_count = outcome_count | result_count[engine];
        outcome_degree[0] = outcome_degree[0] | result_degrees[engine][9:0];
        outcome_degree[1] = outcome_degree[1] | result_degrees[engine][19:10];
        outcome_degree[2] = outcome_degree[2] | result_degrees[engine][29:20];
        outcome_uncorrectable = outcome_uncorrectable | result_uncorrectable[engine];
      end
    end
  end

  // ------------------------------------------------------------------
  // Result queue
  // ------------------------------------------------------------------

  // Two entries, so that the stall is taken from the queue's own state
  // and not from fix_ready in the same cycle.
  typedef struct packed {
    logic [5:0] codeword;
    logic [1:0] count;
    logic [9:0] degree_2;
    logic [9:0] degree_1;
    logic [9:0] degree_0;
    logic       uncorrectable;
  } fix_t;

  fix_t       head;
  fix_t       tail;
  fix_t       arriving;
  logic [1:0] filled;
  logic       push;
  logic       pop;
  logic [6:0] emitted;

  assign advance = filled != 2'd2;
  assign push = advance && outcome_valid && outcome_flips;
  assign pop = fix_valid && fix_ready;

  assign arriving = {emitted[5:0], outcome_count, outcome_degree[2], outcome_degree[1], outcome_degree[0], outcome_uncorrectable};

  always_ff @(posedge core_clk) begin
    if (!core_rst_n || abandon) begin
      filled <= '0;
    end else begin
      filled <= filled + 2'(push) - 2'(pop);
    end
  end

  always_ff @(posedge core_clk) begin
    if (pop) begin
      head <= tail;
    end
    if (push && (filled == 2'd0 || filled == 2'd1 && pop)) begin
      head <= arriving;
    end
    if (push && filled == 2'd1 && !pop) begin
      tail <= arriving;
    end
  end

  assign fix_valid = filled != 2'd0;
  assign fix_codeword = head.codeword;
  assign fix_count = head.count;
  assign fix_degree[0] = head.degree_0;
  assign fix_degree[1] = head.degree_1;
  assign fix_degree[2] = head.degree_2;
  assign fix_uncorrectable = head.uncorrectable;

  // ------------------------------------------------------------------
  // Row progress
  // ------------------------------------------------------------------

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      active <= 1'b0;
      emitted <= '0;
      decode_done <= 1'b0;
    end else if (decode_start) begin
      active <= 1'b1;
      emitted <= '0;
      decode_done <= 1'b0;
    end else begin
      if (advance && outcome_valid) begin
        emitted <= emitted + 7'd1;
      end
      decode_done <= active && emitted == 7'(CODEWORDS) && filled == 2'd0;
      if (active && emitted == 7'(CODEWORDS) && filled == 2'd0) begin
        active <= 1'b0;
      end
    end
  end

  // ------------------------------------------------------------------
  // Checks
  // ------------------------------------------------------------------

  // In gate-level runs the reset input is unknown for up to two cycles,
  // because the partition's reset register and the top's synchronizer
  // start random. Each check therefore also needs the input high two
  // cycles earlier, which $past gives as low until two cycles have been
  // sampled.
  assert property (@(posedge core_clk) disable iff (!core_rst_n) !$past(core_rst_n, 2) || (result_valid & (result_valid - 1'b1)) == '0)
    else $error("codeword_decoder: two engines finished together");

endmodule
