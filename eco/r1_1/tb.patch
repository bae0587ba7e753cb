diff -ru a/tb/dtp_tb.sv b/tb/dtp_tb.sv
--- a/tb/dtp_tb.sv
+++ b/tb/dtp_tb.sv
@@ -981,6 +981,16 @@
         if (error !== 0 || waits != 0)
           fail($sformatf("%s: first apb transfer, pslverr %b, %0d wait cycles", what, error, waits));
         apb_expect(TRACK_OFFSET + 12'h060, 32'h155, what);
+
+        // enable before the first frame
+        // A commit copies every staging register, so the offset written above returns to its reset value first.
+        apb_read(TRACK_ENABLE, data);
+        $display("%0t: %s: TRACK_ENABLE reads %h after por_n, expected 00", $realtime, what, data);
+        if (data !== 0)
+          fail($sformatf("%s: TRACK_ENABLE reads %h after por_n", what, data));
+        apb_write(TRACK_OFFSET + 12'h060, 0);
+        apb_write(TRACK_ENABLE, 32'hFF);
+        apb_write(COMMIT, 1);
       end
       begin
         repeat (3) @(posedge ck_servo);
@@ -1130,6 +1140,82 @@
     #1500;
     por_pulse(100, 1);
     after_por("por and retune together");
+    enable_after_por();
+  endtask
+
+  task automatic quiet_tracks(input string what);
+    int total;
+    total = 0;
+    for (int k = 0; k < 8; k++)
+      total += beats[k];
+    $display("%0t: %s: no det_valid before the enable is committed, outputs %0d %0d %0d %0d %0d %0d %0d %0d",
+             $realtime, what, beats[0], beats[1], beats[2], beats[3], beats[4], beats[5], beats[6], beats[7]);
+    if (total != 0)
+      fail($sformatf("%s: %0d outputs before the enable is committed", what, total));
+  endtask
+
+  // tracks stay idle after por_n until an enable is committed, through a retune as well
+  task automatic enable_after_por();
+    logic [31:0] data;
+    logic [7:0] mask;
+    int cycles;
+    mask = 8'h96;
+    adc_mode = ADC_JUNK;
+    servo_mode = SERVO_JUNK;
+    #1500;
+    por_pulse(100, 0);
+    pos_index = 0;
+    fits_seen = 0;
+    fits_sent = 0;
+    for (int k = 0; k < 8; k++)
+      beats[k] = 0;
+    cycles = data_cycles;
+
+    // samples in every cycle and a valid bank, enable at its reset value
+    repeat (3) @(posedge ck_servo);
+    play_servo(0, 0, 0);
+    wait (servo_done);
+    wait_fits(fits_sent, "enable after por");
+    #1000;
+    repeat (1000) @(negedge ck_data);
+    $display("%0t: %0d ck_data cycles of samples since por_n, %0d fits", $realtime, data_cycles - cycles,
+             fits_seen);
+    quiet_tracks("enable at its reset value");
+
+    // a restart takes the committed copy, still 0
+    retune_pulse(100);
+    #2000;
+    repeat (500) @(negedge ck_data);
+    quiet_tracks("retune before the enable");
+
+    // a staging write alone starts nothing
+    apb_write(TRACK_ENABLE, 32'(mask));
+    repeat (500) @(negedge ck_data);
+    quiet_tracks("TRACK_ENABLE written, not committed");
+
+    // enable committed in mid-traffic, only the enabled tracks start
+    apb_write(COMMIT, 1);
+    quiet_tracks("up to the COMMIT write");
+    wait_status(BUSY, 0, 5000, "enable committed in mid-traffic");
+    #1000;
+    $display("%0t: enable %h committed in mid-traffic: outputs %0d %0d %0d %0d %0d %0d %0d %0d", $realtime, mask,
+             beats[0], beats[1], beats[2], beats[3], beats[4], beats[5], beats[6], beats[7]);
+    for (int k = 0; k < 8; k++)
+      if ((beats[k] > 0) != mask[k])
+        fail($sformatf("enable committed in mid-traffic: track %0d gave %0d outputs with enable %b", k, beats[k],
+                       mask[k]));
+    check_activity(mask, "enable committed in mid-traffic");
+
+    // retune after the enable, the enabled tracks resume from the committed copy
+    retune_pulse(100);
+    #2000;
+    check_activity(mask, "retune after the enable");
+    $display("%0t: retune after the enable %h: outputs %0d %0d %0d %0d %0d %0d %0d %0d", $realtime, mask,
+             beats[0], beats[1], beats[2], beats[3], beats[4], beats[5], beats[6], beats[7]);
+    apb_read(TRACK_ENABLE, data);
+    if (data !== 32'(mask))
+      fail($sformatf("TRACK_ENABLE reads %h after the retune, expected %h", data, mask));
+    adc_mode = ADC_IDLE;
   endtask
 
   // crossings: resets at the minimum length in every cycle of the transfers between the clocks
@@ -1322,7 +1408,7 @@
     rw[3] = '{SERVO_THRESH, 32'h1FFF, 32'h0100};
     rw[4] = '{BURST_LEN, 32'hFFFF, 32'h4455};
     rw[5] = '{GAP_MAX, 32'hFFFF, 32'h0040};
-    rw[6] = '{TRACK_ENABLE, 32'hFF, 32'hFF};
+    rw[6] = '{TRACK_ENABLE, 32'hFF, 32'h00};
     for (int k = 0; k < 8; k++) begin
       rw[7 + 3 * k] = '{TRACK_OFFSET + 12'(32 * k), 32'h3FF, 32'h0};
       rw[8 + 3 * k] = '{TILT_COEF + 12'(32 * k), 32'hFFF, 32'h0};
@@ -1331,7 +1417,7 @@
   endtask
 
   task automatic check_read_only(input string what);
-    apb_expect(ID, 32'h4454_5031, what);
+    apb_expect(ID, 32'h4454_5032, what);
     apb_expect(COMMIT, 0, what);
     apb_expect(STATUS, 0, what);
     apb_expect(STATUS_CLEAR, 0, what);
@@ -1376,6 +1462,7 @@
     power_on();
     #1000;
     list_registers();
+    $display("%0t: reset values after por_n: ID 44545032, TRACK_ENABLE 00 and every other register", $realtime);
     check_read_only("reset value");
     check_staging("reset value");
 
