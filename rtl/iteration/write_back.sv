// ------------------------------------------------------------------
// write_back.sv  flip read-modify-write, patches and row report
// ------------------------------------------------------------------

module write_back #(
  parameter int QUEUE_ENTRIES = 6
) (
  input  logic        core_clk,
  input  logic        core_rst_n,

  // Rows
  input  logic        hold_loaded,
  input  logic        cfg_decode_enable,
  input  logic        row_rule,
  input  logic [3:0]  row_slot,
  input  logic        row_report,

  // Access plan
  input  logic [19:0] access_usage,
  input  logic [19:0] stage2_usage,
  input  logic [19:0] port_usage,
  input  logic        access_valid,
  input  logic [7:0]  access_beat,
  input  logic [3:0]  access_slot,

  // Decoder
  output logic        decode_start,
  input  logic        fix_valid,
  output logic        fix_ready,
  input  logic [5:0]  fix_codeword,
  input  logic [1:0]  fix_count,
  input  logic [9:0]  fix_degree [3],
  input  logic        fix_uncorrectable,
  input  logic        decode_done,

  // Ring
  output logic [19:0] flip_read_select,
  output logic [7:0]  flip_read_address,
  output logic [19:0] flip_write_select,
  output logic [7:0]  flip_write_address,
  output logic [63:0] flip_write_mask,

  // Syndrome bank
  output logic        patch_valid,
  output logic [5:0]  patch_group,
  output logic [63:0] patch_mask,

  // Row report
  output logic        cnt_valid,
  output logic [7:0]  cnt_corrected,
  output logic [6:0]  cnt_uncorrectable,
  output logic        cnt_enabled,
  output logic        cnt_late
);

  localparam logic [7:0] RECENT_FIRST_BEAT = 8'd191;

  function automatic logic [3:0] next_pair(logic [3:0] pair);
    return (pair == 4'd9) ? 4'd0 : pair + 4'd1;
  endfunction

  function automatic logic [63:0] rotate(logic [63:0] word, logic [5:0] amount);
    logic [63:0] rotated;
    rotated = word;
    for (int level = 0; level < 6; level++) begin
      if (amount[level]) begin
        rotated = (rotated << (1 << level)) | (rotated >> (64 - (1 << level)));
      end
    end
    return rotated;
  endfunction

  // ------------------------------------------------------------------
  // Decode window
  // ------------------------------------------------------------------

  // The decode of row m runs while row m+1 arrives. Its window closes at
  // the end of the cycle in which beat 254 of row m+1 is in stage 1, and
  // the row's report is taken then. Nothing is issued or merged in that
  // cycle, so the report is final, and the last write lands by the access
  // cycle of beat 254 on a macro that beat does not use.
  logic       enable_held;
  logic       decode_open;
  logic [3:0] decode_slot;
  logic [3:0] follow_slot;
  logic       done_seen;
  logic       closing;
  logic       issue_allowed;

  always_ff @(posedge core_clk) begin
    enable_held <= cfg_decode_enable;
  end

  assign decode_start = hold_loaded & row_rule & enable_held;
  assign follow_slot = next_pair(decode_slot);
  assign closing = decode_open & row_report;
  assign issue_allowed = decode_open & ~row_report;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      decode_open <= 1'b0;
      done_seen <= 1'b0;
    end else if (decode_start) begin
      decode_open <= 1'b1;
      done_seen <= 1'b0;
    end else begin
      if (closing) begin
        decode_open <= 1'b0;
      end
      if (decode_open && decode_done) begin
        done_seen <= 1'b1;
      end
    end
  end

  always_ff @(posedge core_clk) begin
    if (decode_start) begin
      decode_slot <= row_slot;
    end
  end

  // ------------------------------------------------------------------
  // Results in, one flip per cycle
  // ------------------------------------------------------------------

  // A result's degrees are taken one per cycle, located in the row in one
  // stage and in the ring in the next. The flip stage is loaded only when
  // the queue has room, so it always empties in the next cycle and the
  // handshake to the decoder depends on registers alone.
  logic       result_valid;
  logic [5:0] result_codeword;
  logic [1:0] result_count;
  logic [1:0] result_index;
  logic [9:0] result_degree [3];
  logic       result_take;
  logic       result_last;
  logic       fix_taken;
  logic       drop;

  logic       position_valid;
  logic [3:0] position_age;
  logic [7:0] position_word;
  logic       position_half;
  logic [5:0] position_lane;
  logic       position_recent;
  logic       position_free;
  logic [3:0] located_age;
  logic [7:0] located_word;
  logic       located_half;
  logic [5:0] located_lane;
  logic       located_recent;
  logic [3:0] located_slot;
  logic [3:0] word_pair;
  logic [4:0] pair_sum;
  logic [3:0] located_pair;

  logic       flip_valid;
  logic [3:0] flip_slot;
  logic [19:0] flip_select;
  logic [7:0] flip_word;
  logic [5:0] flip_lane;
  logic       flip_recent;
  logic       flip_done;
  logic       queue_room;

  assign drop = closing | decode_start;
  assign position_free = ~position_valid | queue_room;
  assign result_take = result_valid & position_free;
  assign result_last = result_index == result_count - 2'd1;

  // Results outside a window are taken and discarded
  assign fix_ready = ~decode_open | ~result_valid | (result_take & result_last);
  assign fix_taken = fix_valid & fix_ready & decode_open & ~drop;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n || drop) begin
      result_valid <= 1'b0;
    end else if (fix_taken) begin
      result_valid <= fix_count != 2'd0;
    end else if (result_take && result_last) begin
      result_valid <= 1'b0;
    end
  end

  always_ff @(posedge core_clk) begin
    if (fix_taken) begin
      result_codeword <= fix_codeword;
      result_count <= fix_count;
      result_index <= 2'd0;
      result_degree[0] <= fix_degree[0];
      result_degree[1] <= fix_degree[1];
      result_degree[2] <= fix_degree[2];
    end else if (result_take) begin
      result_index <= result_index + 2'd1;
    end
  end

  flip_locator locator (
    .codeword (result_codeword),
    .degree   (result_degree[result_index]),
    .age      (located_age),
    .word     (located_word),
    .half     (located_half),
    .lane     (located_lane),
    .recent   (located_recent)
  );

  always_ff @(posedge core_clk) begin
    if (!core_rst_n || drop) begin
      position_valid <= 1'b0;
    end else if (result_take) begin
      position_valid <= 1'b1;
    end else if (queue_room) begin
      position_valid <= 1'b0;
    end
  end

  always_ff @(posedge core_clk) begin
    if (result_take) begin
      position_age <= located_age;
      position_word <= located_word;
      position_half <= located_half;
      position_lane <= located_lane;
      position_recent <= located_recent;
    end
  end

  // Ring slot of row m - age, and macro pair (slot + word) mod 10
  assign located_slot = (decode_slot >= position_age) ? decode_slot - position_age : decode_slot + 4'd10 - position_age;
  assign word_pair = 4'(position_word % 8'd10);
  assign pair_sum = {1'b0, located_slot} + {1'b0, word_pair};
  assign located_pair = (pair_sum >= 5'd10) ? 4'(pair_sum - 5'd10) : pair_sum[3:0];

  always_ff @(posedge core_clk) begin
    if (!core_rst_n || drop) begin
      flip_valid <= 1'b0;
    end else begin
      flip_valid <= position_valid & queue_room;
    end
  end

  always_ff @(posedge core_clk) begin
    if (position_valid && queue_room) begin
      flip_slot <= located_slot;
      flip_select <= 20'b1 << {located_pair, position_half};
      flip_word <= position_word;
      flip_lane <= position_lane;
      flip_recent <= position_recent;
    end
  end

  // Flips reach rows m to m-8 only, never the arriving or departing slot,
  // and are stored in the cycle they reach the queue
  // Checks wait two cycles after reset, for a random register start
  assert property (@(posedge core_clk) disable iff (!core_rst_n) !($past(core_rst_n, 2) && flip_valid) || flip_slot != follow_slot)
    else $error("write_back: flip aimed at the arriving row");
  assert property (@(posedge core_clk) disable iff (!core_rst_n) !($past(core_rst_n, 2) && flip_valid) || flip_done)
    else $error("write_back: flip found the queue full");

  // ------------------------------------------------------------------
  // Read-modify-write in flight
  // ------------------------------------------------------------------

  // A flip read chosen in cycle X is at the pins in X+1 (stage 1). Its
  // word returns in X+2 (stage 2), when the ring registers the flipped
  // copy, and is written in X+3 (stage 3), two cycles after the read. A
  // flip joins the mask of its word up to stage 2, and otherwise waits in
  // the queue for a read after the write.
  logic        rmw_valid  [1:3];
  logic [19:0] rmw_select [1:3];
  logic [7:0]  rmw_word   [1:3];
  logic [63:0] rmw_mask   [1:3];
  logic        rmw_recent [1:3];
  logic [2:1]  rmw_hit;
  logic        elsewhere;
  logic [63:0] flip_bit;

  logic        issue_valid;
  logic [19:0] issue_select;
  logic [7:0]  issue_word;
  logic [63:0] issue_mask;
  logic [6:0]  issue_count;
  logic        issue_recent;
  logic [19:0] blocked;
  logic        queue_occupied;
  logic        flip_issued;

  assign flip_bit = 64'b1 << flip_lane;

  for (genvar stage = 1; stage <= 2; stage++) begin : gen_hit
    assign rmw_hit[stage] = issue_allowed & flip_valid & rmw_valid[stage] & (|(rmw_select[stage] & flip_select)) & (rmw_word[stage] == flip_word);
  end

  assign elsewhere = |rmw_hit;

  // The read in X+1 needs a macro free of the beat then at the pins and of
  // the write of stage 2, and the write in X+3 one free of the beat that
  // may arrive now. That beat is assumed to arrive, so idle cycles block
  // more than they need to.
  assign blocked = stage2_usage | port_usage | (rmw_select[2] & {20{rmw_valid[2]}});

  flip_queue #(
    .ENTRIES (QUEUE_ENTRIES)
  ) queue (
    .core_clk         (core_clk),
    .core_rst_n       (core_rst_n),
    .clear            (drop),
    .insert_valid     (flip_valid),
    .insert_elsewhere (elsewhere),
    .insert_macros    (flip_select),
    .insert_word      (flip_word),
    .insert_lane      (flip_lane),
    .insert_recent    (flip_recent),
    .insert_done      (flip_done),
    .insert_issued    (flip_issued),
    .issue_allowed    (issue_allowed),
    .blocked          (blocked),
    .issue_valid      (issue_valid),
    .issue_macros     (issue_select),
    .issue_word       (issue_word),
    .issue_mask       (issue_mask),
    .issue_count      (issue_count),
    .issue_recent     (issue_recent),
    .occupied         (queue_occupied),
    .room             (queue_room)
  );

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      rmw_valid[1] <= 1'b0;
      rmw_valid[2] <= 1'b0;
      rmw_valid[3] <= 1'b0;
    end else begin
      rmw_valid[1] <= issue_valid;
      rmw_valid[2] <= rmw_valid[1];
      rmw_valid[3] <= rmw_valid[2];
    end
  end

  always_ff @(posedge core_clk) begin
    if (issue_valid) begin
      rmw_select[1] <= issue_select;
      rmw_word[1] <= issue_word;
      rmw_mask[1] <= issue_mask;
      rmw_recent[1] <= issue_recent;
    end
    for (int stage = 2; stage <= 3; stage++) begin
      if (rmw_valid[stage-1]) begin
        rmw_select[stage] <= rmw_select[stage-1];
        rmw_word[stage] <= rmw_word[stage-1];
        rmw_mask[stage] <= rmw_mask[stage-1] | (flip_bit & {64{rmw_hit[stage-1]}});
        rmw_recent[stage] <= rmw_recent[stage-1];
      end
    end
  end

  assign flip_read_select = issue_select;
  assign flip_read_address = issue_word;
  assign flip_write_select = rmw_select[2] & {20{rmw_valid[2]}};
  assign flip_write_address = rmw_word[2];
  assign flip_write_mask = rmw_mask[2] | (flip_bit & {64{rmw_hit[2]}});

  // A read and its write two cycles later both find their macro free of
  // the stream, so the read-modify-write never waits and stays inside
  // four cycles
  logic [19:0] read_meets;
  logic [19:0] write_meets;

  assign read_meets = access_usage & rmw_select[1] & {20{rmw_valid[1]}};
  assign write_meets = access_usage & rmw_select[3] & {20{rmw_valid[3]}};

  assert property (@(posedge core_clk) disable iff (!core_rst_n) !$past(core_rst_n, 2) || read_meets == '0)
    else $error("write_back: flip read meets the stream in macros %h", read_meets);
  assert property (@(posedge core_clk) disable iff (!core_rst_n) !$past(core_rst_n, 2) || write_meets == '0)
    else $error("write_back: flip write meets the stream in macros %h, read-to-write over 4 cycles", write_meets);

  // ------------------------------------------------------------------
  // Patch of the following row
  // ------------------------------------------------------------------

  // A flip of row m word 4q is patched into row m+1's syndromes when row
  // m+1 read that word in a cycle before the write. The patch is decided
  // in the write cycle (stage 3), because the table read may fall between
  // the read and the write.
  logic [7:0] latest_beat;
  logic [3:0] latest_slot;
  logic [5:0] recent_offset;
  logic       recent_read;

  always_ff @(posedge core_clk) begin
    if (access_valid) begin
      latest_beat <= access_beat;
      latest_slot <= access_slot;
    end
  end

  recent_read_table recent_table (
    .group       (rmw_word[3][7:2]),
    .beat_offset (recent_offset)
  );

  assign recent_read = (latest_slot == follow_slot) & (latest_beat >= RECENT_FIRST_BEAT + 8'(recent_offset));

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      patch_valid <= 1'b0;
    end else begin
      patch_valid <= rmw_valid[3] & rmw_recent[3] & recent_read;
    end
  end

  always_ff @(posedge core_clk) begin
    if (rmw_valid[3] && rmw_recent[3]) begin
      patch_group <= rmw_word[3][7:2];
      patch_mask <= rotate(rmw_mask[3], rmw_word[3][7:2]);
    end
  end

  // ------------------------------------------------------------------
  // Row report
  // ------------------------------------------------------------------

  // Flips are counted when their read-modify-write is committed, which
  // lands them for certain. The count of a cycle is added in the next.
  // No result is taken in the report cycle, which closes the window.
  logic [7:0] corrected;
  logic [6:0] committed;
  logic       committed_merge;
  logic [7:0] corrected_total;
  logic [6:0] uncorrectable;
  logic [6:0] uncorrectable_next;
  logic       late;
  logic       late_total;

  assign corrected_total = corrected + 8'(committed) + 8'(committed_merge);
  assign uncorrectable_next = uncorrectable + 7'(fix_taken & fix_uncorrectable);
  assign late_total = late | (closing & (queue_occupied | result_valid | position_valid | flip_valid | ~(done_seen | decode_done)));

  always_ff @(posedge core_clk) begin
    if (!core_rst_n || row_report) begin
      corrected <= 8'd0;
      committed <= 7'd0;
      committed_merge <= 1'b0;
      uncorrectable <= 7'd0;
      late <= 1'b0;
    end else begin
      corrected <= corrected_total;
      committed <= issue_count & {7{issue_valid}};
      committed_merge <= flip_issued | elsewhere;
      uncorrectable <= uncorrectable_next;
      late <= late_total;
    end
  end

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      cnt_valid <= 1'b0;
      cnt_corrected <= 8'd0;
      cnt_uncorrectable <= 7'd0;
      cnt_enabled <= 1'b0;
      cnt_late <= 1'b0;
    end else begin
      cnt_valid <= row_report;
      cnt_corrected <= corrected_total & {8{row_report}};
      cnt_uncorrectable <= uncorrectable & {7{row_report}};
      cnt_enabled <= row_rule & row_report;
      cnt_late <= late_total & row_report;
    end
  end

endmodule
