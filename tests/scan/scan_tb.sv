`timescale 1ns / 1ps

module scan_tb;

  `include "scan_design.svh"

  localparam int GROUPS = 4;
  localparam int CHAINS_PER_GROUP = 6;
  localparam int REPORT_LIMIT = 20;

  logic expected [FLOPS];
  bit known [FLOPS];
  logic sampled_d [FLOPS];
  logic sampled_q [FLOPS];
  logic sampled_clock [FLOPS];
  int errors = 0;

  function automatic int flop_index(int chain, int position);
    return CHAIN_START[chain] + position;
  endfunction

  function automatic void report(string message);
    errors++;
    if (errors <= REPORT_LIMIT) begin
      $display("MISMATCH at %0.1f ns: %s", $realtime, message);
    end
  endfunction

  // one shift cycle, scan clock g rising at 1.0 + 2.5 g ns, scan_out strobed 0.5 ns before it
  task automatic shift_cycle(input bit compare);
    scan_in = {$urandom, $urandom};
    for (int g = 0; g < GROUPS; g++) begin
      #0.5;
      for (int c = g * CHAINS_PER_GROUP; c < (g + 1) * CHAINS_PER_GROUP; c++) begin
        int last = flop_index(c, CHAIN_LENGTH[c] - 1);
        if (compare && known[last] && scan_out[c] !== expected[last]) begin
          report($sformatf("chain %0d scan_out %b, expected %b", c, scan_out[c], expected[last]));
        end
      end
      #0.5 scan_clock[g] = 1'b1;
      for (int c = g * CHAINS_PER_GROUP; c < (g + 1) * CHAINS_PER_GROUP; c++) begin
        for (int p = CHAIN_LENGTH[c] - 1; p > 0; p--) begin
          expected[flop_index(c, p)] = ~expected[flop_index(c, p - 1)];
          known[flop_index(c, p)] = known[flop_index(c, p - 1)];
        end
        expected[flop_index(c, 0)] = ~scan_in[c];
        known[flop_index(c, 0)] = 1'b1;
      end
      #1.25 scan_clock[g] = 1'b0;
      #0.25;
    end
  endtask

  // every flop holds what the chain model says
  task automatic check_flops(string stage);
    int unknown = 0;
    for (int n = 0; n < FLOPS; n++) begin
      if (!known[n]) begin
        unknown++;
      end else if (probe_q[n] !== expected[n]) begin
        report($sformatf("%s: %s QN %b, expected %b", stage, FLOP_NAME[n], probe_q[n], expected[n]));
      end
    end
    $display("%s: %0d flops checked, %0d not known", stage, FLOPS - unknown, unknown);
  endtask

  // scan_en changes only in a cycle without scan clock pulses
  task automatic dead_cycle(input logic enable);
    #5 scan_en = enable;
    #5;
  endtask

  task automatic capture(input int group, output int captured);
    int changed_elsewhere = 0;
    int pulsed_elsewhere = 0;
    int unclear = 0;
    captured = 0;

    dead_cycle(1'b0);
    randomize_inputs();
    #0.5;
    for (int n = 0; n < FLOPS; n++) begin
      sampled_d[n] = probe_d[n];
      sampled_q[n] = probe_q[n];
    end
    #0.5 scan_clock[group] = 1'b1;
    #0.6;
    for (int n = 0; n < FLOPS; n++) begin
      sampled_clock[n] = probe_clock[n];
    end
    #0.65 scan_clock[group] = 1'b0;
    #7.75;

    for (int n = 0; n < FLOPS; n++) begin
      if (FLOP_GROUP[n] != group) begin
        if (sampled_clock[n] !== 1'b0) begin
          pulsed_elsewhere++;
          report($sformatf("capture of group %0d: %s of group %0d saw clock %b",
                           group, FLOP_NAME[n], FLOP_GROUP[n], sampled_clock[n]));
        end
        if (probe_q[n] !== sampled_q[n]) begin
          changed_elsewhere++;
        end
      end else if (sampled_clock[n] === 1'b1) begin
        expected[n] = ~sampled_d[n];
        if (expected[n] !== sampled_q[n]) begin
          captured++;
        end
      end else if (sampled_clock[n] !== 1'b0) begin
        known[n] = 1'b0;
        unclear++;
      end
    end
    $display("capture of group %0d: %0d flops took a new value, %0d with an unknown clock, %0d elsewhere changed",
             group, captured, unclear, changed_elsewhere);
    if (changed_elsewhere != 0) begin
      report($sformatf("capture of group %0d changed %0d flops of other groups", group, changed_elsewhere));
    end
    check_flops($sformatf("after capture of group %0d", group));
    dead_cycle(1'b1);
  endtask

  initial begin
    int max_length;
    max_length = 0;
    for (int c = 0; c < CHAINS; c++) begin
      max_length = CHAIN_LENGTH[c] > max_length ? CHAIN_LENGTH[c] : max_length;
    end
    for (int n = 0; n < FLOPS; n++) begin
      known[n] = 1'b0;
    end
    scan_clock = '0;
    test_mode = 1'b1;
    scan_en = 1'b1;
    scan_in = '0;
    randomize_inputs();
    #10;

    // flush
    repeat (2 * max_length + 4) shift_cycle(1'b1);
    check_flops("after flush");

    // load, capture and unload for each group
    // a pattern is drawn again while the group's clocked flops all held their loaded value
    for (int g = 0; g < GROUPS; g++) begin
      int captured;
      captured = 0;
      for (int attempt = 0; attempt < 4 && captured == 0; attempt++) begin
        repeat (max_length) shift_cycle(1'b1);
        check_flops($sformatf("after load for group %0d", g));
        capture(g, captured);
      end
      if (captured == 0) begin
        report($sformatf("no capture of group %0d changed a flop", g));
      end
    end
    repeat (max_length) shift_cycle(1'b1);

    if (errors == 0) begin
      $display("scan simulation PASS: %0d chains, %0d flops, longest chain %0d", CHAINS, FLOPS, max_length);
    end else begin
      $error("scan simulation FAIL: %0d mismatches", errors);
    end
    $finish;
  end

endmodule
