module site_sequencer
  import dslash_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,

  input  logic push_valid,
  input  logic push_buffer,
  input  logic [7:0] push_site,
  input  logic [LINKS*8-1:0] push_neighbors,
  output logic [1:0] site_valid,
  output logic [2*LINKS*8-1:0] site_neighbors,
  output logic site_end,
  output logic site_end_buffer,

  output logic issue_valid,
  output logic [7:0] issue_neighbor,
  output logic [3:0] issue_rhs_base,
  output logic issue_prefetch,
  output logic issue_first,
  output logic issue_long,

  output logic request_valid,
  output logic request_buffer,
  output logic [3:0] request_link,
  output logic [1:0] request_row,
  output logic [1:0] request_col,

  output logic ctl_valid,
  output logic ctl_first,
  output logic ctl_group_start,
  output logic [1:0] ctl_row,
  output logic [1:0] ctl_col,
  output logic ctl_load,
  output logic ctl_long,
  output logic ctl_last,

  input  logic snap_valid,
  output logic [7:0] snap_site,
  output logic [3:0] snap_rhs_base,

  input  logic res_fire,
  input  logic site_sent,
  input  logic output_empty,

  output logic stat_idle,
  output logic [15:0] stat_sites_done
);

  localparam int GROUP_BITS = $clog2(GROUPS);
  localparam int CREDIT_BITS = $clog2(OUT_DEPTH + 1);
  localparam logic [GROUP_BITS-1:0] LAST_GROUP = GROUP_BITS'(GROUPS - 1);
  localparam logic [4:0] DENSE_STEPS = 5'(LINKS);

  typedef enum logic [1:0] {
    IDLE,
    DENSE,
    READY,
    RUN
  } mode_t;

  // command queue
  // a site takes the entry with the index of its link buffer
  logic [7:0] sites [2];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      site_valid <= '0;
    end else begin
      for (int e = 0; e < 2; e++) begin
        if (push_valid && push_buffer == 1'(e))
          site_valid[e] <= 1'b1;
        else if (site_end && site_end_buffer == 1'(e))
          site_valid[e] <= 1'b0;
      end
    end
  end

  for (genvar e = 0; e < 2; e++) begin : g_entry
    logic entry_gclk;
    logic [7:0] site;
    logic [LINKS*8-1:0] neighbors;

    clock_gate u_entry_gate (
      .clk(clk),
      .en(push_valid && push_buffer == 1'(e)),
      .test_en(scan_en),
      .gclk(entry_gclk)
    );

    always_ff @(posedge entry_gclk) begin
      site <= push_site;
      neighbors <= push_neighbors;
    end

    assign sites[e] = site;
    assign site_neighbors[e*LINKS*8 +: LINKS*8] = neighbors;
  end

  push_into_busy_entry: assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    push_valid |-> !site_valid[push_buffer]);

  // issue state
  mode_t mode;
  logic [3:0] link;
  logic [1:0] row;
  logic [1:0] col;
  logic [4:0] dense_step;
  logic [GROUP_BITS-1:0] group;
  logic entry;
  logic prefetched;
  logic [CREDIT_BITS-1:0] credits;

  logic [GROUP_BITS-1:0] next_group;
  logic next_entry;
  logic next_known;
  logic credits_free;
  logic last_step;
  logic prefetch_slot;
  logic vector_slot;
  logic start;

  always_comb begin
    if (group == LAST_GROUP) begin
      next_group = '0;
      next_entry = !entry;
    end else begin
      next_group = group + 1'b1;
      next_entry = entry;
    end
  end

  assign next_known = next_group != '0 || site_valid[next_entry];
  assign credits_free = credits >= CREDIT_BITS'(LANES);
  assign last_step = link == 4'(LINKS - 1) && row == 2'd2 && col == 2'd2;
  assign vector_slot = mode == RUN && row == 2'd0 && col == 2'd0;
  assign prefetch_slot = mode == RUN && row == 2'd1 && col == 2'd1
                         && (link == 4'd0 ? next_known : prefetched);

  always_comb begin
    case (mode)
      RUN: start = last_step && prefetched && credits_free;
      DENSE: start = dense_step == DENSE_STEPS && credits_free;
      READY: start = credits_free;
      default: start = 1'b0;
    endcase
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mode <= IDLE;
      link <= '0;
      row <= '0;
      col <= '0;
      dense_step <= '0;
      group <= LAST_GROUP;
      entry <= 1'b1;
      prefetched <= 1'b0;
    end else begin
      if (start) begin
        mode <= RUN;
        group <= next_group;
        entry <= next_entry;
      end else begin
        case (mode)
          IDLE:
            if (next_known) begin
              mode <= DENSE;
              dense_step <= '0;
            end
          DENSE:
            if (dense_step == DENSE_STEPS)
              mode <= READY;
            else
              dense_step <= dense_step + 5'd1;
          RUN:
            if (last_step) begin
              if (prefetched) begin
                mode <= READY;
              end else if (next_known) begin
                mode <= DENSE;
                dense_step <= '0;
              end else begin
                mode <= IDLE;
              end
            end
          default: ;
        endcase
      end

      // the rows of a link step fastest, so each vector component meets the three rows of its column in
      // a row and the lanes' multipliers see one operand change in three cycles
      if (mode == RUN) begin
        row <= row == 2'd2 ? 2'd0 : row + 2'd1;
        if (row == 2'd2)
          col <= col == 2'd2 ? 2'd0 : col + 2'd1;
        if (col == 2'd2 && row == 2'd2)
          link <= link + 4'd1;
      end

      if (mode == RUN && link == 4'd0 && row == 2'd1 && col == 2'd1)
        prefetched <= next_known;
      else if (start)
        prefetched <= 1'b0;
    end
  end

  // output credits
  always_ff @(posedge clk) begin
    if (!rst_n)
      credits <= CREDIT_BITS'(OUT_DEPTH);
    else
      credits <= credits - (start ? CREDIT_BITS'(LANES) : '0) + CREDIT_BITS'(res_fire);
  end

  credits_within_depth: assert property (@(posedge clk) disable iff (rst_n !== 1'b1) credits <= CREDIT_BITS'(OUT_DEPTH));

  // bank read issue
  logic read_entry;
  logic [3:0] read_link;
  logic [GROUP_BITS-1:0] read_group;

  always_comb begin
    if (vector_slot) begin
      read_entry = entry;
      read_group = group;
    end else begin
      read_entry = next_entry;
      read_group = next_group;
    end
    read_link = mode == DENSE ? dense_step[3:0] : link;
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      issue_valid <= 1'b0;
    else
      issue_valid <= vector_slot || prefetch_slot || (mode == DENSE && dense_step != DENSE_STEPS);
  end

  always_ff @(posedge clk) begin
    issue_neighbor <= site_neighbors[(32'(read_entry)*LINKS + 32'(read_link))*8 +: 8];
    issue_rhs_base <= 4'(read_group) * 4'(LANES);
    issue_prefetch <= !vector_slot;
    issue_first <= read_link == 4'd0;
    issue_long <= read_link[0];
  end

  // element stream delay
  logic element_valid [2];
  logic element_buffer [2];
  logic [3:0] element_link [2];
  logic [1:0] element_row [2];
  logic [1:0] element_col [2];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      element_valid[0] <= 1'b0;
      element_valid[1] <= 1'b0;
      request_valid <= 1'b0;
    end else begin
      element_valid[0] <= mode == RUN;
      element_valid[1] <= element_valid[0];
      request_valid <= element_valid[1];
    end
  end

  always_ff @(posedge clk) begin
    element_buffer[0] <= entry;
    element_link[0] <= link;
    element_row[0] <= row;
    element_col[0] <= col;
    element_buffer[1] <= element_buffer[0];
    element_link[1] <= element_link[0];
    element_row[1] <= element_row[0];
    element_col[1] <= element_col[0];
    request_buffer <= element_buffer[1];
    request_link <= element_link[1];
    request_row <= element_row[1];
    request_col <= element_col[1];
  end

  // lane control
  logic request_first;

  assign request_first = request_row == 2'd0 && request_col == 2'd0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ctl_valid <= 1'b0;
      ctl_first <= 1'b0;
      ctl_group_start <= 1'b0;
      ctl_load <= 1'b0;
      ctl_last <= 1'b0;
    end else begin
      ctl_valid <= request_valid;
      ctl_first <= request_valid && request_first;
      ctl_group_start <= request_valid && request_first && request_link == 4'd0;
      ctl_load <= request_valid && request_col == 2'd0 && request_link == 4'd0;
      ctl_last <= request_valid && request_link == 4'(LINKS - 1) && request_row == 2'd2 && request_col == 2'd2;
    end
  end

  always_ff @(posedge clk) begin
    ctl_row <= request_row;
    ctl_col <= request_col;
    ctl_long <= request_link[0];
  end

  // snapshot group
  logic [GROUP_BITS-1:0] tail_group;
  logic tail_entry;

  always_ff @(posedge clk) begin
    if (mode == RUN && last_step) begin
      snap_site <= sites[entry];
      tail_group <= group;
      tail_entry <= entry;
    end
  end

  assign snap_rhs_base = 4'(tail_group) * 4'(LANES);
  assign site_end = snap_valid && tail_group == LAST_GROUP;
  assign site_end_buffer = tail_entry;

  // status
  logic count_gclk;

  always_ff @(posedge clk) begin
    if (!rst_n)
      stat_idle <= 1'b1;
    else
      stat_idle <= site_valid == '0 && output_empty;
  end

  clock_gate u_count_gate (
    .clk(clk),
    .en(site_sent || !rst_n),
    .test_en(scan_en),
    .gclk(count_gclk)
  );

  always_ff @(posedge count_gclk) begin
    if (!rst_n)
      stat_sites_done <= '0;
    else
      stat_sites_done <= stat_sites_done + 16'd1;
  end

endmodule
