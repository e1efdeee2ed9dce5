module mac_lane
  import dslash_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,

  input  logic [VECTOR_BITS-1:0] read_data,
  input  logic read_vector,
  input  logic read_prefetch,
  input  logic read_first,
  input  logic read_long,

  input  logic signed [7:0] scale_fat,
  input  logic signed [7:0] scale_long,

  input  logic ctl_valid,
  input  logic ctl_first,
  input  logic ctl_group_start,
  input  logic [1:0] ctl_row,
  input  logic [1:0] ctl_col,
  input  logic ctl_load,
  input  logic ctl_long,
  input  logic ctl_last,

  input  logic [31:0] element,
  input  logic conj,

  output logic [6*SUM_WIDTH-1:0] snap_sum,
  output logic signed [REF_WIDTH-1:0] snap_ref,
  output logic snap_valid
);

  // next vector
  logic next_vector_gclk;
  logic [VECTOR_BITS-1:0] next_vector;

  clock_gate u_next_vector_gate (
    .clk(clk),
    .en(read_vector),
    .test_en(scan_en),
    .gclk(next_vector_gclk)
  );

  always_ff @(posedge next_vector_gclk) begin
    next_vector <= read_data;
  end

  // reference prefetch
  logic prefetch_valid;
  logic prefetch_first;
  logic prefetch_long;
  logic signed [7:0] prefetch_exponent;

  always_ff @(posedge clk) begin
    if (!rst_n)
      prefetch_valid <= 1'b0;
    else
      prefetch_valid <= read_prefetch;
  end

  always_ff @(posedge clk) begin
    if (read_prefetch) begin
      prefetch_first <= read_first;
      prefetch_long <= read_long;
      prefetch_exponent <= read_data[103:96];
    end
  end

  logic bound_valid;
  logic bound_first;
  logic signed [REF_WIDTH-1:0] bound;

  always_ff @(posedge clk) begin
    if (!rst_n)
      bound_valid <= 1'b0;
    else
      bound_valid <= prefetch_valid;
  end

  always_ff @(posedge clk) begin
    if (prefetch_valid) begin
      bound_first <= prefetch_first;
      bound <= REF_WIDTH'(prefetch_exponent) + REF_WIDTH'(prefetch_long ? scale_long : scale_fat);
    end
  end

  logic signed [REF_WIDTH-1:0] running_max;

  always_ff @(posedge clk) begin
    if (bound_valid && (bound_first || bound > running_max))
      running_max <= bound;
  end

  // stage v vector swap
  logic v_valid;
  logic v_first;
  logic v_group_start;
  logic v_load;
  logic v_last;
  logic [1:0] v_row;
  logic [1:0] v_col;
  logic v_long;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      v_valid <= 1'b0;
      v_first <= 1'b0;
      v_group_start <= 1'b0;
    end else begin
      v_valid <= ctl_valid;
      v_first <= ctl_first;
      v_group_start <= ctl_group_start;
    end
  end

  always_ff @(posedge clk) begin
    v_load <= ctl_load;
    v_last <= ctl_last;
    v_row <= ctl_row;
    v_col <= ctl_col;
    v_long <= ctl_long;
  end

  logic vector_gclk;
  logic [VECTOR_BITS-1:0] vector;
  logic signed [REF_WIDTH-1:0] reference;

  clock_gate u_vector_gate (
    .clk(clk),
    .en(v_first),
    .test_en(scan_en),
    .gclk(vector_gclk)
  );

  always_ff @(posedge vector_gclk) begin
    vector <= next_vector;
  end

  always_ff @(posedge clk) begin
    if (v_group_start)
      reference <= running_max;
  end

  // stage s component select
  logic s_valid;
  logic s_load;
  logic s_last;
  logic [1:0] s_row;
  logic [1:0] s_col;
  logic s_long;

  always_ff @(posedge clk) begin
    if (!rst_n)
      s_valid <= 1'b0;
    else
      s_valid <= v_valid;
  end

  always_ff @(posedge clk) begin
    s_load <= v_load;
    s_last <= v_last;
    s_row <= v_row;
    s_col <= v_col;
    s_long <= v_long;
  end

  logic signed [7:0] vector_exponent;
  logic signed [REF_WIDTH:0] shift_full;
  logic [5:0] shift;
  logic [31:0] component;

  assign vector_exponent = vector[103:96];
  assign shift_full = (REF_WIDTH+1)'(reference) - (REF_WIDTH+1)'(vector_exponent)
                      - (REF_WIDTH+1)'(s_long ? scale_long : scale_fat);
  assign shift = shift_full[REF_WIDTH:6] == '0 ? shift_full[5:0] : 6'd63;

  always_comb begin
    case (s_col)
      2'd0: component = vector[31:0];
      2'd1: component = vector[63:32];
      default: component = vector[95:64];
    endcase
  end

  no_negative_shift: assert property (@(posedge clk) disable iff (rst_n !== 1'b1) s_valid |-> !shift_full[REF_WIDTH]);

  always_ff @(posedge clk) begin
    if (s_valid && s_last)
      snap_ref <= reference;
  end

  // stage m1 partial products
  logic m1_gclk;
  logic m1_valid;
  logic m1_load;
  logic m1_last;
  logic [1:0] m1_row;
  logic [5:0] m1_shift;
  logic signed [15:0] operand_re;
  logic signed [15:0] operand_im;

  always_ff @(posedge clk) begin
    if (!rst_n)
      m1_valid <= 1'b0;
    else
      m1_valid <= s_valid;
  end

  clock_gate u_m1_gate (
    .clk(clk),
    .en(s_valid),
    .test_en(scan_en),
    .gclk(m1_gclk)
  );

  always_ff @(posedge m1_gclk) begin
    m1_load <= s_load;
    m1_last <= s_last;
    m1_row <= s_row;
    m1_shift <= shift;
    operand_re <= component[15:0];
    operand_im <= component[31:16];
  end

  logic signed [15:0] link_re;
  logic signed [15:0] link_im;

  assign link_re = element[15:0];
  assign link_im = element[31:16];

  logic m2_gclk;
  logic m2_valid;
  logic m2_load;
  logic m2_last;
  logic [1:0] m2_row;
  logic [5:0] m2_shift;
  logic m2_conj;
  logic signed [23:0] ac_low;
  logic signed [23:0] ac_high;
  logic signed [23:0] ad_low;
  logic signed [23:0] ad_high;
  logic signed [23:0] bc_low;
  logic signed [23:0] bc_high;
  logic signed [23:0] bd_low;
  logic signed [23:0] bd_high;

  always_ff @(posedge clk) begin
    if (!rst_n)
      m2_valid <= 1'b0;
    else
      m2_valid <= m1_valid;
  end

  clock_gate u_m2_gate (
    .clk(clk),
    .en(m1_valid),
    .test_en(scan_en),
    .gclk(m2_gclk)
  );

  always_ff @(posedge m2_gclk) begin
    m2_load <= m1_load;
    m2_last <= m1_last;
    m2_row <= m1_row;
    m2_shift <= m1_shift;
    m2_conj <= conj;
    ac_low <= operand_re * $signed({1'b0, link_re[7:0]});
    ac_high <= operand_re * $signed(link_re[15:8]);
    ad_low <= operand_re * $signed({1'b0, link_im[7:0]});
    ad_high <= operand_re * $signed(link_im[15:8]);
    bc_low <= operand_im * $signed({1'b0, link_re[7:0]});
    bc_high <= operand_im * $signed(link_re[15:8]);
    bd_low <= operand_im * $signed({1'b0, link_im[7:0]});
    bd_high <= operand_im * $signed(link_im[15:8]);
  end

  // stage m2 complex sum
  // the conjugate form subtracts by inverting two partial products and adding
  // their carries, so no 16-bit operand is ever negated
  logic signed [32:0] flip;
  logic signed [32:0] product_re;
  logic signed [32:0] product_im;

  assign flip = {33{m2_conj}};
  assign product_re = 33'(ac_low) + {ac_high[23], ac_high, 8'd0}
                      + (33'(bd_low) ^ ~flip) + ({bd_high[23], bd_high, 8'd0} ^ ~flip)
                      + {31'd0, !m2_conj, 1'b0};
  assign product_im = 33'(bc_low) + {bc_high[23], bc_high, 8'd0}
                      + (33'(ad_low) ^ flip) + ({ad_high[23], ad_high, 8'd0} ^ flip)
                      + {31'd0, m2_conj, 1'b0};

  logic n_gclk;
  logic n_valid;
  logic n_load;
  logic n_last;
  logic [1:0] n_row;
  logic [5:0] n_shift;
  logic n_conj;
  logic signed [32:0] n_product_re;
  logic signed [32:0] n_product_im;

  always_ff @(posedge clk) begin
    if (!rst_n)
      n_valid <= 1'b0;
    else
      n_valid <= m2_valid;
  end

  clock_gate u_n_gate (
    .clk(clk),
    .en(m2_valid),
    .test_en(scan_en),
    .gclk(n_gclk)
  );

  always_ff @(posedge n_gclk) begin
    n_load <= m2_load;
    n_last <= m2_last;
    n_row <= m2_row;
    n_shift <= m2_shift;
    n_conj <= m2_conj;
    n_product_re <= product_re;
    n_product_im <= product_im;
  end

  // stage n alignment
  logic signed [SUM_WIDTH-1:0] aligned_re;
  logic signed [SUM_WIDTH-1:0] aligned_im;

  assign aligned_re = $signed({(SUM_WIDTH-10)'(n_product_re), 10'd0}) >>> n_shift;
  assign aligned_im = $signed({(SUM_WIDTH-10)'(n_product_im), 10'd0}) >>> n_shift;

  logic c_gclk;
  logic [2:0] c_enable;
  logic c_load;
  logic c_last;
  logic signed [SUM_WIDTH-1:0] term_re;
  logic signed [SUM_WIDTH-1:0] term_im;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      c_enable <= '0;
      c_last <= 1'b0;
    end else begin
      c_enable <= n_valid ? 3'(1 << n_row) : 3'd0;
      c_last <= n_valid && n_last;
    end
  end

  clock_gate u_c_gate (
    .clk(clk),
    .en(n_valid),
    .test_en(scan_en),
    .gclk(c_gclk)
  );

  always_ff @(posedge c_gclk) begin
    c_load <= n_load;
    term_re <= n_conj ? -aligned_re : aligned_re;
    term_im <= n_conj ? -aligned_im : aligned_im;
  end

  // stage c accumulate
  // one adder serves the three rows: it reads the row that c_enable selects and writes the sum back to it
  logic signed [SUM_WIDTH-1:0] sum_re [3];
  logic signed [SUM_WIDTH-1:0] sum_im [3];
  logic signed [SUM_WIDTH-1:0] addend_re;
  logic signed [SUM_WIDTH-1:0] addend_im;
  logic signed [SUM_WIDTH-1:0] next_re;
  logic signed [SUM_WIDTH-1:0] next_im;

  always_comb begin
    addend_re = '0;
    addend_im = '0;
    for (int i = 0; i < 3; i++) begin
      if (c_enable[i] && !c_load) begin
        addend_re |= sum_re[i];
        addend_im |= sum_im[i];
      end
    end
  end

  assign next_re = addend_re + term_re;
  assign next_im = addend_im + term_im;

  for (genvar i = 0; i < 3; i++) begin : g_row
    logic sum_gclk;
    logic signed [SUM_WIDTH-1:0] re;
    logic signed [SUM_WIDTH-1:0] im;

    clock_gate u_sum_gate (
      .clk(clk),
      .en(c_enable[i]),
      .test_en(scan_en),
      .gclk(sum_gclk)
    );

    always_ff @(posedge sum_gclk) begin
      re <= next_re;
      im <= next_im;
    end

    assign sum_re[i] = re;
    assign sum_im[i] = im;
  end

  // snapshot
  // taken one cycle after the last add, on the edge where row 0 of the next
  // group loads, so it still sees the finished sum
  logic snap_take;
  logic snap_gclk;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      snap_take <= 1'b0;
      snap_valid <= 1'b0;
    end else begin
      snap_take <= c_last;
      snap_valid <= snap_take;
    end
  end

  clock_gate u_snap_gate (
    .clk(clk),
    .en(snap_take),
    .test_en(scan_en),
    .gclk(snap_gclk)
  );

  always_ff @(posedge snap_gclk) begin
    for (int i = 0; i < 3; i++)
      snap_sum[2*i*SUM_WIDTH +: 2*SUM_WIDTH] <= {sum_im[i], sum_re[i]};
  end

endmodule
