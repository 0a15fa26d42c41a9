--- a/rtl/soft_tx.sv
+++ b/rtl/soft_tx.sv
@@ -32,7 +32,8 @@
   output logic             buffer_released,
   output logic             burst_sent,
   output logic             erased_sent,
-  output logic             busy
+  output logic             busy,
+  output logic             stalled
 );
 
   localparam int DEPTH = 4;
@@ -271,6 +272,10 @@
   assign erased_sent = taken && previous_last && previous_erased;
   assign buffer_released = burst_sent;
 
+  // Flag a word that was offered in the last cycle and not taken
+  // The output register moves on by at most one queue entry a cycle, so the low pointer bit alone shows a move.
+  assign stalled = previous_valid && soft_valid && (read_pointer[0] == previous_pointer[0]);
+
   assign busy = !descriptor_empty || (issue_count != read_pointer) || soft_valid;
 
 endmodule
--- a/rtl/reg_file.sv
+++ b/rtl/reg_file.sv
@@ -15,7 +15,8 @@
   input  logic        est_error,
   input  logic        burst_sent,
   input  logic        erased_sent,
-  input  logic        busy
+  input  logic        busy,
+  input  logic        stalled
 );
 
   localparam logic [5:0] ADDR_ID = 6'h00;
@@ -31,8 +32,10 @@
   logic        write_config;
   logic        write_status;
   logic [1:0]  clear_error;
+  logic        clear_stall;
   logic        burst_frame_error;
   logic        est_frame_error;
+  logic        soft_stall;
   logic [15:0] burst_count;
   logic [15:0] erased_count;
   logic [31:0] read_data;
@@ -69,6 +72,7 @@
   assign write_config = access && fwd_we && fwd_addr == ADDR_CONFIG;
   assign write_status = access && fwd_we && fwd_addr == ADDR_STATUS;
   assign clear_error = write_status ? fwd_wdata[1:0] : 2'b00;
+  assign clear_stall = write_status && fwd_wdata[3];
 
   // Hold the configuration
   always_ff @(posedge clk or negedge rst_sync_n) begin
@@ -90,6 +94,15 @@
     end
   end
 
+  // Keep decoder back-pressure until cleared, with the same priority
+  always_ff @(posedge clk or negedge rst_sync_n) begin
+    if (!rst_sync_n) begin
+      soft_stall <= 1'b0;
+    end else begin
+      soft_stall <= (soft_stall && !clear_stall) || stalled;
+    end
+  end
+
   // Count good bursts
   always_ff @(posedge clk or negedge rst_sync_n) begin
     if (!rst_sync_n) begin
@@ -113,7 +126,7 @@
     case (fwd_addr)
       ADDR_ID: read_data = ID_VALUE;
       ADDR_CONFIG: read_data = {28'd0, soft_shift};
-      ADDR_STATUS: read_data = {29'd0, busy, est_frame_error, burst_frame_error};
+      ADDR_STATUS: read_data = {28'd0, soft_stall, busy, est_frame_error, burst_frame_error};
       ADDR_BURSTS: read_data = {16'd0, burst_count};
       ADDR_ERASED: read_data = {16'd0, erased_count};
       default: read_data = 32'd0;
--- a/rtl/edge_eq.sv
+++ b/rtl/edge_eq.sv
@@ -398,6 +398,7 @@
   logic             burst_sent;
   logic             erased_sent;
   logic             transmitter_busy;
+  logic             soft_stalled;
 
   soft_tx u_soft_tx (
     .clk                 (clk),
@@ -424,7 +425,8 @@
     .buffer_released     (buffer_released),
     .burst_sent          (burst_sent),
     .erased_sent         (erased_sent),
-    .busy                (transmitter_busy)
+    .busy                (transmitter_busy),
+    .stalled             (soft_stalled)
   );
 
   sram_256x16 u_soft_0 (
@@ -498,7 +500,8 @@
     .est_error   (est_error),
     .burst_sent  (burst_sent),
     .erased_sent (erased_sent),
-    .busy        (busy)
+    .busy        (busy),
+    .stalled     (soft_stalled)
   );
 
   // Leave the chains open for the flow to stitch
