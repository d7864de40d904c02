// Bank arbitration and crossbar

module tmu_bank_xbar #(
  parameter int WALKERS = tmu_pkg::WALKERS
) (
  input  logic [WALKERS-1:0][WALKERS-1:0]                older,
  input  logic [WALKERS-1:0][3:0]                        read_request,
  input  logic [WALKERS-1:0][3:0]                        write_request,
  input  logic [WALKERS-1:0][tmu_pkg::POINTER_BITS-3:0]  port_row,
  input  logic [WALKERS-1:0][tmu_pkg::ENTRY_BITS-1:0]    port_data,
  output logic [WALKERS-1:0]                             port_grant,
  input  logic [WALKERS-1:0][3:0]                        read_bank,
  output logic [WALKERS-1:0][tmu_pkg::ENTRY_BITS-1:0]    read_word,
  output logic [3:0]                                     bank_enable,
  output logic [3:0]                                     bank_write,
  output logic [3:0][tmu_pkg::POINTER_BITS-3:0]          bank_row,
  output logic [3:0][tmu_pkg::ENTRY_BITS-1:0]            bank_data,
  input  logic [3:0][tmu_pkg::ENTRY_BITS-1:0]            bank_word
);

  localparam int ROW_BITS = tmu_pkg::POINTER_BITS - 2;
  localparam int ENTRY_BITS = tmu_pkg::ENTRY_BITS;

  logic [3:0][WALKERS-1:0] contender;
  logic [3:0][WALKERS-1:0] grant;

  // pick writes first, then the walker first in the bank order
  always_comb begin
    for (int b = 0; b < 4; b++) begin
      logic [WALKERS-1:0] reader;
      logic [WALKERS-1:0] writer;
      for (int w = 0; w < WALKERS; w++) begin
        reader[w] = read_request[w][b];
        writer[w] = write_request[w][b];
      end
      bank_enable[b] = |(reader | writer);
      bank_write[b] = |writer;
      contender[b] = writer | (reader & {WALKERS{~bank_write[b]}});
      for (int w = 0; w < WALKERS; w++) begin
        logic blocked;
        blocked = 1'b0;
        for (int other = 0; other < WALKERS; other++) begin
          blocked = blocked | (contender[b][other] & older[other][w]);
        end
        grant[b][w] = contender[b][w] & ~blocked;
      end
    end
  end

  // steer row and data to each bank
  always_comb begin
    for (int b = 0; b < 4; b++) begin
      bank_row[b] = '0;
      bank_data[b] = '0;
      for (int w = 0; w < WALKERS; w++) begin
        bank_row[b] = bank_row[b] | ({ROW_BITS{grant[b][w]}} & port_row[w]);
        bank_data[b] = bank_data[b] | ({ENTRY_BITS{grant[b][w]}} & port_data[w]);
      end
    end
  end

  // return grants and read words
  always_comb begin
    for (int w = 0; w < WALKERS; w++) begin
      port_grant[w] = 1'b0;
      read_word[w] = '0;
      for (int b = 0; b < 4; b++) begin
        port_grant[w] = port_grant[w] | grant[b][w];
        read_word[w] = read_word[w] | ({ENTRY_BITS{read_bank[w][b]}} & bank_word[b]);
      end
    end
  end

endmodule
