--- a/rtl/reg_file.sv
+++ b/rtl/reg_file.sv
@@ -25,7 +25,7 @@
   localparam logic [5:0] ADDR_BURSTS = 6'h03;
   localparam logic [5:0] ADDR_ERASED = 6'h04;
 
-  localparam logic [31:0] ID_VALUE = {16'h4551, 8'h01, 8'(eq_pkg::NUM_STATES)};
+  localparam logic [31:0] ID_VALUE = {16'h4551, 8'h02, 8'(eq_pkg::NUM_STATES)};
 
   logic        request;
   logic        access;
