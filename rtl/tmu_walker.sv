// Match engine walker

module tmu_walker
  import tmu_pkg::*;
#(
  // the engine's walker count, which sets the bound on a bank request's wait
  parameter int WALKERS = tmu_pkg::WALKERS
) (
  input  logic                    clk,
  input  logic                    rst_n,

  input  logic                    load,
  input  logic                    load_kind,
  input  logic                    load_error,
  input  logic [KEY_BITS-1:0]     load_key,
  input  logic [PAYLOAD_BITS-1:0] load_payload,
  input  logic [LIST_BITS-1:0]    load_search,
  input  logic [LIST_BITS-1:0]    load_other,

  output logic [3:0]              read_request,
  output logic [3:0]              write_request,
  output logic [POINTER_BITS-3:0] port_row,
  output logic [ENTRY_BITS-1:0]   port_data,
  input  logic                    port_grant,
  output logic [3:0]              read_bank,
  input  logic [ENTRY_BITS-1:0]   read_word,

  output logic                    alloc_request,
  input  logic                    alloc_grant,
  input  logic                    alloc_valid,
  input  logic [POINTER_BITS-1:0] alloc_index,

  output logic                    respond,
  output logic                    respond_error,
  output logic                    respond_last,
  input  logic                    respond_grant,
  output logic [1:0]              status,
  output logic                    kind,
  output logic [CONTEXT_BITS-1:0] request_context,
  output logic [PAYLOAD_BITS-1:0] payload,
  output logic [PAYLOAD_BITS-1:0] match_payload,
  output logic                    list,
  output logic [LIST_BITS-1:0]    list_word,
  output logic [POINTER_BITS-1:0] entry_index
);

  typedef enum logic [2:0] {
    IDLE,
    SEARCH,
    WAIT,
    COMPARE,
    UNLINK,
    MISS,
    RESPOND
  } state_t;

  typedef enum logic [1:0] {
    TAIL_READ,
    TAIL_CAPTURE,
    TAIL_COPY,
    TAIL_READY
  } tail_t;

  state_t state;
  state_t state_next;
  tail_t tail_stage;
  tail_t tail_stage_next;

  logic [KEY_BITS-1:0] key;
  logic [LIST_BITS-1:0] search;
  logic [LIST_BITS-1:0] other;
  logic [POINTER_BITS-1:0] pointer;
  logic [COUNT_BITS-1:0] remaining;
  logic first;
  logic last;
  logic write_new;
  logic [POINTER_BITS-1:0] prev_index;
  logic [POINTER_BITS-1:0] link;
  logic [KEY_BITS-1:0] prev_key;
  logic [PAYLOAD_BITS-1:0] prev_payload;
  logic alloc_wait;
  logic new_pending;
  logic tail_pending;

  logic [3:0] read_request_next;
  logic [3:0] write_request_next;
  logic [POINTER_BITS-1:0] pointer_next;
  logic write_new_next;
  logic [1:0] status_next;
  logic alloc_wait_next;
  logic new_pending_next;
  logic tail_pending_next;

  logic match;
  logic [POINTER_BITS-1:0] word_next;
  logic port_busy;
  logic port_free;
  logic read_granted;
  logic new_granted;
  logic link_granted;
  logic allocated;
  logic overflow;
  logic new_left;
  logic tail_left;
  logic [POINTER_BITS-1:0] new_index;
  logic start_miss;
  logic other_filled;
  logic load_search_empty;
  logic load_tail_read;
  state_t load_state;
  logic [3:0] load_request;

  function automatic logic [3:0] bank_of(input logic [1:0] bank);
    return 4'b0001 << bank;
  endfunction

  // compare the entry under the mask of both wildcard flags
  always_comb begin
    logic context_equal;
    logic source_equal;
    logic tag_equal;
    logic any_source;
    logic any_tag;
    context_equal = read_word[CONTEXT_LSB +: CONTEXT_BITS] == key[CONTEXT_LSB +: CONTEXT_BITS];
    source_equal = read_word[SOURCE_LSB +: SOURCE_BITS] == key[SOURCE_LSB +: SOURCE_BITS];
    tag_equal = read_word[TAG_LSB +: TAG_BITS] == key[TAG_LSB +: TAG_BITS];
    any_source = read_word[ANY_SOURCE_BIT] | key[ANY_SOURCE_BIT];
    any_tag = read_word[ANY_TAG_BIT] | key[ANY_TAG_BIT];
    match = context_equal & (source_equal | any_source) & (tag_equal | any_tag);
  end

  assign word_next = read_word[NEXT_LSB +: POINTER_BITS];

  // track the bank port
  always_comb begin
    port_busy = |{read_request, write_request};
    port_free = ~port_busy | port_grant;
    read_granted = port_grant & |read_request;
    new_granted = port_grant & |write_request & write_new;
    link_granted = port_grant & |write_request & ~write_new;
  end

  // track the miss steps
  always_comb begin
    allocated = alloc_wait & alloc_grant & alloc_valid;
    overflow = alloc_wait & alloc_grant & ~alloc_valid;
    new_left = new_pending & ~new_granted;
    tail_left = tail_pending & ~link_granted;
    new_index = alloc_wait ? alloc_index : entry_index;
  end

  // An idle walker follows the request ports into its registers, so that
  // only its state and bank request wait for the load strobe.
  always_comb begin
    load_search_empty = load_search[COUNT_LSB +: COUNT_BITS] == '0;
    load_tail_read = load_other[COUNT_LSB +: COUNT_BITS] != '0;
    if (load_error) begin
      load_state = RESPOND;
      load_request = 4'b0000;
    end else if (!load_search_empty) begin
      load_state = SEARCH;
      load_request = bank_of(load_search[HEAD_LSB +: 2]);
    end else begin
      load_state = MISS;
      load_request = load_tail_read ? bank_of(load_other[TAIL_LSB +: 2]) : 4'b0000;
    end
  end

  assign other_filled = other[COUNT_LSB +: COUNT_BITS] != '0;

  // choose the next state
  always_comb begin
    state_next = state;
    tail_stage_next = tail_stage;
    read_request_next = read_request;
    write_request_next = write_request;
    pointer_next = pointer;
    write_new_next = write_new;
    status_next = status;
    alloc_wait_next = alloc_wait;
    new_pending_next = new_pending;
    tail_pending_next = tail_pending;
    start_miss = 1'b0;

    case (state)
      IDLE: begin
        status_next = STATUS_ERROR;
        alloc_wait_next = 1'b1;
        new_pending_next = 1'b1;
        tail_pending_next = load_tail_read;
        tail_stage_next = load_tail_read ? TAIL_READ : TAIL_READY;
        pointer_next = load_search_empty ? load_other[TAIL_LSB +: POINTER_BITS] : load_search[HEAD_LSB +: POINTER_BITS];
        if (load) begin
          state_next = load_state;
          read_request_next = load_request;
        end
      end

      SEARCH: begin
        if (port_grant) begin
          state_next = WAIT;
          read_request_next = '0;
        end
      end

      WAIT: begin
        state_next = COMPARE;
      end

      COMPARE: begin
        if (match) begin
          status_next = STATUS_HIT;
          if (first) begin
            state_next = RESPOND;
          end else begin
            state_next = UNLINK;
            write_request_next = bank_of(entry_index[1:0]);
            write_new_next = 1'b0;
            pointer_next = entry_index;
          end
        end else if (last) begin
          start_miss = 1'b1;
        end else begin
          state_next = SEARCH;
          read_request_next = bank_of(word_next[1:0]);
          pointer_next = word_next;
        end
      end

      UNLINK: begin
        if (port_grant) begin
          state_next = respond_grant ? IDLE : RESPOND;
          write_request_next = '0;
        end
      end

      MISS: begin
        status_next = STATUS_STORED;
        new_pending_next = new_left;
        tail_pending_next = tail_left;
        if (allocated) begin
          alloc_wait_next = 1'b0;
        end

        case (tail_stage)
          TAIL_READ: begin
            if (read_granted) begin
              tail_stage_next = TAIL_CAPTURE;
            end
          end
          TAIL_CAPTURE: begin
            tail_stage_next = TAIL_COPY;
          end
          default: begin
            tail_stage_next = TAIL_READY;
          end
        endcase

        // The old tail is rewritten only after its copy is taken at the end
        // of the copy cycle, and the new entry is written first.
        if (overflow) begin
          state_next = RESPOND;
          status_next = STATUS_OVERFLOW;
          alloc_wait_next = 1'b0;
          read_request_next = '0;
          write_request_next = '0;
        end else if (~new_left & ~tail_left) begin
          state_next = respond_grant ? IDLE : RESPOND;
          write_request_next = '0;
        end else if (port_free) begin
          read_request_next = '0;
          write_request_next = '0;
          if (new_left & ~(alloc_wait & ~allocated)) begin
            write_request_next = bank_of(new_index[1:0]);
            write_new_next = 1'b1;
            pointer_next = new_index;
          end else if (~new_left & tail_left & (tail_stage == TAIL_COPY || tail_stage == TAIL_READY)) begin
            write_request_next = bank_of(other[TAIL_LSB +: 2]);
            write_new_next = 1'b0;
            pointer_next = other[TAIL_LSB +: POINTER_BITS];
          end
        end
      end

      RESPOND: begin
        if (respond_grant) begin
          state_next = IDLE;
        end
      end

      default: begin
        state_next = IDLE;
      end
    endcase

    // start a miss after the last entry: take an entry and read the old tail
    if (start_miss) begin
      state_next = MISS;
      alloc_wait_next = 1'b1;
      new_pending_next = 1'b1;
      tail_pending_next = other_filled;
      tail_stage_next = other_filled ? TAIL_READ : TAIL_READY;
      read_request_next = other_filled ? bank_of(other[TAIL_LSB +: 2]) : 4'b0000;
      write_request_next = '0;
      pointer_next = other[TAIL_LSB +: POINTER_BITS];
    end
  end

  // update the control registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= IDLE;
      tail_stage <= TAIL_READY;
      read_request <= '0;
      write_request <= '0;
      alloc_wait <= 1'b0;
      new_pending <= 1'b0;
      tail_pending <= 1'b0;
    end else begin
      state <= state_next;
      tail_stage <= tail_stage_next;
      read_request <= read_request_next;
      write_request <= write_request_next;
      alloc_wait <= alloc_wait_next;
      new_pending <= new_pending_next;
      tail_pending <= tail_pending_next;
    end
  end

  // hold the port and status
  always_ff @(posedge clk) begin
    pointer <= pointer_next;
    write_new <= write_new_next;
    status <= status_next;
    if (read_granted) begin
      read_bank <= read_request;
    end
  end

  // follow the request ports
  always_ff @(posedge clk) begin
    if (state == IDLE) begin
      kind <= load_kind;
      key <= load_key;
      payload <= load_payload;
      search <= load_search;
      other <= load_other;
    end
  end

  // count the position in the searched list
  always_ff @(posedge clk) begin
    if (state == IDLE) begin
      first <= 1'b1;
      remaining <= load_search[COUNT_LSB +: COUNT_BITS];
      last <= load_search[COUNT_LSB +: COUNT_BITS] == COUNT_BITS'(1);
    end else if (state == COMPARE && !match) begin
      first <= 1'b0;
      remaining <= remaining - COUNT_BITS'(1);
      last <= remaining == COUNT_BITS'(2);
    end
  end

  // keep the entry, previous entry and link
  always_ff @(posedge clk) begin
    if (state == COMPARE) begin
      entry_index <= pointer;
      prev_index <= entry_index;
      link <= word_next;
      match_payload <= read_word[PAYLOAD_LSB +: PAYLOAD_BITS];
    end else if (allocated) begin
      entry_index <= alloc_index;
      link <= alloc_index;
    end
  end

  // copy the previous entry or the old tail
  always_ff @(posedge clk) begin
    if ((state == COMPARE && !match) || (state == MISS && tail_stage == TAIL_COPY)) begin
      prev_key <= read_word[KEY_BITS-1:0];
      prev_payload <= read_word[PAYLOAD_LSB +: PAYLOAD_BITS];
    end
  end

  tmu_list_update u_list_update (
    .kind         (kind),
    .hit          (status == STATUS_HIT),
    .first        (first),
    .last         (last),
    .search       (search),
    .other_head   (other[HEAD_LSB +: POINTER_BITS]),
    .other_count  (other[COUNT_LSB +: COUNT_BITS]),
    .link         (link),
    .prev_index   (prev_index),
    .entry_index  (entry_index),
    .key          (key),
    .payload      (payload),
    .prev_key     (prev_key),
    .prev_payload (prev_payload),
    .write_new    (write_new),
    .list         (list),
    .list_word    (list_word),
    .write_word   (port_data)
  );

  assign port_row = pointer[POINTER_BITS-1:2];
  assign alloc_request = (state == MISS) & alloc_wait;
  assign respond = state == RESPOND;
  assign respond_error = (state == RESPOND) & (status == STATUS_ERROR);
  assign respond_last = (state == UNLINK) | ((state == MISS) & (|write_request) & (~write_new | ~tail_pending));
  assign request_context = key[CONTEXT_LSB +: CONTEXT_BITS];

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

  // Count the cycles that the bank request has waited. The count serves only
  // the bound below, so synthesis removes it. The bound is that of the
  // specification's subsection Bank arbitration for the engine's walker count.
  localparam int BANK_WAIT_LIMIT = 4 * (WALKERS - 1);
  int unsigned bank_wait;

  always @(posedge clk) begin
    if (!port_busy || port_grant) begin
      bank_wait <= 0;
    end else begin
      bank_wait <= bank_wait + 1;
    end
  end

  // check the walker invariants
  load_idle : assert property (@(posedge clk) disable iff (!rst_n || !checking) load |-> state == IDLE);
  port_single : assert property (@(posedge clk) disable iff (!rst_n || !checking) $onehot0({read_request, write_request}));
  grant_requested : assert property (@(posedge clk) disable iff (!rst_n || !checking) port_grant |-> port_busy);
  bank_wait_bound : assert property (@(posedge clk) disable iff (!rst_n || !checking) bank_wait <= BANK_WAIT_LIMIT);
  alloc_requested : assert property (@(posedge clk) disable iff (!rst_n || !checking) alloc_grant |-> alloc_request);

endmodule
