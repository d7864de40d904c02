// PVT sensor black box

module pvt_sensor (
  input  clk,
  input  en,
  input  [5:0] trim,
  output [9:0] temp_code,
  output [7:0] volt_code,
  output code_valid,
  output alarm
);

endmodule
