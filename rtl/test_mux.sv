module test_mux (
  input  logic test_mode,
  input  logic functional,
  input  logic test,
  output logic y
);

  logic functional_select;

  // kit cells rather than an expression, so that synthesis cannot fold the
  // select into the logic around it and test_mode blocks the test input by structure
  INVx1_ASAP7_75t_R u_select_inverter (
    .A(test_mode),
    .Y(functional_select)
  );

  AO22x1_ASAP7_75t_R u_mux (
    .A1(functional),
    .A2(functional_select),
    .B1(test),
    .B2(test_mode),
    .Y(y)
  );

endmodule
