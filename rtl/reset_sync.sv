// Two-stage reset synchronizer with a bypass for scan.
module reset_sync (
  input  logic clk,
  input  logic rst_n_in,
  input  logic test_mode,
  output logic rst_n_out
);

  logic first_stage;
  logic second_stage;

  // The stages have no reset of their own, so that the reset both asserts and releases on a clock edge
  // and never moves a handshake signal between the other domain's edges.
  always_ff @(posedge clk) begin
    first_stage <= rst_n_in;
    second_stage <= first_stage;
  end

  assign rst_n_out = test_mode ? rst_n_in : second_stage;

endmodule
