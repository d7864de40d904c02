// Match engine partition

module tmu_engine #(
  parameter int WALKERS = tmu_pkg::WALKERS
) (
  input  logic                               clk,
  input  logic                               rst_n,
  input  logic                               scan_en,
  input  logic [1:0]                         scan_in,
  output logic [1:0]                         scan_out,

  input  logic                               req_valid,
  input  logic [tmu_pkg::WALKER_BITS-1:0]    req_walker,
  input  logic                               req_kind,
  input  logic                               req_error,
  input  logic [tmu_pkg::KEY_BITS-1:0]       req_key,
  input  logic [tmu_pkg::PAYLOAD_BITS-1:0]   req_payload,
  input  logic [tmu_pkg::LIST_BITS-1:0]      req_search,
  input  logic [tmu_pkg::LIST_BITS-1:0]      req_other,

  output logic                               rsp_valid,
  output logic [tmu_pkg::WALKER_BITS-1:0]    rsp_walker,
  output logic [1:0]                         rsp_status,
  output logic                               rsp_kind,
  output logic [tmu_pkg::CONTEXT_BITS-1:0]   rsp_context,
  output logic [tmu_pkg::PAYLOAD_BITS-1:0]   rsp_handle,
  output logic [tmu_pkg::PAYLOAD_BITS-1:0]   rsp_descriptor,
  output logic                               rsp_write,
  output logic                               rsp_list,
  output logic [tmu_pkg::LIST_BITS-1:0]      rsp_word
);

  localparam int WALKER_BITS = tmu_pkg::WALKER_BITS;
  localparam int POINTER_BITS = tmu_pkg::POINTER_BITS;
  localparam int ROW_BITS = tmu_pkg::POINTER_BITS - 2;
  localparam int ENTRY_BITS = tmu_pkg::ENTRY_BITS;
  localparam int PAYLOAD_BITS = tmu_pkg::PAYLOAD_BITS;
  localparam int CONTEXT_BITS = tmu_pkg::CONTEXT_BITS;
  localparam int LIST_BITS = tmu_pkg::LIST_BITS;
  localparam int PAIRS = WALKERS * (WALKERS - 1) / 2;

  // A bank request's wait is bounded for four and five walkers only
  // (specification, subsection Bank arbitration), so no other count elaborates.
  if (WALKERS < 4 || WALKERS > 5) begin : g_walkers_refused
    $fatal(1, "tmu_engine: WALKERS is %0d, and the engine takes 4 or 5", WALKERS);
  end

  logic [WALKERS-1:0] load;
  logic [WALKERS-1:0][WALKERS-1:0] older;
  logic [PAIRS-1:0] ahead;
  logic [WALKERS-1:0][WALKERS-1:0] bank_older;

  logic [WALKERS-1:0][3:0] read_request;
  logic [WALKERS-1:0][3:0] write_request;
  logic [WALKERS-1:0][ROW_BITS-1:0] port_row;
  logic [WALKERS-1:0][ENTRY_BITS-1:0] port_data;
  logic [WALKERS-1:0] port_grant;
  logic [WALKERS-1:0][3:0] read_bank;
  logic [WALKERS-1:0][ENTRY_BITS-1:0] read_word;

  logic [3:0] bank_enable;
  logic [3:0] bank_write;
  logic [3:0][ROW_BITS-1:0] bank_row;
  logic [3:0][ENTRY_BITS-1:0] bank_data;
  logic [3:0][ENTRY_BITS-1:0] bank_word;

  logic [WALKERS-1:0] alloc_request;
  logic [WALKERS-1:0] alloc_grant;
  logic [POINTER_BITS-1:0] candidate;
  logic candidate_valid;
  logic release_valid;
  logic [POINTER_BITS-1:0] release_index;

  logic [WALKERS-1:0] respond;
  logic [WALKERS-1:0] respond_error;
  logic [WALKERS-1:0] respond_last;
  logic respond_sent;
  logic [WALKERS-1:0] respond_grant;
  logic [WALKERS-1:0][1:0] walker_status;
  logic [WALKERS-1:0] walker_kind;
  logic [WALKERS-1:0][CONTEXT_BITS-1:0] walker_context;
  logic [WALKERS-1:0][PAYLOAD_BITS-1:0] walker_payload;
  logic [WALKERS-1:0][PAYLOAD_BITS-1:0] walker_match;
  logic [WALKERS-1:0] walker_list;
  logic [WALKERS-1:0][LIST_BITS-1:0] walker_word;
  logic [WALKERS-1:0][POINTER_BITS-1:0] walker_entry;

  logic [WALKER_BITS-1:0] pick_walker;
  logic [1:0] pick_status;
  logic pick_kind;
  logic [CONTEXT_BITS-1:0] pick_context;
  logic [PAYLOAD_BITS-1:0] pick_payload;
  logic [PAYLOAD_BITS-1:0] pick_match;
  logic pick_list;
  logic [LIST_BITS-1:0] pick_word;
  logic [POINTER_BITS-1:0] pick_entry;
  logic pick_hit;

  // grant the oldest of a set of walkers
  function automatic logic [WALKERS-1:0] oldest(input logic [WALKERS-1:0] request, input logic [WALKERS-1:0][WALKERS-1:0] order);
    logic [WALKERS-1:0] grant;
    logic blocked;
    for (int w = 0; w < WALKERS; w++) begin
      blocked = 1'b0;
      for (int other = 0; other < WALKERS; other++) begin
        blocked = blocked | (request[other] & order[other][w]);
      end
      grant[w] = request[w] & ~blocked;
    end
    return grant;
  endfunction

  assign scan_out = '0;

  // decode the request's walker
  always_comb begin
    for (int w = 0; w < WALKERS; w++) begin
      load[w] = req_valid & (req_walker == WALKER_BITS'(w));
    end
  end

  // A loaded walker becomes the youngest. The reset order is any total
  // order, because a cyclic one could block every arbiter.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int i = 0; i < WALKERS; i++) begin
        for (int j = 0; j < WALKERS; j++) begin
          older[i][j] <= i > j;
        end
      end
    end else begin
      for (int i = 0; i < WALKERS; i++) begin
        for (int j = 0; j < WALKERS; j++) begin
          if (i != j && load[i]) begin
            older[i][j] <= 1'b0;
          end else if (i != j && load[j]) begin
            older[i][j] <= 1'b1;
          end
        end
      end
    end
  end

  // The banks take walkers in the order of their last grant. A granted
  // walker goes behind each walker that was not granted in the same cycle,
  // so every other walker passes a waiting one at most once. One bit is kept
  // for each pair i < j, set while i goes first. The reset order is the age
  // order's.
  function automatic int pair(input int first, input int second);
    return first * WALKERS - first * (first + 1) / 2 + second - first - 1;
  endfunction

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ahead <= '0;
    end else begin
      for (int i = 0; i < WALKERS; i++) begin
        for (int j = i + 1; j < WALKERS; j++) begin
          if (port_grant[i]) begin
            ahead[pair(i, j)] <= 1'b0;
          end else if (port_grant[j]) begin
            ahead[pair(i, j)] <= 1'b1;
          end
        end
      end
    end
  end

  // Spell the bank order as a matrix for the crossbar. The diagonal is the
  // age order's, which is never set.
  always_comb begin
    for (int i = 0; i < WALKERS; i++) begin
      for (int j = 0; j < WALKERS; j++) begin
        if (i < j) begin
          bank_older[i][j] = ahead[pair(i, j)];
        end else if (i > j) begin
          bank_older[i][j] = ~ahead[pair(j, i)];
        end else begin
          bank_older[i][j] = older[i][j];
        end
      end
    end
  end

  // place the walkers
  for (genvar w = 0; w < WALKERS; w++) begin : g_walker
    tmu_walker #(
      .WALKERS (WALKERS)
    ) u_walker (
      .clk             (clk),
      .rst_n           (rst_n),
      .load            (load[w]),
      .load_kind       (req_kind),
      .load_error      (req_error),
      .load_key        (req_key),
      .load_payload    (req_payload),
      .load_search     (req_search),
      .load_other      (req_other),
      .read_request    (read_request[w]),
      .write_request   (write_request[w]),
      .port_row        (port_row[w]),
      .port_data       (port_data[w]),
      .port_grant      (port_grant[w]),
      .read_bank       (read_bank[w]),
      .read_word       (read_word[w]),
      .alloc_request   (alloc_request[w]),
      .alloc_grant     (alloc_grant[w]),
      .alloc_valid     (candidate_valid),
      .alloc_index     (candidate),
      .respond         (respond[w]),
      .respond_error   (respond_error[w]),
      .respond_last    (respond_last[w]),
      .respond_grant   (respond_grant[w]),
      .status          (walker_status[w]),
      .kind            (walker_kind[w]),
      .request_context (walker_context[w]),
      .payload         (walker_payload[w]),
      .match_payload   (walker_match[w]),
      .list            (walker_list[w]),
      .list_word       (walker_word[w]),
      .entry_index     (walker_entry[w])
    );
  end

  tmu_bank_xbar #(
    .WALKERS (WALKERS)
  ) u_bank_xbar (
    .older         (bank_older),
    .read_request  (read_request),
    .write_request (write_request),
    .port_row      (port_row),
    .port_data     (port_data),
    .port_grant    (port_grant),
    .read_bank     (read_bank),
    .read_word     (read_word),
    .bank_enable   (bank_enable),
    .bank_write    (bank_write),
    .bank_row      (bank_row),
    .bank_data     (bank_data),
    .bank_word     (bank_word)
  );

  // place the banks
  for (genvar b = 0; b < 4; b++) begin : g_bank
    tmu_bank_ram u_bank_ram (
      .clk        (clk),
      .enable     (bank_enable[b]),
      .write      (bank_write[b]),
      .row        (bank_row[b]),
      .write_data (bank_data[b]),
      .read_data  (bank_word[b])
    );
  end

  // One entry is taken a cycle, by the oldest walker that needs one. A grant
  // with no candidate is that walker's overflow.
  assign alloc_grant = oldest(alloc_request, older);

  tmu_free_map u_free_map (
    .clk             (clk),
    .rst_n           (rst_n),
    .take            ((|alloc_request) & candidate_valid),
    .release_valid   (release_valid),
    .release_index   (release_index),
    .candidate       (candidate),
    .candidate_valid (candidate_valid)
  );

  // An error answer goes first, so it always leaves two cycles after its
  // request. At most one can wait, because one request arrives a cycle.
  // A walker whose last bank write is asking for its bank this cycle is
  // picked only when no answer is ready, and its answer is sent only if the
  // write is granted. The pick then needs no bank grant, and only the valid
  // bits wait for one.
  always_comb begin
    if (|respond_error) begin
      respond_grant = oldest(respond_error, older);
    end else if (|respond) begin
      respond_grant = oldest(respond, older);
    end else begin
      respond_grant = oldest(respond_last, older);
    end
    respond_sent = |(respond_grant & (respond | port_grant));
  end

  // select the answering walker
  always_comb begin
    pick_walker = '0;
    pick_status = '0;
    pick_kind = 1'b0;
    pick_context = '0;
    pick_payload = '0;
    pick_match = '0;
    pick_list = 1'b0;
    pick_word = '0;
    pick_entry = '0;
    for (int w = 0; w < WALKERS; w++) begin
      pick_walker = pick_walker | ({WALKER_BITS{respond_grant[w]}} & WALKER_BITS'(w));
      pick_status = pick_status | ({2{respond_grant[w]}} & walker_status[w]);
      pick_kind = pick_kind | (respond_grant[w] & walker_kind[w]);
      pick_context = pick_context | ({CONTEXT_BITS{respond_grant[w]}} & walker_context[w]);
      pick_payload = pick_payload | ({PAYLOAD_BITS{respond_grant[w]}} & walker_payload[w]);
      pick_match = pick_match | ({PAYLOAD_BITS{respond_grant[w]}} & walker_match[w]);
      pick_list = pick_list | (respond_grant[w] & walker_list[w]);
      pick_word = pick_word | ({LIST_BITS{respond_grant[w]}} & walker_word[w]);
      pick_entry = pick_entry | ({POINTER_BITS{respond_grant[w]}} & walker_entry[w]);
    end
    pick_hit = pick_status == tmu_pkg::STATUS_HIT;
  end

  // register the response
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rsp_valid <= 1'b0;
      rsp_walker <= '0;
      rsp_status <= '0;
      rsp_kind <= 1'b0;
      rsp_context <= '0;
      rsp_handle <= '0;
      rsp_descriptor <= '0;
      rsp_write <= 1'b0;
      rsp_list <= 1'b0;
      rsp_word <= '0;
    end else begin
      rsp_valid <= respond_sent;
      rsp_walker <= pick_walker;
      rsp_status <= pick_status;
      rsp_kind <= pick_kind;
      rsp_context <= pick_context;
      rsp_handle <= pick_kind ? (pick_hit ? pick_match : '0) : pick_payload;
      rsp_descriptor <= pick_kind ? pick_payload : (pick_hit ? pick_match : '0);
      rsp_write <= respond_sent & (pick_hit | (pick_status == tmu_pkg::STATUS_STORED));
      rsp_list <= pick_list;
      rsp_word <= (pick_hit | (pick_status == tmu_pkg::STATUS_STORED)) ? pick_word : '0;
    end
  end

  // free the matched entry with its answer
  assign release_valid = respond_sent & pick_hit;
  assign release_index = pick_entry;

  // find the walkers that ask for one bank
  function automatic logic [WALKERS-1:0] bank_users(input logic [WALKERS-1:0][3:0] reads, input logic [WALKERS-1:0][3:0] writes, input logic [1:0] bank);
    logic [WALKERS-1:0] users;
    for (int w = 0; w < WALKERS; w++) begin
      users[w] = reads[w][bank] | writes[w][bank];
    end
    return users;
  endfunction

  // Checks start at the first reset, since the state before it is arbitrary.
  // The flag is set in a plain always block, because its initial value is a
  // second writer that an always_ff block does not allow.
  logic checking;

  initial begin
    checking = 1'b0;
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      checking <= 1'b1;
    end
  end

  // check the engine invariants
  for (genvar b = 0; b < 4; b++) begin : g_bank_check
    bank_grant_single : assert property (@(posedge clk) disable iff (!rst_n || !checking) $onehot0(port_grant & bank_users(read_request, write_request, 2'(b))));
    bank_grant_given : assert property (@(posedge clk) disable iff (!rst_n || !checking) |bank_users(read_request, write_request, 2'(b)) |-> |(port_grant & bank_users(read_request, write_request, 2'(b))));
  end
  request_walker_range : assert property (@(posedge clk) disable iff (!rst_n || !checking) req_valid |-> int'(req_walker) < WALKERS);
  respond_single : assert property (@(posedge clk) disable iff (!rst_n || !checking) $onehot0(respond_grant));
  alloc_single : assert property (@(posedge clk) disable iff (!rst_n || !checking) $onehot0(alloc_grant));
  error_single : assert property (@(posedge clk) disable iff (!rst_n || !checking) $onehot0(respond_error));
  error_first : assert property (@(posedge clk) disable iff (!rst_n || !checking) |respond_error |-> |(respond_grant & respond_error));

endmodule
