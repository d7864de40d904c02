// Entry bank wrapper

module tmu_bank_ram (
  input  logic                             clk,
  input  logic                             enable,
  input  logic                             write,
  input  logic [tmu_pkg::POINTER_BITS-3:0] row,
  input  logic [tmu_pkg::ENTRY_BITS-1:0]   write_data,
  output logic [tmu_pkg::ENTRY_BITS-1:0]   read_data
);

  logic [tmu_pkg::ENTRY_BITS-1:0] ram_data;

  fakeram_256x128 u_ram (
    .clk     (clk),
    .ce_in   (enable),
    .we_in   (write),
    .addr_in (row),
    .wd_in   (write_data),
    .rd_out  (ram_data)
  );

  // The macro output is valid only in the cycle after a read. The capture
  // register loads every cycle, because a walker uses it only in the cycle
  // after its own read and an enable would cost a mux on every bit.
  always_ff @(posedge clk) begin
    read_data <= ram_data;
  end

endmodule
