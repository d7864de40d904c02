// Request front end

module tmu_front
  import tmu_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    core_active,

  // request ports
  // The reserved bits of both ports are ignored.
  input  logic                    hdr_valid,
  output logic                    hdr_ready,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [ENTRY_BITS-1:0]   hdr_data,
  // verilator lint_on UNUSEDSIGNAL
  input  logic                    post_valid,
  output logic                    post_ready,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [ENTRY_BITS-1:0]   post_data,
  // verilator lint_on UNUSEDSIGNAL

  // window entry
  input  logic [ENGINES-1:0]      window_room,
  output logic [BIN_BITS-1:0]     hdr_head_bin,
  output logic [BIN_BITS-1:0]     post_head_bin,
  output logic                    new_valid,
  output logic                    new_kind,
  output logic [BIN_BITS-1:0]     new_bin,
  output logic [KEY_BITS-1:0]     new_key,
  output logic [PAYLOAD_BITS-1:0] new_payload
);

  // A header entry keeps data bits 115:0 and a post entry bits 117:0, with
  // the bin above them.
  localparam int HDR_DATA_BITS = PORT_PAYLOAD_LSB + PAYLOAD_BITS;
  localparam int POST_DATA_BITS = PORT_ANY_TAG_BIT + 1;
  localparam int HDR_BITS = HDR_DATA_BITS + BIN_BITS;
  localparam int POST_BITS = POST_DATA_BITS + BIN_BITS;
  localparam int HDR = 0;
  localparam int POST = 1;

  logic [1:0]           port_valid;
  logic [1:0]           port_ready;
  logic [1:0]           push;
  logic [1:0]           pop;
  logic [1:0]           head_valid;
  logic [1:0]           spare_valid;
  logic [1:0][1:0]      head_ahead;
  logic [1:0][1:0]      spare_ahead;
  logic [1:0][1:0]      arrival_ahead;
  logic [1:0][1:0]      count;
  logic [1:0][1:0]      count_next;
  logic [1:0]           ready_q;

  logic [HDR_BITS-1:0]  hdr_head;
  logic [HDR_BITS-1:0]  hdr_spare;
  logic [HDR_BITS-1:0]  hdr_arrival;
  logic [POST_BITS-1:0] post_head;
  logic [POST_BITS-1:0] post_spare;
  logic [POST_BITS-1:0] post_arrival;
  logic [BIN_BITS-1:0]  hdr_spare_bin;
  logic [BIN_BITS-1:0]  post_spare_bin;

  logic                 hdr_older;
  logic                 hdr_room;
  logic                 post_room;
  logic                 hdr_may_pass;
  logic                 post_may_pass;

  // handshakes
  assign port_valid = {post_valid, hdr_valid};
  assign port_ready = ready_q & {2{rst_n}};
  assign push = port_valid & port_ready;
  assign hdr_ready = port_ready[HDR];
  assign post_ready = port_ready[POST];

  // hash at arrival
  assign hdr_arrival = {bin_hash(hdr_data[CONTEXT_BITS-1:0]), hdr_data[HDR_DATA_BITS-1:0]};
  assign post_arrival = {bin_hash(post_data[CONTEXT_BITS-1:0]), post_data[POST_DATA_BITS-1:0]};

  assign hdr_head_bin = hdr_head[HDR_BITS-1 -: BIN_BITS];
  assign post_head_bin = post_head[POST_BITS-1 -: BIN_BITS];
  assign hdr_spare_bin = hdr_spare[HDR_BITS-1 -: BIN_BITS];
  assign post_spare_bin = post_spare[POST_BITS-1 -: BIN_BITS];

  // pick the older head
  // Exactly one head has no request of the other port ahead of it when both
  // are present, so the count alone orders them.
  assign hdr_older = head_valid[HDR] & (~head_valid[POST] | (head_ahead[HDR] == 2'd0));
  assign hdr_room = window_room[hdr_head_bin[1:0]];
  assign post_room = window_room[post_head_bin[1:0]];

  // A younger head may pass only a bin that the older port does not hold.
  assign post_may_pass = ~(spare_valid[HDR] & (hdr_spare_bin == post_head_bin));
  assign hdr_may_pass = ~(spare_valid[POST] & (post_spare_bin == hdr_head_bin));

  always_comb begin
    pop = 2'b00;
    if (hdr_older) begin
      pop[HDR] = hdr_room;
      pop[POST] = ~hdr_room & head_valid[POST] & post_room & post_may_pass;
    end else begin
      pop[POST] = head_valid[POST] & post_room;
      pop[HDR] = head_valid[POST] & ~post_room & head_valid[HDR] & hdr_room & hdr_may_pass;
    end
  end

  // window entry of the picked head
  assign new_valid = pop[HDR] | pop[POST];
  assign new_kind = pop[POST];
  always_comb begin
    if (pop[POST]) begin
      new_bin = post_head_bin;
      new_key = {post_head[PORT_ANY_TAG_BIT], post_head[PORT_ANY_SOURCE_BIT], post_head[ANY_SOURCE_BIT-1:0]};
      new_payload = post_head[PORT_PAYLOAD_LSB +: PAYLOAD_BITS];
    end else begin
      new_bin = hdr_head_bin;
      new_key = {2'b00, hdr_head[ANY_SOURCE_BIT-1:0]};
      new_payload = hdr_head[PORT_PAYLOAD_LSB +: PAYLOAD_BITS];
    end
  end

  // count the other port's requests ahead of an arrival
  // A header accepted with a post in the same cycle goes first.
  assign arrival_ahead[HDR] = count[POST] - {1'b0, pop[POST]};
  assign arrival_ahead[POST] = count[HDR] - {1'b0, pop[HDR]} + {1'b0, push[HDR]};

  // skid buffer control
  for (genvar p = 0; p < 2; p++) begin : g_port
    logic [1:0] head_ahead_aged;
    logic [1:0] spare_ahead_aged;
    logic       other_pop;

    assign other_pop = pop[1-p];
    assign head_ahead_aged = head_ahead[p] - {1'b0, other_pop & (head_ahead[p] != 2'd0)};
    assign spare_ahead_aged = spare_ahead[p] - {1'b0, other_pop & (spare_ahead[p] != 2'd0)};
    assign count[p] = {1'b0, head_valid[p]} + {1'b0, spare_valid[p]};
    assign count_next[p] = count[p] + {1'b0, push[p]} - {1'b0, pop[p]};

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        head_valid[p] <= 1'b0;
        spare_valid[p] <= 1'b0;
        head_ahead[p] <= 2'd0;
        spare_ahead[p] <= 2'd0;
        ready_q[p] <= 1'b0;
      end else begin
        ready_q[p] <= core_active & (count_next[p] <= 2'd1);
        if (pop[p]) begin
          head_valid[p] <= spare_valid[p] | push[p];
          head_ahead[p] <= spare_valid[p] ? spare_ahead_aged : arrival_ahead[p];
          spare_valid[p] <= spare_valid[p] & push[p];
          spare_ahead[p] <= arrival_ahead[p];
        end else if (!head_valid[p]) begin
          head_valid[p] <= push[p];
          head_ahead[p] <= arrival_ahead[p];
        end else begin
          head_ahead[p] <= head_ahead_aged;
          if (!spare_valid[p]) begin
            spare_valid[p] <= push[p];
            spare_ahead[p] <= arrival_ahead[p];
          end else begin
            spare_ahead[p] <= spare_ahead_aged;
          end
        end
      end
    end
  end

  // header entries
  always_ff @(posedge clk) begin
    if (pop[HDR]) begin
      hdr_head <= spare_valid[HDR] ? hdr_spare : hdr_arrival;
    end else if (!head_valid[HDR]) begin
      hdr_head <= hdr_arrival;
    end
  end

  always_ff @(posedge clk) begin
    if (pop[HDR] | ~spare_valid[HDR]) begin
      hdr_spare <= hdr_arrival;
    end
  end

  // post entries
  always_ff @(posedge clk) begin
    if (pop[POST]) begin
      post_head <= spare_valid[POST] ? post_spare : post_arrival;
    end else if (!head_valid[POST]) begin
      post_head <= post_arrival;
    end
  end

  always_ff @(posedge clk) begin
    if (pop[POST] | ~spare_valid[POST]) begin
      post_spare <= post_arrival;
    end
  end

endmodule
