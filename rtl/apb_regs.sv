module apb_regs
  import dslash_pkg::*;
(
  input  logic pclk,
  input  logic presetn,
  input  logic presetn_early,
  input  logic scan_en,
  input  logic apb_psel,
  input  logic apb_penable,
  input  logic apb_pwrite,
  input  logic [11:0] apb_paddr,
  input  logic [31:0] apb_pwdata,
  output logic [31:0] apb_prdata,
  output logic apb_pready,
  output logic apb_pslverr,
  output logic [15:0] reg_geometry,
  output logic [15:0] reg_link_scale,
  output logic config_written,
  input  logic copy_pending,
  input  logic status_idle,
  input  logic status_bad_beat,
  input  logic [15:0] status_sites_done
);

  localparam logic [9:0] ID_WORD = 10'h000;
  localparam logic [9:0] GEOMETRY_WORD = 10'h001;
  localparam logic [9:0] LINK_SCALE_WORD = 10'h002;
  localparam logic [9:0] STATUS_WORD = 10'h003;

  localparam logic [7:0] VERSION = 8'h05;
  localparam logic [15:0] GEOMETRY_RESET = 16'h2222;
  localparam logic [15:0] LINK_SCALE_RESET = 16'h0000;

  // address decode

  logic [9:0] word;
  logic aligned;
  logic is_id;
  logic is_geometry;
  logic is_link_scale;
  logic is_status;
  logic [5:0] extent_sum;
  logic refused;
  logic [31:0] read_value;
  logic [7:0] version;

  // version field

  version_ties #(
    .VALUE(VERSION)
  ) u_version (
    .version(version)
  );

  // a transfer that is not word-aligned selects no register, so it is refused like an undecoded offset
  assign word = apb_paddr[11:2];
  assign aligned = apb_paddr[1:0] == 2'b00;
  assign is_id = aligned && word == ID_WORD;
  assign is_geometry = aligned && word == GEOMETRY_WORD;
  assign is_link_scale = aligned && word == LINK_SCALE_WORD;
  assign is_status = aligned && word == STATUS_WORD;

  assign extent_sum = 6'(apb_pwdata[3:0]) + 6'(apb_pwdata[7:4])
                      + 6'(apb_pwdata[11:8]) + 6'(apb_pwdata[15:12]);

  always_comb begin
    if (apb_pwrite)
      refused = !(is_geometry || is_link_scale) || (is_geometry && extent_sum > 6'd8);
    else
      refused = !(is_id || is_geometry || is_link_scale || is_status);
  end

  always_comb begin
    read_value = '0;
    if (!apb_pwrite) begin
      if (is_id)
        read_value = {16'h4453, version, 8'(LANES)};
      if (is_geometry)
        read_value = {16'h0000, reg_geometry};
      if (is_link_scale)
        read_value = {16'h0000, reg_link_scale};
      if (is_status)
        read_value = {status_sites_done, 13'd0, copy_pending, status_bad_beat, status_idle};
    end
  end

  // response registers
  // prdata and pslverr load in every cycle with psel high, so the access phase
  // answers from registers. pready clears on the early reset, a cycle ahead of
  // the registers, and rises one cycle after the reset ends, which gives an
  // access phase that spans the release a cycle to load them.

  logic response_gclk;

  always_ff @(posedge pclk) begin
    if (!presetn_early || !presetn)
      apb_pready <= 1'b0;
    else
      apb_pready <= 1'b1;
  end

  clock_gate u_response_gate (
    .clk(pclk),
    .en(apb_psel || !presetn),
    .test_en(scan_en),
    .gclk(response_gclk)
  );

  always_ff @(posedge response_gclk) begin
    if (!presetn) begin
      apb_prdata <= '0;
      apb_pslverr <= 1'b0;
    end else begin
      apb_prdata <= read_value;
      apb_pslverr <= refused;
    end
  end

  // register writes

  assign config_written = apb_psel && apb_penable && apb_pready && apb_pwrite && !apb_pslverr;

  logic geometry_gclk;
  logic link_scale_gclk;

  clock_gate u_geometry_gate (
    .clk(pclk),
    .en((config_written && is_geometry) || !presetn),
    .test_en(scan_en),
    .gclk(geometry_gclk)
  );

  always_ff @(posedge geometry_gclk) begin
    if (!presetn)
      reg_geometry <= GEOMETRY_RESET;
    else
      reg_geometry <= apb_pwdata[15:0];
  end

  clock_gate u_link_scale_gate (
    .clk(pclk),
    .en((config_written && is_link_scale) || !presetn),
    .test_en(scan_en),
    .gclk(link_scale_gclk)
  );

  always_ff @(posedge link_scale_gclk) begin
    if (!presetn)
      reg_link_scale <= LINK_SCALE_RESET;
    else
      reg_link_scale <= apb_pwdata[15:0];
  end

endmodule
