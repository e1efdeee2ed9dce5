`timescale 1ns/1ps

module reset_tb;

  logic clk = 1'b0;
  logic pclk = 1'b0;
  logic rst_n = 1'b0;
  logic presetn = 1'b0;
  logic fill_ready;
  logic res_valid;
  logic [127:0] res_data;
  logic [7:0] res_site;
  logic [3:0] res_rhs;
  logic [31:0] apb_prdata;
  logic apb_pready;
  logic apb_pslverr;
  logic [23:0] scan_out;

  always #0.5 clk = !clk;
  always #5.3 pclk = !pclk;

  // every input but the clocks and resets stays at zero, as after power-up
  dslash_tile dut (
    .clk(clk),
    .rst_n(rst_n),
    .fill_valid(1'b0),
    .fill_ready(fill_ready),
    .fill_kind(2'd0),
    .fill_addr(12'd0),
    .fill_data(128'd0),
    .res_valid(res_valid),
    .res_ready(1'b0),
    .res_data(res_data),
    .res_site(res_site),
    .res_rhs(res_rhs),
    .pclk(pclk),
    .presetn(presetn),
    .apb_psel(1'b0),
    .apb_penable(1'b0),
    .apb_pwrite(1'b0),
    .apb_paddr(12'd0),
    .apb_pwdata(32'd0),
    .apb_prdata(apb_prdata),
    .apb_pready(apb_pready),
    .apb_pslverr(apb_pslverr),
    .test_mode(1'b0),
    .scan_en(1'b0),
    .scan_clk0(1'b0),
    .scan_clk1(1'b0),
    .scan_clk2(1'b0),
    .scan_clk3(1'b0),
    .scan_in(24'd0),
    .scan_out(scan_out)
  );

  int unknown = 0;

  task automatic check_controls(string when);
    if ($isunknown({fill_ready, res_valid, apb_pready, apb_pslverr, scan_out})) begin
      $display("reset_tb: control output unknown %s: fill_ready=%b res_valid=%b apb_pready=%b apb_pslverr=%b scan_out=%h",
               when, fill_ready, res_valid, apb_pready, apb_pslverr, scan_out);
      unknown++;
    end
  endtask

  // both resets at their minimum lengths (4 clk and 4 pclk cycles), then the
  // control outputs are sampled on every clk edge for 2 us
  initial begin
    repeat (4) @(posedge clk);
    #0.1 rst_n = 1'b1;
  end

  initial begin
    repeat (4) @(posedge pclk);
    #0.1 presetn = 1'b1;
    repeat (5) @(posedge clk);
    for (int cycle = 0; cycle < 2000; cycle++) begin
      @(negedge clk);
      check_controls($sformatf("%0d cycles after reset", cycle));
    end
    if (unknown == 0)
      $display("reset simulation PASS");
    else
      $display("reset simulation FAIL: %0d samples with an unknown control output", unknown);
    $finish;
  end

endmodule
