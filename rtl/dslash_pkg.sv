package dslash_pkg;

  // sizing
  localparam int LANES = 4;
  localparam int GROUPS = 12 / LANES;
  localparam int OUT_DEPTH = 2 * LANES;

  // fill beat kinds
  localparam logic [1:0] KIND_VECTOR = 2'd0;
  localparam logic [1:0] KIND_LINK = 2'd1;
  localparam logic [1:0] KIND_SITE = 2'd2;
  localparam logic [1:0] KIND_SWEEP = 2'd3;

  // fixed sizes
  localparam int SITES = 256;
  localparam int BANKS = 12;
  localparam int LINKS = 16;
  localparam int LINK_BEATS = 36;
  localparam int SUM_WIDTH = 48;
  localparam int REF_WIDTH = 10;
  localparam int VECTOR_BITS = 104;

endpackage
