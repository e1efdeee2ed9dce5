module read_crossbar
  import dslash_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,

  input  logic read_valid,
  input  logic [7:0] read_addr,
  input  logic [LANES*4-1:0] read_bank,
  input  logic read_prefetch,
  input  logic read_first,
  input  logic read_long,
  output logic [BANKS-1:0] bank_busy,

  input  logic [BANKS-1:0] write_enable,
  input  logic [7:0] write_addr,

  output logic [BANKS-1:0] bank_ce,
  output logic [BANKS-1:0] bank_we,
  output logic [BANKS*8-1:0] bank_addr,
  input  logic [BANKS*VECTOR_BITS-1:0] bank_rdata,

  output logic [LANES*VECTOR_BITS-1:0] lane_data,
  output logic [LANES-1:0] lane_vector,
  output logic [LANES-1:0] lane_prefetch,
  output logic [LANES-1:0] lane_first,
  output logic [LANES-1:0] lane_long
);

  localparam int ROW_BANKS = BANKS / 2;

  // read decode
  always_comb begin
    bank_busy = '0;
    for (int k = 0; k < LANES; k++)
      for (int b = 0; b < BANKS; b++)
        if (read_valid && read_bank[k*4 +: 4] == 4'(b))
          bank_busy[b] = 1'b1;
  end

  write_meets_read: assert property (@(posedge clk) disable iff (rst_n !== 1'b1) (write_enable & bank_busy) == '0);

  // stage a bank registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bank_ce <= '0;
      bank_we <= '0;
    end else begin
      bank_ce <= bank_busy | write_enable;
      bank_we <= write_enable;
    end
  end

  always_ff @(posedge clk) begin
    for (int b = 0; b < BANKS; b++)
      if (bank_busy[b])
        bank_addr[b*8 +: 8] <= read_addr;
      else if (write_enable[b])
        bank_addr[b*8 +: 8] <= write_addr;
  end

  logic [3:0] a_bank [LANES];
  logic a_vector;
  logic a_prefetch;
  logic a_first;
  logic a_long;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      a_vector <= 1'b0;
      a_prefetch <= 1'b0;
    end else begin
      a_vector <= read_valid && !read_prefetch;
      a_prefetch <= read_valid && read_prefetch;
    end
  end

  always_ff @(posedge clk) begin
    if (read_valid) begin
      for (int k = 0; k < LANES; k++)
        a_bank[k] <= read_bank[k*4 +: 4];
      a_first <= read_first;
      a_long <= read_long;
    end
  end

  // stage r row selects
  logic select_gclk;
  logic [ROW_BANKS-1:0] row_select [2][LANES];
  logic lane_row [LANES];

  clock_gate u_select_gate (
    .clk(clk),
    .en(a_vector || a_prefetch),
    .test_en(scan_en),
    .gclk(select_gclk)
  );

  always_ff @(posedge select_gclk) begin
    for (int k = 0; k < LANES; k++) begin
      for (int b = 0; b < ROW_BANKS; b++) begin
        row_select[0][k][b] <= a_bank[k] == 4'(b);
        row_select[1][k][b] <= a_bank[k] == 4'(b + ROW_BANKS);
      end
      lane_row[k] <= a_bank[k] >= 4'(ROW_BANKS);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lane_vector <= '0;
      lane_prefetch <= '0;
    end else begin
      lane_vector <= {LANES{a_vector}};
      lane_prefetch <= {LANES{a_prefetch}};
    end
  end

  always_ff @(posedge clk) begin
    if (a_prefetch) begin
      lane_first <= {LANES{a_first}};
      lane_long <= {LANES{a_long}};
    end
  end

  // read data
  logic [VECTOR_BITS-1:0] row_data [2][LANES];

  always_comb begin
    for (int r = 0; r < 2; r++) begin
      for (int k = 0; k < LANES; k++) begin
        row_data[r][k] = '0;
        for (int b = 0; b < ROW_BANKS; b++)
          row_data[r][k] |= bank_rdata[(r*ROW_BANKS+b)*VECTOR_BITS +: VECTOR_BITS] & {VECTOR_BITS{row_select[r][k][b]}};
      end
    end
  end

  always_comb begin
    for (int k = 0; k < LANES; k++)
      lane_data[k*VECTOR_BITS +: VECTOR_BITS] = lane_row[k] ? row_data[1][k] : row_data[0][k];
  end

endmodule
