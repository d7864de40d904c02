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
  logic                           read_done;

  fakeram_256x128 u_ram (
    .clk     (clk),
    .ce_in   (enable),
    .we_in   (write),
    .addr_in (row),
    .wd_in   (write_data),
    .rd_out  (ram_data)
  );

  // The macro output is valid only in the cycle after a read, and a walker
  // uses the capture register only in the cycle after its own read. The
  // register loads only then, so synthesis stops its clock in idle cycles.
  always_ff @(posedge clk) begin
    read_done <= enable & ~write;
  end

  always_ff @(posedge clk) begin
    if (read_done) begin
      read_data <= ram_data;
    end
  end

endmodule
