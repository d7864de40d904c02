// Reset synchronizer

module tmu_reset_sync (
  input  logic clk,
  input  logic rst_n_in,
  output logic rst_n_out
);

  logic [1:0] clear_stage;
  logic [1:0] align_stage;

  // release through the clear flops
  always_ff @(posedge clk or negedge rst_n_in) begin
    if (!rst_n_in) begin
      clear_stage <= 2'b00;
    end else begin
      clear_stage <= {clear_stage[0], 1'b1};
    end
  end

  // The plain flops carry assertion to the clock as well, so every
  // synchronous reset and ready gate sees the reset at the same edge.
  always_ff @(posedge clk) begin
    align_stage <= {align_stage[0], clear_stage[1]};
  end

  assign rst_n_out = align_stage[1];

endmodule
