module sram_256x128 (
  input  logic clk,
  input  logic scan_en,
  input  logic ce,
  input  logic we,
  input  logic [7:0] addr,
  input  logic [127:0] wdata,
  output logic [127:0] rdata
);

  logic macro_enable;
  logic macro_clk;

  assign macro_enable = ce && !scan_en;

  // test enable stays low so that shift neither clocks nor writes the macro
  clock_gate u_clock_gate (
    .clk(clk),
    .en(macro_enable),
    .test_en(1'b0),
    .gclk(macro_clk)
  );

  fakeram_256x128 u_macro (
    .clk(macro_clk),
    .ce_in(macro_enable),
    .we_in(we),
    .addr_in(addr),
    .wd_in(wdata),
    .rd_out(rdata)
  );

endmodule
