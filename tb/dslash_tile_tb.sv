module dslash_tile_tb;
  timeunit 1ns;
  timeprecision 1ps;

  import dslash_scoreboard_pkg::*;

  localparam real PCLK_HALF_NS = 5.0;
  localparam real PCLK_PHASE_NS = 3.37;
  localparam real SCAN_STEP_NS = 2.5;
  localparam real WATCHDOG_NS = 2.0e6;
  localparam int FILL_WAIT_LIMIT = 20000;
  localparam int APB_WAIT_LIMIT = 50;
  localparam int STATUS_SETTLE_CYCLES = 1000;
  localparam real STATUS_AGE_NS = 13 * 2.0 * PCLK_HALF_NS;
  localparam int SHADOW_AFTER_WRITE_PCLK = 13;
  localparam int SHADOW_AFTER_RESET_PCLK = 40;
  localparam int MAX_ERRORS = 20;
  localparam int LOOKAHEAD_CYCLES = 16;
  localparam int LINK_CYCLES = 9;
  localparam int LOAD_WINDOW_BEFORE = 16;
  localparam int LOAD_WINDOW_AFTER = 16;
  localparam int FILL_STALL_LIMIT = 200;
  localparam int RESULT_HOLD_CYCLES = 2500;
  localparam int LAST_GROUP_TRIALS = 3;
  localparam int LAST_GROUP_HOLD_PCLK = 30;
  localparam real READY_AFTER_RESETS_PCLK = 20.0;
  localparam int CONFIG_TRIALS = 24;
  localparam int WRITE_TRIALS = 16;
  localparam int CLK_RESET_TRIALS = 8;

  localparam logic [11:0] ADDR_ID = 12'h000;
  localparam logic [23:0] ID_UPPER = 24'h4453_05;
  localparam logic [11:0] ADDR_GEOMETRY = 12'h004;
  localparam logic [11:0] ADDR_LINK_SCALE = 12'h008;
  localparam logic [11:0] ADDR_STATUS = 12'h00C;

  // ports

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic fill_valid = 1'b0;
  logic fill_ready;
  logic [1:0] fill_kind = '0;
  logic [11:0] fill_addr = '0;
  logic [127:0] fill_data = '0;
  logic res_valid;
  logic res_ready = 1'b1;
  logic [127:0] res_data;
  logic [7:0] res_site;
  logic [3:0] res_rhs;
  logic pclk = 1'b0;
  logic presetn = 1'b0;
  logic apb_psel = 1'b0;
  logic apb_penable = 1'b0;
  logic apb_pwrite = 1'b0;
  logic [11:0] apb_paddr = '0;
  logic [31:0] apb_pwdata = '0;
  logic [31:0] apb_prdata;
  logic apb_pready;
  logic apb_pslverr;
  logic test_mode = 1'b0;
  logic scan_en = 1'b0;
  logic [3:0] scan_clock = '0;
  logic [23:0] scan_in = '0;
  logic [23:0] scan_out;

  // values that the bench sets for the next falling edge

  logic rst_n_next = 1'b0;
  logic fill_valid_next = 1'b0;
  logic [1:0] fill_kind_next = '0;
  logic [11:0] fill_addr_next = '0;
  logic [127:0] fill_data_next = '0;
  logic res_ready_next = 1'b1;
  logic presetn_next = 1'b0;
  logic apb_psel_next = 1'b0;
  logic apb_penable_next = 1'b0;
  logic apb_pwrite_next = 1'b0;
  logic [11:0] apb_paddr_next = '0;
  logic [31:0] apb_pwdata_next = '0;

  // set once a reset has acted, cleared in test mode
  bit clk_judge = 1'b0;
  bit pclk_judge = 1'b0;
  int protocol_errors = 0;

  // clocks and input registers
  // the simulator does not wake the tile's combinational logic for a write made
  // inside a class method, so every input is driven from a process here

  real period_ns = 1.0;
  bit clk_running = 1'b1;
  bit pclk_running = 1'b1;

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 1.0;
    forever begin
      #(period_ns / 2.0);
      clk = clk_running ? ~clk : 1'b0;
    end
  end

  initial begin
    #(PCLK_PHASE_NS);
    forever begin
      pclk = pclk_running;
      #(PCLK_HALF_NS);
      pclk = 1'b0;
      #(PCLK_HALF_NS);
    end
  end

  always @(negedge clk) begin
    rst_n <= rst_n_next;
    fill_valid <= fill_valid_next;
    fill_kind <= fill_kind_next;
    fill_addr <= fill_addr_next;
    fill_data <= fill_data_next;
    res_ready <= res_ready_next;
  end

  always @(negedge pclk) begin
    presetn <= presetn_next;
    apb_psel <= apb_psel_next;
    apb_penable <= apb_penable_next;
    apb_pwrite <= apb_pwrite_next;
    apb_paddr <= apb_paddr_next;
    apb_pwdata <= apb_pwdata_next;
  end

  // reset and fill_ready edges at the ports

  realtime rst_n_fall_time = 0.0;
  realtime rst_n_rise_time = 0.0;
  realtime presetn_fall_time = 0.0;
  realtime presetn_rise_time = 0.0;
  realtime fill_ready_rise_time = 0.0;

  always @(negedge rst_n)
    rst_n_fall_time = $realtime;

  always @(posedge rst_n)
    rst_n_rise_time = $realtime;

  always @(negedge presetn)
    presetn_fall_time = $realtime;

  always @(posedge presetn)
    presetn_rise_time = $realtime;

  always @(posedge fill_ready)
    fill_ready_rise_time = $realtime;

  // scan shift

  event shift_start;
  event shift_done;
  int shift_cycles = 0;
  realtime shift_from = 0.0;
  realtime shift_to = 0.0;

  // one 10 ns scan cycle, with each scan clock high for 5 ns from its own
  // rising edge; scan_in of a group changes when that group's clock falls
  task automatic scan_cycle(bit pulse, bit change_scan_en, bit scan_en_value);
    int falling;
    for (int step = 0; step < 4; step++) begin
      falling = (step + 2) % 4;
      if (scan_clock[falling]) begin
        scan_clock[falling] = 1'b0;
        for (int c = 6 * falling; c < 6 * falling + 6; c++)
          scan_in[c] = 1'($urandom);
      end
      if (pulse)
        scan_clock[step] = 1'b1;
      if (step == 2 && change_scan_en)
        scan_en = scan_en_value;
      #(SCAN_STEP_NS);
    end
  endtask

  // scan_en changes only in a dead cycle, in which no scan clock pulses
  always @(shift_start) begin
    test_mode = 1'b1;
    scan_cycle(1'b0, 1'b0, 1'b0);
    scan_cycle(1'b0, 1'b1, 1'b1);
    shift_from = $realtime;
    repeat (shift_cycles)
      scan_cycle(1'b1, 1'b0, 1'b0);
    shift_to = $realtime;
    scan_cycle(1'b0, 1'b1, 1'b0);
    scan_cycle(1'b0, 1'b0, 1'b0);
    test_mode = 1'b0;
    scan_in = '0;
    -> shift_done;
  end

  dslash_tile dut (
    .clk(clk),
    .rst_n(rst_n),
    .fill_valid(fill_valid),
    .fill_ready(fill_ready),
    .fill_kind(fill_kind),
    .fill_addr(fill_addr),
    .fill_data(fill_data),
    .res_valid(res_valid),
    .res_ready(res_ready),
    .res_data(res_data),
    .res_site(res_site),
    .res_rhs(res_rhs),
    .pclk(pclk),
    .presetn(presetn),
    .apb_psel(apb_psel),
    .apb_penable(apb_penable),
    .apb_pwrite(apb_pwrite),
    .apb_paddr(apb_paddr),
    .apb_pwdata(apb_pwdata),
    .apb_prdata(apb_prdata),
    .apb_pready(apb_pready),
    .apb_pslverr(apb_pslverr),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_clk0(scan_clock[0]),
    .scan_clk1(scan_clock[1]),
    .scan_clk2(scan_clock[2]),
    .scan_clk3(scan_clock[3]),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // port protocol

  task automatic protocol_error(string message);
    protocol_errors++;
    $display("ERROR at %0.3f ns: %s", $realtime, message);
    if (protocol_errors >= 20) begin
      $display("BENCH FAIL");
      $finish;
    end
  endtask

  result_valid_held: assert property (@(posedge clk)
    disable iff (!clk_judge || !rst_n || test_mode)
    res_valid && !res_ready |=> res_valid)
    else protocol_error("res_valid fell before res_ready");

  result_stable: assert property (@(posedge clk)
    disable iff (!clk_judge || !rst_n || test_mode)
    res_valid && !res_ready |=> $stable(res_data) && $stable(res_site) && $stable(res_rhs))
    else protocol_error("result fields changed while res_valid waited for res_ready");

  fill_valid_held: assert property (@(posedge clk)
    disable iff (!clk_judge || !rst_n || test_mode)
    fill_valid && !fill_ready |=> fill_valid)
    else protocol_error("fill_valid fell before fill_ready");

  fill_stable: assert property (@(posedge clk)
    disable iff (!clk_judge || !rst_n || test_mode)
    fill_valid && !fill_ready |=> $stable(fill_kind) && $stable(fill_addr) && $stable(fill_data))
    else protocol_error("fill fields changed while fill_valid waited for fill_ready");

  apb_access_held: assert property (@(posedge pclk)
    disable iff (!pclk_judge || !presetn || test_mode)
    apb_psel && apb_penable && !apb_pready |=> apb_psel && apb_penable && $stable(apb_paddr) && $stable(apb_pwrite))
    else protocol_error("APB access phase left before apb_pready");

  class dslash_bench;

    // run state

    string test_name = "workload";
    int seed = 1;
    int stride = 1;
    int error_count = 0;
    dslash_scoreboard board;
    int lanes = 0;
    int site_cycles_expected = 0;
    int plan_epoch = 0;
    int res_ready_percent = 100;

    // apb register mirror and the clk domain's shadow of it

    logic [15:0] geometry_register = GEOMETRY_DEFAULT;
    logic [15:0] scales_register = SCALES_DEFAULT;
    logic [15:0] shadow_geometry = GEOMETRY_DEFAULT;
    logic [15:0] shadow_scales = SCALES_DEFAULT;
    bit shadow_settled = 1'b1;
    longint shadow_ready_pclk = 0;
    bit copy_confirmed = 1'b1;
    longint config_write_pclk = -1;
    bit awaiting_fresh_copy = 1'b0;

    // monitor records

    longint clk_cycle = 0;
    longint pclk_cycle = 0;
    int rst_low_edges = 0;
    int presetn_low_edges = 0;
    int presetn_high_edges = 0;
    int clk_epoch = 0;
    bit link_beat_last_cycle = 1'b0;
    longint fill_send_cycle = 0;
    int longest_fill_wait = 0;
    longint link_transfer_cycle[$];
    longint site_end_cycle[$];
    realtime site_end_time[$];
    int sites_done_count = 0;
    bit busy_last = 1'b0;
    bit bad_last = 1'b0;
    longint busy_change_cycle = 0;
    realtime busy_change_time = 0.0;
    longint bad_change_cycle = 0;
    longint done_change_cycle = 0;
    longint status_blind_until = 0;

    // case replay

    bit case_active = 1'b0;
    result_t case_expected[$];
    int case_model_index = 0;
    int case_result_index = 0;
    string case_names[$];
    logic [3:0] case_kind[$];
    logic [11:0] case_addr[$];
    logic [127:0] case_data[$];

    function new();
      board = new();
    endfunction

    // reporting

    function void fail(string message);
      error_count++;
      $display("ERROR at %0.3f ns: %s", $realtime, message);
      if (error_count >= MAX_ERRORS) begin
        $display("BENCH FAIL");
        $finish;
      end
    endfunction

    function void fatal(string message);
      error_count++;
      $display("ERROR at %0.3f ns: %s", $realtime, message);
      $display("BENCH FAIL");
      $finish;
    endfunction

    task finish_bench();
      if (board.pending_site.size() != 0)
        fail($sformatf("site %0d has %0d of 12 results at the end", board.pending_site[0], board.pending_count[0]));
      $display("%0d sites and %0d results checked", board.sites_finished, board.results_checked);
      if (error_count == 0 && protocol_errors == 0)
        $display("BENCH PASS");
      else
        $display("BENCH FAIL");
      $finish;
    endtask

    // clk domain monitor

    function void compare_model_with_case(int added);
      result_t mine;
      result_t theirs;
      for (int i = 0; i < added; i++) begin
        mine = board.expected[board.expected.size() - added + i];
        if (case_model_index >= case_expected.size()) begin
          fail("the scoreboard gives more results than the case file");
          return;
        end
        theirs = case_expected[case_model_index];
        if (mine.site !== theirs.site || mine.rhs !== theirs.rhs || mine.data !== theirs.data)
          fail($sformatf("scoreboard and model differ at case result %0d: site %0d rhs %0d %h, model site %0d rhs %0d %h",
                         case_model_index, mine.site, mine.rhs, mine.data, theirs.site, theirs.rhs, theirs.data));
        case_model_index++;
      end
    endfunction

    function void settle_shadow_for_sweep();
      if (shadow_settled)
        return;
      if (pclk_cycle >= shadow_ready_pclk) begin
        shadow_geometry = geometry_register;
        shadow_scales = scales_register;
        shadow_settled = 1'b1;
        return;
      end
      fail("bench fault: SWEEP sent before the configuration copy is known to have landed");
    endfunction

    function void fill_transfer();
      int added;
      if (fill_kind == KIND_SWEEP)
        settle_shadow_for_sweep();
      added = board.accept_beat(fill_kind, fill_addr, fill_data, shadow_geometry, shadow_scales, clk_cycle);
      if (board.stimulus_faults != 0) begin
        fail({"bench fault: ", board.last_fault});
        board.stimulus_faults = 0;
      end
      if (fill_kind == KIND_LINK) begin
        link_beat_last_cycle = 1'b1;
        link_transfer_cycle.push_back(clk_cycle);
      end
      if (case_active && added > 0)
        compare_model_with_case(added);
    endfunction

    function void result_transfer();
      string message;
      int finished;
      result_t theirs;
      finished = board.sites_finished;
      message = board.check_result(res_site, res_rhs, res_data, clk_cycle);
      if (message != "")
        fail(message);
      if (case_active) begin
        if (case_result_index >= case_expected.size()) begin
          fail("the tile gives more results than the case file");
        end else begin
          theirs = case_expected[case_result_index];
          if (res_site !== theirs.site || res_rhs !== theirs.rhs || res_data !== theirs.data)
            fail($sformatf("result %0d site %0d rhs %0d %h, case file site %0d rhs %0d %h",
                           case_result_index, res_site, res_rhs, res_data, theirs.site, theirs.rhs, theirs.data));
          case_result_index++;
        end
      end
      if (board.sites_finished != finished) begin
        sites_done_count++;
        done_change_cycle = clk_cycle;
        site_end_cycle.push_back(clk_cycle);
        site_end_time.push_back($realtime);
      end
    endfunction

    function void track_status();
      bit busy;
      busy = board.pending_site.size() > 0;
      if (busy != busy_last) begin
        busy_last = busy;
        busy_change_cycle = clk_cycle;
        busy_change_time = $realtime;
      end
      if (board.bad_beat != bad_last) begin
        bad_last = board.bad_beat;
        bad_change_cycle = clk_cycle;
      end
    endfunction

    // rst_n has acted once it has been sampled low on three edges: two for the
    // synchronizer and one for the registers that it clears
    function void clk_reset_acted();
      if (test_mode)
        return;
      board.reset_clk_domain(clk_cycle);
      clk_epoch++;
      clk_judge = 1'b1;
      link_beat_last_cycle = 1'b0;
      sites_done_count = 0;
      done_change_cycle = clk_cycle;
      status_blind_until = clk_cycle + STATUS_SETTLE_CYCLES;
      shadow_geometry = GEOMETRY_DEFAULT;
      shadow_scales = SCALES_DEFAULT;
      awaiting_fresh_copy = 1'b1;
    endfunction

    // fill_ready rises after rst_n only once a copy taken after the reset has
    // landed, so the shadow then holds the registers unless a write is pending.
    // that first copy is also the active configuration.
    function void fresh_copy_landed();
      awaiting_fresh_copy = 1'b0;
      if (copy_confirmed && presetn_low_edges == 0) begin
        shadow_geometry = geometry_register;
        shadow_scales = scales_register;
        shadow_settled = 1'b1;
        board.active_geometry = shadow_geometry;
        board.active_scales = shadow_scales;
      end else begin
        shadow_settled = 1'b0;
      end
    endfunction

    // pclk domain monitor

    function void pclk_reset_acted();
      if (test_mode)
        return;
      pclk_judge = 1'b1;
      geometry_register = GEOMETRY_DEFAULT;
      scales_register = SCALES_DEFAULT;
      copy_confirmed = 1'b1;
      config_write_pclk = -1;
      shadow_settled = 1'b0;
      shadow_ready_pclk = pclk_cycle + SHADOW_AFTER_RESET_PCLK;
      status_blind_until = clk_cycle + STATUS_SETTLE_CYCLES;
    endfunction

    // monitors

    // the edge counts move on the falling edges, so that every process that
    // wakes on a rising edge reads the same count
    task count_clk_cycles();
      forever begin
        @(negedge clk);
        clk_cycle++;
      end
    endtask

    task count_pclk_cycles();
      forever begin
        @(negedge pclk);
        pclk_cycle++;
      end
    endtask

    task drive_res_ready();
      forever begin
        @(posedge clk);
        if (res_ready_percent >= 100)
          res_ready_next = 1'b1;
        else if (res_ready_percent <= 0)
          res_ready_next = 1'b0;
        else
          res_ready_next = $urandom_range(0, 99) < res_ready_percent;
      end
    endtask

    function void clk_edge();
      if (clk_judge) begin
        if (rst_low_edges >= 3) begin
          if (fill_ready !== 1'b0)
            fail("fill_ready is high during rst_n");
          if (res_valid !== 1'b0)
            fail("res_valid is high during rst_n");
          link_beat_last_cycle = 1'b0;
        end else begin
          if (link_beat_last_cycle && rst_n && fill_ready === 1'b1)
            fail("fill_ready is high in the cycle after a LINK beat");
          link_beat_last_cycle = 1'b0;
          if (awaiting_fresh_copy && fill_ready === 1'b1)
            fresh_copy_landed();
          if (fill_valid && fill_ready === 1'b1)
            fill_transfer();
          if (res_valid === 1'b1 && res_ready)
            result_transfer();
        end
        if (!test_mode && scan_out !== '0)
          fail("scan_out is not 0 with test_mode at 0");
        track_status();
      end
      if (rst_n === 1'b0) begin
        rst_low_edges++;
        if (rst_low_edges == 3)
          clk_reset_acted();
      end else begin
        rst_low_edges = 0;
      end
    endfunction

    function void pclk_edge();
      if (pclk_judge && presetn_low_edges >= 3 && apb_pready !== 1'b0)
        fail("apb_pready is high during presetn");
      if (presetn === 1'b0) begin
        presetn_low_edges++;
        presetn_high_edges = 0;
        if (presetn_low_edges == 3)
          pclk_reset_acted();
      end else begin
        presetn_low_edges = 0;
        presetn_high_edges++;
      end
    endfunction

    task watch_clk();
      forever begin
        @(posedge clk);
        clk_edge();
      end
    endtask

    task watch_pclk();
      forever begin
        @(posedge pclk);
        pclk_edge();
      end
    endtask

    task watchdog();
      #(WATCHDOG_NS);
      fatal("watchdog: the run did not finish");
    endtask

    // random data

    function logic [15:0] random_mantissa();
      int pick;
      pick = $urandom_range(0, 99);
      if (pick < 4)
        return 16'h8000;
      if (pick < 7)
        return 16'h7FFF;
      if (pick < 9)
        return 16'h0000;
      return 16'($urandom);
    endfunction

    function logic [127:0] random_word();
      return {$urandom, $urandom, $urandom, $urandom};
    endfunction

    function logic [127:0] vector_word(int exponent);
      logic [127:0] word;
      word = random_word();
      for (int q = 0; q < 6; q++)
        word[16*q +: 16] = random_mantissa();
      word[103:96] = 8'(exponent);
      return word;
    endfunction

    function logic [127:0] random_vector(int exponent_low, int exponent_high);
      return vector_word(exponent_low + int'($urandom_range(0, exponent_high - exponent_low)));
    endfunction

    function void random_link_set(output link_set_t elements);
      for (int e = 0; e < ELEMENTS; e++)
        elements[e] = {random_mantissa(), random_mantissa()};
    endfunction

    function logic [15:0] random_scales(int low, int high);
      logic [7:0] fat;
      logic [7:0] long_scale;
      fat = 8'(low + int'($urandom_range(0, high - low)));
      long_scale = 8'(low + int'($urandom_range(0, high - low)));
      return {long_scale, fat};
    endfunction

    function logic [7:0] random_site();
      return 8'($urandom);
    endfunction

    function logic [7:0] pick_known_site(logic [15:0] geometry);
      logic [7:0] site;
      for (int attempt = 0; attempt < 256; attempt++) begin
        site = random_site();
        if (board.site_known(site, geometry))
          return site;
      end
      for (int s = 0; s < SITES; s++)
        if (board.site_known(8'(s), geometry))
          return 8'(s);
      fatal("bench fault: no site has all its neighbors known");
      return 8'd0;
    endfunction

    function int neighbor_exponent_max(logic [7:0] site, logic [15:0] geometry, int rhs);
      int best;
      int exponent;
      best = -1000;
      for (int l = 0; l < LINK_COUNT; l++) begin
        exponent = int'($signed(board.window[neighbor_site(site, geometry, l)][rhs][103:96]));
        if (exponent > best)
          best = exponent;
      end
      return best;
    endfunction

    function bit aborted();
      return clk_epoch != plan_epoch;
    endfunction

    // drivers set the next values while their clock is high, and the input
    // registers take them on the falling edge
    task clk_high_phase();
      if (!clk)
        @(posedge clk);
    endtask

    task pclk_high_phase();
      if (!pclk)
        @(posedge pclk);
    endtask

    // fill port driver

    task fill_send(input logic [1:0] kind, input logic [11:0] addr, input logic [127:0] data);
      int epoch;
      int waited;
      epoch = clk_epoch;
      clk_high_phase();
      fill_valid_next = 1'b1;
      fill_kind_next = kind;
      fill_addr_next = addr;
      fill_data_next = data;
      waited = 0;
      forever begin
        @(posedge clk);
        if (fill_valid === 1'b1 && fill_ready === 1'b1) begin
          fill_send_cycle = clk_cycle;
          fill_valid_next = 1'b0;
          if (kind == KIND_LINK && waited > longest_fill_wait)
            longest_fill_wait = waited;
          break;
        end
        if (clk_epoch != epoch) begin
          fill_valid_next = 1'b0;
          break;
        end
        waited++;
        if (waited == FILL_WAIT_LIMIT)
          fatal($sformatf("fill beat kind %0d addr %h waits for more than %0d cycles", kind, addr, FILL_WAIT_LIMIT));
      end
    endtask

    task fill_idle();
      clk_high_phase();
      fill_valid_next = 1'b0;
    endtask

    task send_vector(logic [7:0] site, int rhs, logic [127:0] word);
      fill_send(KIND_VECTOR, {4'(rhs), site}, word);
    endtask

    task send_site(logic [7:0] site);
      fill_send(KIND_SITE, {4'($urandom), site}, random_word());
    endtask

    task send_sweep();
      fill_send(KIND_SWEEP, 12'($urandom), random_word());
    endtask

    task send_link_set(input link_set_t elements);
      int order[LINK_BEATS];
      int pick;
      int swap;
      for (int b = 0; b < LINK_BEATS; b++)
        order[b] = b;
      for (int b = LINK_BEATS - 1; b > 0; b--) begin
        pick = $urandom_range(0, b);
        swap = order[b];
        order[b] = order[pick];
        order[pick] = swap;
      end
      for (int n = 0; n < LINK_BEATS; n++) begin
        if (aborted())
          return;
        fill_send(KIND_LINK, {6'($urandom), 6'(order[n])},
                  {elements[4*order[n] + 3], elements[4*order[n] + 2], elements[4*order[n] + 1], elements[4*order[n]]});
      end
    endtask

    task send_random_link_set();
      link_set_t elements;
      random_link_set(elements);
      send_link_set(elements);
    endtask

    task load_window(int exponent_low, int exponent_high);
      for (int s = 0; s < SITES; s++)
        for (int r = 0; r < RHS_COUNT; r++) begin
          if (aborted())
            return;
          send_vector(8'(s), r, random_vector(exponent_low, exponent_high));
        end
      fill_idle();
    endtask

    task rewrite_unknown_entries(int exponent_low, int exponent_high);
      for (int s = 0; s < SITES; s++)
        for (int r = 0; r < RHS_COUNT; r++)
          if (!board.window_known[s][r])
            send_vector(8'(s), r, random_vector(exponent_low, exponent_high));
      fill_idle();
    endtask

    task wait_fill_ready(int limit);
      int waited;
      waited = 0;
      while (fill_ready !== 1'b1) begin
        @(posedge clk);
        waited++;
        if (waited >= limit)
          fatal("fill_ready stays low after reset");
      end
    endtask

    task wait_drained(int limit);
      int waited;
      waited = 0;
      while (board.expected.size() != 0) begin
        @(posedge clk);
        waited++;
        if (waited >= limit) begin
          fail($sformatf("%0d results still missing after %0d cycles", board.expected.size(), limit));
          return;
        end
      end
    endtask

    task wait_clk(int cycles);
      repeat (cycles) @(posedge clk);
    endtask

    task wait_pclk(int cycles);
      repeat (cycles) @(posedge pclk);
    endtask

    // apb driver

    function bit apb_refused(bit write, logic [11:0] addr, logic [31:0] wdata);
      if (addr[1:0] != 2'b00)
        return 1'b1;
      case (addr[11:2])
        10'd0: return write;
        10'd1: return write && !geometry_valid(wdata[15:0]);
        10'd2: return 1'b0;
        10'd3: return write;
        default: return 1'b1;
      endcase
    endfunction

    task apb_transfer(input bit write, input logic [11:0] addr, input logic [31:0] wdata,
                      output logic [31:0] rdata, output logic error);
      int waited;
      bit quiet;
      pclk_high_phase();
      quiet = presetn_high_edges > 4;
      apb_psel_next = 1'b1;
      apb_penable_next = 1'b0;
      apb_pwrite_next = write;
      apb_paddr_next = addr;
      apb_pwdata_next = wdata;
      @(posedge pclk);
      apb_penable_next = 1'b1;
      waited = 0;
      forever begin
        @(posedge pclk);
        if (apb_pready === 1'b1)
          break;
        waited++;
        if (waited == APB_WAIT_LIMIT)
          fatal($sformatf("apb_pready stays low for an access to %h", addr));
      end
      rdata = apb_prdata;
      error = apb_pslverr;
      apb_psel_next = 1'b0;
      apb_penable_next = 1'b0;
      if (quiet && presetn && waited != 0)
        fail($sformatf("APB access to %h took %0d wait states outside reset", addr, waited));
    endtask

    function void check_status(logic [31:0] status, bit after_write);
        if (status[15:3] !== '0)
          fail($sformatf("STATUS %h has reserved bits set", status));
        if (copy_confirmed && status[2] !== 1'b0)
          fail("STATUS.copy_pending is set with no configuration write pending");
        if (after_write && status[2] !== 1'b1)
          fail("STATUS.copy_pending is not set in the transfer after a configuration write");
        if (!copy_confirmed && status[2] === 1'b0) begin
          copy_confirmed = 1'b1;
          shadow_geometry = geometry_register;
          shadow_scales = scales_register;
          shadow_settled = 1'b1;
        end
        if (clk_cycle < status_blind_until)
          return;
        // idle is also judged once its last change is 13 pclk cycles old, one past its age bound,
        // because the settle window alone would let a lone site's held results go unchecked
        if ((clk_cycle - busy_change_cycle >= STATUS_SETTLE_CYCLES || $realtime - busy_change_time > STATUS_AGE_NS)
            && status[0] !== !busy_last)
          fail($sformatf("STATUS.idle is %0d while %0d sites have results still to leave the result port",
                         status[0], board.pending_site.size()));
        if (clk_cycle - bad_change_cycle >= STATUS_SETTLE_CYCLES && status[1] !== bad_last)
          fail($sformatf("STATUS.bad_beat is %0d, expected %0d", status[1], bad_last));
        if (status[31:16] > 16'(sites_done_count))
          fail($sformatf("STATUS.sites_done is %0d, but only %0d sites have left", status[31:16], sites_done_count));
        else if (clk_cycle - done_change_cycle >= STATUS_SETTLE_CYCLES && status[31:16] !== 16'(sites_done_count))
          fail($sformatf("STATUS.sites_done is %0d, expected %0d", status[31:16], sites_done_count));
    endfunction

    task apb_access(input bit write, input logic [11:0] addr, input logic [31:0] wdata,
                              output logic [31:0] rdata);
      logic error;
      bit refused;
      bit after_write;
      refused = apb_refused(write, addr, wdata);
      after_write = pclk_cycle == config_write_pclk;
      apb_transfer(write, addr, wdata, rdata, error);
      if (error !== refused)
        fail($sformatf("APB %s of %h gave pslverr %b, expected %b", write ? "write" : "read", addr, error, refused));
      if (refused) begin
        if (rdata !== '0)
          fail($sformatf("refused APB access to %h returned prdata %h", addr, rdata));
        return;
      end
      if (write) begin
        config_write_pclk = pclk_cycle;
        if (addr[11:2] == 10'd1)
          geometry_register = wdata[15:0];
        else
          scales_register = wdata[15:0];
        copy_confirmed = 1'b0;
        shadow_settled = 1'b0;
        shadow_ready_pclk = pclk_cycle + SHADOW_AFTER_WRITE_PCLK;
        return;
      end
      case (addr[11:2])
        10'd0: begin
          if (rdata[31:8] !== ID_UPPER)
            fail($sformatf("ID reads %h", rdata));
        end
        10'd1: begin
          if (rdata !== {16'h0000, geometry_register})
            fail($sformatf("GEOMETRY reads %h, expected %h", rdata, geometry_register));
        end
        10'd2: begin
          if (rdata !== {16'h0000, scales_register})
            fail($sformatf("LINK_SCALE reads %h, expected %h", rdata, scales_register));
        end
        default: check_status(rdata, after_write);
      endcase
    endtask

    task apb_read(logic [11:0] addr, output logic [31:0] rdata);
      apb_access(1'b0, addr, 32'($urandom), rdata);
    endtask

    task apb_write(logic [11:0] addr, logic [31:0] wdata);
      logic [31:0] rdata;
      apb_access(1'b1, addr, wdata, rdata);
    endtask

    task wait_copy_landed();
      logic [31:0] status;
      for (int poll = 0; poll < 20; poll++) begin
        apb_read(ADDR_STATUS, status);
        if (copy_confirmed)
          return;
      end
      fail("STATUS.copy_pending stays set");
    endtask

    task configure(logic [15:0] geometry, logic [15:0] scales);
      logic [31:0] status;
      apb_write(ADDR_GEOMETRY, {16'($urandom), geometry});
      apb_write(ADDR_LINK_SCALE, {16'($urandom), scales});
      apb_read(ADDR_STATUS, status);
      if (status[2] !== 1'b1)
        fail("STATUS.copy_pending is not set right after a configuration write");
      wait_copy_landed();
    endtask

    function logic [15:0] random_geometry();
      logic [15:0] geometry;
      int left;
      int extent;
      left = $urandom_range(0, 8);
      for (int mu = 0; mu < 4; mu++) begin
        extent = mu == 3 ? left : int'($urandom_range(0, left));
        geometry[4*mu +: 4] = 4'(extent);
        left -= extent;
      end
      return geometry;
    endfunction

    // a value that either register would take and that neither holds
    function logic [15:0] fresh_value();
      logic [15:0] value;
      do
        value = random_geometry();
      while (value == geometry_register || value == scales_register);
      return value;
    endfunction

    // one access of random traffic, a quarter of them misaligned at a register
    task random_apb_access();
      logic [11:0] addr;
      logic [31:0] wdata;
      logic [31:0] rdata;
      int pick;
      pick = $urandom_range(0, 99);
      if (pick < 60)
        addr = {8'h00, 2'($urandom), 2'b00};
      else if (pick < 85)
        addr = {8'h00, 2'($urandom), 2'($urandom_range(1, 3))};
      else
        addr = 12'($urandom_range(16, 4095));
      wdata = {16'($urandom), random_geometry()};
      if ($urandom_range(0, 3) == 0)
        wdata[15:0] = 16'($urandom);
      apb_access($urandom_range(0, 2) == 0, addr, wdata, rdata);
    endtask

    task read_id(bit print_figure);
      logic [31:0] id;
      apb_read(ADDR_ID, id);
      if (id[31:8] !== ID_UPPER)
        fail($sformatf("ID reads %h, expected %h with version %h", id, ID_UPPER, ID_UPPER[7:0]));
      lanes = int'(id[7:0]);
      if (lanes != 3 && lanes != 4 && lanes != 6)
        fatal($sformatf("ID gives %0d lanes", lanes));
      site_cycles_expected = 1728 / lanes;
      if (print_figure)
        $display("FIGURE lanes %0d", lanes);
    endtask

    task check_status_settled();
      logic [31:0] status;
      wait_clk(STATUS_SETTLE_CYCLES + 50);
      apb_read(ADDR_STATUS, status);
      if (status[0] !== 1'b1 || status[1] !== board.bad_beat || status[31:16] !== 16'(sites_done_count))
        fail($sformatf("STATUS %h after the traffic, expected idle, bad_beat %0d and %0d sites",
                       status, board.bad_beat, sites_done_count));
    endtask

    // resets

    task pulse_rst_n(int cycles);
      clk_high_phase();
      rst_n_next = 1'b0;
      wait_clk(cycles);
      rst_n_next = 1'b1;
    endtask

    task pulse_presetn(int cycles);
      pclk_high_phase();
      presetn_next = 1'b0;
      wait_pclk(cycles);
      presetn_next = 1'b1;
    endtask

    task bring_up();
      clk_high_phase();
      rst_n_next = 1'b0;
      pclk_high_phase();
      presetn_next = 1'b0;
      wait_pclk(6);
      presetn_next = 1'b1;
      clk_high_phase();
      rst_n_next = 1'b1;
      plan_epoch = clk_epoch;
      @(negedge clk);
      wait_fill_ready(5000);
    endtask

    // workload and stalls

    task site_stream(int first, int count);
      for (int n = first; n < first + count; n++) begin
        if (aborted())
          return;
        send_random_link_set();
        if (aborted())
          return;
        send_site(random_site());
      end
      fill_idle();
    endtask

    task report_site_interval();
      longint interval;
      longint longest;
      longint total;
      int count;
      count = site_end_cycle.size();
      if (count < 17) begin
        fail($sformatf("only %0d sites finished, 17 are needed to measure the interval", count));
        return;
      end
      longest = 0;
      for (int i = 1; i < count; i++) begin
        interval = site_end_cycle[i] - site_end_cycle[i - 1];
        if (interval > longest)
          longest = interval;
        if (interval != site_cycles_expected)
          fail($sformatf("sites %0d and %0d end %0d cycles apart, expected %0d", i - 1, i, interval, site_cycles_expected));
      end
      total = site_end_cycle[count - 1] - site_end_cycle[0];
      $display("FIGURE site_cycles %0d", (total + count - 2) / (count - 1));
      $display("FIGURE peak_from_ns %0d", longint'(site_end_time[0]));
      $display("FIGURE peak_to_ns %0d", longint'(site_end_time[count - 2]));
    endtask

    task run_workload();
      bring_up();
      read_id(1'b1);
      configure(GEOMETRY_DEFAULT, random_scales(-3, 1));
      send_sweep();
      load_window(-12, 12);
      site_end_cycle.delete();
      site_end_time.delete();
      site_stream(0, 20);
      wait_drained(20000);
      report_site_interval();
      check_status_settled();
    endtask

    task run_stalls();
      logic [7:0] running[2];
      logic [7:0] probe;
      logic [31:0] status;
      longint stall_start;
      int offered;
      bring_up();
      read_id(1'b0);
      configure(GEOMETRY_DEFAULT, random_scales(-3, 1));
      send_sweep();
      load_window(-12, 12);

      // two sites in flight, then hold the results
      for (int n = 0; n < 4; n++) begin
        send_random_link_set();
        running[n % 2] = random_site();
        send_site(running[n % 2]);
      end
      fill_idle();
      while (board.results_checked < 25)
        @(posedge clk);
      res_ready_percent = 0;
      stall_start = clk_cycle;

      // beats that wait for no site still pass while the credits are used up
      for (int n = 0; n < 24; n++) begin
        do
          probe = random_site();
        while (is_neighbor(probe, running[0], GEOMETRY_DEFAULT) || is_neighbor(probe, running[1], GEOMETRY_DEFAULT));
        offered = int'(clk_cycle);
        send_vector(probe, $urandom_range(0, 11), random_vector(-12, 12));
        if (int'(fill_send_cycle) - offered > 16)
          fail($sformatf("a VECTOR beat for no site in flight waited %0d cycles while results were held", int'(fill_send_cycle) - offered));
      end
      fill_idle();

      fork
        site_stream(4, 8);
        begin
          wait_clk(STATUS_SETTLE_CYCLES + 100);
          apb_read(ADDR_STATUS, status);
          if (status[0] !== 1'b0)
            fail("STATUS.idle is set while results are held");
          while (clk_cycle < stall_start + 2000)
            @(posedge clk);
          res_ready_percent = 100;
        end
      join
      wait_drained(20000);

      res_ready_percent = 40;
      site_stream(12, 6);
      wait_drained(20000);
      res_ready_percent = 100;
      check_status_settled();
    endtask

    // the last group of a lone site held at the result port

    // res_ready falls once a result of the site's last group is offered, so the site has ended and the
    // rest of that group waits in the output stage with no other site accepted
    task run_last_group_hold();
      logic [7:0] site;
      logic [31:0] status;
      int last_rhs;
      int waited;
      int reads;
      longint hold_pclk;
      bring_up();
      read_id(1'b0);
      configure(GEOMETRY_DEFAULT, random_scales(-2, 2));
      send_sweep();
      load_window(-10, 10);
      reads = 0;

      for (int trial = 0; trial < LAST_GROUP_TRIALS; trial++) begin
        send_random_link_set();
        site = random_site();
        send_site(site);
        fill_idle();

        // the hold starts at one of the first results of the last group
        last_rhs = RHS_COUNT - lanes + trial % (lanes - 2);
        waited = 0;
        while (res_valid !== 1'b1 || res_site !== site || int'(res_rhs) != last_rhs) begin
          @(posedge clk);
          waited++;
          if (waited == FILL_WAIT_LIMIT)
            fatal($sformatf("site %0d offers no result for rhs %0d after %0d cycles", site, last_rhs, FILL_WAIT_LIMIT));
        end
        res_ready_percent = 0;
        wait_clk(2);
        if (board.expected.size() == 0 || res_ready !== 1'b0)
          fatal($sformatf("bench fault: the results of site %0d left before res_ready fell", site));

        // every read completes with results held, the later ones past the age bound
        hold_pclk = pclk_cycle;
        while (pclk_cycle < hold_pclk + LAST_GROUP_HOLD_PCLK) begin
          apb_read(ADDR_STATUS, status);
          reads++;
        end

        res_ready_percent = 100;
        wait_drained(20000);
      end
      check_status_settled();
      $display("last_group_hold: %0d lone sites held from a result of the last group, %0d STATUS reads while held",
               LAST_GROUP_TRIALS, reads);
    endtask

    // fill back-pressure

    task run_backpressure();
      int sets;
      longint held;
      bring_up();
      read_id(1'b0);
      configure(GEOMETRY_DEFAULT, random_scales(-2, 2));
      send_sweep();
      load_window(-12, 12);
      link_transfer_cycle.delete();

      // link sets and commands with fill_valid high throughout
      send_random_link_set();
      send_random_link_set();
      send_site(random_site());
      send_site(random_site());
      longest_fill_wait = 0;
      for (int n = 2; n < 8; n++) begin
        send_random_link_set();
        send_site(random_site());
        if (n == 4)
          for (int v = 0; v < 48; v++)
            send_vector(random_site(), $urandom_range(0, 11), random_vector(-12, 12));
      end
      fill_idle();
      held = longest_fill_wait;
      wait_drained(20000);

      // one link beat every two cycles while both buffers are free
      sets = link_transfer_cycle.size() / LINK_BEATS;
      if (sets != 8)
        fail($sformatf("%0d LINK beats counted, expected %0d", link_transfer_cycle.size(), 8 * LINK_BEATS));
      for (int b = 1; b < 2 * LINK_BEATS; b++)
        if (link_transfer_cycle[b] - link_transfer_cycle[b - 1] != 2)
          fail($sformatf("LINK beats %0d and %0d after reset accepted %0d cycles apart, expected 2", b - 1, b,
                         link_transfer_cycle[b] - link_transfer_cycle[b - 1]));
      if (held < site_cycles_expected / 2)
        fail($sformatf("the longest wait of a link beat was %0d cycles, so the buffers never held the fill port", held));
      $display("two link sets accepted in %0d cycles, longest wait of a beat %0d cycles",
               link_transfer_cycle[2 * LINK_BEATS - 1] - link_transfer_cycle[0] + 2, held);
      check_status_settled();
    endtask

    // writes to the neighbors of a site in flight

    task neighbor_round(logic [15:0] geometry, int first_offset, int last_offset);
      logic [7:0] site;
      logic [7:0] entry;
      int link;
      int rhs;
      int exponent;
      configure(geometry, random_scales(-2, 2));
      send_sweep();
      site = random_site();
      for (int offset = first_offset; offset <= last_offset; offset += stride) begin
        send_site(site);
        fill_idle();
        wait_clk(offset);

        // one neighbor, with an exponent above all of the site's neighbors
        link = $urandom_range(0, LINK_COUNT - 1);
        rhs = $urandom_range(0, RHS_COUNT - 1);
        entry = neighbor_site(site, geometry, link);
        exponent = neighbor_exponent_max(site, geometry, rhs) + 1 + int'($urandom_range(0, 2));
        if (exponent > 127)
          exponent = 127;
        send_vector(entry, rhs, vector_word(exponent));
        send_random_link_set();

        // the next site reads the new vector through the same link
        site = neighbor_site(entry, geometry, opposite_link(link));
      end
      fill_idle();
      wait_drained(20000);
    endtask

    task run_neighbors();
      int last;
      bring_up();
      read_id(1'b0);
      configure(GEOMETRY_DEFAULT, SCALES_DEFAULT);
      send_sweep();
      load_window(-10, 10);
      send_random_link_set();
      send_random_link_set();
      last = site_cycles_expected + 8;
      neighbor_round(16'h1223, 0, last / 2);
      neighbor_round(16'h0233, last / 2 + 1, last);
      check_status_settled();
    endtask

    // writes that meet the lanes' own load of the entry

    // the entry is the site's neighbor at link 0 and at every later link that the geometry folds onto
    // it. the interface does not fix the fill and read pipeline, so the write is offered in each cycle
    // from ahead of the group's load at link 0 until well after its last load of the entry.
    task neighbor_load_round(logic [15:0] geometry, bit queued, int group);
      logic [7:0] site;
      logic [7:0] entry;
      int rhs;
      int last_link;
      int load_first;
      int load_last;
      configure(geometry, random_scales(-2, 2));
      send_sweep();
      site = random_site();
      entry = neighbor_site(site, geometry, 0);
      last_link = 0;
      for (int l = 1; l < LINK_COUNT; l++)
        if (neighbor_site(site, geometry, l) == entry)
          last_link = l;
      load_first = LOOKAHEAD_CYCLES + ELEMENTS * group + (queued ? site_cycles_expected : 0);
      load_last = load_first + LINK_CYCLES * last_link;

      // the entry's exponent steps between 30 and 40, above every other neighbor's, so a write that lands
      // early moves the reference as well as the sums, and every round's site reads the last round's write
      for (int r = group * lanes; r < (group + 1) * lanes; r++)
        send_vector(entry, r, vector_word(35));
      for (int offset = load_first - LOAD_WINDOW_BEFORE; offset <= load_last + LOAD_WINDOW_AFTER; offset += stride) begin
        send_random_link_set();
        if (queued) begin
          send_random_link_set();
          send_site(random_site());
        end
        rhs = group * lanes + offset % lanes;
        send_site(site);
        fill_idle();
        wait_clk(offset);
        send_vector(entry, rhs, vector_word(30 + 10 * (offset / lanes % 2) + int'($urandom_range(0, 2))));
      end
      send_random_link_set();
      send_site(site);
      fill_idle();
      wait_drained(20000);
    endtask

    task run_neighbor_load();
      bring_up();
      read_id(1'b0);
      configure(GEOMETRY_DEFAULT, SCALES_DEFAULT);
      send_sweep();
      load_window(-10, 10);

      // the first and the last group of a site on an idle pipeline, where the first group runs its
      // look-ahead alone
      neighbor_load_round(16'h2222, 1'b0, 0);
      neighbor_load_round(16'h2222, 1'b0, RHS_COUNT / lanes - 1);

      // a site behind another, whose look-ahead overlaps the first site's last group
      neighbor_load_round(16'h2221, 1'b1, 0);
      check_status_settled();
    endtask

    // sweep starts with sites in flight

    task run_sweeps();
      logic [15:0] geometries[6] = '{16'h0008, 16'h3302, 16'h0000, 16'h8000, 16'h1223, 16'h2222};
      logic [15:0] scales[6] = '{16'h807F, 16'h7F80, 16'h8080, 16'h7F7F, 16'hFC03, 16'h0000};
      logic [7:0] next_site;
      logic [7:0] entry;
      bring_up();
      read_id(1'b0);
      configure(16'h1223, random_scales(-4, 4));
      send_sweep();
      load_window(-10, 10);
      send_random_link_set();
      next_site = random_site();
      for (int w = 0; w < 6; w++) begin
        send_site(next_site);
        send_random_link_set();
        send_site(random_site());
        fill_idle();

        // new configuration while the last site of the sweep computes
        if (w % 2 == 0) begin
          configure(geometries[w], scales[w]);
        end else begin
          apb_write(ADDR_GEOMETRY, {16'h0000, geometries[w]});
          apb_write(ADDR_LINK_SCALE, {16'h0000, scales[w]});
          wait_pclk(SHADOW_AFTER_WRITE_PCLK + 1);
        end
        if (board.pending_site.size() == 0)
          fail("bench fault: the last site of the sweep ended before the SWEEP beat");
        send_sweep();

        // the beat after the sweep start carries the largest exponent
        next_site = random_site();
        entry = neighbor_site(next_site, geometries[w], $urandom_range(0, LINK_COUNT - 1));
        send_vector(entry, $urandom_range(0, RHS_COUNT - 1), vector_word(127));
        send_random_link_set();
      end
      send_site(next_site);
      fill_idle();
      wait_drained(20000);
      check_status_settled();
    endtask

    // committed cases

    function int find_text(string line, string text);
      for (int i = 0; i + text.len() <= line.len(); i++)
        if (line.substr(i, i + text.len() - 1) == text)
          return i;
      return -1;
    endfunction

    // the case table of the folder's README names every case file
    task find_case_names();
      int fd;
      int start;
      int stop;
      string line;
      string marker;
      marker = "* - ";
      fd = $fopen("tests/cases/README.rst", "r");
      if (fd == 0)
        fatal("tests/cases/README.rst cannot be opened");
      while ($fgets(line, fd) != 0) begin
        start = find_text(line, marker);
        if (start < 0 || start + 6 > line.len() || line[start + 4] != 8'h60 || line[start + 5] != 8'h60)
          continue;
        start += 6;
        stop = start;
        while (stop < line.len() && line[stop] != 8'h60)
          stop++;
        if (stop > start)
          case_names.push_back(line.substr(start, stop - 1));
      end
      $fclose(fd);
    endtask

    task load_case(string path);
      int fd;
      int code;
      logic [3:0] kind;
      logic [11:0] addr;
      logic [127:0] data;
      result_t result;
      case_kind.delete();
      case_addr.delete();
      case_data.delete();
      case_expected.delete();
      fd = $fopen(path, "r");
      if (fd == 0)
        fatal({path, " cannot be opened"});
      while (!$feof(fd)) begin
        code = $fscanf(fd, "%h %h %h\n", kind, addr, data);
        if (code <= 0)
          break;
        if (code != 3)
          fatal($sformatf("%s: record %0d cannot be read", path, case_kind.size() + 1));
        case_kind.push_back(kind);
        case_addr.push_back(addr);
        case_data.push_back(data);
        if (kind == 4'h9) begin
          result.site = addr[7:0];
          result.rhs = addr[11:8];
          result.data = data;
          case_expected.push_back(result);
        end
      end
      $fclose(fd);
      if (case_kind.size() == 0)
        fatal({path, " holds no records"});
    endtask

    task replay_case(string name);
      int beats;
      int writes;
      load_case({"tests/cases/", name, ".txt"});
      case_model_index = 0;
      case_result_index = 0;
      case_active = 1'b1;
      res_ready_percent = 70;
      beats = 0;
      writes = 0;
      for (int i = 0; i < case_kind.size(); i++) begin
        if (case_kind[i] <= 4'h3) begin
          fill_send(case_kind[i][1:0], case_addr[i], case_data[i]);
          beats++;
        end else if (case_kind[i] == 4'h8) begin
          fill_idle();
          apb_write(case_addr[i], case_data[i][31:0]);
          wait_copy_landed();
          writes++;
        end else if (case_kind[i] != 4'h9) begin
          fatal($sformatf("%s: record %0d has kind %h", name, i + 1, case_kind[i]));
        end
      end
      fill_idle();
      wait_drained(20000);
      res_ready_percent = 100;
      if (case_model_index != case_expected.size())
        fail($sformatf("%s: the scoreboard gives %0d results, the case file %0d", name, case_model_index, case_expected.size()));
      if (case_result_index != case_expected.size())
        fail($sformatf("%s: the tile gives %0d results, the case file %0d", name, case_result_index, case_expected.size()));
      check_status_settled();
      case_active = 1'b0;
      $display("case %s: %0d beats, %0d writes, %0d results", name, beats, writes, case_result_index);
    endtask

    task run_cases();
      find_case_names();
      if (case_names.size() == 0)
        fatal("tests/cases/README.rst lists no case");
      foreach (case_names[n]) begin
        bring_up();
        if (n == 0)
          read_id(1'b0);
        replay_case(case_names[n]);
      end
    endtask

    // register map and status

    // each misaligned access is followed at once by an aligned one, then the
    // registers and copy_pending are read back
    task misaligned_round();
      logic [11:0] words[5] = '{ADDR_ID, ADDR_GEOMETRY, ADDR_LINK_SCALE, ADDR_STATUS, 12'h010};
      logic [11:0] writable;
      logic [31:0] rdata;
      for (int w = 0; w < 5; w++)
        for (int b = 1; b < 4; b++)
          for (int write = 0; write < 2; write++) begin
            apb_access(1'(write), words[w] + 12'(b), {16'($urandom), fresh_value()}, rdata);
            writable = w == 1 ? ADDR_GEOMETRY : ADDR_LINK_SCALE;
            if (b == 2)
              apb_write(writable, {16'($urandom), fresh_value()});
            else
              apb_read(w == 4 ? ADDR_ID : words[w], rdata);
            apb_read(ADDR_GEOMETRY, rdata);
            apb_read(ADDR_LINK_SCALE, rdata);
            wait_copy_landed();
          end
    endtask

    // a refused write 0 to 9 pclk cycles after an accepted one meets each step
    // of the copy that the accepted write started, and the SWEEP and site after
    // them show which value the copy carried
    task copy_with_refused_write();
      logic [11:0] target;
      logic [31:0] rdata;
      longint written;
      for (int delay = 0; delay < 10; delay++) begin
        target = delay % 2 == 0 ? ADDR_GEOMETRY : ADDR_LINK_SCALE;
        apb_write(target, {16'($urandom), fresh_value()});
        written = pclk_cycle;
        wait_pclk(delay);
        apb_write(target + 12'($urandom_range(1, 3)), {16'($urandom), fresh_value()});
        while (pclk_cycle < written + SHADOW_AFTER_WRITE_PCLK)
          @(posedge pclk);
        send_sweep();
        send_random_link_set();
        send_site(random_site());
        fill_idle();
        wait_drained(20000);
        wait_copy_landed();
        apb_read(target, rdata);
      end
    endtask

    task run_apb();
      logic [31:0] rdata;
      logic error;
      logic [11:0] unmapped[8] = '{12'h010, 12'h013, 12'h014, 12'h0FC, 12'h100, 12'h400, 12'h7F8, 12'hFFC};
      logic [15:0] geometries[5] = '{16'h0008, 16'h8000, 16'h0000, 16'h1232, 16'h2222};
      logic [15:0] refused[4] = '{16'h1233, 16'h000F, 16'h9000, 16'h4444};
      bring_up();
      wait_clk(STATUS_SETTLE_CYCLES);

      // reset values
      read_id(1'b0);
      apb_read(ADDR_GEOMETRY, rdata);
      apb_read(ADDR_LINK_SCALE, rdata);
      apb_read(ADDR_STATUS, rdata);
      if (rdata !== 32'h0000_0001)
        fail($sformatf("STATUS reads %h after reset, expected 00000001", rdata));

      // release 1.1 loaded GEOMETRY with this byte write and did not refuse it
      apb_transfer(1'b1, 12'h005, 32'h0000_1111, rdata, error);
      if (error !== 1'b1)
        fail("the write of 00001111 to offset 005 was not refused");
      apb_transfer(1'b0, ADDR_GEOMETRY, 32'($urandom), rdata, error);
      if (error !== 1'b0 || rdata !== {16'h0000, GEOMETRY_DEFAULT})
        fail($sformatf("GEOMETRY reads %h with pslverr %b after the refused write to 005, expected %h",
                       rdata, error, GEOMETRY_DEFAULT));

      // misaligned accesses
      apb_write(ADDR_LINK_SCALE, 32'h0000_03FD);
      wait_copy_landed();
      misaligned_round();

      // refused accesses
      apb_write(ADDR_ID, 32'($urandom));
      apb_write(ADDR_STATUS, 32'hFFFF_FFFF);
      foreach (unmapped[i]) begin
        apb_read(unmapped[i], rdata);
        apb_write(unmapped[i], 32'($urandom));
      end
      foreach (refused[i])
        apb_write(ADDR_GEOMETRY, {16'($urandom), refused[i]});
      apb_read(ADDR_GEOMETRY, rdata);
      apb_read(ADDR_STATUS, rdata);
      read_id(1'b0);

      // accepted writes and the copy handshake
      foreach (geometries[i]) begin
        apb_write(ADDR_GEOMETRY, {16'($urandom), geometries[i]});
        apb_read(ADDR_STATUS, rdata);
        if (rdata[2] !== 1'b1)
          fail("STATUS.copy_pending is not set right after a GEOMETRY write");
        wait_copy_landed();
        apb_read(ADDR_GEOMETRY, rdata);
      end
      apb_write(ADDR_LINK_SCALE + 12'd1, 32'hA5A5_807F);
      apb_write(ADDR_LINK_SCALE, 32'h0000_7F80);
      apb_read(ADDR_STATUS, rdata);
      if (rdata[2] !== 1'b1)
        fail("STATUS.copy_pending is not set right after a LINK_SCALE write");
      wait_copy_landed();
      apb_read(ADDR_LINK_SCALE, rdata);

      // bad beats, each cleared by rst_n
      send_site(random_site());
      fill_idle();
      check_status_settled();
      pulse_rst_n(4);
      plan_epoch = clk_epoch;
      wait_fill_ready(5000);
      check_status_settled();
      send_vector(random_site(), 13, random_word());
      fill_idle();
      check_status_settled();
      pulse_rst_n(4);
      plan_epoch = clk_epoch;
      wait_fill_ready(5000);
      fill_send(KIND_LINK, 12'h028, random_word());
      fill_idle();
      check_status_settled();

      // status across the crossing while sites run and results wait
      configure(GEOMETRY_DEFAULT, random_scales(-2, 2));
      send_sweep();
      load_window(-8, 8);
      copy_with_refused_write();
      res_ready_percent = 0;
      fork
        site_stream(0, 6);
        begin
          for (int n = 0; n < 150; n++) begin
            apb_read(ADDR_STATUS, rdata);
            random_apb_access();
            if (n == 60)
              res_ready_percent = 100;
            if (n % 20 == 10) begin
              apb_write(ADDR_LINK_SCALE, {16'h0000, random_scales(-2, 2)});
              wait_copy_landed();
            end
          end
        end
      join
      wait_drained(20000);
      check_status_settled();
    endtask

    // rst_n alone

    task clk_reset_round(int round);
      logic [7:0] site;
      int results_before;
      results_before = board.results_checked;
      plan_epoch = clk_epoch;
      res_ready_percent = 80;
      fork
        begin
          for (int n = 0; n < 10 && !aborted(); n++) begin
            site_stream(n, 1);
            for (int v = 0; v < 6 && !aborted(); v++)
              send_vector(random_site(), $urandom_range(0, 11), random_vector(-10, 10));
          end
          fill_idle();
        end
        begin
          while (board.results_checked < results_before + 30)
            @(posedge clk);
          wait_clk($urandom_range(0, 60));
          pulse_rst_n(4);
        end
      join
      plan_epoch = clk_epoch;
      res_ready_percent = 100;

      // the first beats go out from the cycle in which rst_n rises
      if (round == 0) begin
        send_random_link_set();
        send_site(pick_known_site(board.active_geometry));
      end else begin
        send_sweep();
        send_random_link_set();
        send_site(pick_known_site(geometry_register));
      end
      fill_idle();
      wait_drained(20000);
      rewrite_unknown_entries(-10, 10);
      if (round == 0)
        send_sweep();
      site_stream(0, 2);
      wait_drained(20000);
      check_status_settled();
    endtask

    task run_reset_clk();
      bring_up();
      read_id(1'b0);
      configure(16'h1223, random_scales(-3, 3));
      send_sweep();
      load_window(-10, 10);
      clk_reset_round(0);
      clk_reset_round(1);
    endtask

    // presetn alone

    task run_reset_pclk();
      logic [31:0] rdata;
      int results_before;
      bring_up();
      read_id(1'b0);
      configure(16'h1223, random_scales(-3, 3));
      send_sweep();
      load_window(-10, 10);
      for (int round = 0; round < 3; round++) begin
        results_before = board.results_checked;
        fork
          site_stream(0, 5);
          begin
            for (int n = 0; n < 8; n++)
              apb_read(ADDR_STATUS, rdata);
            while (board.results_checked < results_before + 20)
              random_apb_access();
            if (round == 0) begin
              // an access that begins in the reset is held until pready
              fork
                pulse_presetn(4);
                begin
                  wait_pclk(2);
                  apb_read(ADDR_GEOMETRY, rdata);
                end
              join
            end else if (round == 1) begin
              pulse_presetn(4);
              apb_read(ADDR_LINK_SCALE, rdata);
            end else begin
              pulse_presetn(4);
              apb_write(ADDR_GEOMETRY + 12'($urandom_range(1, 3)), 32'h0000_1111);
              apb_read(ADDR_GEOMETRY, rdata);
              apb_read(ADDR_LINK_SCALE, rdata);
            end
            for (int n = 0; n < 30; n++)
              apb_read(ADDR_STATUS, rdata);
          end
        join
        wait_drained(20000);

        // the active configuration changes only at the next sweep
        wait_pclk(SHADOW_AFTER_RESET_PCLK);
        send_sweep();
        site_stream(0, 2);
        wait_drained(20000);
        configure(16'h0233, random_scales(-3, 3));
        send_sweep();
      end
      check_status_settled();
    endtask

    // both resets together

    task pulse_both(int order);
      logic [31:0] rdata;
      fork
        begin
          if (order == 1)
            wait_clk(20);
          if (order == 2)
            wait_clk(36);
          pulse_rst_n(4);
          plan_epoch = clk_epoch;
          send_random_link_set();
          fill_idle();
        end
        begin
          if (order == 0)
            wait_clk(1);
          pulse_presetn(4);
          if (order == 2) begin
            apb_write(ADDR_LINK_SCALE + 12'($urandom_range(1, 3)), 32'h0000_0101);
            apb_read(ADDR_LINK_SCALE, rdata);
          end
          apb_read(ADDR_GEOMETRY, rdata);
        end
      join
    endtask

    task run_reset_both();
      logic [31:0] rdata;
      logic [7:0] site;

      // the first reset, with no reset before it
      fork
        begin
          wait_clk(4);
          rst_n_next = 1'b1;
        end
        begin
          wait_pclk(4);
          presetn_next = 1'b1;
        end
      join
      plan_epoch = clk_epoch;
      wait_fill_ready(5000);
      read_id(1'b0);

      // reset edges placed in each clk cycle of the first configuration copy
      for (int offset = 0; offset < 80; offset += stride) begin
        pulse_both(offset % 3);
        plan_epoch = clk_epoch;
        wait_clk(offset);
        pulse_both((offset + 1) % 3);
        plan_epoch = clk_epoch;
        wait_fill_ready(5000);
        if (offset % 8 == 0) begin
          configure(16'h1223, random_scales(-3, 3));
          rewrite_unknown_entries(-10, 10);
          send_sweep();
          send_random_link_set();
          site = pick_known_site(geometry_register);
          send_site(site);
          fill_idle();
          wait_drained(20000);
        end else begin
          configure(16'h2222, random_scales(-3, 3));
        end
      end
      check_status_settled();
    endtask

    // link sets sent ahead of their sites

    bit fill_watch = 1'b0;
    int fill_low_longest = 0;

    task watch_fill_port(string message);
      int low;
      low = 0;
      while (fill_watch) begin
        @(posedge clk);
        if (fill_valid === 1'b1 && fill_ready !== 1'b1)
          low++;
        else
          low = 0;
        if (low > fill_low_longest)
          fill_low_longest = low;
        if (low == FILL_STALL_LIMIT)
          fatal($sformatf("fill_ready has been low for %0d cycles: %s", low, message));
      end
    endtask

    // a third set behind one or two sites in flight, with no buffer free, waits for the first site to
    // end. the tile may take a beat or more before it holds the port, so the wait is reported as the
    // longest gap between beats of the set, and the results and bad_beat are what is checked.
    task link_behind_sites(int sites_ahead, int hold_cycles, output int waited);
      send_random_link_set();
      send_random_link_set();
      for (int n = 0; n < sites_ahead; n++)
        send_site(random_site());
      fill_idle();
      if (board.pending_site.size() != sites_ahead || board.complete_buffers.size() != 2 - sites_ahead)
        fatal("bench fault: the third set does not meet a site in flight with no buffer free");
      link_transfer_cycle.delete();
      fork
        if (hold_cycles > 0) begin
          wait_clk(hold_cycles);
          res_ready_percent = 100;
        end
        send_random_link_set();
      join
      waited = 0;
      for (int b = 1; b < link_transfer_cycle.size(); b++)
        if (int'(link_transfer_cycle[b] - link_transfer_cycle[b - 1]) > waited)
          waited = int'(link_transfer_cycle[b] - link_transfer_cycle[b - 1]);
      for (int n = sites_ahead; n < 3; n++)
        send_site(random_site());
      fill_idle();
      wait_drained(20000);
    endtask

    task run_link_ahead();
      link_set_t sets[3];
      logic [31:0] status;
      int waited[2];
      int sites_before;
      sites_before = board.sites_finished;
      bring_up();
      read_id(1'b0);
      configure(GEOMETRY_DEFAULT, random_scales(-3, 1));
      send_sweep();
      load_window(-10, 10);

      // three sets back to back, the third with both buffers complete
      for (int n = 0; n < 3; n++)
        random_link_set(sets[n]);
      fill_watch = 1'b1;
      fork
        watch_fill_port("the LINK beats of a third set sent ahead of its SITE command stop the fill port");
      join_none
      for (int n = 0; n < 3; n++)
        send_link_set(sets[n]);
      fill_idle();
      wait_clk(STATUS_SETTLE_CYCLES + 50);
      apb_read(ADDR_STATUS, status);
      if (status[1] !== 1'b1)
        fail("STATUS.bad_beat is 0 after a link set sent with both buffers complete and no site accepted");

      // the sites take the first two sets, and the third finds none
      for (int n = 0; n < 3; n++)
        send_site(random_site());
      fill_idle();
      fill_watch = 1'b0;
      wait_drained(20000);

      // the discarded beats left no count behind
      send_random_link_set();
      send_site(random_site());
      send_random_link_set();
      send_site(random_site());
      fill_idle();
      wait_drained(20000);
      check_status_settled();

      // sets behind sites in flight wait, with the results held at first
      pulse_rst_n(4);
      plan_epoch = clk_epoch;
      wait_fill_ready(5000);
      res_ready_percent = 0;
      link_behind_sites(1, RESULT_HOLD_CYCLES, waited[0]);
      res_ready_percent = 40;
      link_behind_sites(2, 0, waited[1]);
      res_ready_percent = 100;
      wait_clk(STATUS_SETTLE_CYCLES + 50);
      apb_read(ADDR_STATUS, status);
      if (status[1] !== 1'b0)
        fail("STATUS.bad_beat is set after link sets that waited for sites in flight");
      check_status_settled();
      $display("link_ahead: %0d sites checked, sets behind sites held up to %0d and %0d cycles, fill_ready low at most %0d cycles with no site in flight",
               board.sites_finished - sites_before, waited[0], waited[1], fill_low_longest);
    endtask

    // the configuration after both resets

    real ready_delay_longest = -1.0e9;
    real clk_ready_delay_longest = -1.0e9;
    int reset_trials = 0;
    int used_count[4] = '{0, 0, 0, 0};
    int cleared_count = 0;
    bit ready_seen = 1'b0;
    realtime geometry_written_at = 0.0;
    realtime scales_written_at = 0.0;
    realtime pending_cleared_at = -1.0;
    string trial_shape = "";

    function real fraction();
      return real'($urandom_range(0, 1000)) / 1000.0;
    endfunction

    function logic [15:0] other_geometry(logic [15:0] first, logic [15:0] second);
      logic [15:0] geometry;
      do
        geometry = random_geometry();
      while (geometry == first || geometry == second);
      return geometry;
    endfunction

    function logic [15:0] other_scales(logic [15:0] first, logic [15:0] second);
      logic [15:0] scales;
      do
        scales = random_scales(-3, 3);
      while (scales == first || scales == second);
      return scales;
    endfunction

    // from a later reset edge to fill_ready, in pclk cycles
    task measure_ready(realtime released, output real delay);
      int waited;
      waited = 0;
      while (fill_ready !== 1'b1) begin
        @(posedge clk);
        waited++;
        if (waited == FILL_WAIT_LIMIT)
          fatal($sformatf("fill_ready stays low for %0d cycles after the reset", FILL_WAIT_LIMIT));
      end
      if (fill_ready_rise_time <= rst_n_fall_time && rst_n_fall_time > 0.0)
        fail("fill_ready did not fall during rst_n");
      delay = (fill_ready_rise_time - released) / (2.0 * PCLK_HALF_NS);
      ready_seen = 1'b1;
    endtask

    // rst_n falls offset_ns after presetn at the ports, to within one clk cycle. presetn moves only on
    // a falling pclk edge, so its fall is fixed first and rst_n is placed around it.
    task overlap_resets(int rst_cycles, int presetn_cycles, real offset_ns);
      realtime presetn_fall;
      int lead;
      lead = 0;
      if (offset_ns < -4.0)
        lead = int'($ceil((-offset_ns - 4.0) / (2.0 * PCLK_HALF_NS)));
      @(posedge pclk);
      presetn_fall = $realtime + PCLK_HALF_NS + 2.0 * PCLK_HALF_NS * lead;
      fork
        begin
          wait_pclk(lead);
          presetn_next = 1'b0;
          wait_pclk(presetn_cycles);
          presetn_next = 1'b1;
        end
        begin
          #(presetn_fall + offset_ns - $realtime);
          clk_high_phase();
          rst_n_next = 1'b0;
          wait_clk(rst_cycles);
          rst_n_next = 1'b1;
        end
      join
    endtask

    // both resets at a random overlap, with GEOMETRY and LINK_SCALE written right after presetn if asked.
    // a long rst_n that falls after presetn lets the written values land before fill_ready rises.
    task reset_pair(bit write_after, bit long_clk_reset, logic [15:0] geometry, logic [15:0] scales,
                    output real delay);
      int rst_cycles;
      int presetn_cycles;
      real rst_ns;
      real presetn_ns;
      real offset;
      realtime released;
      logic [31:0] status;

      rst_cycles = 4;
      presetn_cycles = 4;
      case ($urandom_range(0, 7))
        5: rst_cycles = $urandom_range(5, 80);
        6: rst_cycles = $urandom_range(160, 400);
        7: presetn_cycles = $urandom_range(5, 10);
        default: ;
      endcase
      if (long_clk_reset) begin
        rst_cycles = $urandom_range(300, 600);
        presetn_cycles = 4;
      end
      rst_ns = rst_cycles * period_ns;
      presetn_ns = presetn_cycles * 2.0 * PCLK_HALF_NS;
      if ($urandom_range(0, 1) == 0 && !long_clk_reset)
        offset = -(rst_ns - 0.1) * fraction();
      else
        offset = (presetn_ns - period_ns - 0.1) * fraction();

      ready_seen = 1'b0;
      pending_cleared_at = -1.0;
      fork
        begin
          overlap_resets(rst_cycles, presetn_cycles, offset);
          while (rst_n !== 1'b1 || presetn !== 1'b1)
            @(posedge clk);
          if (!(rst_n_fall_time < presetn_rise_time && presetn_fall_time < rst_n_rise_time))
            fatal("bench fault: rst_n and presetn were never low together");
          released = rst_n_rise_time > presetn_rise_time ? rst_n_rise_time : presetn_rise_time;
          plan_epoch = clk_epoch;
          measure_ready(released, delay);
        end
        if (write_after) begin
          @(posedge presetn);
          apb_write(ADDR_GEOMETRY, {16'($urandom), geometry});
          geometry_written_at = $realtime;
          apb_write(ADDR_LINK_SCALE, {16'($urandom), scales});
          scales_written_at = $realtime;
          while (!ready_seen) begin
            apb_read(ADDR_STATUS, status);
            if (status[2] === 1'b0 && pending_cleared_at < 0.0)
              pending_cleared_at = $realtime;
          end
        end
      join
      trial_shape = $sformatf("rst_n %0d clk cycles, presetn %0d pclk cycles, rst_n falls %0.3f ns after presetn, fill_ready rises %0.1f pclk cycles %s the later reset ends",
                              rst_cycles, presetn_cycles, rst_n_fall_time - presetn_fall_time, delay < 0.0 ? -delay : delay,
                              delay < 0.0 ? "before" : "after");
      reset_trials++;
      if (delay > ready_delay_longest)
        ready_delay_longest = delay;
      if (delay > READY_AFTER_RESETS_PCLK)
        fail($sformatf("fill_ready rose %0.1f pclk cycles after the later reset ended, more than %0.0f",
                       delay, READY_AFTER_RESETS_PCLK));
    endtask

    // the results wait until the first one shows which candidate configuration the site used, and the
    // scoreboard then expects that candidate's results
    task site_on_candidates(logic [7:0] site, int count, logic [15:0] geometries[4], logic [15:0] scales[4],
                            output int used);
      logic [127:0] results[4][RHS_COUNT];
      int buffer;
      int waited;
      if (board.complete_buffers.size() == 0 || board.expected.size() != 0)
        fatal("bench fault: a candidate site needs a complete link set and no result outstanding");
      buffer = board.complete_buffers[0];
      for (int c = 0; c < count; c++) begin
        board.active_geometry = geometries[c];
        board.active_scales = scales[c];
        for (int r = 0; r < RHS_COUNT; r++)
          results[c][r] = board.result_of(site, r, buffer);
      end
      board.active_geometry = geometries[0];
      board.active_scales = scales[0];
      res_ready_percent = 0;
      send_site(site);
      fill_idle();
      waited = 0;
      while (res_valid !== 1'b1) begin
        @(posedge clk);
        waited++;
        if (waited == FILL_WAIT_LIMIT)
          fatal($sformatf("no result for site %0d after %0d cycles", site, FILL_WAIT_LIMIT));
      end
      used = -1;
      for (int c = 0; c < count && used < 0; c++)
        if (res_site === site && res_rhs === 4'd0 && res_data === results[c][0])
          used = c;
      if (used > 0) begin
        for (int r = 0; r < RHS_COUNT; r++)
          board.expected[r].data = results[used][r];
        board.active_geometry = geometries[used];
        board.active_scales = scales[used];
      end
      res_ready_percent = 100;
      wait_drained(20000);
    endtask

    task power_up_trial();
      real delay;
      fork
        begin
          wait_clk(4);
          rst_n_next = 1'b1;
        end
        begin
          wait_pclk(4);
          presetn_next = 1'b1;
        end
      join
      while (rst_n !== 1'b1 || presetn !== 1'b1)
        @(posedge clk);
      plan_epoch = clk_epoch;
      measure_ready(rst_n_rise_time > presetn_rise_time ? rst_n_rise_time : presetn_rise_time, delay);
      reset_trials++;
      ready_delay_longest = delay;
      if (delay > READY_AFTER_RESETS_PCLK)
        fail($sformatf("fill_ready rose %0.1f pclk cycles after both resets at power-up, more than %0.0f",
                       delay, READY_AFTER_RESETS_PCLK));

      // the window is loaded before the first link set and site
      read_id(1'b0);
      load_window(-10, 10);
      send_random_link_set();
      board.active_geometry = GEOMETRY_DEFAULT;
      board.active_scales = SCALES_DEFAULT;
      send_site(random_site());
      fill_idle();
      wait_drained(20000);
    endtask

    // a configuration of its own, checked on a site, then both resets and a site with no sweep
    task config_trial(int trial, bit write_after);
      logic [15:0] old_geometry;
      logic [15:0] old_scales;
      logic [15:0] new_geometry;
      logic [15:0] new_scales;
      logic [15:0] geometries[4];
      logic [15:0] scales[4];
      logic [31:0] rdata;
      int errors_before;
      int used;
      bit allowed[4];
      bit cleared;
      real delay;
      process trial_process;
      trial_process = process::self();
      trial_process.srandom(seed * 1000 + trial);
      errors_before = error_count;

      old_geometry = trial == 1 ? 16'h1213 : other_geometry(GEOMETRY_DEFAULT, GEOMETRY_DEFAULT);
      old_scales = trial == 1 ? 16'h0203 : other_scales(SCALES_DEFAULT, SCALES_DEFAULT);
      configure(old_geometry, old_scales);
      send_sweep();
      send_random_link_set();
      send_site(random_site());
      fill_idle();
      wait_drained(20000);
      wait_clk($urandom_range(0, 400));

      new_geometry = other_geometry(GEOMETRY_DEFAULT, old_geometry);
      new_scales = other_scales(SCALES_DEFAULT, old_scales);
      reset_pair(write_after, write_after && trial % 4 == 0, new_geometry, new_scales, delay);

      // candidates in order: reset values, the new GEOMETRY alone, both new values, the values before
      // the resets. the writes go in that order, so a copy holds a prefix of them.
      geometries = '{GEOMETRY_DEFAULT, new_geometry, new_geometry, old_geometry};
      scales = '{SCALES_DEFAULT, SCALES_DEFAULT, new_scales, old_scales};
      allowed = '{1'b1, 1'b0, 1'b0, 1'b0};
      cleared = 1'b0;
      if (write_after) begin
        cleared = pending_cleared_at >= 0.0 && pending_cleared_at < fill_ready_rise_time;
        allowed[1] = geometry_written_at < fill_ready_rise_time;
        allowed[2] = scales_written_at < fill_ready_rise_time;
        if (cleared)
          allowed = '{1'b0, 1'b0, 1'b1, 1'b0};
      end
      send_random_link_set();
      site_on_candidates(random_site(), 4, geometries, scales, used);
      if (used < 0)
        fail($sformatf("trial %0d: the first site after both resets matches no candidate configuration", trial));
      else if (used == 3)
        fail($sformatf("trial %0d: the first site after both resets used the configuration from before them (GEOMETRY %h, LINK_SCALE %h)",
                       trial, old_geometry, old_scales));
      else if (!allowed[used] && cleared)
        fail($sformatf("trial %0d: STATUS.copy_pending read 0 before fill_ready rose, yet the first site used GEOMETRY %h and LINK_SCALE %h, not the values written after presetn",
                       trial, geometries[used], scales[used]));
      else if (!allowed[used])
        fail($sformatf("trial %0d: the first site used GEOMETRY %h and LINK_SCALE %h, which were written after fill_ready rose",
                       trial, geometries[used], scales[used]));
      if (write_after && used >= 0)
        used_count[used]++;
      if (cleared)
        cleared_count++;

      // the registers read their reset values, or the values written after presetn
      apb_read(ADDR_GEOMETRY, rdata);
      apb_read(ADDR_LINK_SCALE, rdata);
      if (error_count != errors_before)
        $display("trial %0d failed, seed %0d: %s", trial, seed * 1000 + trial, trial_shape);
    endtask

    task clk_reset_trial();
      real delay;
      wait_clk($urandom_range(0, 400));
      pulse_rst_n(4);
      while (rst_n !== 1'b1)
        @(posedge clk);
      plan_epoch = clk_epoch;
      measure_ready(rst_n_rise_time, delay);
      if (delay > clk_ready_delay_longest)
        clk_ready_delay_longest = delay;

      // the first copy after rst_n is the active configuration
      send_random_link_set();
      board.active_geometry = geometry_register;
      board.active_scales = scales_register;
      send_site(random_site());
      fill_idle();
      wait_drained(20000);
    endtask

    task run_reset_config();
      power_up_trial();
      for (int trial = 1; trial <= CONFIG_TRIALS; trial++)
        config_trial(trial, 1'b0);
      for (int trial = CONFIG_TRIALS + 1; trial <= CONFIG_TRIALS + WRITE_TRIALS; trial++)
        config_trial(trial, 1'b1);

      // rst_n alone, with pclk running
      configure(other_geometry(GEOMETRY_DEFAULT, GEOMETRY_DEFAULT), other_scales(SCALES_DEFAULT, SCALES_DEFAULT));
      send_sweep();
      for (int trial = 0; trial < CLK_RESET_TRIALS; trial++)
        clk_reset_trial();
      check_status_settled();
      $display("reset_config: %0d trials of both resets, fill_ready at most %0.1f pclk cycles after the later one; %0d of rst_n alone, at most %0.1f",
               reset_trials, ready_delay_longest, CLK_RESET_TRIALS, clk_ready_delay_longest);
      $display("reset_config: with writes after presetn, %0d sites on the reset values, %0d on the new GEOMETRY alone, %0d on both new values, %0d of them with copy_pending read 0 before fill_ready",
               used_count[0], used_count[1], used_count[2], cleared_count);
    endtask

    // scan shift

    task run_shift();
      bring_up();
      read_id(1'b0);
      configure(GEOMETRY_DEFAULT, SCALES_DEFAULT);
      send_sweep();
      load_window(-10, 10);
      site_stream(0, 1);
      wait_drained(20000);

      // functional clocks stop, then test mode and shift
      clk_running = 1'b0;
      pclk_running = 1'b0;
      #20;
      clk_judge = 1'b0;
      pclk_judge = 1'b0;
      shift_cycles = 300;
      -> shift_start;
      @(shift_done);
      $display("FIGURE peak_from_ns %0d", longint'(shift_from));
      $display("FIGURE peak_to_ns %0d", longint'(shift_to));

      // functional reset, then a site on a window written again, since the
      // registers leave shift in a random state that may write the banks before
      // the reset has acted
      #20;
      clk_running = 1'b1;
      pclk_running = 1'b1;
      bring_up();
      configure(16'h1223, random_scales(-3, 3));
      send_sweep();
      load_window(-10, 10);
      send_random_link_set();
      send_site(pick_known_site(16'h1223));
      fill_idle();
      wait_drained(20000);
      check_status_settled();
    endtask

    // run selection

    task run();
      process main_process;
      if (!$value$plusargs("test=%s", test_name))
        test_name = "workload";
      if (!$value$plusargs("seed=%d", seed))
        seed = 1;
      if (!$value$plusargs("stride=%d", stride))
        stride = 1;
      main_process = process::self();
      main_process.srandom(seed);
      fork
        count_clk_cycles();
        count_pclk_cycles();
        drive_res_ready();
        watch_clk();
        watch_pclk();
        watchdog();
      join_none
      $display("run %s, seed %0d, clk period %0.3f ns", test_name, seed, period_ns);

      // tests joined by + run one after another, each from its own bring-up
      begin
        string tests[$];
        int start;
        start = 0;
        for (int i = 0; i <= test_name.len(); i++)
          if (i == test_name.len() || test_name[i] == "+") begin
            tests.push_back(test_name.substr(start, i - 1));
            start = i + 1;
          end
        foreach (tests[t])
          case (tests[t])
            "workload": run_workload();
            "stalls": run_stalls();
            "last_group_hold": run_last_group_hold();
            "backpressure": run_backpressure();
            "neighbors": run_neighbors();
            "neighbor_load": run_neighbor_load();
            "sweeps": run_sweeps();
            "cases": run_cases();
            "apb": run_apb();
            "reset_clk": run_reset_clk();
            "reset_pclk": run_reset_pclk();
            "reset_both": run_reset_both();
            "link_ahead": run_link_ahead();
            "reset_config": run_reset_config();
            "shift": run_shift();
            default: fatal({"no run named ", tests[t]});
          endcase
      end
      finish_bench();
    endtask

  endclass

  // run

  dslash_bench bench;

  initial begin
    bench = new();
    bench.run();
  end

endmodule
