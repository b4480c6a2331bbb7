// Neighbour exchange ring

module vrc_ring (
  input  logic             clk,
  input  logic             rst_n,

  input  logic [3:0][11:0] east_out,
  output logic [3:0][11:0] east_in,
  input  logic [3:0][23:0] west_out,
  output logic [3:0][23:0] west_in
);

  // Give each hop one free-running stage
  //
  // Eastbound values go from pipeline p to p + 1 and westbound ones from p to p - 1, the wraps between
  // pipelines 3 and 0 included. The receivers qualify what they take with their own delayed valid.
  for (genvar p = 0; p < 4; p++) begin : g_hop
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        east_in[(p + 1) % 4] <= '0;
        west_in[(p + 3) % 4] <= '0;
      end else begin
        east_in[(p + 1) % 4] <= east_out[p];
        west_in[(p + 3) % 4] <= west_out[p];
      end
    end
  end

endmodule
