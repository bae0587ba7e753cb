diff -ru a/rtl/dtp.sv b/rtl/dtp.sv
--- a/rtl/dtp.sv
+++ b/rtl/dtp.sv
@@ -30,7 +30,7 @@
 
   localparam logic [285:0] SERVO_CFG_RESET = {96'd0, 80'd0, 16'h0040, 16'h4455, 13'h0100, 9'h040,
                                               32'd0, 24'h41_8937};
-  localparam logic [135:0] DATA_CFG_RESET  = {128'd0, 8'hFF};
+  localparam logic [135:0] DATA_CFG_RESET  = {128'd0, 8'h00};
 
   // clocks and resets
   logic        ck_data_g;
diff -ru a/rtl/dtp_regs.sv b/rtl/dtp_regs.sv
--- a/rtl/dtp_regs.sv
+++ b/rtl/dtp_regs.sv
@@ -27,7 +27,7 @@
   output logic         stat_data_ack
 );
 
-  localparam logic [31:0] ID_VALUE = 32'h4454_5031;
+  localparam logic [31:0] ID_VALUE = 32'h4454_5032;
 
   // synchronizers
   logic servo_ack_sync;
@@ -210,7 +210,7 @@
 
   always_ff @(posedge track_enable_clk or negedge rst_n) begin
     if (!rst_n) begin
-      track_enable_q <= 8'hFF;
+      track_enable_q <= 8'h00;
     end else begin
       track_enable_q <= pwdata[7:0];
     end
@@ -350,7 +350,7 @@
   always_ff @(posedge committed_clk or negedge rst_n) begin
     if (!rst_n) begin
       servo_committed_q <= {96'd0, 80'd0, 16'h0040, 16'h4455, 13'h0100, 9'h040, 32'd0, 24'h41_8937};
-      data_committed_q  <= {128'd0, 8'hFF};
+      data_committed_q  <= {128'd0, 8'h00};
     end else begin
       servo_committed_q <= {tilt_coef, track_offset, gap_max_q, burst_len_q, servo_thresh_q,
                             offset_base_q, vel_k_q, rate_q};
