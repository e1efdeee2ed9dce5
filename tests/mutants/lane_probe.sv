// mutant 109 makes request_first true at (1,0) and (2,0) as well as (0,0), so v_first and v_group_start
// stay high for the two cycles after the real load; the extra loads are no-ops exactly when next_vector
// and running_max hold still over those cycles, which this probe asserts in every lane
module lane_probe #(parameter int WINDOW = 2) (
  input logic clk,
  input logic v_first,
  input logic v_group_start,
  input logic [dslash_pkg::VECTOR_BITS-1:0] next_vector,
  input logic signed [dslash_pkg::REF_WIDTH-1:0] running_max
);
  int first_left = 0;
  int group_left = 0;
  int checked = 0;
  logic [dslash_pkg::VECTOR_BITS-1:0] held_vector;
  logic signed [dslash_pkg::REF_WIDTH-1:0] held_max;

  always @(posedge clk) begin
    if (first_left > 0) begin
      checked++;
      if (next_vector !== held_vector)
        $error("lane_probe: next_vector moved %0d cycles after v_first", WINDOW + 1 - first_left);
    end
    if (group_left > 0 && running_max !== held_max)
      $error("lane_probe: running_max moved %0d cycles after v_group_start", WINDOW + 1 - group_left);

    if (v_first) begin
      first_left <= WINDOW;
      held_vector <= next_vector;
    end else if (first_left > 0) begin
      first_left <= first_left - 1;
    end
    if (v_group_start) begin
      group_left <= WINDOW;
      held_max <= running_max;
    end else if (group_left > 0) begin
      group_left <= group_left - 1;
    end
  end

  final
    if (checked > 0)
      $display("lane_probe: %0d cycles checked in %m", checked);
endmodule

bind mac_lane lane_probe #(.WINDOW(`LANE_PROBE_WINDOW)) u_lane_probe (.*);
