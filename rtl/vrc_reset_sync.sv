// Reset synchroniser

module vrc_reset_sync #(
  parameter int STAGES = 2
) (
  input  logic clk,
  input  logic test_mode,
  input  logic rst_n_in,
  output logic rst_n_out
);

  logic [STAGES-1:0] stage;

  // Assert at once, release after STAGES clock edges
  always_ff @(posedge clk or negedge rst_n_in) begin
    if (!rst_n_in) begin
      stage <= '0;
    end else begin
      stage <= STAGES'({stage, 1'b1});
    end
  end

  // Give the tester direct control of reset in test mode
  assign rst_n_out = test_mode ? rst_n_in : stage[STAGES-1];

endmodule
