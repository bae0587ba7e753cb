diff -ru a/tb/dtp_tb.sv b/tb/dtp_tb.sv
--- a/tb/dtp_tb.sv
+++ b/tb/dtp_tb.sv
@@ -50,6 +50,8 @@
   localparam int SERVO_IDLE = 0;
   localparam int SERVO_JUNK = 1;
   localparam int SERVO_PLAY = 2;
+  localparam int SERVO_STRIPES = 3;
+  localparam logic [7:0] STRIPE_PULSE [5] = '{8'd27, 8'd73, 8'd110, 8'd73, 8'd27};
 
   logic ck_data;
   logic ck_servo;
@@ -182,6 +184,8 @@
   int fits_seen = 0;
   int pos_index = 0;
   bit pos_repeat = 0;
+  bit pos_unlisted = 0;
+  int stripes [5];
   logic [31:0] last_pos = 0;
 
   // apb
@@ -636,6 +640,15 @@
         servo_data = junk_random ? 16'($urandom) : 16'h8080;
         servo_strobe = junk_random ? 1'($urandom) : 1'b1;
       end
+      // zeros in every cycle, and a pulse of five samples around each stripe centre
+      SERVO_STRIPES: begin
+        servo_data = 0;
+        servo_strobe = 1;
+        foreach (stripes[i])
+          if (servo_index >= stripes[i] - 2 && servo_index <= stripes[i] + 2)
+            servo_data = {2{STRIPE_PULSE[servo_index - stripes[i] + 2]}};
+        servo_index++;
+      end
       SERVO_PLAY: begin
         int base;
         base = sseg_base(servo_segment);
@@ -690,9 +703,10 @@
       index = pos_index;
       if (pos_repeat && index >= int'(vec[P_NPOS]))
         index = vec[P_NPOS] - 1;
-      if (index >= int'(vec[P_NPOS]))
+      // fits that the vectors do not list are checked by the test that makes them
+      if (!pos_unlisted && index >= int'(vec[P_NPOS]))
         fail($sformatf("pos_valid %0d beyond the %0d expected", pos_index, vec[P_NPOS]));
-      else if (pos_data !== vec[vec[P_POS] + index])
+      else if (!pos_unlisted && pos_data !== vec[vec[P_POS] + index])
         fail($sformatf("fit %0d: pos_data %h, expected %h", pos_index, pos_data, vec[vec[P_POS] + index]));
       pos_index++;
       fits_seen++;
@@ -1613,6 +1627,80 @@
       fail($sformatf("STATUS %h after a clear of every sticky bit", data));
   endtask
 
+  // Each case starts from por_n and holds ck_data stopped in reset, so the long gaps cost only ck_servo and pclk
+  // cycles. Burst A has two stripes and B, C and D one, so the gap under test is the one inside burst A.
+  task automatic servo_lap(input logic [15:0] gap_max, input int lap, input bit framing, input int fits);
+    logic [31:0] data;
+    logic [31:0] count;
+    logic [31:0] expected;
+    int ab;
+    int ac;
+    string what;
+    what = $sformatf("second stripe %0d samples after the first, GAP_MAX %0d", lap, gap_max);
+
+    // por with every clock running, then ck_data stopped in reset
+    por_pulse(200, 0);
+    adc_mode = ADC_IDLE;
+    servo_mode = SERVO_IDLE;
+    pos_index = 0;
+    fits_seen = 0;
+    fits_sent = 0;
+    wait_clear(0);
+    retune_req = 1;
+    mark_reset(1, 0);
+    stop_data_clock();
+    wait_status(DATA_RESET, 1, 2000, what);
+
+    apb_write(GAP_MAX, 32'(gap_max));
+    apb_write(BURST_LEN, 32'h1112);
+    commit(1);
+    apb_write(STATUS_CLEAR, 32'h0200_0000);
+
+    // both channels see the same stripes
+    stripes[0] = 40;
+    stripes[1] = 40 + lap;
+    for (int i = 2; i < 5; i++)
+      stripes[i] = stripes[i - 1] + 600;
+    servo_index = 0;
+    servo_mode = SERVO_STRIPES;
+
+    // framing after the second stripe, before the third
+    wait (servo_index >= stripes[1] + 300);
+    apb_read(STATUS, data);
+    $display("%0t: %s: STATUS %h after the second stripe", $realtime, what, data);
+    if (data[25] !== framing)
+      fail($sformatf("%s: FRAMING %b after the second stripe, expected %b", what, data[25], framing));
+
+    wait (servo_index >= stripes[4] + 200);
+    apb_read(STATUS, data);
+    apb_read(FIT_COUNT, count);
+    servo_mode = SERVO_IDLE;
+    $display("%0t: %s: STATUS %h, FIT_COUNT %0d, %0d pos_valid, pos_data %h", $realtime, what, data, count,
+             fits_seen, last_pos);
+    if (data[25] !== framing)
+      fail($sformatf("%s: FRAMING %b after the last stripe, expected %b", what, data[25], framing));
+    if (count !== fits)
+      fail($sformatf("%s: FIT_COUNT %0d, expected %0d", what, count, fits));
+    if (fits_seen != fits)
+      fail($sformatf("%s: %0d pos_valid pulses, expected %0d", what, fits_seen, fits));
+
+    // the two channels' AB and AC add up, and VEL_K is 0 after por_n
+    if (fits_seen > 0) begin
+      ab = (stripes[2] - stripes[0]) % 65536;
+      ac = (stripes[3] - stripes[0]) % 65536;
+      expected = 32'((2 * ab * 65536) / (2 * ac));
+      if (last_pos !== expected)
+        fail($sformatf("%s: pos_data %h, expected %h", what, last_pos, expected));
+    end
+
+    // ck_data out of reset and running again
+    wait_clear(0);
+    retune_req = 0;
+    data_reset = 0;
+    start_data_clock(period_ns);
+    repeat (20) @(posedge ck_data);
+  endtask
+
   task automatic run_servo();
     power_on();
     write_config(0);
@@ -1632,6 +1720,13 @@
     servo_check(4);
     play_and_fit(4, "offsets at the top");
     servo_check(5);
+
+    // stripe gaps around a lap of the 16-bit sample time
+    pos_unlisted = 1;
+    servo_lap(200, 65600, 1, 0);
+    servo_lap(200, 65536, 1, 0);
+    servo_lap(16'hFFFF, 65535, 0, 1);
+    pos_unlisted = 0;
     check_fits();
     check_sticky(arg(2), "servo");
   endtask
@@ -1738,8 +1833,9 @@
   end
 
   // watchdog
+  // The servo run takes about 4.2 ms, most of it in three stripe gaps of about 65,536 samples.
   initial begin
-    #2ms;
+    #6ms;
     fail("watchdog: the run did not finish");
     $display("BENCH FAIL");
     $finish;
