diff -ru a/rtl/dtp_servo_channel.sv b/rtl/dtp_servo_channel.sv
--- a/rtl/dtp_servo_channel.sv
+++ b/rtl/dtp_servo_channel.sv
@@ -156,7 +156,10 @@
   logic [2:0]       time_load;
   logic [2:0][15:0] time_q;
 
+  logic        decided_q;
+  logic        lapped_q;
   logic [15:0] gap;
+  logic        lap;
   logic        gap_error;
   logic        first;
   logic [1:0]  burst;
@@ -165,9 +168,12 @@
   logic        burst_done;
   logic        frame_done;
 
+  // Sample times wrap at 2^16, so their difference hides a gap of 65,536 samples or more. Such a gap holds a
+  // decided sample with the last stripe's time, which lap flags at the stripe itself and lapped_q before it.
   always_comb begin
     gap        = stripe_time_q - last_time_q;
-    gap_error  = stripe_q && taken_q != 4'd0 && gap > gap_max;
+    lap        = decided_q && taken_q != 4'd0 && gap == 16'd0;
+    gap_error  = stripe_q && taken_q != 4'd0 && (gap > gap_max || lap || lapped_q);
     first      = taken_q == 4'd0 || gap_error;
     burst      = gap_error ? 2'd0 : burst_q;
     taken      = first ? 4'd1 : taken_q + 4'd1;
@@ -176,6 +182,16 @@
     frame_done = stripe_q && burst_done && burst == 2'd3;
   end
 
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      decided_q <= 1'b0;
+      lapped_q  <= 1'b0;
+    end else begin
+      decided_q <= stage2_valid_q;
+      lapped_q  <= !stripe_q && (lapped_q || lap);
+    end
+  end
+
   dtp_clock_gate u_stripe_gate (
     .clk         (clk),
     .enable      (stripe_q),
