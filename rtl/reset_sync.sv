module reset_sync (
  input  logic clk,
  input  logic rst_n_in,
  input  logic test_mode,
  output logic rst_n_early,
  output logic rst_n_out
);

  logic first_stage;
  logic second_stage;
  logic third_stage;

  // no asynchronous clear, so assertion and release both follow the clock
  always_ff @(posedge clk) begin
    first_stage <= rst_n_in;
    second_stage <= first_stage;
    third_stage <= second_stage;
  end

  // the early reset leads the logic's reset by one cycle, so that the port
  // handshake registers are already clear when the logic enters reset.
  // test_mode bypasses both.
  test_mux u_early_bypass (
    .test_mode(test_mode),
    .functional(second_stage),
    .test(rst_n_in),
    .y(rst_n_early)
  );

  test_mux u_bypass (
    .test_mode(test_mode),
    .functional(third_stage),
    .test(rst_n_in),
    .y(rst_n_out)
  );

endmodule
