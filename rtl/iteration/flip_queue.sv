// ------------------------------------------------------------------
// flip_queue.sv  pending flips, merged by word, oldest ready first
// ------------------------------------------------------------------

module flip_queue #(
  parameter int ENTRIES = 6
) (
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        clear,

  // Flip in
  input  logic        insert_valid,
  input  logic        insert_elsewhere,
  input  logic [19:0] insert_macros,
  input  logic [7:0]  insert_word,
  input  logic [5:0]  insert_lane,
  input  logic        insert_recent,
  output logic        insert_done,
  output logic        insert_issued,

  // Read-modify-write out
  input  logic        issue_allowed,
  input  logic [19:0] blocked,
  output logic        issue_valid,
  output logic [19:0] issue_macros,
  output logic [7:0]  issue_word,
  output logic [63:0] issue_mask,
  output logic [6:0]  issue_count,
  output logic        issue_recent,

  output logic        occupied,
  output logic        room
);

  logic [ENTRIES-1:0] valid;
  logic [19:0]        macros [ENTRIES];
  logic [7:0]         word   [ENTRIES];
  logic [63:0]        mask   [ENTRIES];
  logic [6:0]         count  [ENTRIES];
  logic [ENTRIES-1:0] recent;
  logic [ENTRIES-1:0] older [ENTRIES];
  logic [ENTRIES-1:0] ahead [ENTRIES];

  logic [ENTRIES-1:0] hit;
  logic [ENTRIES-1:0] eligible;
  logic [ENTRIES-1:0] issue_select;
  logic [ENTRIES-1:0] allocate;
  logic [63:0]        lane_bit;
  logic               storing;
  logic               merging;

  assign lane_bit = 64'b1 << insert_lane;
  assign storing = insert_valid & ~insert_elsewhere;

  // ------------------------------------------------------------------
  // Merge or allocate
  // ------------------------------------------------------------------

  for (genvar entry = 0; entry < ENTRIES; entry++) begin : gen_compare
    assign hit[entry] = valid[entry] & (|(macros[entry] & insert_macros)) & (word[entry] == insert_word);
    assign eligible[entry] = valid[entry] & ~|(macros[entry] & blocked);
  end

  assign merging = storing & (|hit);

  // Lowest free entry
  always_comb begin
    allocate = '0;
    for (int entry = ENTRIES - 1; entry >= 0; entry--) begin
      if (!valid[entry]) begin
        allocate = '0;
        allocate[entry] = storing & ~merging;
      end
    end
  end

  assign insert_done = insert_valid & (insert_elsewhere | merging | (|allocate));

  // ------------------------------------------------------------------
  // Issue, oldest eligible entry first
  // ------------------------------------------------------------------

  // older[i][j] is set when entry i was stored before entry j, and
  // ahead[j] collects the entries stored before entry j
  for (genvar entry = 0; entry < ENTRIES; entry++) begin : gen_select
    for (genvar other = 0; other < ENTRIES; other++) begin : gen_ahead
      assign ahead[entry][other] = older[other][entry];
    end

    assign issue_select[entry] = issue_allowed & eligible[entry] & ~|(eligible & ahead[entry]);
  end

  // A flip that merges into the issuing entry goes with it, and is
  // counted apart from the entry's own count
  always_comb begin
    issue_macros = '0;
    issue_word = '0;
    issue_mask = '0;
    issue_count = '0;
    issue_recent = 1'b0;
    for (int entry = 0; entry < ENTRIES; entry++) begin
      issue_macros = issue_macros | (macros[entry] & {20{issue_select[entry]}});
      issue_word = issue_word | (word[entry] & {8{issue_select[entry]}});
      issue_mask = issue_mask | (mask[entry] & {64{issue_select[entry]}});
      issue_count = issue_count | (count[entry] & {7{issue_select[entry]}});
      issue_recent = issue_recent | (recent[entry] & issue_select[entry]);
    end
    if (insert_issued) begin
      issue_mask = issue_mask | lane_bit;
    end
  end

  assign insert_issued = storing & (|(issue_select & hit));
  assign issue_valid = |issue_select;
  assign occupied = |valid;

  // Two free entries at the start of a cycle let a flip in the next
  // cycle be stored whatever this cycle does, so the flip stage never
  // waits on the compare
  logic [ENTRIES-1:0] valid_next;
  logic [3:0]         free_next;

  assign valid_next = (valid & ~issue_select) | allocate;

  always_comb begin
    free_next = '0;
    for (int entry = 0; entry < ENTRIES; entry++) begin
      free_next = free_next + {3'd0, ~valid_next[entry]};
    end
  end

  always_ff @(posedge core_clk) begin
    if (!core_rst_n || clear) begin
      room <= 1'b1;
    end else begin
      room <= free_next >= 4'd2;
    end
  end

  // ------------------------------------------------------------------
  // Entries
  // ------------------------------------------------------------------

  for (genvar entry = 0; entry < ENTRIES; entry++) begin : gen_entry
    always_ff @(posedge core_clk) begin
      if (!core_rst_n || clear) begin
        valid[entry] <= 1'b0;
      end else if (issue_select[entry]) begin
        valid[entry] <= 1'b0;
      end else if (allocate[entry]) begin
        valid[entry] <= 1'b1;
      end
    end

    // A new entry is younger than every entry held
    always_ff @(posedge core_clk) begin
      for (int other = 0; other < ENTRIES; other++) begin
        if (allocate[entry]) begin
          older[entry][other] <= 1'b0;
        end else if (allocate[other]) begin
          older[entry][other] <= valid[entry];
        end
      end
    end

    always_ff @(posedge core_clk) begin
      if (allocate[entry]) begin
        macros[entry] <= insert_macros;
        word[entry] <= insert_word;
        recent[entry] <= insert_recent;
      end
    end

    always_ff @(posedge core_clk) begin
      if (allocate[entry]) begin
        mask[entry] <= lane_bit;
        count[entry] <= 7'd1;
      end else if (storing && hit[entry]) begin
        mask[entry] <= mask[entry] | lane_bit;
        count[entry] <= count[entry] + 7'd1;
      end
    end
  end

  // Words are unique in the queue
  // Checked from two cycles after reset, for a random register start
  assert property (@(posedge core_clk) disable iff (!core_rst_n) !$past(core_rst_n, 2) || (hit & (hit - 1'b1)) == '0)
    else $error("flip_queue: a word is held twice");

endmodule
