// Head tables, write-back and dispatch

module tmu_head
  import tmu_pkg::*;
(
  input  logic                                          clk,
  input  logic                                          rst_n,
  output logic                                          core_active,

  // head-table read
  input  logic                                          read_fire,
  input  logic [BIN_BITS-1:0]                           read_bin,
  output logic                                          read_allow,
  input  logic                                          issue_valid,
  input  logic [1:0]                                    issue_engine,
  input  logic [WALKER_BITS-1:0]                        issue_walker,
  input  logic                                          issue_kind,
  input  logic                                          issue_posted_ram,
  input  logic                                          issue_search_ram,
  input  logic [KEY_BITS-1:0]                           issue_key,
  input  logic [PAYLOAD_BITS-1:0]                       issue_payload,
  input  logic [ENGINES-1:0][WALKERS-1:0][BIN_BITS-3:0] walker_bin,
  output logic [ENGINES-1:0][WALKERS-1:0]               walker_release,

  // engine requests, valid for one engine at a time
  output logic [ENGINES-1:0]                            req_valid,
  output logic [WALKER_BITS-1:0]                        req_walker,
  output logic                                          req_kind,
  output logic                                          req_error,
  output logic [KEY_BITS-1:0]                           req_key,
  output logic [PAYLOAD_BITS-1:0]                       req_payload,
  output logic [LIST_BITS-1:0]                          req_search,
  output logic [LIST_BITS-1:0]                          req_other,

  // engine responses
  input  logic [ENGINES-1:0]                            rsp_valid,
  input  logic [ENGINES-1:0][WALKER_BITS-1:0]           rsp_walker,
  input  logic [ENGINES-1:0]                            rsp_write,
  input  logic [ENGINES-1:0]                            rsp_list,
  input  logic [ENGINES-1:0][LIST_BITS-1:0]             rsp_word,

  // register events
  input  logic [6:0]                                    inject_mask,
  output logic                                          inject_done,
  output logic                                          ecc_corrected,
  output logic                                          ecc_error
);

  localparam int SLOTS = ENGINES * WALKERS;
  localparam int COUNT_WIDTH = $clog2(2 * SLOTS + 1);
  localparam int WRITE_AGE_LIMIT = 32;

  // SRAM pins
  logic [1:0]                  ram_enable;
  logic [1:0]                  ram_write;
  logic [1:0][BIN_BITS-1:0]    ram_address;
  logic [1:0][HEAD_BITS-1:0]   ram_write_data;
  logic [1:0][HEAD_BITS-1:0]   ram_read_data;

  // decoder
  // verilator lint_off UNUSEDSIGNAL
  logic [1:0][HEAD_BITS+1:0]   decoded;
  // verilator lint_on UNUSEDSIGNAL
  logic [1:0][LIST_BITS-1:0]   list_word;
  logic [1:0]                  list_corrected;
  logic                        uncorrectable;
  logic [2:0]                  corrected_backlog;
  logic [1:0]                  corrected_now;

  // write-back storage, list l of walker w of engine e
  logic [ENGINES-1:0][WALKERS-1:0]                 responded;
  logic [ENGINES-1:0][WALKERS-1:0][1:0]            slot_valid;
  logic [ENGINES-1:0][WALKERS-1:0][1:0][LIST_BITS-1:0] slot_word;

  // write stages, one for each SRAM
  logic [1:0]                  stage_valid;
  logic [1:0][SLOTS-1:0]       stage_owner;
  logic [1:0][BIN_BITS-1:0]    stage_address;
  logic [1:0][LIST_BITS-1:0]   stage_word;
  logic [1:0][SLOTS-1:0]       stage_search_from;
  logic [1:0][SLOTS-1:0]       stage_grant;
  logic [1:0]                  stage_any;
  logic [1:0]                  stage_load;
  logic [1:0]                  stage_fire;
  logic [1:0][BIN_BITS-1:0]    grant_address;
  logic [1:0][LIST_BITS-1:0]   grant_word;

  logic                        write_cycle;
  logic                        force_write;
  logic [5:0]                  write_age;
  logic                        write_due;
  logic [COUNT_WIDTH-1:0]      waiting;
  logic [COUNT_WIDTH-1:0]      waiting_added;
  logic [ENGINES-1:0][1:0]     answer_words;
  logic [COUNT_WIDTH-1:0]      waiting_read;
  logic [COUNT_WIDTH-1:0]      waiting_write;
  logic [BIN_BITS-1:0]         clear_address;
  logic [1:0]                  inject_target;

  // bits above the lowest set bit
  function automatic logic [SLOTS-1:0] above_lowest(input logic [SLOTS-1:0] request);
    logic [SLOTS-1:0] above;
    logic             seen;
    seen = 1'b0;
    for (int i = 0; i < SLOTS; i++) begin
      above[i] = seen;
      seen = seen | request[i];
    end
    return above;
  endfunction

  // head-table clearing after reset
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      core_active <= 1'b0;
      clear_address <= '0;
    end else if (!core_active) begin
      clear_address <= clear_address + BIN_BITS'(1);
      core_active <= &clear_address;
    end
  end

  // port schedule
  assign write_cycle = core_active & ~read_fire;
  assign read_allow = core_active & ~force_write;
  assign stage_fire = stage_valid & {2{write_cycle}};

  // SRAM s holds the posted list of the bins with bin[0] = s
  for (genvar s = 0; s < 2; s++) begin : g_ram
    logic [HEAD_BITS-1:0] stage_encoded;

    assign stage_encoded[HEAD_BITS-1:CHECK_LSB] = ecc_encode({1'b0, stage_word[s]}) ^ (inject_mask & {7{inject_target[s]}});
    assign stage_encoded[CHECK_LSB-1:0] = {1'b0, stage_word[s]};
    assign ram_enable[s] = read_fire | ~core_active | stage_valid[s];
    assign ram_write[s] = ~read_fire & (~core_active | stage_valid[s]);
    assign ram_address[s] = read_fire ? {read_bin[0] ^ 1'(s), read_bin[BIN_BITS-1:1]} : (core_active ? stage_address[s] : clear_address);
    assign ram_write_data[s] = core_active ? stage_encoded : '0;

    tmu_head_ram u_ram (
      .clk        (clk),
      .enable     (ram_enable[s]),
      .write      (ram_write[s]),
      .address    (ram_address[s]),
      .write_data (ram_write_data[s]),
      .read_data  (ram_read_data[s])
    );
  end

  // apply the error mask to the first word written
  assign inject_target = {stage_valid[1] & ~stage_valid[0], stage_valid[0]};
  assign inject_done = write_cycle & (|stage_valid) & (|inject_mask);

  // correct both words of the read
  assign decoded[0] = ecc_decode(ram_read_data[0]);
  assign decoded[1] = ecc_decode(ram_read_data[1]);
  assign uncorrectable = decoded[0][HEAD_BITS+1] | decoded[1][HEAD_BITS+1];

  for (genvar l = 0; l < 2; l++) begin : g_list
    assign list_word[l] = decoded[1'(l) ^ issue_posted_ram][LIST_BITS-1:0];
    assign list_corrected[l] = decoded[1'(l) ^ issue_posted_ram][HEAD_BITS];
  end

  // dispatch register, shared by the engines
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      req_valid <= '0;
      ecc_error <= 1'b0;
    end else begin
      for (int e = 0; e < ENGINES; e++) begin
        req_valid[e] <= issue_valid & (issue_engine == 2'(e));
      end
      ecc_error <= issue_valid & uncorrectable;
    end
  end

  // The data loads in every cycle, because the engines take it only with
  // req_valid, and an enable would lengthen the path from the SRAMs.
  always_ff @(posedge clk) begin
    req_walker <= issue_walker;
    req_kind <= issue_kind;
    req_error <= uncorrectable;
    req_key <= issue_key;
    req_payload <= issue_payload;
    req_search <= decoded[issue_search_ram][LIST_BITS-1:0];
    req_other <= decoded[~issue_search_ram][LIST_BITS-1:0];
  end

  // count corrected words, one pulse each
  assign corrected_now = issue_valid ? ({1'b0, decoded[0][HEAD_BITS]} + {1'b0, decoded[1][HEAD_BITS]}) : 2'd0;
  assign ecc_corrected = corrected_backlog != 3'd0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      corrected_backlog <= 3'd0;
    end else begin
      corrected_backlog <= corrected_backlog + 3'(corrected_now) - 3'(ecc_corrected);
    end
  end

  // write-back storage
  // A corrected word waits with its walker until the response, which
  // replaces it when the engine writes the same list.
  for (genvar e = 0; e < ENGINES; e++) begin : g_engine
    for (genvar w = 0; w < WALKERS; w++) begin : g_walker
      localparam int SLOT = e * WALKERS + w;
      logic answer;
      logic reserve;

      assign answer = rsp_valid[e] & (rsp_walker[e] == WALKER_BITS'(w));
      assign reserve = issue_valid & ~uncorrectable & (issue_engine == 2'(e)) & (issue_walker == WALKER_BITS'(w));
      assign walker_release[e][w] = responded[e][w] & ~|slot_valid[e][w]
                                    & ~(stage_valid[0] & stage_owner[0][SLOT])
                                    & ~(stage_valid[1] & stage_owner[1][SLOT]);

      always_ff @(posedge clk) begin
        if (!rst_n) begin
          responded[e][w] <= 1'b0;
        end else begin
          responded[e][w] <= answer | (responded[e][w] & ~walker_release[e][w]);
        end
      end

      for (genvar l = 0; l < 2; l++) begin : g_slot
        localparam int RAM = l ^ (e % 2);
        logic answer_word;
        logic corrected_load;

        assign answer_word = answer & rsp_write[e] & (rsp_list[e] == 1'(l));
        assign corrected_load = reserve & list_corrected[l];

        always_ff @(posedge clk) begin
          if (!rst_n) begin
            slot_valid[e][w][l] <= 1'b0;
          end else begin
            slot_valid[e][w][l] <= answer_word | corrected_load | (slot_valid[e][w][l] & ~(stage_load[RAM] & stage_grant[RAM][SLOT]));
          end
        end

        // A response and a corrected word never load in the same cycle.
        always_ff @(posedge clk) begin
          if (answer_word | corrected_load) begin
            slot_word[e][w][l] <= ({LIST_BITS{answer_word}} & rsp_word[e]) | ({LIST_BITS{corrected_load}} & list_word[l]);
          end
        end
      end
    end
  end

  // fill each write stage round robin from the waiting words of its SRAM
  for (genvar s = 0; s < 2; s++) begin : g_stage
    logic [SLOTS-1:0]                eligible;
    logic [SLOTS-1:0]                eligible_ahead;
    logic [SLOTS-1:0]                above_ahead;
    logic [SLOTS-1:0]                above_all;
    logic [SLOTS-1:0]                grant_above;
    logic [SLOTS-1:0][BIN_BITS-1:0]  slot_address;
    logic [SLOTS-1:0][LIST_BITS-1:0] slot_list_word;

    for (genvar e = 0; e < ENGINES; e++) begin : g_engine
      for (genvar w = 0; w < WALKERS; w++) begin : g_walker
        localparam int SLOT = e * WALKERS + w;
        localparam int LIST = s ^ (e % 2);
        assign eligible[SLOT] = responded[e][w] & slot_valid[e][w][LIST];
        assign slot_address[SLOT] = {1'(LIST), walker_bin[e][w], 1'(e / 2)};
        assign slot_list_word[SLOT] = slot_word[e][w][LIST];
      end
    end

    // The search starts above the last grant and wraps to the lowest word.
    assign eligible_ahead = eligible & stage_search_from[s];
    assign above_ahead = above_lowest(eligible_ahead);
    assign above_all = above_lowest(eligible);
    assign grant_above = (|eligible_ahead) ? above_ahead : above_all;
    assign stage_grant[s] = ((|eligible_ahead) ? eligible_ahead : eligible) & ~grant_above;
    assign stage_any[s] = |eligible;
    assign stage_load[s] = stage_any[s] & (~stage_valid[s] | stage_fire[s]);

    always_comb begin
      grant_address[s] = '0;
      grant_word[s] = '0;
      for (int i = 0; i < SLOTS; i++) begin
        grant_address[s] = grant_address[s] | ({BIN_BITS{stage_grant[s][i]}} & slot_address[i]);
        grant_word[s] = grant_word[s] | ({LIST_BITS{stage_grant[s][i]}} & slot_list_word[i]);
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        stage_valid[s] <= 1'b0;
        stage_search_from[s] <= '1;
      end else begin
        stage_valid[s] <= stage_load[s] | (stage_valid[s] & ~stage_fire[s]);
        if (stage_load[s]) begin
          stage_search_from[s] <= grant_above;
        end
      end
    end

    always_ff @(posedge clk) begin
      if (stage_load[s]) begin
        stage_owner[s] <= stage_grant[s];
        stage_address[s] <= grant_address[s];
        stage_word[s] <= grant_word[s];
      end
    end
  end

  // count the words that the responses make ready, a cycle late
  for (genvar e = 0; e < ENGINES; e++) begin : g_answer
    logic [1:0] slot_pending;

    always_comb begin
      slot_pending = '0;
      for (int w = 0; w < WALKERS; w++) begin
        if (rsp_walker[e] == WALKER_BITS'(w)) begin
          slot_pending = slot_valid[e][w];
        end
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        answer_words[e] <= '0;
      end else if (rsp_valid[e]) begin
        answer_words[e] <= {1'b0, slot_pending[0] | (rsp_write[e] & ~rsp_list[e])} + {1'b0, slot_pending[1] | (rsp_write[e] & rsp_list[e])};
      end else begin
        answer_words[e] <= '0;
      end
    end
  end

  always_comb begin
    waiting_added = '0;
    for (int e = 0; e < ENGINES; e++) begin
      waiting_added = waiting_added + COUNT_WIDTH'(answer_words[e]);
    end
  end

  // The next cycle must write when both SRAMs will have a word staged, or
  // when four words or more wait. Both outcomes of this cycle are prepared,
  // because the read decision comes late.
  assign waiting_read = waiting + waiting_added;
  assign waiting_write = waiting_read - COUNT_WIDTH'(stage_valid[0]) - COUNT_WIDTH'(stage_valid[1]);

  // Count the read cycles that a staged word waits. A lone word whose
  // neighbours write nothing (overflows, uncorrectable words) would otherwise
  // wait for as long as reads stay eligible, and hold its bin in flight.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_age <= '0;
    end else if (write_cycle | ~|stage_valid) begin
      write_age <= '0;
    end else begin
      write_age <= write_age + 6'd1;
    end
  end

  assign write_due = write_age >= 6'(WRITE_AGE_LIMIT - 1);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      waiting <= '0;
      force_write <= 1'b0;
    end else if (write_cycle) begin
      waiting <= waiting_write;
      force_write <= (&stage_any) | (waiting_write >= COUNT_WIDTH'(4));
    end else begin
      waiting <= waiting_read;
      force_write <= (&(stage_valid | stage_any)) | (waiting_read >= COUNT_WIDTH'(4)) | write_due;
    end
  end

endmodule
