module neighbor_agu
  import dslash_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,

  input  logic [15:0] cfg_geometry,
  input  logic cfg_load,

  input  logic [7:0] site,
  output logic [LINKS*8-1:0] neighbors,

  input  logic issue_valid,
  input  logic [7:0] issue_neighbor,
  input  logic [3:0] issue_rhs_base,
  input  logic issue_prefetch,
  input  logic issue_first,
  input  logic issue_long,

  output logic read_valid,
  output logic [7:0] read_addr,
  output logic [LANES*4-1:0] read_bank,
  output logic read_prefetch,
  output logic read_first,
  output logic read_long
);

  // active field masks
  logic [4:0] field_end [4];
  logic [7:0] below_end [4];
  logic [7:0] field_mask [4];
  logic mask_gclk;

  always_comb begin
    field_end[0] = 5'(cfg_geometry[3:0]);
    for (int mu = 1; mu < 4; mu++)
      field_end[mu] = field_end[mu-1] + 5'(cfg_geometry[4*mu +: 4]);
    for (int mu = 0; mu < 4; mu++)
      for (int b = 0; b < 8; b++)
        below_end[mu][b] = 5'(b) < field_end[mu];
  end

  clock_gate u_mask_gate (
    .clk(clk),
    .en(cfg_load || !rst_n),
    .test_en(scan_en),
    .gclk(mask_gclk)
  );

  always_ff @(posedge mask_gclk) begin
    if (!rst_n) begin
      field_mask[0] <= 8'h03;
      field_mask[1] <= 8'h0c;
      field_mask[2] <= 8'h30;
      field_mask[3] <= 8'hc0;
    end else begin
      field_mask[0] <= below_end[0];
      for (int mu = 1; mu < 4; mu++)
        field_mask[mu] <= below_end[mu] & ~below_end[mu-1];
    end
  end

  // hop offsets
  // each hop is placed at the lowest bit of its field and the carry out of the
  // field is masked off, which wraps the coordinate at its extent
  logic [7:0] lower_fields [4];
  logic [7:0] field_lsb [4];
  logic [7:0] offset [LINKS];

  always_comb begin
    lower_fields[0] = '0;
    for (int mu = 1; mu < 4; mu++)
      lower_fields[mu] = lower_fields[mu-1] | field_mask[mu-1];
    for (int mu = 0; mu < 4; mu++) begin
      field_lsb[mu] = ~lower_fields[mu] & {lower_fields[mu][6:0], 1'b1};
      offset[4*mu] = field_lsb[mu];
      offset[4*mu+1] = field_lsb[mu] | {field_lsb[mu][6:0], 1'b0};
      offset[4*mu+2] = ~lower_fields[mu];
      offset[4*mu+3] = ~(lower_fields[mu] | {field_lsb[mu][6:0], 1'b0});
    end
  end

  // sixteen neighbors
  logic [7:0] moved [LINKS];

  always_comb begin
    for (int l = 0; l < LINKS; l++) begin
      moved[l] = site + offset[l];
      neighbors[l*8 +: 8] = (site & ~field_mask[l/4]) | (moved[l] & field_mask[l/4]);
    end
  end

  // bank per lane
  logic [3:0] residue;
  logic [4:0] bank_sum [LANES];
  logic read_gclk;

  assign residue = 4'(issue_neighbor % 8'd12);

  always_comb begin
    for (int k = 0; k < LANES; k++)
      bank_sum[k] = 5'(residue) + 5'(issue_rhs_base) + 5'(k);
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      read_valid <= 1'b0;
    else
      read_valid <= issue_valid;
  end

  clock_gate u_read_gate (
    .clk(clk),
    .en(issue_valid),
    .test_en(scan_en),
    .gclk(read_gclk)
  );

  always_ff @(posedge read_gclk) begin
    read_addr <= issue_neighbor;
    read_prefetch <= issue_prefetch;
    read_first <= issue_first;
    read_long <= issue_long;
    for (int k = 0; k < LANES; k++)
      read_bank[k*4 +: 4] <= bank_sum[k] >= 5'd12 ? 4'(bank_sum[k] - 5'd12) : bank_sum[k][3:0];
  end

endmodule
