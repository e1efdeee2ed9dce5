module reset_sync (
  input  logic clk,
  input  logic rst_n_in,
  input  logic test_mode,
  output logic rst_n_out
);

  logic first_stage;
  logic second_stage;

  // no asynchronous clear, so assertion and release both follow the clock
  always_ff @(posedge clk) begin
    first_stage <= rst_n_in;
    second_stage <= first_stage;
  end

  // scan bypass
  assign rst_n_out = test_mode ? rst_n_in : second_stage;

endmodule
