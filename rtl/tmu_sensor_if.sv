// Sensor control and capture

module tmu_sensor_if (
  input  logic       apb_clk,
  input  logic       apb_rst_n,
  input  logic       core_clk,
  input  logic       core_rst_n,

  // sensor pins
  output logic       sensor_en,
  output logic [5:0] sensor_trim,
  input  logic [9:0] sensor_temp_code,
  input  logic [7:0] sensor_volt_code,
  input  logic       sensor_code_valid,
  input  logic       sensor_alarm,

  // register side
  input  logic       en,
  input  logic [5:0] trim,
  output logic [9:0] temp,
  output logic [7:0] volt,
  output logic       valid,
  output logic       alarm_apb,
  output logic       alarm_core
);

  logic capture;

  assign sensor_en = en;
  assign sensor_trim = trim;
  assign capture = sensor_code_valid & en;

  // captured codes
  always_ff @(posedge apb_clk) begin
    if (!apb_rst_n) begin
      temp <= 10'd0;
      volt <= 8'd0;
    end else if (capture) begin
      temp <= sensor_temp_code;
      volt <= sensor_volt_code;
    end
  end

  // valid from the first code until en is cleared
  always_ff @(posedge apb_clk) begin
    if (!apb_rst_n) begin
      valid <= 1'b0;
    end else if (!en) begin
      valid <= 1'b0;
    end else if (capture) begin
      valid <= 1'b1;
    end
  end

  // alarm into both domains
  tmu_sync u_alarm_apb_sync (
    .clk   (apb_clk),
    .rst_n (apb_rst_n),
    .d     (sensor_alarm),
    .q     (alarm_apb)
  );

  tmu_sync u_alarm_core_sync (
    .clk   (core_clk),
    .rst_n (core_rst_n),
    .d     (sensor_alarm),
    .q     (alarm_core)
  );

endmodule
