// Head-table SRAM wrapper

module tmu_head_ram (
  input  logic                          clk,
  input  logic                          enable,
  input  logic                          write,
  input  logic [tmu_pkg::BIN_BITS-1:0]  address,
  input  logic [tmu_pkg::HEAD_BITS-1:0] write_data,
  output logic [tmu_pkg::HEAD_BITS-1:0] read_data
);

  // The read data is valid only in the cycle after a read, and the
  // dispatch register that captures it sits behind the ECC decoder.
  fakeram7_2048x39 u_ram (
    .clk     (clk),
    .ce_in   (enable),
    .we_in   (write),
    .addr_in (address),
    .wd_in   (write_data),
    .rd_out  (read_data)
  );

endmodule
