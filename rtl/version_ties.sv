module version_ties #(
  parameter logic [7:0] VALUE = 8'h00
) (
  output logic [7:0] version
);

  // every bit has a high and a low tie cell and only the chosen one drives it,
  // so that a metal-only change can set another value by moving a bit to its other cell
  for (genvar bit_index = 0; bit_index < 8; bit_index++) begin : g_bit
    logic high;
    logic low;

    TIEHIx1_ASAP7_75t_R u_high (
      .H(high)
    );

    TIELOx1_ASAP7_75t_R u_low (
      .L(low)
    );

    if (VALUE[bit_index]) begin : g_one
      assign version[bit_index] = high;
    end else begin : g_zero
      assign version[bit_index] = low;
    end
  end

endmodule
