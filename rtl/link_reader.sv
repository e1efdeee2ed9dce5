module link_reader
  import dslash_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,

  input  logic request_valid,
  input  logic request_buffer,
  input  logic [3:0] request_link,
  input  logic [1:0] request_row,
  input  logic [1:0] request_col,

  input  logic write_valid,
  input  logic write_buffer,
  input  logic [6:0] write_addr,
  input  logic [63:0] write_data,

  output logic [1:0] link_ce,
  output logic [1:0] link_we,
  output logic [15:0] link_addr,
  output logic [127:0] link_wdata,
  input  logic [127:0] link_rdata,

  output logic [LANES*32-1:0] lane_element,
  output logic [LANES-1:0] lane_conj
);

  // element index, transposed when backward
  logic backward;
  logic [7:0] element_index;

  assign backward = request_link[1];
  assign element_index = 8'(request_link) * 8'd9
                         + (backward ? 8'(request_col) * 8'd3 + 8'(request_row)
                                     : 8'(request_row) * 8'd3 + 8'(request_col));

  // link buffer registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      link_ce <= '0;
      link_we <= '0;
    end else begin
      for (int b = 0; b < 2; b++) begin
        link_ce[b] <= (request_valid && request_buffer == 1'(b)) || (write_valid && write_buffer == 1'(b));
        link_we[b] <= write_valid && write_buffer == 1'(b);
      end
    end
  end

  logic [6:0] word_addr [2];

  always_ff @(posedge clk) begin
    for (int b = 0; b < 2; b++) begin
      if (request_valid && request_buffer == 1'(b))
        word_addr[b] <= element_index[7:1];
      else if (write_valid && write_buffer == 1'(b))
        word_addr[b] <= write_addr;
    end
  end

  for (genvar b = 0; b < 2; b++) begin : g_buffer
    logic wdata_gclk;
    logic [63:0] wdata;

    clock_gate u_wdata_gate (
      .clk(clk),
      .en(write_valid && write_buffer == 1'(b)),
      .test_en(scan_en),
      .gclk(wdata_gclk)
    );

    always_ff @(posedge wdata_gclk) begin
      wdata <= write_data;
    end

    assign link_wdata[b*64 +: 64] = wdata;
  end

  assign link_addr = {1'b0, word_addr[1], 1'b0, word_addr[0]};

  read_meets_write: assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    !(request_valid && write_valid && request_buffer == write_buffer));

  logic address_valid;
  logic address_buffer;
  logic address_half;
  logic address_conj;

  always_ff @(posedge clk) begin
    if (!rst_n)
      address_valid <= 1'b0;
    else
      address_valid <= request_valid;
  end

  always_ff @(posedge clk) begin
    if (request_valid) begin
      address_buffer <= request_buffer;
      address_half <= element_index[0];
      address_conj <= backward;
    end
  end

  // macro read
  logic read_valid;
  logic read_buffer;
  logic read_half;
  logic read_conj;

  always_ff @(posedge clk) begin
    if (!rst_n)
      read_valid <= 1'b0;
    else
      read_valid <= address_valid;
  end

  always_ff @(posedge clk) begin
    if (address_valid) begin
      read_buffer <= address_buffer;
      read_half <= address_half;
      read_conj <= address_conj;
    end
  end

  // broadcast register
  logic [63:0] word;
  logic broadcast_gclk;
  logic broadcast_valid;
  logic [31:0] broadcast_element;
  logic broadcast_conj;

  assign word = read_buffer ? link_rdata[127:64] : link_rdata[63:0];

  always_ff @(posedge clk) begin
    if (!rst_n)
      broadcast_valid <= 1'b0;
    else
      broadcast_valid <= read_valid;
  end

  clock_gate u_broadcast_gate (
    .clk(clk),
    .en(read_valid),
    .test_en(scan_en),
    .gclk(broadcast_gclk)
  );

  always_ff @(posedge broadcast_gclk) begin
    broadcast_element <= read_half ? word[63:32] : word[31:0];
    broadcast_conj <= read_conj;
  end

  // lane copies
  for (genvar k = 0; k < LANES; k++) begin : g_lane
    logic copy_gclk;
    logic [31:0] element;
    logic conj;

    clock_gate u_copy_gate (
      .clk(clk),
      .en(broadcast_valid),
      .test_en(scan_en),
      .gclk(copy_gclk)
    );

    always_ff @(posedge copy_gclk) begin
      element <= broadcast_element;
      conj <= broadcast_conj;
    end

    assign lane_element[k*32 +: 32] = element;
    assign lane_conj[k] = conj;
  end

endmodule
