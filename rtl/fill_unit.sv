module fill_unit
  import dslash_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic rst_n_early,
  input  logic scan_en,

  input  logic fill_valid,
  output logic fill_ready,
  input  logic [1:0] fill_kind,
  input  logic [11:0] fill_addr,
  input  logic [127:0] fill_data,

  input  logic cfg_valid,
  input  logic [15:0] cfg_scales,
  output logic cfg_load,
  output logic signed [7:0] scale_fat,
  output logic signed [7:0] scale_long,

  output logic [7:0] site,
  input  logic [LINKS*8-1:0] neighbors,

  output logic push_valid,
  output logic push_buffer,
  output logic [7:0] push_site,
  output logic [LINKS*8-1:0] push_neighbors,
  input  logic [1:0] site_valid,
  input  logic [2*LINKS*8-1:0] site_neighbors,
  input  logic site_end,
  input  logic site_end_buffer,

  input  logic [BANKS-1:0] bank_busy,
  output logic [BANKS-1:0] write_enable,
  output logic [7:0] write_addr,
  output logic [2*VECTOR_BITS-1:0] row_wdata,

  output logic link_write_valid,
  output logic link_write_buffer,
  output logic [6:0] link_write_addr,
  output logic [63:0] link_write_data,

  output logic stat_bad_beat
);

  typedef enum logic [1:0] {
    FREE,
    COMPLETE,
    BOUND
  } buffer_state_t;

  // port and hold registers
  logic in_valid;
  logic [1:0] in_kind;
  logic [11:0] in_addr;
  logic [127:0] in_data;
  logic hold_valid;
  logic [1:0] hold_kind;
  logic [11:0] hold_addr;
  logic [127:0] hold_data;
  logic pop;
  logic move;
  logic hold_valid_next;
  logic in_gclk;
  logic hold_gclk;

  clock_gate u_in_gate (
    .clk(clk),
    .en(fill_ready),
    .test_en(scan_en),
    .gclk(in_gclk)
  );

  always_ff @(posedge in_gclk) begin
    in_kind <= fill_kind;
    in_addr <= fill_addr;
    in_data <= fill_data;
  end

  // a beat left in the port register while fill_ready is high moves to the
  // hold register, because the port register takes the next beat
  assign move = fill_ready && in_valid && !pop;
  assign hold_valid_next = move || (hold_valid && !pop);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_valid <= 1'b0;
      hold_valid <= 1'b0;
    end else begin
      if (fill_ready)
        in_valid <= fill_valid;
      else if (pop && !hold_valid)
        in_valid <= 1'b0;
      hold_valid <= hold_valid_next;
    end
  end

  // fill_ready clears on the early reset, a cycle ahead of the logic, and stays
  // clear until the logic has left reset and the first configuration copy has landed
  always_ff @(posedge clk) begin
    if (!rst_n_early || !rst_n)
      fill_ready <= 1'b0;
    else
      fill_ready <= cfg_valid && !hold_valid_next && !(fill_valid && fill_ready && fill_kind == KIND_LINK);
  end

  clock_gate u_hold_gate (
    .clk(clk),
    .en(move),
    .test_en(scan_en),
    .gclk(hold_gclk)
  );

  always_ff @(posedge hold_gclk) begin
    hold_kind <= in_kind;
    hold_addr <= in_addr;
    hold_data <= in_data;
  end

  ready_with_hold: assert property (@(posedge clk) disable iff (rst_n !== 1'b1) fill_ready |-> !hold_valid);

  // head beat
  logic head_valid;
  logic [1:0] head_kind;
  logic [11:0] head_addr;
  logic [127:0] head_data;

  assign head_valid = hold_valid || in_valid;
  assign head_kind = hold_valid ? hold_kind : in_kind;
  assign head_addr = hold_valid ? hold_addr : in_addr;
  assign head_data = hold_valid ? hold_data : in_data;
  assign site = head_addr[7:0];

  // link buffer states
  buffer_state_t buffer_state [2];
  logic [5:0] beat_count [2];
  logic fill_buffer;
  logic bind_buffer;

  // vector beat
  logic [3:0] rhs;
  logic [3:0] bank;
  logic [BANKS-1:0] bank_select;
  logic neighbor_wait;
  logic vector_bad;
  logic vector_go;

  assign rhs = head_addr[11:8];
  assign bank = 4'((9'(site) + 9'(rhs)) % 9'd12);
  assign vector_bad = rhs >= 4'd12;

  always_comb begin
    for (int b = 0; b < BANKS; b++)
      bank_select[b] = bank == 4'(b);
  end

  always_comb begin
    neighbor_wait = 1'b0;
    for (int e = 0; e < 2; e++)
      for (int l = 0; l < LINKS; l++)
        if (site_valid[e] && site_neighbors[(e*LINKS+l)*8 +: 8] == site)
          neighbor_wait = 1'b1;
  end

  assign vector_go = !vector_bad && !neighbor_wait && (bank_select & bank_busy) == '0;

  // link beat
  // with no buffer FREE and no site accepted, both buffers are COMPLETE and
  // wait for SITE commands, which come behind the beat: it is discarded
  logic link_phase;
  logic link_bad;
  logic link_go;
  logic link_stuck;

  assign link_bad = head_addr[5:0] >= 6'(LINK_BEATS);
  assign link_go = !link_bad && buffer_state[fill_buffer] == FREE;
  assign link_stuck = buffer_state[fill_buffer] != FREE && site_valid == '0;

  // site and sweep beats
  logic site_go;
  logic sweep_go;

  assign site_go = buffer_state[bind_buffer] == COMPLETE;
  assign sweep_go = site_valid == '0;

  // beat decode
  logic bad;

  always_comb begin
    pop = 1'b0;
    bad = 1'b0;
    if (head_valid) begin
      case (head_kind)
        KIND_VECTOR: begin
          pop = vector_bad || vector_go;
          bad = vector_bad;
        end
        KIND_LINK: begin
          pop = link_bad || link_stuck || (link_go && link_phase);
          bad = link_bad || link_stuck;
        end
        KIND_SITE: begin
          pop = 1'b1;
          bad = !site_go;
        end
        default: pop = sweep_go;
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      stat_bad_beat <= 1'b0;
    else if (bad)
      stat_bad_beat <= 1'b1;
  end

  // vector writes
  assign write_enable = head_valid && head_kind == KIND_VECTOR && vector_go ? bank_select : '0;

  assign write_addr = site;

  for (genvar r = 0; r < 2; r++) begin : g_row
    logic row_gclk;
    logic [VECTOR_BITS-1:0] data;

    clock_gate u_row_gate (
      .clk(clk),
      .en(write_enable[r*BANKS/2 +: BANKS/2] != '0),
      .test_en(scan_en),
      .gclk(row_gclk)
    );

    always_ff @(posedge row_gclk) begin
      data <= head_data[VECTOR_BITS-1:0];
    end

    assign row_wdata[r*VECTOR_BITS +: VECTOR_BITS] = data;
  end

  // link writes
  assign link_write_valid = head_valid && head_kind == KIND_LINK && link_go;
  assign link_write_buffer = fill_buffer;
  assign link_write_addr = {head_addr[5:0], link_phase};
  assign link_write_data = link_phase ? head_data[127:64] : head_data[63:0];

  always_ff @(posedge clk) begin
    if (!rst_n)
      link_phase <= 1'b0;
    else if (link_write_valid)
      link_phase <= !link_phase;
  end

  write_into_bound_buffer: assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    link_write_valid |-> buffer_state[link_write_buffer] == FREE);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      buffer_state[0] <= FREE;
      buffer_state[1] <= FREE;
      beat_count[0] <= '0;
      beat_count[1] <= '0;
      fill_buffer <= 1'b0;
      bind_buffer <= 1'b0;
    end else begin
      if (link_write_valid && link_phase) begin
        if (beat_count[fill_buffer] == 6'(LINK_BEATS - 1)) begin
          buffer_state[fill_buffer] <= COMPLETE;
          beat_count[fill_buffer] <= '0;
          fill_buffer <= !fill_buffer;
        end else begin
          beat_count[fill_buffer] <= beat_count[fill_buffer] + 6'd1;
        end
      end
      if (push_valid) begin
        buffer_state[bind_buffer] <= BOUND;
        bind_buffer <= !bind_buffer;
      end
      if (site_end)
        buffer_state[site_end_buffer] <= FREE;
    end
  end

  buffers_fill_in_turn: assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    buffer_state[!fill_buffer] == FREE |-> buffer_state[fill_buffer] == FREE);

  buffers_bind_in_turn: assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    buffer_state[!bind_buffer] == COMPLETE |-> buffer_state[bind_buffer] == COMPLETE);

  // site command
  assign push_valid = head_valid && head_kind == KIND_SITE && site_go;
  assign push_buffer = bind_buffer;
  assign push_site = site;
  assign push_neighbors = neighbors;

  // active configuration load
  // the first configuration copy after a reset loads the active configuration
  // as a sweep would, in the cycle before fill_ready can rise
  logic config_landed;
  logic scale_gclk;

  always_ff @(posedge clk) begin
    if (!rst_n)
      config_landed <= 1'b0;
    else
      config_landed <= cfg_valid;
  end

  assign cfg_load = (head_valid && head_kind == KIND_SWEEP && sweep_go) || (cfg_valid && !config_landed);

  clock_gate u_scale_gate (
    .clk(clk),
    .en(cfg_load || !rst_n),
    .test_en(scan_en),
    .gclk(scale_gclk)
  );

  always_ff @(posedge scale_gclk) begin
    if (!rst_n) begin
      scale_fat <= '0;
      scale_long <= '0;
    end else begin
      scale_fat <= cfg_scales[7:0];
      scale_long <= cfg_scales[15:8];
    end
  end

endmodule
