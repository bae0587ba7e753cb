diff -ru a/tests/latency/latency_check.py b/tests/latency/latency_check.py
--- a/tests/latency/latency_check.py
+++ b/tests/latency/latency_check.py
@@ -69,6 +69,7 @@
     config.servo_thresh = 256
     config.burst_len = 0x4444
     config.gap_max = 10
+    config.track_enable = 0xFF
     config.track_offset = [3 * track for track in range(m.TRACKS)]
     config.trim_gain = [kp | (ki << 8) for kp, ki in gains]
     return config
diff -ru a/tests/xcheck/xcheck_tb.sv b/tests/xcheck/xcheck_tb.sv
--- a/tests/xcheck/xcheck_tb.sv
+++ b/tests/xcheck/xcheck_tb.sv
@@ -251,6 +251,7 @@
       write(12'h104 + 12'(32 * k), 12'(16 * k - 64));
       write(12'h108 + 12'(32 * k), k % 2 ? 16'h1020 : 16'h0000);
     end
+    write(12'h038, 8'hFF);
     commit();
     read(12'h000, data);
     read(12'h0F0, data);
@@ -271,6 +272,7 @@
     por_n = 0;
     #($urandom_range(100, 150));
     por_n = 1;
+    write(12'h038, 8'hFF);
     commit();
     #(limit_us * 400ns);
     read(12'h014, data);
