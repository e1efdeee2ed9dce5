package dslash_scoreboard_pkg;

  localparam int SITES = 256;
  localparam int RHS_COUNT = 12;
  localparam int LINK_COUNT = 16;
  localparam int LINK_BEATS = 36;
  localparam int ELEMENTS = 144;

  localparam logic [1:0] KIND_VECTOR = 2'd0;
  localparam logic [1:0] KIND_LINK = 2'd1;
  localparam logic [1:0] KIND_SITE = 2'd2;
  localparam logic [1:0] KIND_SWEEP = 2'd3;

  localparam logic [15:0] GEOMETRY_DEFAULT = 16'h2222;
  localparam logic [15:0] SCALES_DEFAULT = 16'h0000;

  typedef logic [31:0] link_set_t[ELEMENTS];

  typedef struct {
    logic [7:0] site;
    logic [3:0] rhs;
    logic [127:0] data;
  } result_t;

  // geometry and neighbors

  function automatic int link_hop(int link);
    case (link % 4)
      0: return 1;
      1: return 3;
      2: return -1;
      default: return -3;
    endcase
  endfunction

  function automatic logic [7:0] neighbor_site(logic [7:0] site, logic [15:0] geometry, int link);
    int low;
    int width;
    int mask;
    int field;
    int mu;
    mu = link / 4;
    low = 0;
    for (int m = 0; m < mu; m++)
      low += int'(geometry[4*m +: 4]);
    width = int'(geometry[4*mu +: 4]);
    if (width == 0)
      return site;
    mask = (1 << width) - 1;
    field = (int'(site) >> low) & mask;
    field = (field + link_hop(link)) & mask;
    return 8'((int'(site) & ~(mask << low)) | (field << low));
  endfunction

  function automatic int opposite_link(int link);
    return 4 * (link / 4) + (link % 4 + 2) % 4;
  endfunction

  function automatic bit is_neighbor(logic [7:0] entry, logic [7:0] site, logic [15:0] geometry);
    for (int l = 0; l < LINK_COUNT; l++)
      if (neighbor_site(site, geometry, l) == entry)
        return 1'b1;
    return 1'b0;
  endfunction

  function automatic bit geometry_valid(logic [15:0] geometry);
    return int'(geometry[3:0]) + int'(geometry[7:4]) + int'(geometry[11:8]) + int'(geometry[15:12]) <= 8;
  endfunction

  function automatic int link_scale(logic [15:0] scales, int link);
    if (link % 4 == 0 || link % 4 == 2)
      return int'($signed(scales[7:0]));
    return int'($signed(scales[15:8]));
  endfunction

  // renormalization

  function automatic longint scale_round(longint value, int shift);
    longint quotient;
    longint remainder;
    longint half;
    if (shift <= 0)
      return value <<< (-shift);
    if (shift >= 62)
      return 0;
    quotient = value >>> shift;
    remainder = value - (quotient <<< shift);
    half = longint'(1) <<< (shift - 1);
    if (remainder > half || (remainder == half && quotient[0]))
      quotient += 1;
    return quotient;
  endfunction

  function automatic logic [127:0] renormalize(longint sums[6], int reference);
    longint magnitude;
    longint value;
    longint mantissa[6];
    int width;
    int shift;
    int exponent;
    bit underflow;
    bit carry;
    logic [127:0] word;

    magnitude = 0;
    for (int q = 0; q < 6; q++) begin
      value = sums[q] >= 0 ? sums[q] : ~sums[q];
      if (value > magnitude)
        magnitude = value;
    end
    width = 0;
    while (width < 63 && (magnitude >> width) != 0)
      width++;
    shift = width - 15;
    exponent = reference - 25 + shift;

    underflow = 1'b0;
    if (exponent < -128) begin
      shift += -128 - exponent;
      exponent = -128;
      underflow = 1'b1;
    end
    carry = 1'b0;
    for (int q = 0; q < 6; q++) begin
      mantissa[q] = scale_round(sums[q], shift);
      if (mantissa[q] == 32768)
        carry = 1'b1;
    end

    // a rounding carry takes every mantissa from the original sums again
    if (!underflow && carry) begin
      shift += 1;
      exponent += 1;
      for (int q = 0; q < 6; q++)
        mantissa[q] = scale_round(sums[q], shift);
    end

    if (exponent > 127) begin
      exponent = 127;
      for (int q = 0; q < 6; q++)
        mantissa[q] = sums[q] > 0 ? 32767 : (sums[q] < 0 ? -32768 : 0);
    end

    word = '0;
    for (int q = 0; q < 6; q++)
      word[16*q +: 16] = 16'(mantissa[q]);
    word[103:96] = 8'(exponent);
    return word;
  endfunction

  // one result vector

  function automatic logic [127:0] site_result(
    logic [103:0] neighbor_vector[LINK_COUNT],
    logic [31:0] elements[ELEMENTS],
    logic [15:0] scales
  );
    int exponent_sum[LINK_COUNT];
    int reference;
    int shift;
    bit backward;
    longint sums[6];
    longint a;
    longint b;
    longint c;
    longint d;
    longint real_part;
    longint imag_part;
    longint term_real;
    longint term_imag;
    logic [31:0] element;

    reference = -1000;
    for (int l = 0; l < LINK_COUNT; l++) begin
      exponent_sum[l] = int'($signed(neighbor_vector[l][103:96])) + link_scale(scales, l);
      if (exponent_sum[l] > reference)
        reference = exponent_sum[l];
    end

    for (int q = 0; q < 6; q++)
      sums[q] = 0;
    for (int l = 0; l < LINK_COUNT; l++) begin
      shift = reference - exponent_sum[l];
      if (shift > 63)
        shift = 63;
      backward = (l % 4) >= 2;
      for (int i = 0; i < 3; i++) begin
        for (int j = 0; j < 3; j++) begin
          a = longint'($signed(neighbor_vector[l][32*j +: 16]));
          b = longint'($signed(neighbor_vector[l][32*j + 16 +: 16]));
          element = backward ? elements[9*l + 3*j + i] : elements[9*l + 3*i + j];
          c = longint'($signed(element[15:0]));
          d = longint'($signed(element[31:16]));
          if (backward) begin
            real_part = a * c + b * d;
            imag_part = b * c - a * d;
          end else begin
            real_part = a * c - b * d;
            imag_part = a * d + b * c;
          end
          term_real = (real_part <<< 10) >>> shift;
          term_imag = (imag_part <<< 10) >>> shift;
          if (backward) begin
            term_real = -term_real;
            term_imag = -term_imag;
          end
          sums[2*i] += term_real;
          sums[2*i + 1] += term_imag;
        end
      end
    end

    // the sums are 48-bit registers in the tile
    for (int q = 0; q < 6; q++)
      sums[q] = longint'($signed(sums[q][47:0]));
    return renormalize(sums, reference);
  endfunction

  // tile state as seen from the fill port

  class dslash_scoreboard;

    logic [103:0] window[SITES][RHS_COUNT];
    bit window_known[SITES][RHS_COUNT];
    longint window_written_cycle[SITES][RHS_COUNT];
    int window_waits_for[SITES][RHS_COUNT];
    logic [31:0] link_element[2][ELEMENTS];
    bit link_known[2][ELEMENTS];
    int link_count[2];
    int fill_buffer;
    int complete_buffers[$];
    logic [15:0] active_geometry;
    logic [15:0] active_scales;
    bit bad_beat;
    result_t expected[$];
    logic [7:0] pending_site[$];
    int pending_count[$];
    int sites_accepted;
    int sites_discarded;
    int sites_finished;
    int sites_closed;
    longint close_cycle[$];
    int results_checked;
    int stimulus_faults;
    string last_fault;

    function new();
      for (int s = 0; s < SITES; s++)
        for (int r = 0; r < RHS_COUNT; r++) begin
          window[s][r] = '0;
          window_known[s][r] = 1'b0;
          window_written_cycle[s][r] = -1;
          window_waits_for[s][r] = 0;
        end
      for (int k = 0; k < 2; k++)
        for (int e = 0; e < ELEMENTS; e++) begin
          link_element[k][e] = '0;
          link_known[k][e] = 1'b0;
        end
      sites_accepted = 0;
      sites_discarded = 0;
      sites_finished = 0;
      sites_closed = 0;
      results_checked = 0;
      stimulus_faults = 0;
      reset_clk_domain(0);
      for (int s = 0; s < SITES; s++)
        for (int r = 0; r < RHS_COUNT; r++)
          window_known[s][r] = 1'b0;
    endfunction

    // rst_n keeps both memories, but a vector write lands only after every site
    // accepted before it has ended, so an entry whose write may still have been
    // waiting becomes unknown, and so do the link words
    function void reset_clk_domain(longint cycle);
      bit landed;
      int waits;
      while (pending_site.size() > 0) begin
        void'(pending_site.pop_front());
        void'(pending_count.pop_front());
        sites_closed++;
        close_cycle.push_back(cycle);
      end
      for (int s = 0; s < SITES; s++)
        for (int r = 0; r < RHS_COUNT; r++)
          if (window_written_cycle[s][r] >= 0) begin
            waits = window_waits_for[s][r];
            landed = cycle - window_written_cycle[s][r] > 64;
            if (waits > 0 && cycle - close_cycle[waits - 1] <= 64)
              landed = 1'b0;
            if (!landed)
              window_known[s][r] = 1'b0;
          end
      for (int k = 0; k < 2; k++)
        for (int e = 0; e < ELEMENTS; e++)
          link_known[k][e] = 1'b0;
      link_count[0] = 0;
      link_count[1] = 0;
      fill_buffer = 0;
      complete_buffers.delete();
      active_geometry = GEOMETRY_DEFAULT;
      active_scales = SCALES_DEFAULT;
      bad_beat = 1'b0;
      expected.delete();
    endfunction

    function bit site_known(logic [7:0] site, logic [15:0] geometry);
      logic [7:0] neighbor;
      for (int l = 0; l < LINK_COUNT; l++) begin
        neighbor = neighbor_site(site, geometry, l);
        for (int r = 0; r < RHS_COUNT; r++)
          if (!window_known[neighbor][r])
            return 1'b0;
      end
      return 1'b1;
    endfunction

    function logic [127:0] result_of(logic [7:0] site, int rhs, int buffer);
      logic [103:0] neighbor_vector[LINK_COUNT];
      logic [31:0] elements[ELEMENTS];
      logic [7:0] neighbor;
      for (int l = 0; l < LINK_COUNT; l++) begin
        neighbor = neighbor_site(site, active_geometry, l);
        neighbor_vector[l] = window[neighbor][rhs];
        if (!window_known[neighbor][rhs]) begin
          stimulus_faults++;
          last_fault = $sformatf("site %0d reads window entry (%0d, %0d) of unknown content", site, neighbor, rhs);
        end
      end
      for (int e = 0; e < ELEMENTS; e++) begin
        elements[e] = link_element[buffer][e];
        if (!link_known[buffer][e]) begin
          stimulus_faults++;
          last_fault = $sformatf("site %0d uses link element %0d of unknown content", site, e);
        end
      end
      return site_result(neighbor_vector, elements, active_scales);
    endfunction

    // returns the number of results that the beat adds
    function int accept_beat(logic [1:0] kind, logic [11:0] addr, logic [127:0] data,
                             logic [15:0] shadow_geometry, logic [15:0] shadow_scales, longint cycle);
      int beat;
      int buffer;
      result_t result;
      case (kind)
        KIND_VECTOR: begin
          if (addr[11:8] >= 4'd12) begin
            bad_beat = 1'b1;
          end else begin
            window[addr[7:0]][addr[11:8]] = data[103:0];
            window_known[addr[7:0]][addr[11:8]] = 1'b1;
            window_written_cycle[addr[7:0]][addr[11:8]] = cycle;
            window_waits_for[addr[7:0]][addr[11:8]] = sites_accepted;
          end
        end
        KIND_LINK: begin
          beat = int'(addr[5:0]);
          if (beat >= LINK_BEATS) begin
            bad_beat = 1'b1;
          end else if (complete_buffers.size() == 2) begin
            // both sets wait for their sites, so none is bound and none can be freed
            bad_beat = 1'b1;
          end else begin
            for (int k = 0; k < 4; k++) begin
              link_element[fill_buffer][4*beat + k] = data[32*k +: 32];
              link_known[fill_buffer][4*beat + k] = 1'b1;
            end
            link_count[fill_buffer]++;
            if (link_count[fill_buffer] == LINK_BEATS) begin
              complete_buffers.push_back(fill_buffer);
              fill_buffer ^= 1;
              link_count[fill_buffer] = 0;
            end
          end
        end
        KIND_SITE: begin
          if (complete_buffers.size() == 0) begin
            bad_beat = 1'b1;
            sites_discarded++;
          end else begin
            buffer = complete_buffers.pop_front();
            for (int r = 0; r < RHS_COUNT; r++) begin
              result.site = addr[7:0];
              result.rhs = 4'(r);
              result.data = result_of(addr[7:0], r, buffer);
              expected.push_back(result);
            end
            pending_site.push_back(addr[7:0]);
            pending_count.push_back(0);
            sites_accepted++;
            return RHS_COUNT;
          end
        end
        default: begin
          active_geometry = shadow_geometry;
          active_scales = shadow_scales;
        end
      endcase
      return 0;
    endfunction

    // returns an empty string when the result is the one expected next
    function string check_result(logic [7:0] site, logic [3:0] rhs, logic [127:0] data, longint cycle);
      result_t head;
      if (expected.size() == 0)
        return $sformatf("unexpected result site %0d rhs %0d data %h", site, rhs, data);
      head = expected.pop_front();
      results_checked++;
      pending_count[0]++;
      if (pending_count[0] == RHS_COUNT) begin
        void'(pending_site.pop_front());
        void'(pending_count.pop_front());
        sites_finished++;
        sites_closed++;
        close_cycle.push_back(cycle);
      end
      if (site !== head.site || rhs !== head.rhs || data !== head.data)
        return $sformatf("result site %0d rhs %0d data %h, expected site %0d rhs %0d data %h",
                         site, rhs, data, head.site, head.rhs, head.data);
      return "";
    endfunction

  endclass

endpackage
