// Match engine testbench

module tmu_engine_tb #(
  parameter int WALKERS = 5
);

  import tmu_pkg::*;

  // The top loads a walker again no sooner than these gaps after its
  // response, counted from the edge that takes rsp_valid.
  localparam longint WRITE_GAP = 6;
  localparam longint PLAIN_GAP = 4;
  localparam int WAIT_BOUND = 4 * (WALKERS - 1);

  localparam int HALF_PERIOD = 5;
  localparam int RESET_CYCLES = 8;
  localparam longint DRAIN_CYCLES = 10000;
  localparam longint CYCLE_LIMIT = 200000;
  localparam int ERROR_LIMIT = 12;

  localparam int LISTS = 32;
  localparam int MATCHED = 27;
  localparam longint BEYOND_CYCLES = 16;
  localparam logic [SOURCE_BITS-1:0] SOURCE = 20'h0000B;
  localparam logic [TAG_BITS-1:0] NO_TAG = 32'hFFFF_FFFF;

  typedef struct {
    logic [KEY_BITS-1:0]     key;
    logic [PAYLOAD_BITS-1:0] payload;
    int                      index;
  } entry_t;

  // ports
  logic                     clk;
  logic                     rst_n;
  logic                     req_valid;
  logic [WALKER_BITS-1:0]   req_walker;
  logic                     req_kind;
  logic                     req_error;
  logic [KEY_BITS-1:0]      req_key;
  logic [PAYLOAD_BITS-1:0]  req_payload;
  logic [LIST_BITS-1:0]     req_search;
  logic [LIST_BITS-1:0]     req_other;
  logic                     rsp_valid;
  logic [WALKER_BITS-1:0]   rsp_walker;
  logic [1:0]               rsp_status;
  logic                     rsp_kind;
  logic [CONTEXT_BITS-1:0]  rsp_context;
  logic [PAYLOAD_BITS-1:0]  rsp_handle;
  logic [PAYLOAD_BITS-1:0]  rsp_descriptor;
  logic                     rsp_write;
  logic                     rsp_list;
  logic [LIST_BITS-1:0]     rsp_word;
  // verilator lint_off UNUSEDSIGNAL
  logic [1:0]               scan_out;
  // verilator lint_on UNUSEDSIGNAL

  tmu_engine #(
    .WALKERS (WALKERS)
  ) dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (1'b0),
    .scan_in        (2'b00),
    .scan_out       (scan_out),
    .req_valid      (req_valid),
    .req_walker     (req_walker),
    .req_kind       (req_kind),
    .req_error      (req_error),
    .req_key        (req_key),
    .req_payload    (req_payload),
    .req_search     (req_search),
    .req_other      (req_other),
    .rsp_valid      (rsp_valid),
    .rsp_walker     (rsp_walker),
    .rsp_status     (rsp_status),
    .rsp_kind       (rsp_kind),
    .rsp_context    (rsp_context),
    .rsp_handle     (rsp_handle),
    .rsp_descriptor (rsp_descriptor),
    .rsp_write      (rsp_write),
    .rsp_list       (rsp_list),
    .rsp_word       (rsp_word)
  );

  // The clock takes no time unit, since the bench counts cycles alone.
  initial begin
    clk = 1'b0;
    forever begin
      #(HALF_PERIOD);
      clk = ~clk;
    end
  end

  // Each walker's wait counter is simulation-only, so it is read through
  // the hierarchy.
  wire [31:0] bank_wait [WALKERS];
  wire [WALKERS-1:0] reading;

  for (genvar w = 0; w < WALKERS; w++) begin : g_watch
    assign bank_wait[w] = dut.g_walker[w].u_walker.bank_wait;
    assign reading[w] = |dut.g_walker[w].u_walker.read_request;
  end

  // list table of the bench, as the top keeps it
  logic [CONTEXT_BITS-1:0] bin_context [2048];
  logic [LIST_BITS-1:0] list_word [2048][2];
  bit bin_busy [2048];
  longint bin_ready_at [2048];

  // reference lists and entry use
  entry_t lists [2048][2][$];
  bit entry_used [ENTRIES];
  int used_count;

  // walker state
  bit busy [WALKERS];
  longint ready_at [WALKERS];
  int walker_bin [WALKERS];
  logic walker_kind [WALKERS];
  logic [KEY_BITS-1:0] walker_key [WALKERS];
  logic [PAYLOAD_BITS-1:0] walker_payload [WALKERS];
  bit walker_lowest [WALKERS];

  longint cycle;
  int errors;
  int responses;
  int serial;
  string test_name;

  // wait record
  bit watching;
  int long_walker;
  bit long_active;
  longint long_loaded;
  longint long_answered;
  longint longest_wait;
  int longest_walker;
  longint longest_cycle;
  longint longest_read_wait;
  longint longest_read_cycle;

  task automatic fail(input string message);
    errors++;
    $error("cycle %0d: %s", cycle, message);
    if (errors >= ERROR_LIMIT) begin
      $display("stopping after %0d errors", errors);
      $display("BENCH FAIL");
      $finish;
    end
  endtask

  function automatic logic [KEY_BITS-1:0] key_of(input int bin, input logic [TAG_BITS-1:0] tag);
    return {2'b00, tag, SOURCE, bin_context[bin]};
  endfunction

  function automatic logic [PAYLOAD_BITS-1:0] payload_of(input logic [15:0] prefix, input int number);
    return {prefix, 32'(number)};
  endfunction

  // The mask is that of both flags, and a header carries none.
  function automatic bit keys_match(input logic [KEY_BITS-1:0] entry, input logic [KEY_BITS-1:0] request);
    bit any_source;
    bit any_tag;
    any_source = entry[ANY_SOURCE_BIT] | request[ANY_SOURCE_BIT];
    any_tag = entry[ANY_TAG_BIT] | request[ANY_TAG_BIT];
    return entry[CONTEXT_LSB +: CONTEXT_BITS] == request[CONTEXT_LSB +: CONTEXT_BITS]
        && (any_source || entry[SOURCE_LSB +: SOURCE_BITS] == request[SOURCE_LSB +: SOURCE_BITS])
        && (any_tag || entry[TAG_LSB +: TAG_BITS] == request[TAG_LSB +: TAG_BITS]);
  endfunction

  // list word of a reference list
  function automatic logic [LIST_BITS-1:0] model_word(input int bin, input int list);
    logic [LIST_BITS-1:0] word;
    int count;
    word = '0;
    count = lists[bin][list].size();
    if (count != 0) begin
      word[HEAD_LSB +: POINTER_BITS] = POINTER_BITS'(lists[bin][list][0].index);
      word[TAIL_LSB +: POINTER_BITS] = POINTER_BITS'(lists[bin][list][count - 1].index);
      word[COUNT_LSB +: COUNT_BITS] = COUNT_BITS'(count);
    end
    return word;
  endfunction

  function automatic int lowest_free();
    for (int e = 0; e < ENTRIES; e++) begin
      if (!entry_used[e]) begin
        return e;
      end
    end
    return -1;
  endfunction

  function automatic int ready_walker();
    for (int w = 0; w < WALKERS; w++) begin
      if (!busy[w] && cycle + 1 >= ready_at[w]) begin
        return w;
      end
    end
    return -1;
  endfunction

  // The top frees a bin with the walker that held it.
  function automatic bit bin_free(input int bin);
    return !bin_busy[bin] && cycle + 1 >= bin_ready_at[bin];
  endfunction

  // entries that no walker in flight can take
  function automatic int spare_entries();
    int spare;
    spare = ENTRIES - used_count;
    for (int w = 0; w < WALKERS; w++) begin
      spare -= int'(busy[w]);
    end
    return spare;
  endfunction

  function automatic bit any_busy();
    for (int w = 0; w < WALKERS; w++) begin
      if (busy[w]) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  // check one response against the reference lists
  task automatic take_response();
    int w;
    int bin;
    logic kind;
    int hit;
    int index;
    entry_t found;
    entry_t stored;
    logic [1:0] status;
    logic [PAYLOAD_BITS-1:0] handle;
    logic [PAYLOAD_BITS-1:0] descriptor;
    logic write;
    logic list;
    logic [LIST_BITS-1:0] word;

    w = int'(rsp_walker);
    if (w >= WALKERS || !busy[w]) begin
      fail($sformatf("response from walker %0d, which holds no request", w));
      return;
    end
    bin = walker_bin[w];
    kind = walker_kind[w];
    responses++;

    // search in posting order
    hit = -1;
    for (int i = 0; i < lists[bin][kind].size(); i++) begin
      if (hit < 0 && keys_match(lists[bin][kind][i].key, walker_key[w])) begin
        hit = i;
      end
    end

    if (hit >= 0) begin
      found = lists[bin][kind][hit];
      lists[bin][kind].delete(hit);
      entry_used[found.index] = 1'b0;
      used_count--;
      status = STATUS_HIT;
      handle = kind ? found.payload : walker_payload[w];
      descriptor = kind ? walker_payload[w] : found.payload;
      write = 1'b1;
      list = kind;
    end else if (used_count == ENTRIES) begin
      status = STATUS_OVERFLOW;
      handle = kind ? '0 : walker_payload[w];
      descriptor = kind ? walker_payload[w] : '0;
      write = 1'b0;
      list = ~kind;
    end else begin
      // The new entry can only be read from the list word.
      index = int'(rsp_word[TAIL_LSB +: POINTER_BITS]);
      if (entry_used[index]) begin
        fail($sformatf("walker %0d stored into entry %0d, which is in use", w, index));
      end else if (walker_lowest[w] && index != lowest_free()) begin
        fail($sformatf("walker %0d stored into entry %0d, and the lowest free entry is %0d", w, index, lowest_free()));
      end
      stored.key = walker_key[w];
      stored.payload = walker_payload[w];
      stored.index = index;
      lists[bin][~kind].push_back(stored);
      if (!entry_used[index]) begin
        used_count++;
      end
      entry_used[index] = 1'b1;
      status = STATUS_STORED;
      handle = kind ? '0 : walker_payload[w];
      descriptor = kind ? walker_payload[w] : '0;
      write = 1'b1;
      list = ~kind;
    end
    word = write ? model_word(bin, int'(list)) : '0;

    // compare
    if (rsp_status !== status) begin
      fail($sformatf("walker %0d, bin %0d: status %0d, expected %0d", w, bin, rsp_status, status));
    end
    if (rsp_kind !== kind || rsp_context !== walker_key[w][CONTEXT_LSB +: CONTEXT_BITS]) begin
      fail($sformatf("walker %0d, bin %0d: kind %0b context %h, expected %0b %h", w, bin, rsp_kind, rsp_context, kind,
                     walker_key[w][CONTEXT_LSB +: CONTEXT_BITS]));
    end
    if (rsp_handle !== handle) begin
      fail($sformatf("walker %0d, bin %0d: handle %h, expected %h", w, bin, rsp_handle, handle));
    end
    if (rsp_descriptor !== descriptor) begin
      fail($sformatf("walker %0d, bin %0d: descriptor %h, expected %h", w, bin, rsp_descriptor, descriptor));
    end
    if (rsp_write !== write || (write && rsp_list !== list)) begin
      fail($sformatf("walker %0d, bin %0d: write %0b list %0b, expected %0b %0b", w, bin, rsp_write, rsp_list, write, list));
    end
    if (rsp_word !== word) begin
      fail($sformatf("walker %0d, bin %0d: list word %h, expected %h", w, bin, rsp_word, word));
    end

    // write the list table and release the walker
    if (rsp_write === 1'b1) begin
      list_word[bin][rsp_list] = rsp_word;
    end
    ready_at[w] = cycle + 1 + ((rsp_write === 1'b1) ? WRITE_GAP : PLAIN_GAP);
    busy[w] = 1'b0;
    bin_busy[bin] = 1'b0;
    bin_ready_at[bin] = ready_at[w];
    if (long_active && w == long_walker) begin
      long_active = 1'b0;
      long_answered = cycle + 1;
    end
  endtask

  // record the longest waits and check the bound
  task automatic watch_waits();
    for (int w = 0; w < WALKERS; w++) begin
      if (longint'(bank_wait[w]) > longest_wait) begin
        longest_wait = longint'(bank_wait[w]);
        longest_walker = w;
        longest_cycle = cycle + 1;
      end
      if (long_active && w == long_walker && reading[w] && longint'(bank_wait[w]) > longest_read_wait) begin
        longest_read_wait = longint'(bank_wait[w]);
        longest_read_cycle = cycle + 1;
      end
      if (bank_wait[w] > 32'(WAIT_BOUND)) begin
        fail($sformatf("walker %0d has waited %0d cycles for its bank, above %0d", w, bank_wait[w], WAIT_BOUND));
      end
    end
  endtask

  // Every edge is taken here, so responses, waits and requests keep one order.
  // The bench looks and drives just after an edge, and what it sees and
  // drives is taken at the next edge.
  task automatic tick();
    @(posedge clk);
    #1;
    cycle++;
    req_valid = 1'b0;
    if (watching) begin
      watch_waits();
      if (rsp_valid === 1'b1) begin
        take_response();
      end else if (rsp_valid !== 1'b0) begin
        fail("rsp_valid is unknown");
      end
    end
    if (cycle >= CYCLE_LIMIT) begin
      fail($sformatf("still running after %0d cycles", cycle));
      $display("BENCH FAIL");
      $finish;
    end
  endtask

  // drive one request for the next edge
  task automatic send(input int w, input bit kind, input int bin, input logic [KEY_BITS-1:0] key,
                      input logic [PAYLOAD_BITS-1:0] payload, input bit lowest);
    if (busy[w] || cycle + 1 < ready_at[w] || !bin_free(bin)) begin
      fail($sformatf("bench sends to walker %0d or bin %0d before it is free", w, bin));
    end
    req_valid = 1'b1;
    req_walker = WALKER_BITS'(w);
    req_kind = kind;
    req_error = 1'b0;
    req_key = key;
    req_payload = payload;
    req_search = list_word[bin][kind];
    req_other = list_word[bin][~kind];
    busy[w] = 1'b1;
    bin_busy[bin] = 1'b1;
    walker_bin[w] = bin;
    walker_kind[w] = kind;
    walker_key[w] = key;
    walker_payload[w] = payload;
    walker_lowest[w] = lowest;
  endtask

  // send a request to the lowest free walker once its bin is free
  task automatic issue(input bit kind, input int bin, input logic [KEY_BITS-1:0] key,
                       input logic [PAYLOAD_BITS-1:0] payload, input bit lowest);
    while (ready_walker() < 0 || !bin_free(bin)) begin
      tick();
    end
    send(ready_walker(), kind, bin, key, payload, lowest);
    tick();
  endtask

  task automatic drain(input string what);
    longint start;
    start = cycle;
    while (any_busy()) begin
      if (cycle - start > DRAIN_CYCLES) begin
        fail($sformatf("%s: no response for %0d cycles", what, DRAIN_CYCLES));
        $display("BENCH FAIL");
        $finish;
      end
      tick();
    end
  endtask

  // wait until every walker is free
  task automatic settle();
    bit waiting;
    drain("settle");
    do begin
      waiting = 1'b0;
      for (int w = 0; w < WALKERS; w++) begin
        waiting = waiting | (cycle + 1 < ready_at[w]);
      end
      if (waiting) begin
        tick();
      end
    end while (waiting);
  endtask

  // bank contention
  // Receive k goes to posted list k mod 32 and takes entry k, so every entry
  // of list i lies in bank i mod 4. Matching 27 receives of each list whose
  // number is a multiple of four frees entries of bank 0 alone.
  task automatic test_bank_contention();
    int posted_bin [LISTS];
    int store_bin [LISTS];
    int next_store;
    int stores;
    int bin;
    longint stopped_at;

    for (int i = 0; i < LISTS; i++) begin
      posted_bin[i] = 4 * i;
      store_bin[i] = 4 * (LISTS + i);
    end

    // store the receives round robin
    for (int k = 0; k < ENTRIES; k++) begin
      issue(1'b1, posted_bin[k % LISTS], key_of(posted_bin[k % LISTS], TAG_BITS'(k / LISTS)), payload_of(16'hDE5C, k),
            1'b1);
      drain("receives");
    end
    for (int i = 0; i < LISTS; i++) begin
      if (lists[posted_bin[i]][0].size() != ENTRIES / LISTS) begin
        fail($sformatf("posted list %0d holds %0d entries", i, lists[posted_bin[i]][0].size()));
      end
      for (int p = 0; p < lists[posted_bin[i]][0].size(); p++) begin
        if (lists[posted_bin[i]][0][p].index % 4 != i % 4) begin
          fail($sformatf("entry %0d of posted list %0d lies in bank %0d", lists[posted_bin[i]][0][p].index, i,
                         lists[posted_bin[i]][0][p].index % 4));
        end
      end
    end
    $display("bank_contention: %0d receives stored in %0d posted lists, list i in bank i mod 4, cycle %0d", used_count,
             LISTS, cycle);

    // free entries of bank 0
    for (int p = 0; p < MATCHED; p++) begin
      for (int i = 4; i < LISTS; i += 4) begin
        issue(1'b0, posted_bin[i], key_of(posted_bin[i], TAG_BITS'(p)), payload_of(16'hA11D, serial++), 1'b0);
        drain("headers that match");
      end
    end
    for (int e = 0; e < ENTRIES; e++) begin
      if (!entry_used[e] && e % 4 != 0) begin
        fail($sformatf("free entry %0d lies in bank %0d", e, e % 4));
      end
    end
    $display("bank_contention: %0d receives matched, %0d entries free, all in bank 0, cycle %0d", MATCHED * 7,
             ENTRIES - used_count, cycle);

    // one-entry unexpected lists
    for (int j = 0; j < LISTS; j++) begin
      issue(1'b0, store_bin[j], key_of(store_bin[j], TAG_BITS'(j)), payload_of(16'hA11D, serial++), 1'b1);
      drain("headers into empty lists");
    end
    for (int j = 0; j < LISTS; j++) begin
      if (lists[store_bin[j]][1].size() != 1 || lists[store_bin[j]][1][0].index % 4 != 0) begin
        fail($sformatf("unexpected list %0d is not one entry in bank 0", j));
      end
    end
    $display("bank_contention: %0d headers stored, one in each unexpected list, in bank 0, cycle %0d", LISTS, cycle);

    // The long walk starts first, and a store follows in each cycle after it.
    settle();
    long_walker = ready_walker();
    long_loaded = cycle + 1;
    $display("bank_contention: long walk loaded into walker %0d at cycle %0d, time %0t", ready_walker(), long_loaded,
             $time - 1 + 2 * HALF_PERIOD);
    long_active = 1'b1;
    issue(1'b0, posted_bin[0], key_of(posted_bin[0], NO_TAG), payload_of(16'hA11D, serial++), 1'b0);

    // Stores stop short of an overflow, whose outcome would depend on the
    // order of allocation among the walkers.
    next_store = 0;
    stores = 0;
    stopped_at = -1;
    while (long_active || cycle < long_answered + BEYOND_CYCLES) begin
      bin = store_bin[next_store % LISTS];
      if (ready_walker() >= 0 && spare_entries() <= 0 && stopped_at < 0) begin
        stopped_at = cycle + 1;
        $display("bank_contention: no free entry left for a store %0d cycles after the long walk's load",
                 stopped_at - long_loaded);
      end
      if (ready_walker() >= 0 && bin_free(bin) && spare_entries() > 0) begin
        issue(1'b0, bin, key_of(bin, TAG_BITS'(LISTS + next_store)), payload_of(16'hA11D, serial++), 1'b0);
        next_store++;
        stores++;
      end else begin
        tick();
      end
    end
    drain("contention");
    $display("bank_contention: long walk of %0d entries on walker %0d answered %0d cycles after its load, %0d stores beside it",
             ENTRIES / LISTS, long_walker, long_answered - long_loaded, stores);

    // Read the stored lists back through their links. A receive that matches
    // the last header of each list walks all of it.
    for (int j = 0; j <= LISTS; j++) begin
      bin = (j == LISTS) ? posted_bin[0] : store_bin[j];
      issue(1'b1, bin, lists[bin][1][lists[bin][1].size() - 1].key, payload_of(16'hDE5C, ENTRIES + j), 1'b0);
    end
    drain("read-back");
    $display("bank_contention: the last entry of %0d unexpected lists matched, cycle %0d", LISTS + 1, cycle);
    $display("bank_contention: longest bank wait %0d cycles (walker %0d, %0d cycles after the long walk's load), long walk's reads %0d cycles (%0d after its load), bound %0d",
             longest_wait, longest_walker, longest_cycle - long_loaded, longest_read_wait,
             longest_read_cycle - long_loaded, WAIT_BOUND);
  endtask

  initial begin
    errors = 0;
    responses = 0;
    serial = 0;
    cycle = 0;
    used_count = 0;
    watching = 1'b0;
    long_active = 1'b0;
    long_walker = -1;
    long_answered = 0;
    longest_wait = 0;
    longest_walker = -1;
    longest_cycle = 0;
    longest_read_wait = 0;
    longest_read_cycle = 0;
    for (int b = 0; b < 2048; b++) begin
      bin_context[b] = '0;
      list_word[b][0] = '0;
      list_word[b][1] = '0;
      bin_busy[b] = 1'b0;
      bin_ready_at[b] = 0;
    end
    for (int e = 0; e < ENTRIES; e++) begin
      entry_used[e] = 1'b0;
    end
    for (int w = 0; w < WALKERS; w++) begin
      busy[w] = 1'b0;
      ready_at[w] = 0;
    end

    // lowest context of each bin
    for (int c = 65535; c >= 0; c--) begin
      bin_context[bin_hash(16'(c))] = 16'(c);
    end

    req_valid = 1'b0;
    req_walker = '0;
    req_kind = 1'b0;
    req_error = 1'b0;
    req_key = '0;
    req_payload = '0;
    req_search = '0;
    req_other = '0;

    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "bank_contention";
    end
    $display("tmu_engine_tb: WALKERS %0d, test %s", WALKERS, test_name);

    // The first request comes in the first cycle after rst_n rises, the
    // earliest that the specification allows.
    rst_n = 1'b0;
    repeat (RESET_CYCLES) begin
      tick();
    end
    rst_n = 1'b1;
    watching = 1'b1;

    case (test_name)
      "bank_contention": test_bank_contention();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    drain("final drain");

    $display("tmu_engine_tb: %0d responses checked, %0d errors, %0d cycles", responses, errors, cycle);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  end

endmodule
