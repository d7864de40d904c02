// Request windows and in-flight bins

module tmu_order
  import tmu_pkg::*;
(
  input  logic                                      clk,
  input  logic                                      rst_n,

  // window entry
  input  logic                                      new_valid,
  input  logic                                      new_kind,
  input  logic [BIN_BITS-1:0]                       new_bin,
  input  logic [KEY_BITS-1:0]                       new_key,
  input  logic [PAYLOAD_BITS-1:0]                   new_payload,
  input  logic [BIN_BITS-1:0]                       hdr_head_bin,
  input  logic [BIN_BITS-1:0]                       post_head_bin,
  output logic [ENGINES-1:0]                        window_room,

  // issue controls
  input  logic                                      pause,
  input  logic                                      alarm,
  input  logic                                      read_allow,
  input  logic [ENGINES-1:0][WALKERS-1:0]           walker_release,
  input  logic [ENGINES-1:0]                        slot_release,

  // head-table read
  output logic                                      read_fire,
  output logic [BIN_BITS-1:0]                       read_bin,
  output logic                                      issue_valid,
  output logic [1:0]                                issue_engine,
  output logic [WALKER_BITS-1:0]                    issue_walker,
  output logic                                      issue_posted_ram,
  output logic                                      issue_search_ram,
  output logic                                      issue_kind,
  output logic [KEY_BITS-1:0]                       issue_key,
  output logic [PAYLOAD_BITS-1:0]                   issue_payload,

  // bins of the walkers, for the write-back addresses
  output logic [ENGINES-1:0][WALKERS-1:0][BIN_BITS-3:0] walker_bin
);

  localparam int DEPTH = 4;
  localparam int ENTRIES_ALL = ENGINES * DEPTH;
  localparam int PAIRS = ENTRIES_ALL * (ENTRIES_ALL - 1) / 2;
  localparam int HIGH_BITS = BIN_BITS - 2;
  localparam int SLOT_COUNT_BITS = $clog2(RESULT_SLOTS + 1);

  // window entries, entry i in the window of engine i / DEPTH
  logic [ENTRIES_ALL-1:0]                 entry_valid;
  logic [ENTRIES_ALL-1:0]                 entry_ready;
  logic [ENTRIES_ALL-1:0]                 entry_kind;
  logic [ENTRIES_ALL-1:0][HIGH_BITS-1:0]  entry_bin;
  logic [ENTRIES_ALL-1:0][KEY_BITS-1:0]   entry_key;
  logic [ENTRIES_ALL-1:0][PAYLOAD_BITS-1:0] entry_payload;
  logic [ENTRIES_ALL-1:0][ENTRIES_ALL-1:0] entry_older;
  logic [PAIRS-1:0]                       pair_older;
  logic [ENTRIES_ALL-1:0]                 entry_write;
  logic [ENTRIES_ALL-1:0]                 entry_held;
  logic [ENTRIES_ALL-1:0]                 candidate;
  logic [ENTRIES_ALL-1:0]                 select;

  // walkers and result slots
  logic [ENGINES-1:0][WALKERS-1:0]        walker_busy;
  logic [ENGINES-1:0][WALKER_BITS-1:0]    next_walker;
  logic [ENGINES-1:0][SLOT_COUNT_BITS-1:0] slot_count;
  logic [ENGINES-1:0]                     issue_ok;
  logic [ENGINES-1:0]                     take;

  logic                                   hdr_blocked;
  logic                                   post_blocked;
  logic                                   new_ready;
  logic [1:0]                             new_engine;
  logic [1:0]                             chosen_engine;
  logic [ENTRIES_ALL-1:0]                 issue_select;

  assign new_engine = new_bin[1:0];

  // lowest free walker, or zero
  function automatic logic [WALKER_BITS-1:0] lowest_walker(input logic [WALKERS-1:0] free);
    logic [WALKER_BITS-1:0] index;
    index = '0;
    for (int w = WALKERS - 1; w >= 0; w--) begin
      if (free[w]) begin
        index = WALKER_BITS'(w);
      end
    end
    return index;
  endfunction

  // test a bin against the walkers and the window of its engine
  function automatic logic bin_blocked(
    input logic [BIN_BITS-1:0]                         bin,
    input logic [ENGINES-1:0][WALKERS-1:0]             busy,
    input logic [ENGINES-1:0][WALKERS-1:0][HIGH_BITS-1:0] busy_bin,
    input logic [ENTRIES_ALL-1:0]                      valid,
    input logic [ENTRIES_ALL-1:0][HIGH_BITS-1:0]       waiting_bin
  );
    logic [WALKERS-1:0]                busy_engine;
    logic [WALKERS-1:0][HIGH_BITS-1:0] busy_engine_bin;
    logic [DEPTH-1:0]                  valid_window;
    logic [DEPTH-1:0][HIGH_BITS-1:0]   window_bin;
    logic                              blocked;
    busy_engine = busy[bin[1:0]];
    busy_engine_bin = busy_bin[bin[1:0]];
    valid_window = valid[bin[1:0] * DEPTH +: DEPTH];
    window_bin = waiting_bin[bin[1:0] * DEPTH +: DEPTH];
    blocked = 1'b0;
    for (int w = 0; w < WALKERS; w++) begin
      blocked = blocked | (busy_engine[w] & (busy_engine_bin[w] == bin[BIN_BITS-1:2]));
    end
    for (int k = 0; k < DEPTH; k++) begin
      blocked = blocked | (valid_window[k] & (window_bin[k] == bin[BIN_BITS-1:2]));
    end
    return blocked;
  endfunction

  // Test both port heads before the pick, so a request can be read in the
  // cycle after it enters the window. A walker that is released in this
  // cycle no longer blocks, because its words are already written.
  assign hdr_blocked = bin_blocked(hdr_head_bin, walker_busy & ~walker_release, walker_bin, entry_valid, entry_bin);
  assign post_blocked = bin_blocked(post_head_bin, walker_busy & ~walker_release, walker_bin, entry_valid, entry_bin);
  assign new_ready = new_kind ? ~post_blocked : ~hdr_blocked;

  // window room and the slot of a new entry
  for (genvar e = 0; e < ENGINES; e++) begin : g_window
    logic [DEPTH-1:0] valid_window;
    logic [DEPTH-1:0] free_lower;

    assign valid_window = entry_valid[e * DEPTH +: DEPTH];
    assign window_room[e] = ~&valid_window;

    for (genvar k = 0; k < DEPTH; k++) begin : g_slot
      if (k == 0) begin : g_first
        assign free_lower[k] = 1'b0;
      end else begin : g_rest
        assign free_lower[k] = free_lower[k-1] | ~valid_window[k-1];
      end
      assign entry_write[e * DEPTH + k] = new_valid & (new_engine == 2'(e)) & ~valid_window[k] & ~free_lower[k];
    end
  end

  // hold an entry behind its bin
  // An entry waits while a walker of its engine holds its bin, or while an
  // older entry of its window has the same bin.
  for (genvar i = 0; i < ENTRIES_ALL; i++) begin : g_held
    localparam int ENGINE = i / DEPTH;
    logic walker_match;
    logic older_match;

    always_comb begin
      walker_match = 1'b0;
      for (int w = 0; w < WALKERS; w++) begin
        walker_match = walker_match | (walker_busy[ENGINE][w] & ~walker_release[ENGINE][w] & (walker_bin[ENGINE][w] == entry_bin[i]));
      end
      older_match = 1'b0;
      for (int j = ENGINE * DEPTH; j < (ENGINE + 1) * DEPTH; j++) begin
        if (j != i) begin
          older_match = older_match | (entry_valid[j] & entry_older[j][i] & (entry_bin[j] == entry_bin[i]));
        end
      end
    end

    assign entry_held[i] = walker_match | older_match;
  end

  // choose the oldest ready entry
  // The ready bit leaves out the read of its own entry, which is late, and
  // the valid bit covers it instead.
  assign candidate = entry_valid & entry_ready & {ENTRIES_ALL{read_allow}} & {{DEPTH{issue_ok[3]}}, {DEPTH{issue_ok[2]}}, {DEPTH{issue_ok[1]}}, {DEPTH{issue_ok[0]}}};

  for (genvar i = 0; i < ENTRIES_ALL; i++) begin : g_select
    logic [ENTRIES_ALL-1:0] beaten_by;

    for (genvar j = 0; j < ENTRIES_ALL; j++) begin : g_rival
      if (j == i) begin : g_self
        assign beaten_by[j] = 1'b0;
      end else begin : g_other
        assign beaten_by[j] = candidate[j] & entry_older[j][i];
      end
    end

    assign select[i] = candidate[i] & ~|beaten_by;
  end

  assign read_fire = |candidate;
  for (genvar e = 0; e < ENGINES; e++) begin : g_take
    assign take[e] = |select[e * DEPTH +: DEPTH];
  end

  always_comb begin
    read_bin = '0;
    for (int i = 0; i < ENTRIES_ALL; i++) begin
      read_bin = read_bin | ({BIN_BITS{select[i]}} & {entry_bin[i], 2'(i / DEPTH)});
    end
  end

  // window entries
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      entry_valid <= '0;
      entry_ready <= '0;
    end else begin
      entry_valid <= entry_write | (entry_valid & ~select);
      entry_ready <= (entry_write & {ENTRIES_ALL{new_ready}}) | (~entry_write & ~entry_held);
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < ENTRIES_ALL; i++) begin
      if (entry_write[i]) begin
        entry_kind[i] <= new_kind;
        entry_bin[i] <= new_bin[BIN_BITS-1:2];
        entry_key[i] <= new_key;
        entry_payload[i] <= new_payload;
      end
    end
  end

  // arrival order of the entries
  // One flop per pair tells whether the lower entry is the older one. A new
  // entry is younger than every entry present.
  for (genvar i = 0; i < ENTRIES_ALL; i++) begin : g_age_row
    for (genvar j = 0; j < ENTRIES_ALL; j++) begin : g_age_column
      localparam int PAIR = i * ENTRIES_ALL - i * (i + 1) / 2 + j - i - 1;
      if (i < j) begin : g_stored
        always_ff @(posedge clk) begin
          if (!rst_n) begin
            pair_older[PAIR] <= 1'b0;
          end else if (entry_write[j]) begin
            pair_older[PAIR] <= 1'b1;
          end else if (entry_write[i]) begin
            pair_older[PAIR] <= 1'b0;
          end
        end
        assign entry_older[i][j] = pair_older[PAIR];
      end else if (i > j) begin : g_mirror
        assign entry_older[i][j] = ~entry_older[j][i];
      end else begin : g_diagonal
        assign entry_older[i][j] = 1'b0;
      end
    end
  end

  // walker and result-slot credits
  for (genvar e = 0; e < ENGINES; e++) begin : g_credit
    logic [WALKERS-1:0]         free_kept;
    logic [WALKERS-1:0]         free_taken;
    logic [WALKERS-1:0]         taken;
    logic [SLOT_COUNT_BITS-1:0] slots_kept;
    logic                       walker_ok_kept;
    logic                       walker_ok_taken;
    logic                       slot_ok_kept;
    logic                       slot_ok_taken;

    // The walker and slot of a take are known early, so both outcomes are
    // prepared and the late take only chooses between them.
    assign taken = WALKERS'(1) << next_walker[e];
    assign free_kept = ~walker_busy[e] | walker_release[e];
    assign free_taken = free_kept & ~taken;
    assign walker_ok_kept = |free_kept;
    assign walker_ok_taken = |free_taken;
    assign slots_kept = slot_count[e] + SLOT_COUNT_BITS'(slot_release[e]);
    assign slot_ok_kept = slots_kept != '0;
    assign slot_ok_taken = slots_kept > SLOT_COUNT_BITS'(1);

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        walker_busy[e] <= '0;
        next_walker[e] <= '0;
        slot_count[e] <= SLOT_COUNT_BITS'(RESULT_SLOTS);
        issue_ok[e] <= 1'b0;
      end else begin
        walker_busy[e] <= take[e] ? ~free_taken : ~free_kept;
        next_walker[e] <= take[e] ? lowest_walker(free_taken) : lowest_walker(free_kept);
        slot_count[e] <= slots_kept - SLOT_COUNT_BITS'(take[e]);
        issue_ok[e] <= (take[e] ? (walker_ok_taken & slot_ok_taken) : (walker_ok_kept & slot_ok_kept)) & ~pause & ~alarm;
      end
    end

    always_ff @(posedge clk) begin
      for (int w = 0; w < WALKERS; w++) begin
        if (take[e] & taken[w]) begin
          walker_bin[e][w] <= read_bin[BIN_BITS-1:2];
        end
      end
    end
  end

  // read register
  // The request data stays in its window entry, which is written again at
  // the dispatch edge at the earliest, so only its one-hot index is kept.
  assign chosen_engine = {take[3] | take[2], take[3] | take[1]};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      issue_valid <= 1'b0;
      issue_select <= '0;
    end else begin
      issue_valid <= read_fire;
      issue_select <= select;
    end
  end

  always_ff @(posedge clk) begin
    issue_engine <= chosen_engine;
    issue_walker <= next_walker[chosen_engine];
    issue_posted_ram <= read_bin[0];
    issue_search_ram <= read_bin[0] ^ (|(select & entry_kind));
  end

  // data of the entry being read
  always_comb begin
    issue_kind = |(issue_select & entry_kind);
    issue_key = '0;
    issue_payload = '0;
    for (int i = 0; i < ENTRIES_ALL; i++) begin
      issue_key = issue_key | ({KEY_BITS{issue_select[i]}} & entry_key[i]);
      issue_payload = issue_payload | ({PAYLOAD_BITS{issue_select[i]}} & entry_payload[i]);
    end
  end

endmodule
