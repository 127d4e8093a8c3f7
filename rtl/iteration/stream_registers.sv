// ------------------------------------------------------------------
// stream_registers.sv  input stages, beat plan and row flags
// ------------------------------------------------------------------

module stream_registers
  import fec_pkg::*;
(
  input  logic         core_clk,
  input  logic         core_rst_n,

  // Stream in
  input  logic         in_valid,
  input  logic         in_sor,
  input  logic         in_row_valid,
  input  logic         in_row_break,
  input  logic [127:0] in_data,

  // Second stage, which accesses the ring in the next cycle
  output logic         stage2_valid,
  output logic [7:0]   stage2_beat,
  output logic [127:0] stage2_data,
  output logic [3:0]   stage2_write_pair,
  output logic [3:0]   stage2_depart_pair,
  output logic [3:0]   stage2_low_pair,
  output logic [7:0]   stage2_low_word,
  output logic [3:0]   stage2_high_pair,
  output logic [7:0]   stage2_high_word,

  // Macros taken at the pins: by the beat there now, by the beat in
  // stage 2 in the next cycle, and by a beat at the port now three
  // cycles later, if it arrives
  output logic [19:0]  access_usage,
  output logic [19:0]  stage2_usage,
  output logic [19:0]  port_usage,

  // Access stage
  output logic         access_valid,
  output logic [7:0]   access_beat,
  output logic [3:0]   access_slot,

  // Return stage, while rd_out is valid
  output logic         return_valid,
  output logic [7:0]   return_beat,
  output logic         return_first,
  output logic         return_depart_valid,
  output logic         return_depart_break,

  // Accumulate stage, while the read registers are valid
  output logic         accumulate_valid,
  output logic         accumulate_first,
  output logic         accumulate_last,
  output logic [ASSEMBLY_GROUPS-1:0][9:0] accumulate_low_select,
  output logic [ASSEMBLY_GROUPS-1:0][9:0] accumulate_high_select,
  output logic [9:0]   accumulate_depart_select,
  output logic [ASSEMBLY_GROUPS-1:0][5:0] accumulate_low_group,
  output logic [ASSEMBLY_GROUPS-1:0][5:0] accumulate_high_group,

  // Rows
  output logic         row_report,
  output logic         row_rule,
  output logic [3:0]   row_slot
);

  localparam logic [7:0] LAST_BEAT = 8'd254;
  localparam logic [3:0] FULL_COUNT = 4'd9;

  typedef struct packed {
    logic [7:0]  beat;
    logic [3:0]  slot;
    logic [3:0]  write_pair;
    logic [3:0]  low_offset;
    logic [7:0]  low_word;
    logic [3:0]  high_offset;
    logic [7:0]  high_word;
  } entry_t;

  typedef struct packed {
    logic [7:0]  beat;
    logic [3:0]  slot;
    logic [3:0]  write_pair;
    logic [3:0]  depart_pair;
    logic [3:0]  low_pair;
    logic [7:0]  low_word;
    logic [3:0]  high_pair;
    logic [7:0]  high_word;
    logic [19:0] usage;
  } plan_t;

  // ------------------------------------------------------------------
  // Pair arithmetic
  // ------------------------------------------------------------------

  function automatic logic [3:0] next_pair(logic [3:0] pair);
    return (pair == 4'd9) ? 4'd0 : pair + 4'd1;
  endfunction

  function automatic logic [3:0] add_pairs(logic [3:0] left, logic [3:0] right);
    logic [4:0] sum;
    sum = {1'b0, left} + {1'b0, right};
    return (sum >= 5'd10) ? 4'(sum - 5'd10) : sum[3:0];
  endfunction

  function automatic logic [9:0] pair_select(logic [3:0] pair);
    return 10'b1 << pair;
  endfunction

  // Macro m is the low (m even) or high (m odd) macro of pair m / 2
  function automatic logic [19:0] pair_macros(logic [3:0] pair);
    return 20'b11 << {pair, 1'b0};
  endfunction

  function automatic logic [19:0] low_macro(logic [3:0] pair);
    return 20'b01 << {pair, 1'b0};
  endfunction

  function automatic logic [19:0] high_macro(logic [3:0] pair);
    return 20'b10 << {pair, 1'b0};
  endfunction

  function automatic plan_t make_plan(entry_t entry);
    plan_t plan;
    plan.beat = entry.beat;
    plan.slot = entry.slot;
    plan.write_pair = entry.write_pair;
    plan.depart_pair = (entry.beat == LAST_BEAT) ? next_pair(entry.slot) : next_pair(entry.write_pair);
    plan.low_pair = add_pairs(entry.slot, entry.low_offset);
    plan.low_word = entry.low_word;
    plan.high_pair = add_pairs(entry.slot, entry.high_offset);
    plan.high_word = entry.high_word;
    plan.usage = pair_macros(plan.write_pair) | pair_macros(plan.depart_pair) | low_macro(plan.low_pair) | high_macro(plan.high_pair);
    return plan;
  endfunction

  // ------------------------------------------------------------------
  // Stage 1
  // ------------------------------------------------------------------

  // Stage 1 is a plain register of the ports, so that no port feeds logic.
  // Its valid has no reset: the ports are idle during a reset, and stage 2
  // drops whatever stage 1 holds then.
  logic         stage1_valid;
  logic         stage1_sor;
  logic         stage1_row_valid;
  logic         stage1_row_break;
  logic [127:0] stage1_data;

  always_ff @(posedge core_clk) begin
    stage1_valid <= in_valid;
  end

  always_ff @(posedge core_clk) begin
    if (in_valid) begin
      stage1_sor <= in_sor;
      stage1_row_valid <= in_row_valid;
      stage1_row_break <= in_row_break;
      stage1_data <= in_data;
    end
  end

  // ------------------------------------------------------------------
  // Plan of the coming beats
  // ------------------------------------------------------------------

  // plan_next is the plan of the beat in stage 1, or of the next beat to
  // arrive, and plan_after that of the beat after it. The chain moves on
  // when a beat leaves stage 1. Behind them it holds the table entry of
  // the following beat and the index of the one after, so that the table
  // lookup and the pair arithmetic take a cycle each.
  entry_t     start_entry [3];
  entry_t     lookup_entry;
  entry_t     coming_entry;
  plan_t      plan_next;
  plan_t      plan_after;
  logic [7:0] lookup_beat;
  logic [3:0] lookup_slot;
  logic [3:0] lookup_write_pair;

  // Beats 0 to 2 of slot 0 come first after a reset
  assign start_entry[0] = {8'd0, 4'd0, 4'd0, access_start_pkg::START_READS_0};
  assign start_entry[1] = {8'd1, 4'd0, 4'd1, access_start_pkg::START_READS_1};
  assign start_entry[2] = {8'd2, 4'd0, 4'd2, access_start_pkg::START_READS_2};

  logic [3:0] lookup_low_offset;
  logic [7:0] lookup_low_word;
  logic [3:0] lookup_high_offset;
  logic [7:0] lookup_high_word;

  access_table lookup_table (
    .beat      (lookup_beat),
    .low_pair  (lookup_low_offset),
    .low_word  (lookup_low_word),
    .high_pair (lookup_high_offset),
    .high_word (lookup_high_word)
  );

  assign lookup_entry = {lookup_beat, lookup_slot, lookup_write_pair, lookup_low_offset, lookup_low_word, lookup_high_offset, lookup_high_word};

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      plan_next <= make_plan(start_entry[0]);
      plan_after <= make_plan(start_entry[1]);
      coming_entry <= start_entry[2];
      lookup_beat <= 8'd3;
      lookup_slot <= 4'd0;
      lookup_write_pair <= 4'd3;
    end else if (stage1_valid) begin
      plan_next <= plan_after;
      plan_after <= make_plan(coming_entry);
      coming_entry <= lookup_entry;
      if (lookup_beat == LAST_BEAT) begin
        lookup_beat <= 8'd0;
        lookup_slot <= next_pair(lookup_slot);
        lookup_write_pair <= next_pair(lookup_slot);
      end else begin
        lookup_beat <= lookup_beat + 8'd1;
        lookup_write_pair <= next_pair(lookup_write_pair);
      end
    end
  end

  // A beat at the port in this cycle takes the first plan after stage 1
  assign port_usage = stage1_valid ? plan_after.usage : plan_next.usage;

  // Start of row on beat 0 only
  // Checked from two cycles after reset, for a random register start
  assert property (@(posedge core_clk) disable iff (!core_rst_n) !($past(core_rst_n, 2) && stage1_valid) || stage1_sor == (plan_next.beat == 8'd0))
    else $error("in_sor does not match the beat count");

  // ------------------------------------------------------------------
  // Row flags and decode-enable rule
  // ------------------------------------------------------------------

  logic [9:0] slot_valid;
  logic [9:0] slot_break;
  logic       depart_valid_held;
  logic       depart_break_held;
  logic       depart_valid;
  logic       depart_break;
  logic       first_beat;
  logic       last_beat;
  logic       row_valid_final;
  logic [3:0] valid_count;
  logic [3:0] valid_count_next;
  logic       rows_seen;
  logic       row_done;

  assign first_beat = plan_next.beat == 8'd0;
  assign last_beat = plan_next.beat == LAST_BEAT;

  // The arriving row replaces the departing row's flags at its beat 0
  assign depart_valid = first_beat ? slot_valid[plan_next.slot] : depart_valid_held;
  assign depart_break = first_beat ? slot_break[plan_next.slot] : depart_break_held;

  always_ff @(posedge core_clk) begin
    if (stage1_valid && first_beat) begin
      depart_valid_held <= slot_valid[plan_next.slot];
      depart_break_held <= slot_break[plan_next.slot];
    end
  end

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      slot_valid <= '0;
      slot_break <= '0;
    end else if (stage1_valid) begin
      if (first_beat) begin
        slot_valid[plan_next.slot] <= stage1_row_valid;
        slot_break[plan_next.slot] <= stage1_row_break;
      end else begin
        slot_valid[plan_next.slot] <= slot_valid[plan_next.slot] & stage1_row_valid;
      end
    end
  end

  assign row_valid_final = slot_valid[plan_next.slot] & stage1_row_valid;

  always_comb begin
    if (!row_valid_final) begin
      valid_count_next = 4'd0;
    end else if (slot_break[plan_next.slot]) begin
      valid_count_next = 4'd1;
    end else if (valid_count == FULL_COUNT) begin
      valid_count_next = FULL_COUNT;
    end else begin
      valid_count_next = valid_count + 4'd1;
    end
  end

  assign row_done = stage1_valid & last_beat;
  assign row_report = row_done & rows_seen;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      valid_count <= 4'd0;
      row_rule <= 1'b0;
      row_slot <= 4'd0;
      rows_seen <= 1'b0;
    end else if (row_done) begin
      valid_count <= valid_count_next;
      row_rule <= valid_count_next == FULL_COUNT;
      row_slot <= plan_next.slot;
      rows_seen <= 1'b1;
    end
  end

  // ------------------------------------------------------------------
  // Stage 2
  // ------------------------------------------------------------------

  plan_t stage2_plan;
  logic  stage2_depart_valid;
  logic  stage2_depart_break;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      stage2_valid <= 1'b0;
    end else begin
      stage2_valid <= stage1_valid;
    end
  end

  always_ff @(posedge core_clk) begin
    if (stage1_valid) begin
      stage2_data <= stage1_data;
      stage2_plan <= plan_next;
      stage2_depart_valid <= depart_valid;
      stage2_depart_break <= depart_break;
    end
  end

  assign stage2_usage = stage2_plan.usage & {20{stage2_valid}};
  assign stage2_beat = stage2_plan.beat;
  assign stage2_write_pair = stage2_plan.write_pair;
  assign stage2_depart_pair = stage2_plan.depart_pair;
  assign stage2_low_pair = stage2_plan.low_pair;
  assign stage2_low_word = stage2_plan.low_word;
  assign stage2_high_pair = stage2_plan.high_pair;
  assign stage2_high_word = stage2_plan.high_word;

  // ------------------------------------------------------------------
  // Access, return and accumulate stages
  // ------------------------------------------------------------------

  logic [3:0] access_low_pair;
  logic [3:0] access_high_pair;
  logic [3:0] access_depart_pair;
  logic [5:0] access_low_group;
  logic [5:0] access_high_group;
  logic       access_depart_valid;
  logic       access_depart_break;
  logic [3:0] return_low_pair;
  logic [3:0] return_high_pair;
  logic [3:0] return_depart_pair;
  logic [5:0] return_low_group;
  logic [5:0] return_high_group;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      access_valid <= 1'b0;
      return_valid <= 1'b0;
      accumulate_valid <= 1'b0;
    end else begin
      access_valid <= stage2_valid;
      return_valid <= access_valid;
      accumulate_valid <= return_valid;
    end
  end

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      access_usage <= '0;
    end else begin
      access_usage <= stage2_usage;
    end
  end

  always_ff @(posedge core_clk) begin
    if (stage2_valid) begin
      access_beat <= stage2_plan.beat;
      access_slot <= stage2_plan.slot;
      access_low_pair <= stage2_plan.low_pair;
      access_high_pair <= stage2_plan.high_pair;
      access_depart_pair <= stage2_plan.depart_pair;
      access_low_group <= stage2_plan.low_word[7:2];
      access_high_group <= stage2_plan.high_word[7:2];
      access_depart_valid <= stage2_depart_valid;
      access_depart_break <= stage2_depart_break;
    end
  end

  always_ff @(posedge core_clk) begin
    if (access_valid) begin
      return_beat <= access_beat;
      return_low_pair <= access_low_pair;
      return_high_pair <= access_high_pair;
      return_depart_pair <= access_depart_pair;
      return_low_group <= access_low_group;
      return_high_group <= access_high_group;
      return_depart_valid <= access_depart_valid;
      return_depart_break <= access_depart_break;
    end
  end

  assign return_first = return_beat == 8'd0;

  always_ff @(posedge core_clk) begin
    if (return_valid) begin
      accumulate_first <= return_beat == 8'd0;
      accumulate_last <= return_beat == LAST_BEAT;
      accumulate_depart_select <= pair_select(return_depart_pair);
      // One copy for each lane group of the assembly, each driving only
      // its own group's row-select and rotation gates
      for (int group = 0; group < ASSEMBLY_GROUPS; group++) begin
        accumulate_low_select[group] <= pair_select(return_low_pair);
        accumulate_high_select[group] <= pair_select(return_high_pair);
        accumulate_low_group[group] <= return_low_group;
        accumulate_high_group[group] <= return_high_group;
      end
    end
  end

endmodule
