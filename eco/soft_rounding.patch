--- a/rtl/trellis_soft_quant.sv
+++ b/rtl/trellis_soft_quant.sv
@@ -6,16 +6,48 @@
   output logic [4:0]  value
 );
 
+  // Keep the shifted value, both saturations, both masks and the rounding decision as nets
+  // The frozen layout already has the gates of the shift and of the saturations, and the three quantizers share the
+  // masks, so its ECO adds only the rounding and a new final selection.
+  (* keep *)
   logic signed [17:0] scaled;
+  (* keep *)
   logic               above;
+  (* keep *)
   logic               below;
+  (* keep *)
+  logic [15:0]        half_mask;
+  (* keep *)
+  logic [15:0]        below_mask;
+  (* keep *)
+  logic               round_up;
+  logic               half_bit;
+  logic               below_half;
+  logic [4:0]         rounded;
+  logic               to_top;
 
   // Shift right, truncating toward minus infinity
   assign scaled = signed'(difference) >>> shift;
 
-  // Saturate to 5 bits
+  // Find where the truncated value saturates
   assign above = !scaled[17] && (scaled[16:4] != 13'd0);
   assign below = scaled[17] && (scaled[16:4] != 13'h1fff);
-  assign value = above ? 5'h0f : below ? 5'h10 : scaled[4:0];
+
+  // Round to nearest, ties away from zero
+  // The half is the first bit shifted out. A tie rounds up only for a positive difference, so a negative one also
+  // needs a set bit below the half.
+  assign half_mask = (16'd1 << shift) >> 1;
+  assign below_mask = ~(16'hffff << shift) >> 1;
+  assign half_bit = |(difference[15:0] & half_mask);
+  assign below_half = |(difference[15:0] & below_mask);
+  assign round_up = half_bit && (!difference[17] || below_half);
+
+  // Add the rounding to the low five bits
+  // Only 15 rounded up leaves the range there, since a value that saturates low stays at -16 when rounded.
+  assign rounded = scaled[4:0] + 5'(round_up);
+  assign to_top = (scaled[4:0] == 5'h0f) && round_up;
+
+  // Saturate to 5 bits
+  assign value = above ? 5'h0f : below ? 5'h10 : to_top ? 5'h0f : rounded;
 
 endmodule
