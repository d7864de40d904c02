// Clearwater-TMU top level

module tmu
  import tmu_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,

  // requests
  input  logic                  hdr_valid,
  output logic                  hdr_ready,
  input  logic [ENTRY_BITS-1:0] hdr_data,
  input  logic                  post_valid,
  output logic                  post_ready,
  input  logic [ENTRY_BITS-1:0] post_data,

  // results
  output logic                  res_valid,
  input  logic                  res_ready,
  output logic [ENTRY_BITS-1:0] res_data,

  // APB
  input  logic                  apb_pclk,
  input  logic                  apb_presetn,
  input  logic                  apb_psel,
  input  logic                  apb_penable,
  input  logic                  apb_pwrite,
  input  logic [11:0]           apb_paddr,
  input  logic [31:0]           apb_pwdata,
  output logic [31:0]           apb_prdata,
  output logic                  apb_pready,
  output logic                  apb_pslverr,

  // scan
  input  logic                  scan_en,
  input  logic [3:0]            scan_in,
  output logic [3:0]            scan_out
);

  // resets
  logic core_rst_n;
  logic apb_rst_n;
  logic core_reset_apb_n;

  // front end to windows
  logic [ENGINES-1:0]      window_room;
  logic [BIN_BITS-1:0]     hdr_head_bin;
  logic [BIN_BITS-1:0]     post_head_bin;
  logic                    new_valid;
  logic                    new_kind;
  logic [BIN_BITS-1:0]     new_bin;
  logic [KEY_BITS-1:0]     new_key;
  logic [PAYLOAD_BITS-1:0] new_payload;

  // windows to head tables
  logic                                          read_fire;
  logic [BIN_BITS-1:0]                           read_bin;
  logic                                          read_allow;
  logic                                          issue_valid;
  logic [1:0]                                    issue_engine;
  logic [WALKER_BITS-1:0]                        issue_walker;
  logic                                          issue_kind;
  logic                                          issue_posted_ram;
  logic                                          issue_search_ram;
  logic [KEY_BITS-1:0]                           issue_key;
  logic [PAYLOAD_BITS-1:0]                       issue_payload;
  logic [ENGINES-1:0][WALKERS-1:0][BIN_BITS-3:0] walker_bin;
  logic [ENGINES-1:0][WALKERS-1:0]               walker_release;
  logic [ENGINES-1:0]                            slot_release;

  // engine requests
  logic [ENGINES-1:0]                   req_valid;
  logic [WALKER_BITS-1:0]               req_walker;
  logic                                 req_kind;
  logic                                 req_error;
  logic [KEY_BITS-1:0]                  req_key;
  logic [PAYLOAD_BITS-1:0]              req_payload;
  logic [LIST_BITS-1:0]                 req_search;
  logic [LIST_BITS-1:0]                 req_other;

  // engine responses
  logic [ENGINES-1:0]                   rsp_valid;
  logic [ENGINES-1:0][WALKER_BITS-1:0]  rsp_walker;
  logic [ENGINES-1:0][1:0]              rsp_status;
  logic [ENGINES-1:0]                   rsp_kind;
  logic [ENGINES-1:0][CONTEXT_BITS-1:0] rsp_context;
  logic [ENGINES-1:0][PAYLOAD_BITS-1:0] rsp_handle;
  logic [ENGINES-1:0][PAYLOAD_BITS-1:0] rsp_descriptor;
  logic [ENGINES-1:0]                   rsp_write;
  logic [ENGINES-1:0]                   rsp_list;
  logic [ENGINES-1:0][LIST_BITS-1:0]    rsp_word;

  // The engine chains are joined to the top chains by the layout flow.
  // verilator lint_off UNUSEDSIGNAL
  logic [ENGINES-1:0][1:0]              engine_scan_out;
  // verilator lint_on UNUSEDSIGNAL

  // registers and sensor
  logic       core_active;
  logic       pause;
  logic [6:0] inject_mask;
  logic       inject_done;
  logic       ecc_corrected;
  logic       ecc_error;
  logic       overflow;
  logic       alarm_core;
  logic       alarm_apb;
  logic       sensor_en;
  logic [5:0] sensor_trim;
  logic [9:0] sensor_temp;
  logic [7:0] sensor_volt;
  logic       sensor_valid;
  logic       pin_en;
  logic [5:0] pin_trim;
  logic [9:0] pin_temp_code;
  logic [7:0] pin_volt_code;
  logic       pin_code_valid;
  logic       pin_alarm;

  assign scan_out = 4'b0000;

  // reset synchronizers
  tmu_reset_sync u_core_reset (
    .clk       (clk),
    .rst_n_in  (rst_n),
    .rst_n_out (core_rst_n)
  );

  tmu_reset_sync u_apb_reset (
    .clk       (apb_pclk),
    .rst_n_in  (apb_presetn),
    .rst_n_out (apb_rst_n)
  );

  tmu_reset_sync u_core_reset_apb (
    .clk       (apb_pclk),
    .rst_n_in  (rst_n),
    .rst_n_out (core_reset_apb_n)
  );

  // request path
  tmu_front u_front (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .core_active   (core_active),
    .hdr_valid     (hdr_valid),
    .hdr_ready     (hdr_ready),
    .hdr_data      (hdr_data),
    .post_valid    (post_valid),
    .post_ready    (post_ready),
    .post_data     (post_data),
    .window_room   (window_room),
    .hdr_head_bin  (hdr_head_bin),
    .post_head_bin (post_head_bin),
    .new_valid     (new_valid),
    .new_kind      (new_kind),
    .new_bin       (new_bin),
    .new_key       (new_key),
    .new_payload   (new_payload)
  );

  tmu_order u_order (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .new_valid        (new_valid),
    .new_kind         (new_kind),
    .new_bin          (new_bin),
    .new_key          (new_key),
    .new_payload      (new_payload),
    .hdr_head_bin     (hdr_head_bin),
    .post_head_bin    (post_head_bin),
    .window_room      (window_room),
    .pause            (pause),
    .alarm            (alarm_core),
    .read_allow       (read_allow),
    .walker_release   (walker_release),
    .slot_release     (slot_release),
    .read_fire        (read_fire),
    .read_bin         (read_bin),
    .issue_valid      (issue_valid),
    .issue_engine     (issue_engine),
    .issue_walker     (issue_walker),
    .issue_kind       (issue_kind),
    .issue_posted_ram (issue_posted_ram),
    .issue_search_ram (issue_search_ram),
    .issue_key        (issue_key),
    .issue_payload    (issue_payload),
    .walker_bin       (walker_bin)
  );

  tmu_head u_head (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .core_active      (core_active),
    .read_fire        (read_fire),
    .read_bin         (read_bin),
    .read_allow       (read_allow),
    .issue_valid      (issue_valid),
    .issue_engine     (issue_engine),
    .issue_walker     (issue_walker),
    .issue_kind       (issue_kind),
    .issue_posted_ram (issue_posted_ram),
    .issue_search_ram (issue_search_ram),
    .issue_key        (issue_key),
    .issue_payload    (issue_payload),
    .walker_bin       (walker_bin),
    .walker_release   (walker_release),
    .req_valid        (req_valid),
    .req_walker       (req_walker),
    .req_kind         (req_kind),
    .req_error        (req_error),
    .req_key          (req_key),
    .req_payload      (req_payload),
    .req_search       (req_search),
    .req_other        (req_other),
    .rsp_valid        (rsp_valid),
    .rsp_walker       (rsp_walker),
    .rsp_write        (rsp_write),
    .rsp_list         (rsp_list),
    .rsp_word         (rsp_word),
    .inject_mask      (inject_mask),
    .inject_done      (inject_done),
    .ecc_corrected    (ecc_corrected),
    .ecc_error        (ecc_error)
  );

  // match engines
  tmu_engine u_engine0 (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .scan_en        (scan_en),
    .scan_in        (scan_in[1:0]),
    .scan_out       (engine_scan_out[0]),
    .req_valid      (req_valid[0]),
    .req_walker     (req_walker),
    .req_kind       (req_kind),
    .req_error      (req_error),
    .req_key        (req_key),
    .req_payload    (req_payload),
    .req_search     (req_search),
    .req_other      (req_other),
    .rsp_valid      (rsp_valid[0]),
    .rsp_walker     (rsp_walker[0]),
    .rsp_status     (rsp_status[0]),
    .rsp_kind       (rsp_kind[0]),
    .rsp_context    (rsp_context[0]),
    .rsp_handle     (rsp_handle[0]),
    .rsp_descriptor (rsp_descriptor[0]),
    .rsp_write      (rsp_write[0]),
    .rsp_list       (rsp_list[0]),
    .rsp_word       (rsp_word[0])
  );

  tmu_engine u_engine1 (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .scan_en        (scan_en),
    .scan_in        (scan_in[2:1]),
    .scan_out       (engine_scan_out[1]),
    .req_valid      (req_valid[1]),
    .req_walker     (req_walker),
    .req_kind       (req_kind),
    .req_error      (req_error),
    .req_key        (req_key),
    .req_payload    (req_payload),
    .req_search     (req_search),
    .req_other      (req_other),
    .rsp_valid      (rsp_valid[1]),
    .rsp_walker     (rsp_walker[1]),
    .rsp_status     (rsp_status[1]),
    .rsp_kind       (rsp_kind[1]),
    .rsp_context    (rsp_context[1]),
    .rsp_handle     (rsp_handle[1]),
    .rsp_descriptor (rsp_descriptor[1]),
    .rsp_write      (rsp_write[1]),
    .rsp_list       (rsp_list[1]),
    .rsp_word       (rsp_word[1])
  );

  tmu_engine u_engine2 (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .scan_en        (scan_en),
    .scan_in        (scan_in[1:0]),
    .scan_out       (engine_scan_out[2]),
    .req_valid      (req_valid[2]),
    .req_walker     (req_walker),
    .req_kind       (req_kind),
    .req_error      (req_error),
    .req_key        (req_key),
    .req_payload    (req_payload),
    .req_search     (req_search),
    .req_other      (req_other),
    .rsp_valid      (rsp_valid[2]),
    .rsp_walker     (rsp_walker[2]),
    .rsp_status     (rsp_status[2]),
    .rsp_kind       (rsp_kind[2]),
    .rsp_context    (rsp_context[2]),
    .rsp_handle     (rsp_handle[2]),
    .rsp_descriptor (rsp_descriptor[2]),
    .rsp_write      (rsp_write[2]),
    .rsp_list       (rsp_list[2]),
    .rsp_word       (rsp_word[2])
  );

  tmu_engine u_engine3 (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .scan_en        (scan_en),
    .scan_in        (scan_in[2:1]),
    .scan_out       (engine_scan_out[3]),
    .req_valid      (req_valid[3]),
    .req_walker     (req_walker),
    .req_kind       (req_kind),
    .req_error      (req_error),
    .req_key        (req_key),
    .req_payload    (req_payload),
    .req_search     (req_search),
    .req_other      (req_other),
    .rsp_valid      (rsp_valid[3]),
    .rsp_walker     (rsp_walker[3]),
    .rsp_status     (rsp_status[3]),
    .rsp_kind       (rsp_kind[3]),
    .rsp_context    (rsp_context[3]),
    .rsp_handle     (rsp_handle[3]),
    .rsp_descriptor (rsp_descriptor[3]),
    .rsp_write      (rsp_write[3]),
    .rsp_list       (rsp_list[3]),
    .rsp_word       (rsp_word[3])
  );

  // results
  tmu_merge u_merge (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .rsp_valid      (rsp_valid),
    .rsp_status     (rsp_status),
    .rsp_kind       (rsp_kind),
    .rsp_context    (rsp_context),
    .rsp_handle     (rsp_handle),
    .rsp_descriptor (rsp_descriptor),
    .res_valid      (res_valid),
    .res_ready      (res_ready),
    .res_data       (res_data),
    .slot_release   (slot_release),
    .overflow       (overflow)
  );

  // registers
  tmu_regs u_regs (
    .apb_clk          (apb_pclk),
    .apb_rst_n        (apb_rst_n),
    .core_reset_apb_n (core_reset_apb_n),
    .apb_psel         (apb_psel),
    .apb_penable      (apb_penable),
    .apb_pwrite       (apb_pwrite),
    .apb_paddr        (apb_paddr),
    .apb_pwdata       (apb_pwdata),
    .apb_prdata       (apb_prdata),
    .apb_pready       (apb_pready),
    .apb_pslverr      (apb_pslverr),
    .sensor_en        (sensor_en),
    .sensor_trim      (sensor_trim),
    .sensor_temp      (sensor_temp),
    .sensor_volt      (sensor_volt),
    .sensor_valid     (sensor_valid),
    .alarm_apb        (alarm_apb),
    .core_clk         (clk),
    .core_rst_n       (core_rst_n),
    .core_active      (core_active),
    .pause            (pause),
    .inject_mask      (inject_mask),
    .inject_done      (inject_done),
    .ecc_corrected    (ecc_corrected),
    .ecc_error        (ecc_error),
    .overflow         (overflow),
    .alarm_core       (alarm_core)
  );

  // sensor
  tmu_sensor_if u_sensor_if (
    .apb_clk           (apb_pclk),
    .apb_rst_n         (apb_rst_n),
    .core_clk          (clk),
    .core_rst_n        (core_rst_n),
    .sensor_en         (pin_en),
    .sensor_trim       (pin_trim),
    .sensor_temp_code  (pin_temp_code),
    .sensor_volt_code  (pin_volt_code),
    .sensor_code_valid (pin_code_valid),
    .sensor_alarm      (pin_alarm),
    .en                (sensor_en),
    .trim              (sensor_trim),
    .temp              (sensor_temp),
    .volt              (sensor_volt),
    .valid             (sensor_valid),
    .alarm_apb         (alarm_apb),
    .alarm_core        (alarm_core)
  );

  pvt_sensor u_sensor (
    .clk        (apb_pclk),
    .en         (pin_en),
    .trim       (pin_trim),
    .temp_code  (pin_temp_code),
    .volt_code  (pin_volt_code),
    .code_valid (pin_code_valid),
    .alarm      (pin_alarm)
  );

endmodule
