// APB bridge and registers

module tmu_regs (
  // APB side
  input  logic        apb_clk,
  input  logic        apb_rst_n,
  input  logic        core_reset_apb_n,
  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [11:0] apb_paddr,
  input  logic [31:0] apb_pwdata,
  // verilator lint_on UNUSEDSIGNAL
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,

  // sensor registers
  output logic        sensor_en,
  output logic [5:0]  sensor_trim,
  input  logic [9:0]  sensor_temp,
  input  logic [7:0]  sensor_volt,
  input  logic        sensor_valid,
  input  logic        alarm_apb,

  // core side
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        core_active,
  output logic        pause,
  output logic [6:0]  inject_mask,
  input  logic        inject_done,
  input  logic        ecc_corrected,
  input  logic        ecc_error,
  input  logic        overflow,
  input  logic        alarm_core
);

  localparam logic [31:0] UNIT_ID = 32'h544D_5501;

  // word addresses
  localparam logic [9:0] ADDRESS_ID = 10'h000;
  localparam logic [9:0] ADDRESS_SENSOR_CTRL = 10'h001;
  localparam logic [9:0] ADDRESS_SENSOR_DATA = 10'h002;
  localparam logic [6:0] CORE_PAGE = 7'h08;

  // core register index
  localparam logic [2:0] INDEX_CTRL = 3'd0;
  localparam logic [2:0] INDEX_STATUS = 3'd1;
  localparam logic [2:0] INDEX_ECC_INJECT = 3'd2;
  localparam logic [2:0] INDEX_ECC_CORRECTED = 3'd3;
  localparam logic [2:0] INDEX_OVERFLOWS = 3'd4;

  logic [9:0]  word_address;
  logic        select_id;
  logic        select_sensor_ctrl;
  logic        select_sensor_data;
  logic        select_local;
  logic        select_core;
  logic        access;
  logic        launch;
  logic        request;
  logic        acknowledge_apb;
  logic        core_answer;
  logic        core_complete;
  logic        answered;
  logic        owned;
  logic        waiting;
  logic        abandon;
  logic [31:0] answer_rdata;
  logic        answer_refused;
  logic [31:0] local_rdata;
  logic [2:0]  hold_index;
  logic        hold_write;
  logic [6:0]  hold_wdata;

  logic        request_core;
  logic        acknowledge;
  logic        core_access;
  logic        core_write;
  logic [31:0] read_value;
  logic [31:0] core_rdata;
  logic        core_refused;
  logic        ecc_error_sticky;
  logic [31:0] corrected_count;
  logic [31:0] overflow_count;

  // address decode
  assign word_address = apb_paddr[11:2];
  assign select_id = word_address == ADDRESS_ID;
  assign select_sensor_ctrl = word_address == ADDRESS_SENSOR_CTRL;
  assign select_sensor_data = word_address == ADDRESS_SENSOR_DATA;
  assign select_local = select_id | select_sensor_ctrl | select_sensor_data;
  assign select_core = (word_address[9:3] == CORE_PAGE) & (word_address[2:0] <= INDEX_OVERFLOWS);
  assign access = apb_psel & apb_penable;

  // sensor control
  always_ff @(posedge apb_clk) begin
    if (!apb_rst_n) begin
      sensor_en <= 1'b0;
      sensor_trim <= 6'd0;
    end else if (access & apb_pwrite & select_sensor_ctrl) begin
      sensor_en <= apb_pwdata[0];
      sensor_trim <= apb_pwdata[13:8];
    end
  end

  // APB-domain read data
  always_comb begin
    local_rdata = 32'd0;
    if (select_id) begin
      local_rdata = UNIT_ID;
    end
    if (select_sensor_ctrl) begin
      local_rdata[0] = sensor_en;
      local_rdata[13:8] = sensor_trim;
    end
    if (select_sensor_data) begin
      local_rdata[9:0] = sensor_temp;
      local_rdata[23:16] = sensor_volt;
      local_rdata[30] = alarm_apb;
      local_rdata[31] = sensor_valid;
    end
  end

  // A new request waits for the acknowledge of the last one to fall, so a
  // late acknowledge from before a reset is never taken as the answer.
  assign launch = apb_rst_n & apb_psel & select_core & core_reset_apb_n & ~request & ~acknowledge_apb;

  // handshake request
  always_ff @(posedge apb_clk) begin
    if (!apb_rst_n) begin
      request <= 1'b0;
    end else if (!core_reset_apb_n) begin
      request <= 1'b0;
    end else if (acknowledge_apb) begin
      request <= 1'b0;
    end else if (launch) begin
      request <= 1'b1;
    end
  end

  // access held for the core
  always_ff @(posedge apb_clk) begin
    if (launch) begin
      hold_index <= word_address[2:0];
      hold_write <= apb_pwrite;
      hold_wdata <= apb_pwdata[6:0];
    end
  end

  tmu_sync u_acknowledge_sync (
    .clk   (apb_clk),
    .rst_n (apb_rst_n),
    .d     (acknowledge),
    .q     (acknowledge_apb)
  );

  // Capture the core's answer in the APB domain. The synchronized acknowledge
  // enables the capture, and the core holds its answer until the request falls.
  assign core_answer = request & acknowledge_apb;

  always_ff @(posedge apb_clk) begin
    if (core_answer) begin
      answer_rdata <= core_rdata;
      answer_refused <= core_refused;
    end
  end

  // An access that the master abandons in its wait states still reaches the
  // core, but loses its answer. The next access waits for that handshake to
  // end, so it never completes with an answer that is not its own.
  always_ff @(posedge apb_clk) begin
    if (!apb_rst_n) begin
      waiting <= 1'b0;
    end else begin
      waiting <= access & ~apb_pready;
    end
  end

  assign abandon = ~apb_psel | (waiting & ~apb_penable);

  always_ff @(posedge apb_clk) begin
    if (!apb_rst_n) begin
      owned <= 1'b0;
    end else if (!core_reset_apb_n) begin
      owned <= 1'b0;
    end else if (launch) begin
      owned <= 1'b1;
    end else if (abandon | apb_pready) begin
      owned <= 1'b0;
    end
  end

  always_ff @(posedge apb_clk) begin
    if (!apb_rst_n) begin
      answered <= 1'b0;
    end else if (!core_reset_apb_n) begin
      answered <= 1'b0;
    end else if (core_answer) begin
      answered <= owned & ~abandon;
    end else if (access | abandon) begin
      answered <= 1'b0;
    end
  end

  // APB response
  assign core_complete = answered | ~core_reset_apb_n;
  assign apb_pready = apb_rst_n & access & (~select_core | core_complete);

  always_comb begin
    apb_pslverr = 1'b0;
    apb_prdata = local_rdata;
    if (select_core) begin
      apb_pslverr = ~core_reset_apb_n | (answered & answer_refused);
      apb_prdata = answered ? answer_rdata : 32'd0;
    end else if (!select_local) begin
      apb_pslverr = 1'b1;
    end
    if (!(apb_rst_n & access)) begin
      apb_pslverr = 1'b0;
    end

    // A core reset can refuse an access in the cycle in which its answer
    // arrives, so the read data is cleared by the error itself.
    if (apb_pslverr) begin
      apb_prdata = 32'd0;
    end
  end

  // core side of the handshake
  tmu_sync u_request_sync (
    .clk   (core_clk),
    .rst_n (core_rst_n),
    .d     (request),
    .q     (request_core)
  );

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      acknowledge <= 1'b0;
    end else begin
      acknowledge <= request_core;
    end
  end

  assign core_access = request_core & ~acknowledge;
  assign core_write = core_access & hold_write & core_active;

  // core read mux
  always_comb begin
    case (hold_index)
      INDEX_CTRL: read_value = {31'd0, pause};
      INDEX_STATUS: read_value = {29'd0, pause | alarm_core, alarm_core, ecc_error_sticky};
      INDEX_ECC_INJECT: read_value = {25'd0, inject_mask};
      INDEX_ECC_CORRECTED: read_value = corrected_count;
      default: read_value = overflow_count;
    endcase
  end

  // The answer has no reset. It is loaded with the acknowledge and holds
  // until the next access, which cannot start before the request falls.
  // The core itself refuses an access while it is clearing, so an access
  // made just after the clearing ends is served.
  always_ff @(posedge core_clk) begin
    if (core_access) begin
      core_rdata <= read_value;
      core_refused <= ~core_active;
    end
  end

  // CTRL
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      pause <= 1'b0;
    end else if (core_write & (hold_index == INDEX_CTRL)) begin
      pause <= hold_wdata[0];
    end
  end

  // STATUS, where a new error wins over a clearing write
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      ecc_error_sticky <= 1'b0;
    end else if (ecc_error) begin
      ecc_error_sticky <= 1'b1;
    end else if (core_write & (hold_index == INDEX_STATUS) & hold_wdata[0]) begin
      ecc_error_sticky <= 1'b0;
    end
  end

  // ECC_INJECT, where a new mask wins over the clearing of the old one
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      inject_mask <= 7'd0;
    end else if (core_write & (hold_index == INDEX_ECC_INJECT)) begin
      inject_mask <= hold_wdata[6:0];
    end else if (inject_done) begin
      inject_mask <= 7'd0;
    end
  end

  // event counters
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      corrected_count <= 32'd0;
    end else if (ecc_corrected) begin
      corrected_count <= corrected_count + 32'd1;
    end
  end

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      overflow_count <= 32'd0;
    end else if (overflow) begin
      overflow_count <= overflow_count + 32'd1;
    end
  end

endmodule
