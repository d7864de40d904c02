// Result queues and result register

module tmu_merge
  import tmu_pkg::*;
(
  input  logic                                   clk,
  input  logic                                   rst_n,

  // engine responses
  input  logic [ENGINES-1:0]                     rsp_valid,
  input  logic [ENGINES-1:0][1:0]                rsp_status,
  input  logic [ENGINES-1:0]                     rsp_kind,
  input  logic [ENGINES-1:0][CONTEXT_BITS-1:0]   rsp_context,
  input  logic [ENGINES-1:0][PAYLOAD_BITS-1:0]   rsp_handle,
  input  logic [ENGINES-1:0][PAYLOAD_BITS-1:0]   rsp_descriptor,

  // result port
  output logic                                   res_valid,
  input  logic                                   res_ready,
  output logic [ENTRY_BITS-1:0]                  res_data,

  // credits and events
  output logic [ENGINES-1:0]                     slot_release,
  output logic                                   overflow
);

  localparam int RESULT_BITS = 2 + 1 + CONTEXT_BITS + 2 * PAYLOAD_BITS;
  localparam int POINTER_WIDTH = $clog2(RESULT_SLOTS);
  localparam int COUNT_WIDTH = $clog2(RESULT_SLOTS + 1);

  logic [ENGINES-1:0][RESULT_SLOTS-1:0][RESULT_BITS-1:0] queue;
  logic [ENGINES-1:0][POINTER_WIDTH-1:0] write_pointer;
  logic [ENGINES-1:0][POINTER_WIDTH-1:0] read_pointer;
  logic [ENGINES-1:0][COUNT_WIDTH-1:0]   queue_count;
  logic [ENGINES-1:0][RESULT_BITS-1:0]   queue_head;
  logic [ENGINES-1:0]                    queue_busy;
  logic [ENGINES-1:0]                    grant;
  logic [ENGINES-1:0]                    pop;
  logic [1:0]                            last_served;
  logic                                  result_free;
  logic                                  result_load;
  logic                                  result_valid;
  logic [RESULT_BITS-1:0]                chosen;
  logic [RESULT_BITS-1:0]                result;

  // next pointer of a ring
  function automatic logic [POINTER_WIDTH-1:0] next_pointer(input logic [POINTER_WIDTH-1:0] pointer);
    return (pointer == POINTER_WIDTH'(RESULT_SLOTS - 1)) ? '0 : pointer + POINTER_WIDTH'(1);
  endfunction

  // queue of each engine, in completion order
  for (genvar e = 0; e < ENGINES; e++) begin : g_queue
    assign queue_busy[e] = queue_count[e] != '0;
    assign queue_head[e] = queue[e][read_pointer[e]];

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        write_pointer[e] <= '0;
        read_pointer[e] <= '0;
        queue_count[e] <= '0;
      end else begin
        if (rsp_valid[e]) begin
          write_pointer[e] <= next_pointer(write_pointer[e]);
        end
        if (pop[e]) begin
          read_pointer[e] <= next_pointer(read_pointer[e]);
        end
        queue_count[e] <= queue_count[e] + COUNT_WIDTH'(rsp_valid[e]) - COUNT_WIDTH'(pop[e]);
      end
    end

    always_ff @(posedge clk) begin
      for (int k = 0; k < RESULT_SLOTS; k++) begin
        if (rsp_valid[e] & (write_pointer[e] == POINTER_WIDTH'(k))) begin
          queue[e][k] <= {rsp_descriptor[e], rsp_handle[e], rsp_context[e], rsp_kind[e], rsp_status[e]};
        end
      end
    end
  end

  // round robin over the engines, starting after the last one served
  always_comb begin
    grant = '0;
    for (int step = ENGINES; step >= 1; step--) begin
      logic [1:0] e;
      e = last_served + 2'(step);
      if (queue_busy[e]) begin
        grant = '0;
        grant[e] = 1'b1;
      end
    end
  end

  assign result_free = ~result_valid | res_ready;
  assign result_load = result_free & (|queue_busy);
  assign pop = grant & {ENGINES{result_free}};

  always_comb begin
    chosen = '0;
    for (int e = 0; e < ENGINES; e++) begin
      chosen = chosen | ({RESULT_BITS{grant[e]}} & queue_head[e]);
    end
  end

  // result register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      result_valid <= 1'b0;
      last_served <= '0;
      slot_release <= '0;
      overflow <= 1'b0;
    end else begin
      result_valid <= result_load | ~result_free;
      slot_release <= pop;
      overflow <= result_load & (chosen[1:0] == STATUS_OVERFLOW);
      if (result_load) begin
        last_served <= {grant[3] | grant[2], grant[3] | grant[1]};
      end
    end
  end

  always_ff @(posedge clk) begin
    if (result_load) begin
      result <= chosen;
    end
  end

  // The result register is gated with the reset so that the port drops at
  // the same edge as the ready outputs.
  assign res_valid = result_valid & rst_n;
  always_comb begin
    res_data = '0;
    res_data[1:0] = result[1:0];
    res_data[RESULT_KIND_BIT] = result[2];
    res_data[RESULT_BIN_LSB +: BIN_BITS] = bin_hash(result[3 +: CONTEXT_BITS]);
    res_data[RESULT_CONTEXT_LSB +: CONTEXT_BITS] = result[3 +: CONTEXT_BITS];
    res_data[RESULT_HANDLE_LSB +: PAYLOAD_BITS] = result[3 + CONTEXT_BITS +: PAYLOAD_BITS];
    res_data[RESULT_DESCRIPTOR_LSB +: PAYLOAD_BITS] = result[3 + CONTEXT_BITS + PAYLOAD_BITS +: PAYLOAD_BITS];
  end

endmodule
