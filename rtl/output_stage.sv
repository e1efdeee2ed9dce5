module output_stage
  import dslash_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic rst_n_early,
  input  logic scan_en,
  input  logic snap_valid,
  input  logic [LANES*6*SUM_WIDTH-1:0] snap_sum,
  input  logic [LANES*REF_WIDTH-1:0] snap_ref,
  input  logic [7:0] snap_site,
  input  logic [3:0] snap_rhs_base,
  output logic res_valid,
  output logic [127:0] res_data,
  output logic [7:0] res_site,
  output logic [3:0] res_rhs,
  input  logic res_ready,
  output logic res_fire,
  output logic site_sent,
  output logic empty
);

  localparam int WORD_BITS = 104;
  localparam int ENTRY_BITS = WORD_BITS + 12;
  localparam int FIFO_DEPTH = OUT_DEPTH - 1;
  localparam int COUNT_BITS = $clog2(FIFO_DEPTH + 1);
  localparam logic [COUNT_BITS-1:0] FULL_COUNT = COUNT_BITS'(FIFO_DEPTH);

  // lane pick

  logic [LANES-1:0] pick;
  logic [7:0] pick_site;
  logic [3:0] pick_rhs;

  always_ff @(posedge clk) begin
    if (!rst_n)
      pick <= '0;
    else if (snap_valid)
      pick <= LANES'(1);
    else
      pick <= pick << 1;
  end

  always_ff @(posedge clk) begin
    if (snap_valid) begin
      pick_site <= snap_site;
      pick_rhs <= snap_rhs_base;
    end else if (|pick) begin
      pick_rhs <= pick_rhs + 4'd1;
    end
  end

  logic [6*SUM_WIDTH-1:0] lane_sum;
  logic signed [REF_WIDTH-1:0] lane_ref;

  always_comb begin
    lane_sum = '0;
    lane_ref = '0;
    for (int k = 0; k < LANES; k++) begin
      lane_sum |= snap_sum[k*6*SUM_WIDTH +: 6*SUM_WIDTH] & {6*SUM_WIDTH{pick[k]}};
      lane_ref |= snap_ref[k*REF_WIDTH +: REF_WIDTH] & {REF_WIDTH{pick[k]}};
    end
  end

  // underflow bound
  // with E = ref - 40 + w, E < -128 exactly when w < -88 - ref, and the
  // underflow shift k + 15 is then -88 - ref itself. it is clamped to 63,
  // where every mantissa already rounds to zero.
  logic signed [11:0] lane_base;
  logic signed [11:0] lane_limit_full;
  logic [5:0] lane_limit;

  always_comb begin
    lane_base = 12'(lane_ref) - 12'sd40;
    lane_limit_full = -12'sd88 - 12'(lane_ref);
    if (lane_limit_full < 12'sd0)
      lane_limit = 6'd0;
    else if (lane_limit_full > 12'sd63)
      lane_limit = 6'd63;
    else
      lane_limit = lane_limit_full[5:0];
  end

  // stage a: lane registers

  logic a_gclk;
  logic a_valid;
  logic [SUM_WIDTH-1:0] a_sum [6];
  logic signed [11:0] a_base;
  logic [5:0] a_limit;
  logic [7:0] a_site;
  logic [3:0] a_rhs;

  always_ff @(posedge clk) begin
    if (!rst_n)
      a_valid <= 1'b0;
    else
      a_valid <= |pick;
  end

  clock_gate u_a_gate (
    .clk(clk),
    .en(pick != '0),
    .test_en(scan_en),
    .gclk(a_gclk)
  );

  always_ff @(posedge a_gclk) begin
    for (int q = 0; q < 6; q++)
      a_sum[q] <= lane_sum[q*SUM_WIDTH +: SUM_WIDTH];
    a_base <= lane_base;
    a_limit <= lane_limit;
    a_site <= pick_site;
    a_rhs <= pick_rhs;
  end

  // stage b: leading one and shift amount

  logic [SUM_WIDTH-1:0] magnitude_or;
  logic [SUM_WIDTH-1:0] leading_one;
  logic [SUM_WIDTH-1:0] above;
  logic [5:0] bit_length;
  logic [SUM_WIDTH-1:0] underflow_mask;
  logic underflow;

  always_comb begin
    magnitude_or = '0;
    for (int q = 0; q < 6; q++)
      magnitude_or |= a_sum[q] ^ {SUM_WIDTH{a_sum[q][SUM_WIDTH-1]}};
  end

  always_comb begin
    above[SUM_WIDTH-1] = 1'b0;
    for (int i = SUM_WIDTH - 2; i >= 0; i--)
      above[i] = above[i+1] | magnitude_or[i+1];
    leading_one = magnitude_or & ~above;
  end

  always_comb begin
    bit_length = '0;
    for (int i = 0; i < SUM_WIDTH; i++)
      bit_length |= leading_one[i] ? 6'(i + 1) : 6'd0;
  end

  // w < limit is tested on the magnitudes directly, beside the encoder
  always_comb begin
    for (int i = 0; i < SUM_WIDTH; i++)
      underflow_mask[i] = (a_limit != 6'd0) && (7'(i + 1) >= 7'(a_limit));
    underflow = (a_limit != 6'd0) && !(|(magnitude_or & underflow_mask));
  end

  logic b_gclk;
  logic b_valid;
  logic [SUM_WIDTH-1:0] b_sum [6];
  logic signed [11:0] b_base;
  logic [5:0] b_bit_length;
  logic [5:0] b_shift;
  logic b_underflow;
  logic [7:0] b_site;
  logic [3:0] b_rhs;

  always_ff @(posedge clk) begin
    if (!rst_n)
      b_valid <= 1'b0;
    else
      b_valid <= a_valid;
  end

  clock_gate u_b_gate (
    .clk(clk),
    .en(a_valid),
    .test_en(scan_en),
    .gclk(b_gclk)
  );

  always_ff @(posedge b_gclk) begin
    b_sum <= a_sum;
    b_base <= a_base;
    b_bit_length <= bit_length;
    b_shift <= underflow ? a_limit : bit_length;
    b_underflow <= underflow;
    b_site <= a_site;
    b_rhs <= a_rhs;
  end

  // stage c: shift to sixteen bits, guard and sticky

  logic signed [SUM_WIDTH+16:0] widened [6];
  logic [15:0] quotient [6];
  logic [5:0] guard;
  logic [5:0] sticky;
  logic [5:0] negative;
  logic [5:0] zero;

  // the sum sits 15 places up, so one right shift by k + 15 covers both shift directions
  always_comb begin
    for (int q = 0; q < 6; q++) begin
      widened[q] = $signed({b_sum[q], 17'd0}) >>> b_shift;
      quotient[q] = widened[q][17:2];
      guard[q] = widened[q][1];
      sticky[q] = 1'b0;
      for (int j = 0; j < SUM_WIDTH; j++)
        sticky[q] |= b_sum[q][j] && (7'(j + 16) < 7'(b_shift));
      negative[q] = b_sum[q][SUM_WIDTH-1];
      zero[q] = b_sum[q] == '0;
    end
  end

  logic signed [11:0] exponent;

  always_comb begin
    if (b_underflow)
      exponent = -12'sd128;
    else
      exponent = b_base + 12'(b_bit_length);
  end

  logic c_gclk;
  logic c_valid;
  logic [15:0] c_quotient [6];
  logic [5:0] c_guard;
  logic [5:0] c_sticky;
  logic [5:0] c_negative;
  logic [5:0] c_zero;
  logic [7:0] c_exponent;
  logic [7:0] c_exponent_up;
  logic c_underflow;
  logic c_over;
  logic c_at_max;
  logic [7:0] c_site;
  logic [3:0] c_rhs;

  always_ff @(posedge clk) begin
    if (!rst_n)
      c_valid <= 1'b0;
    else
      c_valid <= b_valid;
  end

  clock_gate u_c_gate (
    .clk(clk),
    .en(b_valid),
    .test_en(scan_en),
    .gclk(c_gclk)
  );

  always_ff @(posedge c_gclk) begin
    c_quotient <= quotient;
    c_guard <= guard;
    c_sticky <= sticky;
    c_negative <= negative;
    c_zero <= zero;
    c_exponent <= exponent[7:0];
    c_exponent_up <= exponent[7:0] + 8'd1;
    c_underflow <= b_underflow;
    c_over <= exponent > 12'sd127;
    c_at_max <= exponent == 12'sd127;
    c_site <= b_site;
    c_rhs <= b_rhs;
  end

  // stage d: round half to even, carry and saturation

  logic [5:0] round_bit;
  logic [5:0] round_bit_up;
  logic [15:0] rounded [6];
  logic [15:0] rounded_up [6];
  logic [15:0] half_quotient [6];
  logic [5:0] wraps;
  logic carry;
  logic saturate;
  logic [15:0] mantissa [6];
  logic [7:0] final_exponent;

  // the carried case rounds x / 2^(k+1), whose floor, guard and sticky follow
  // from those at k, so the six sums are never shifted twice
  always_comb begin
    for (int q = 0; q < 6; q++) begin
      round_bit[q] = c_guard[q] && (c_sticky[q] || c_quotient[q][0]);
      rounded[q] = c_quotient[q] + 16'(round_bit[q]);
      wraps[q] = c_quotient[q] == 16'h7fff && round_bit[q];
      half_quotient[q] = {c_quotient[q][15], c_quotient[q][15:1]};
      round_bit_up[q] = c_quotient[q][0] && (c_guard[q] || c_sticky[q] || half_quotient[q][0]);
      rounded_up[q] = half_quotient[q] + 16'(round_bit_up[q]);
    end
    carry = !c_underflow && (|wraps);
    saturate = c_over || (c_at_max && carry);
    for (int q = 0; q < 6; q++) begin
      if (saturate)
        mantissa[q] = c_zero[q] ? 16'h0000 : c_negative[q] ? 16'h8000 : 16'h7fff;
      else if (carry)
        mantissa[q] = rounded_up[q];
      else
        mantissa[q] = rounded[q];
    end
    if (saturate)
      final_exponent = 8'h7f;
    else if (carry)
      final_exponent = c_exponent_up;
    else
      final_exponent = c_exponent;
  end

  logic d_gclk;
  logic d_valid;
  logic [ENTRY_BITS-1:0] d_entry;

  always_ff @(posedge clk) begin
    if (!rst_n)
      d_valid <= 1'b0;
    else
      d_valid <= c_valid;
  end

  clock_gate u_d_gate (
    .clk(clk),
    .en(c_valid),
    .test_en(scan_en),
    .gclk(d_gclk)
  );

  always_ff @(posedge d_gclk) begin
    d_entry <= {c_site, c_rhs, final_exponent, mantissa[5], mantissa[4], mantissa[3],
                mantissa[2], mantissa[1], mantissa[0]};
  end

  // result fifo
  // the result register is the last of the OUT_DEPTH places that the credits
  // count, so the array holds one fewer

  logic [ENTRY_BITS-1:0] fifo [FIFO_DEPTH];
  logic [FIFO_DEPTH-1:0] write_select;
  logic [FIFO_DEPTH-1:0] read_select;
  logic [COUNT_BITS-1:0] fifo_count;
  logic [ENTRY_BITS-1:0] head;
  logic push;
  logic pop;

  assign push = d_valid;
  assign pop = fifo_count != '0 && (!res_valid || res_ready);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_select <= FIFO_DEPTH'(1);
      read_select <= FIFO_DEPTH'(1);
      fifo_count <= '0;
    end else begin
      if (push)
        write_select <= {write_select[FIFO_DEPTH-2:0], write_select[FIFO_DEPTH-1]};
      if (pop)
        read_select <= {read_select[FIFO_DEPTH-2:0], read_select[FIFO_DEPTH-1]};
      if (push && !pop)
        fifo_count <= fifo_count + 1'b1;
      else if (pop && !push)
        fifo_count <= fifo_count - 1'b1;
    end
  end

  for (genvar i = 0; i < FIFO_DEPTH; i++) begin : g_entry
    logic entry_gclk;
    logic [ENTRY_BITS-1:0] entry;

    clock_gate u_entry_gate (
      .clk(clk),
      .en(push && write_select[i]),
      .test_en(scan_en),
      .gclk(entry_gclk)
    );

    always_ff @(posedge entry_gclk) begin
      entry <= d_entry;
    end

    assign fifo[i] = entry;
  end

  always_comb begin
    head = '0;
    for (int i = 0; i < FIFO_DEPTH; i++)
      head |= fifo[i] & {ENTRY_BITS{read_select[i]}};
  end

  no_push_into_full_fifo: assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    !(push && !pop && fifo_count == FULL_COUNT));

  // result port
  // res_valid clears on the early reset, a cycle ahead of the logic, and stays
  // clear until the logic has left reset, so no result leaves while it is in reset

  logic result_gclk;
  logic [WORD_BITS-1:0] res_word;

  always_ff @(posedge clk) begin
    if (!rst_n_early || !rst_n)
      res_valid <= 1'b0;
    else if (pop)
      res_valid <= 1'b1;
    else if (res_ready)
      res_valid <= 1'b0;
  end

  clock_gate u_result_gate (
    .clk(clk),
    .en(pop),
    .test_en(scan_en),
    .gclk(result_gclk)
  );

  always_ff @(posedge result_gclk) begin
    {res_site, res_rhs, res_word} <= head;
  end

  assign res_data = {{128-WORD_BITS{1'b0}}, res_word};

  // transfer reports, registered so that res_ready reaches no output directly
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      res_fire <= 1'b0;
      site_sent <= 1'b0;
    end else begin
      res_fire <= res_valid && res_ready;
      site_sent <= res_valid && res_ready && res_rhs == 4'd11;
    end
  end

  assign empty = !(|pick) && !a_valid && !b_valid && !c_valid && !d_valid
                 && fifo_count == '0 && !res_valid && !res_fire;

endmodule
