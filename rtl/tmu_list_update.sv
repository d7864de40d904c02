// List update

module tmu_list_update
  import tmu_pkg::*;
(
  input  logic                    kind,
  input  logic                    hit,
  input  logic                    first,
  input  logic                    last,
  input  logic [LIST_BITS-1:0]    search,
  input  logic [POINTER_BITS-1:0] other_head,
  input  logic [COUNT_BITS-1:0]   other_count,
  input  logic [POINTER_BITS-1:0] link,
  input  logic [POINTER_BITS-1:0] prev_index,
  input  logic [POINTER_BITS-1:0] entry_index,
  input  logic [KEY_BITS-1:0]     key,
  input  logic [PAYLOAD_BITS-1:0] payload,
  input  logic [KEY_BITS-1:0]     prev_key,
  input  logic [PAYLOAD_BITS-1:0] prev_payload,
  input  logic                    write_new,
  output logic                    list,
  output logic [LIST_BITS-1:0]    list_word,
  output logic [ENTRY_BITS-1:0]   write_word
);

  logic [POINTER_BITS-1:0] search_head;
  logic [POINTER_BITS-1:0] search_tail;
  logic [COUNT_BITS-1:0] search_count;
  logic [LIST_BITS-1:0] unlinked;
  logic [LIST_BITS-1:0] appended;

  assign search_head = search[HEAD_LSB +: POINTER_BITS];
  assign search_tail = search[TAIL_LSB +: POINTER_BITS];
  assign search_count = search[COUNT_LSB +: COUNT_BITS];

  // unlink from the searched list
  always_comb begin
    unlinked[HEAD_LSB +: POINTER_BITS] = first ? link : search_head;
    unlinked[TAIL_LSB +: POINTER_BITS] = last ? prev_index : search_tail;
    unlinked[COUNT_LSB +: COUNT_BITS] = search_count - COUNT_BITS'(1);
  end

  // append to the other list
  always_comb begin
    appended[HEAD_LSB +: POINTER_BITS] = (other_count == '0) ? entry_index : other_head;
    appended[TAIL_LSB +: POINTER_BITS] = entry_index;
    appended[COUNT_LSB +: COUNT_BITS] = other_count + COUNT_BITS'(1);
  end

  // An entry that is both first and last was the only one, and an empty
  // list is written as the all-zero word.
  always_comb begin
    if (hit) begin
      list = kind;
      list_word = (first & last) ? '0 : unlinked;
    end else begin
      list = ~kind;
      list_word = appended;
    end
  end

  // form the bank write word
  always_comb begin
    if (write_new) begin
      write_word = {payload, POINTER_BITS'(0), key};
    end else begin
      write_word = {prev_payload, link, prev_key};
    end
  end

endmodule
