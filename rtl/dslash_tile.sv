module dslash_tile
  import dslash_pkg::*;
(
  input  logic clk,
  input  logic rst_n,

  input  logic fill_valid,
  output logic fill_ready,
  input  logic [1:0] fill_kind,
  input  logic [11:0] fill_addr,
  input  logic [127:0] fill_data,

  output logic res_valid,
  input  logic res_ready,
  output logic [127:0] res_data,
  output logic [7:0] res_site,
  output logic [3:0] res_rhs,

  input  logic pclk,
  input  logic presetn,
  input  logic apb_psel,
  input  logic apb_penable,
  input  logic apb_pwrite,
  input  logic [11:0] apb_paddr,
  input  logic [31:0] apb_pwdata,
  output logic [31:0] apb_prdata,
  output logic apb_pready,
  output logic apb_pslverr,

  input  logic test_mode,
  input  logic scan_en,
  input  logic scan_clk0,
  input  logic scan_clk1,
  input  logic scan_clk2,
  input  logic scan_clk3,
  input  logic [23:0] scan_in,
  output logic [23:0] scan_out
);

  // scan chains are stitched after synthesis
  assign scan_out = '0;

  // resets
  logic rst_n_early;
  logic rst_n_sync;
  logic presetn_early;
  logic presetn_sync;

  reset_sync u_rst_sync_clk (
    .clk(clk),
    .rst_n_in(rst_n),
    .test_mode(test_mode),
    .rst_n_early(rst_n_early),
    .rst_n_out(rst_n_sync)
  );

  reset_sync u_rst_sync_pclk (
    .clk(pclk),
    .rst_n_in(presetn),
    .test_mode(test_mode),
    .rst_n_early(presetn_early),
    .rst_n_out(presetn_sync)
  );

  // configuration and status
  logic [15:0] reg_geometry;
  logic [15:0] reg_link_scale;
  logic config_written;
  logic copy_pending;
  logic status_idle;
  logic status_bad_beat;
  logic [15:0] status_sites_done;
  logic [15:0] cfg_geometry;
  logic [15:0] cfg_scales;
  logic cfg_valid;
  logic stat_idle;
  logic stat_bad_beat;
  logic [15:0] stat_sites_done;

  apb_regs u_apb (
    .pclk(pclk),
    .presetn(presetn_sync),
    .presetn_early(presetn_early),
    .scan_en(scan_en),
    .apb_psel(apb_psel),
    .apb_penable(apb_penable),
    .apb_pwrite(apb_pwrite),
    .apb_paddr(apb_paddr),
    .apb_pwdata(apb_pwdata),
    .apb_prdata(apb_prdata),
    .apb_pready(apb_pready),
    .apb_pslverr(apb_pslverr),
    .reg_geometry(reg_geometry),
    .reg_link_scale(reg_link_scale),
    .config_written(config_written),
    .copy_pending(copy_pending),
    .status_idle(status_idle),
    .status_bad_beat(status_bad_beat),
    .status_sites_done(status_sites_done)
  );

  config_sync u_cfg_sync (
    .pclk(pclk),
    .presetn(presetn_sync),
    .presetn_early(presetn_early),
    .scan_en(scan_en),
    .reg_geometry(reg_geometry),
    .reg_link_scale(reg_link_scale),
    .config_written(config_written),
    .copy_pending(copy_pending),
    .status_idle(status_idle),
    .status_bad_beat(status_bad_beat),
    .status_sites_done(status_sites_done),
    .clk(clk),
    .rst_n(rst_n_sync),
    .cfg_geometry(cfg_geometry),
    .cfg_scales(cfg_scales),
    .cfg_valid(cfg_valid),
    .stat_idle(stat_idle),
    .stat_bad_beat(stat_bad_beat),
    .stat_sites_done(stat_sites_done)
  );

  // fill
  logic cfg_load;
  logic signed [7:0] scale_fat;
  logic signed [7:0] scale_long;
  logic [7:0] command_site;
  logic [LINKS*8-1:0] command_neighbors;
  logic push_valid;
  logic push_buffer;
  logic [7:0] push_site;
  logic [LINKS*8-1:0] push_neighbors;
  logic [1:0] site_valid;
  logic [2*LINKS*8-1:0] site_neighbors;
  logic site_end;
  logic site_end_buffer;
  logic [BANKS-1:0] bank_busy;
  logic [BANKS-1:0] write_enable;
  logic [7:0] write_addr;
  logic [2*VECTOR_BITS-1:0] row_wdata;
  logic link_write_valid;
  logic link_write_buffer;
  logic [6:0] link_write_addr;
  logic [63:0] link_write_data;

  fill_unit u_fill (
    .clk(clk),
    .rst_n(rst_n_sync),
    .rst_n_early(rst_n_early),
    .scan_en(scan_en),
    .fill_valid(fill_valid),
    .fill_ready(fill_ready),
    .fill_kind(fill_kind),
    .fill_addr(fill_addr),
    .fill_data(fill_data),
    .cfg_valid(cfg_valid),
    .cfg_scales(cfg_scales),
    .cfg_load(cfg_load),
    .scale_fat(scale_fat),
    .scale_long(scale_long),
    .site(command_site),
    .neighbors(command_neighbors),
    .push_valid(push_valid),
    .push_buffer(push_buffer),
    .push_site(push_site),
    .push_neighbors(push_neighbors),
    .site_valid(site_valid),
    .site_neighbors(site_neighbors),
    .site_end(site_end),
    .site_end_buffer(site_end_buffer),
    .bank_busy(bank_busy),
    .write_enable(write_enable),
    .write_addr(write_addr),
    .row_wdata(row_wdata),
    .link_write_valid(link_write_valid),
    .link_write_buffer(link_write_buffer),
    .link_write_addr(link_write_addr),
    .link_write_data(link_write_data),
    .stat_bad_beat(stat_bad_beat)
  );

  // sequencer
  logic issue_valid;
  logic [7:0] issue_neighbor;
  logic [3:0] issue_rhs_base;
  logic issue_prefetch;
  logic issue_first;
  logic issue_long;
  logic request_valid;
  logic request_buffer;
  logic [3:0] request_link;
  logic [1:0] request_row;
  logic [1:0] request_col;
  logic ctl_valid;
  logic ctl_first;
  logic ctl_group_start;
  logic [1:0] ctl_row;
  logic [1:0] ctl_col;
  logic ctl_load;
  logic ctl_long;
  logic ctl_last;
  logic snap_valid;
  logic [7:0] snap_site;
  logic [3:0] snap_rhs_base;
  logic res_fire;
  logic site_sent;
  logic output_empty;

  site_sequencer u_seq (
    .clk(clk),
    .rst_n(rst_n_sync),
    .scan_en(scan_en),
    .push_valid(push_valid),
    .push_buffer(push_buffer),
    .push_site(push_site),
    .push_neighbors(push_neighbors),
    .site_valid(site_valid),
    .site_neighbors(site_neighbors),
    .site_end(site_end),
    .site_end_buffer(site_end_buffer),
    .issue_valid(issue_valid),
    .issue_neighbor(issue_neighbor),
    .issue_rhs_base(issue_rhs_base),
    .issue_prefetch(issue_prefetch),
    .issue_first(issue_first),
    .issue_long(issue_long),
    .request_valid(request_valid),
    .request_buffer(request_buffer),
    .request_link(request_link),
    .request_row(request_row),
    .request_col(request_col),
    .ctl_valid(ctl_valid),
    .ctl_first(ctl_first),
    .ctl_group_start(ctl_group_start),
    .ctl_row(ctl_row),
    .ctl_col(ctl_col),
    .ctl_load(ctl_load),
    .ctl_long(ctl_long),
    .ctl_last(ctl_last),
    .snap_valid(snap_valid),
    .snap_site(snap_site),
    .snap_rhs_base(snap_rhs_base),
    .res_fire(res_fire),
    .site_sent(site_sent),
    .output_empty(output_empty),
    .stat_idle(stat_idle),
    .stat_sites_done(stat_sites_done)
  );

  // address generator
  logic read_valid;
  logic [7:0] read_addr;
  logic [LANES*4-1:0] read_bank;
  logic read_prefetch;
  logic read_first;
  logic read_long;

  neighbor_agu u_agu (
    .clk(clk),
    .rst_n(rst_n_sync),
    .scan_en(scan_en),
    .cfg_geometry(cfg_geometry),
    .cfg_load(cfg_load),
    .site(command_site),
    .neighbors(command_neighbors),
    .issue_valid(issue_valid),
    .issue_neighbor(issue_neighbor),
    .issue_rhs_base(issue_rhs_base),
    .issue_prefetch(issue_prefetch),
    .issue_first(issue_first),
    .issue_long(issue_long),
    .read_valid(read_valid),
    .read_addr(read_addr),
    .read_bank(read_bank),
    .read_prefetch(read_prefetch),
    .read_first(read_first),
    .read_long(read_long)
  );

  // window banks
  logic [BANKS-1:0] bank_ce;
  logic [BANKS-1:0] bank_we;
  logic [BANKS*8-1:0] bank_addr;
  logic [BANKS*VECTOR_BITS-1:0] bank_rdata;
  logic [BANKS*24-1:0] unused_bank_rdata;
  logic [LANES*VECTOR_BITS-1:0] lane_data;
  logic [LANES-1:0] lane_vector;
  logic [LANES-1:0] lane_prefetch;
  logic [LANES-1:0] lane_first;
  logic [LANES-1:0] lane_long;

  read_crossbar u_xbar (
    .clk(clk),
    .rst_n(rst_n_sync),
    .scan_en(scan_en),
    .read_valid(read_valid),
    .read_addr(read_addr),
    .read_bank(read_bank),
    .read_prefetch(read_prefetch),
    .read_first(read_first),
    .read_long(read_long),
    .bank_busy(bank_busy),
    .write_enable(write_enable),
    .write_addr(write_addr),
    .bank_ce(bank_ce),
    .bank_we(bank_we),
    .bank_addr(bank_addr),
    .bank_rdata(bank_rdata),
    .lane_data(lane_data),
    .lane_vector(lane_vector),
    .lane_prefetch(lane_prefetch),
    .lane_first(lane_first),
    .lane_long(lane_long)
  );

  sram_256x128 u_bank0 (
    .clk(clk),
    .scan_en(scan_en),
    .ce(bank_ce[0]),
    .we(bank_we[0]),
    .addr(bank_addr[7:0]),
    .wdata({24'd0, row_wdata[103:0]}),
    .rdata({unused_bank_rdata[23:0], bank_rdata[103:0]})
  );

  sram_256x128 u_bank1 (
    .clk(clk),
    .scan_en(scan_en),
    .ce(bank_ce[1]),
    .we(bank_we[1]),
    .addr(bank_addr[15:8]),
    .wdata({24'd0, row_wdata[103:0]}),
    .rdata({unused_bank_rdata[47:24], bank_rdata[207:104]})
  );

  sram_256x128 u_bank2 (
    .clk(clk),
    .scan_en(scan_en),
    .ce(bank_ce[2]),
    .we(bank_we[2]),
    .addr(bank_addr[23:16]),
    .wdata({24'd0, row_wdata[103:0]}),
    .rdata({unused_bank_rdata[71:48], bank_rdata[311:208]})
  );

  sram_256x128 u_bank3 (
    .clk(clk),
    .scan_en(scan_en),
    .ce(bank_ce[3]),
    .we(bank_we[3]),
    .addr(bank_addr[31:24]),
    .wdata({24'd0, row_wdata[103:0]}),
    .rdata({unused_bank_rdata[95:72], bank_rdata[415:312]})
  );

  sram_256x128 u_bank4 (
    .clk(clk),
    .scan_en(scan_en),
    .ce(bank_ce[4]),
    .we(bank_we[4]),
    .addr(bank_addr[39:32]),
    .wdata({24'd0, row_wdata[103:0]}),
    .rdata({unused_bank_rdata[119:96], bank_rdata[519:416]})
  );

  sram_256x128 u_bank5 (
    .clk(clk),
    .scan_en(scan_en),
    .ce(bank_ce[5]),
    .we(bank_we[5]),
    .addr(bank_addr[47:40]),
    .wdata({24'd0, row_wdata[103:0]}),
    .rdata({unused_bank_rdata[143:120], bank_rdata[623:520]})
  );

  sram_256x128 u_bank6 (
    .clk(clk),
    .scan_en(scan_en),
    .ce(bank_ce[6]),
    .we(bank_we[6]),
    .addr(bank_addr[55:48]),
    .wdata({24'd0, row_wdata[207:104]}),
    .rdata({unused_bank_rdata[167:144], bank_rdata[727:624]})
  );

  sram_256x128 u_bank7 (
    .clk(clk),
    .scan_en(scan_en),
    .ce(bank_ce[7]),
    .we(bank_we[7]),
    .addr(bank_addr[63:56]),
    .wdata({24'd0, row_wdata[207:104]}),
    .rdata({unused_bank_rdata[191:168], bank_rdata[831:728]})
  );

  sram_256x128 u_bank8 (
    .clk(clk),
    .scan_en(scan_en),
    .ce(bank_ce[8]),
    .we(bank_we[8]),
    .addr(bank_addr[71:64]),
    .wdata({24'd0, row_wdata[207:104]}),
    .rdata({unused_bank_rdata[215:192], bank_rdata[935:832]})
  );

  sram_256x128 u_bank9 (
    .clk(clk),
    .scan_en(scan_en),
    .ce(bank_ce[9]),
    .we(bank_we[9]),
    .addr(bank_addr[79:72]),
    .wdata({24'd0, row_wdata[207:104]}),
    .rdata({unused_bank_rdata[239:216], bank_rdata[1039:936]})
  );

  sram_256x128 u_bank10 (
    .clk(clk),
    .scan_en(scan_en),
    .ce(bank_ce[10]),
    .we(bank_we[10]),
    .addr(bank_addr[87:80]),
    .wdata({24'd0, row_wdata[207:104]}),
    .rdata({unused_bank_rdata[263:240], bank_rdata[1143:1040]})
  );

  sram_256x128 u_bank11 (
    .clk(clk),
    .scan_en(scan_en),
    .ce(bank_ce[11]),
    .we(bank_we[11]),
    .addr(bank_addr[95:88]),
    .wdata({24'd0, row_wdata[207:104]}),
    .rdata({unused_bank_rdata[287:264], bank_rdata[1247:1144]})
  );

  // link buffers
  logic [1:0] link_ce;
  logic [1:0] link_we;
  logic [15:0] link_addr;
  logic [127:0] link_wdata;
  logic [127:0] link_rdata;
  logic [LANES*32-1:0] lane_element;
  logic [LANES-1:0] lane_conj;

  link_reader u_link_reader (
    .clk(clk),
    .rst_n(rst_n_sync),
    .scan_en(scan_en),
    .request_valid(request_valid),
    .request_buffer(request_buffer),
    .request_link(request_link),
    .request_row(request_row),
    .request_col(request_col),
    .write_valid(link_write_valid),
    .write_buffer(link_write_buffer),
    .write_addr(link_write_addr),
    .write_data(link_write_data),
    .link_ce(link_ce),
    .link_we(link_we),
    .link_addr(link_addr),
    .link_wdata(link_wdata),
    .link_rdata(link_rdata),
    .lane_element(lane_element),
    .lane_conj(lane_conj)
  );

  sram_256x64 u_link0 (
    .clk(clk),
    .scan_en(scan_en),
    .ce(link_ce[0]),
    .we(link_we[0]),
    .addr(link_addr[7:0]),
    .wdata(link_wdata[63:0]),
    .rdata(link_rdata[63:0])
  );

  sram_256x64 u_link1 (
    .clk(clk),
    .scan_en(scan_en),
    .ce(link_ce[1]),
    .we(link_we[1]),
    .addr(link_addr[15:8]),
    .wdata(link_wdata[127:64]),
    .rdata(link_rdata[127:64])
  );

  // lanes
  logic [LANES*6*SUM_WIDTH-1:0] snap_sum;
  logic [LANES*REF_WIDTH-1:0] snap_ref;
  logic [LANES-1:0] lane_snap_valid;

  for (genvar k = 0; k < LANES; k++) begin : g_lane
    mac_lane u_lane (
      .clk(clk),
      .rst_n(rst_n_sync),
      .scan_en(scan_en),
      .read_data(lane_data[k*VECTOR_BITS +: VECTOR_BITS]),
      .read_vector(lane_vector[k]),
      .read_prefetch(lane_prefetch[k]),
      .read_first(lane_first[k]),
      .read_long(lane_long[k]),
      .scale_fat(scale_fat),
      .scale_long(scale_long),
      .ctl_valid(ctl_valid),
      .ctl_first(ctl_first),
      .ctl_group_start(ctl_group_start),
      .ctl_row(ctl_row),
      .ctl_col(ctl_col),
      .ctl_load(ctl_load),
      .ctl_long(ctl_long),
      .ctl_last(ctl_last),
      .element(lane_element[k*32 +: 32]),
      .conj(lane_conj[k]),
      .snap_sum(snap_sum[k*6*SUM_WIDTH +: 6*SUM_WIDTH]),
      .snap_ref(snap_ref[k*REF_WIDTH +: REF_WIDTH]),
      .snap_valid(lane_snap_valid[k])
    );
  end

  assign snap_valid = &lane_snap_valid;

  // results
  output_stage u_output (
    .clk(clk),
    .rst_n(rst_n_sync),
    .rst_n_early(rst_n_early),
    .scan_en(scan_en),
    .snap_valid(snap_valid),
    .snap_sum(snap_sum),
    .snap_ref(snap_ref),
    .snap_site(snap_site),
    .snap_rhs_base(snap_rhs_base),
    .res_valid(res_valid),
    .res_data(res_data),
    .res_site(res_site),
    .res_rhs(res_rhs),
    .res_ready(res_ready),
    .res_fire(res_fire),
    .site_sent(site_sent),
    .empty(output_empty)
  );

endmodule
