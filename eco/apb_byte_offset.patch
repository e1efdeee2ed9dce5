Release 1.2: APB transfers that are not word-aligned are refused, and the ID version field reads 0x03
(Tile interface, section APB registers). Applied with patch -p1 to the RTL of release 1.1.

diff --git a/rtl/apb_regs.sv b/rtl/apb_regs.sv
index aa7eefe..861ffed 100644
--- a/rtl/apb_regs.sv
+++ b/rtl/apb_regs.sv
@@ -27,13 +27,14 @@ module apb_regs
   localparam logic [9:0] LINK_SCALE_WORD = 10'h002;
   localparam logic [9:0] STATUS_WORD = 10'h003;
 
-  localparam logic [7:0] VERSION = 8'h02;
+  localparam logic [7:0] VERSION = 8'h03;
   localparam logic [15:0] GEOMETRY_RESET = 16'h2222;
   localparam logic [15:0] LINK_SCALE_RESET = 16'h0000;
 
   // address decode
 
   logic [9:0] word;
+  logic aligned;
   logic is_id;
   logic is_geometry;
   logic is_link_scale;
@@ -51,11 +52,13 @@ module apb_regs
     .version(version)
   );
 
+  // a transfer that is not word-aligned selects no register, so it is refused like an undecoded offset
   assign word = apb_paddr[11:2];
-  assign is_id = word == ID_WORD;
-  assign is_geometry = word == GEOMETRY_WORD;
-  assign is_link_scale = word == LINK_SCALE_WORD;
-  assign is_status = word == STATUS_WORD;
+  assign aligned = apb_paddr[1:0] == 2'b00;
+  assign is_id = aligned && word == ID_WORD;
+  assign is_geometry = aligned && word == GEOMETRY_WORD;
+  assign is_link_scale = aligned && word == LINK_SCALE_WORD;
+  assign is_status = aligned && word == STATUS_WORD;
 
   assign extent_sum = 6'(apb_pwdata[3:0]) + 6'(apb_pwdata[7:4])
                       + 6'(apb_pwdata[11:8]) + 6'(apb_pwdata[15:12]);
