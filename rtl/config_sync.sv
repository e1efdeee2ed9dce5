module config_sync (
  input  logic pclk,
  input  logic presetn,
  input  logic presetn_early,
  input  logic scan_en,
  input  logic [15:0] reg_geometry,
  input  logic [15:0] reg_link_scale,
  input  logic config_written,
  output logic copy_pending,
  output logic status_idle,
  output logic status_bad_beat,
  output logic [15:0] status_sites_done,
  input  logic clk,
  input  logic rst_n,
  output logic [15:0] cfg_geometry,
  output logic [15:0] cfg_scales,
  output logic cfg_valid,
  input  logic stat_idle,
  input  logic stat_bad_beat,
  input  logic [15:0] stat_sites_done
);

  logic req_pclk;
  logic ack_seen_pclk;
  logic [32:0] snapshot_pclk;
  logic copy_started_pclk;
  logic ack_clk;
  logic req_seen_clk;
  logic [17:0] status_hold_clk;

  sync_2ff u_sync_req (
    .clk(clk),
    .d(req_pclk),
    .q(req_seen_clk)
  );

  sync_2ff u_sync_ack (
    .clk(pclk),
    .d(ack_clk),
    .q(ack_seen_pclk)
  );

  // pclk side
  // presetn must last three synchronized cycles, so that an ack raised before
  // it has drained through u_sync_ack before req can rise again

  logic snapshot_gclk;
  logic status_gclk;

  clock_gate u_snapshot_gate (
    .clk(pclk),
    .en(presetn && !req_pclk && !ack_seen_pclk),
    .test_en(scan_en),
    .gclk(snapshot_gclk)
  );

  // the top bit tells the clk side that no presetn was in the synchronizer's
  // second stage when the snapshot was taken
  always_ff @(posedge snapshot_gclk) begin
    snapshot_pclk <= {presetn_early, reg_link_scale, reg_geometry};
  end

  clock_gate u_status_gate (
    .clk(pclk),
    .en((req_pclk && ack_seen_pclk) || !presetn),
    .test_en(scan_en),
    .gclk(status_gclk)
  );

  always_ff @(posedge status_gclk) begin
    if (!presetn)
      {status_sites_done, status_bad_beat, status_idle} <= '0;
    else
      {status_sites_done, status_bad_beat, status_idle} <= status_hold_clk;
  end

  always_ff @(posedge pclk) begin
    if (!presetn) begin
      req_pclk <= 1'b0;
      copy_pending <= 1'b0;
      copy_started_pclk <= 1'b0;
    end else begin
      req_pclk <= !ack_seen_pclk;

      // a copy counts for a write only if its snapshot was loaded after the write
      if (config_written) begin
        copy_pending <= 1'b1;
        copy_started_pclk <= 1'b0;
      end else if (!req_pclk && !ack_seen_pclk) begin
        copy_started_pclk <= copy_pending;
      end else if (req_pclk && ack_seen_pclk && copy_started_pclk) begin
        copy_pending <= 1'b0;
        copy_started_pclk <= 1'b0;
      end
    end
  end

  // clk side
  // ack follows the synchronized req and rst_n leaves it alone, so a clk reset
  // at any moment keeps the loop running and the hold register changes only at
  // an ack rise, a whole turn away from pclk reading it. a copy in reset still
  // loads the shadow.
  //
  // cfg_valid rises with the second copy after the reset. pclk raised its
  // request at least three edges after it lowered the first copy's, which the
  // clk side saw after the reset, so the snapshot was taken more than two pclk
  // edges after rst_n ended at the port. a presetn that was low at the port
  // before then has either reset the registers ahead of the snapshot or is in
  // the synchronizer's last two stages, which clears the snapshot's settled
  // bit. such a copy is passed over and a later one taken.

  logic copy_clk;
  logic shadow_gclk;
  logic shadow_settled_clk;
  logic copy_after_reset_clk;
  logic check_copy_clk;

  assign copy_clk = req_seen_clk && !ack_clk;

  clock_gate u_shadow_gate (
    .clk(clk),
    .en(copy_clk),
    .test_en(scan_en),
    .gclk(shadow_gclk)
  );

  always_ff @(posedge shadow_gclk) begin
    {shadow_settled_clk, cfg_scales, cfg_geometry} <= snapshot_pclk;
    status_hold_clk <= {stat_sites_done, stat_bad_beat, stat_idle};
  end

  always_ff @(posedge clk) begin
    ack_clk <= req_seen_clk;

    if (!rst_n) begin
      copy_after_reset_clk <= 1'b0;
      check_copy_clk <= 1'b0;
      cfg_valid <= 1'b0;
    end else begin
      if (copy_clk)
        copy_after_reset_clk <= 1'b1;
      check_copy_clk <= copy_clk && copy_after_reset_clk;
      if (check_copy_clk && shadow_settled_clk)
        cfg_valid <= 1'b1;
    end
  end

endmodule
