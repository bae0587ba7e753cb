diff -ru a/model/dtp_model.py b/model/dtp_model.py
--- a/model/dtp_model.py
+++ b/model/dtp_model.py
@@ -251,20 +251,22 @@
         self.count += 1
         threshold = signed(config.servo_thresh, 13)
         if n >= 1 and last > threshold and last >= older and last > value:
-            return self.on_stripe((n - 1) & 0xFFFF, config)
+            return self.on_stripe(n - 1, config)
         return None
 
-    def on_stripe(self, time, config):
+    def on_stripe(self, sample, config):
+        """Frame a stripe at a sample index, counted from reset without wrapping."""
+        time = sample & 0xFFFF
         self.stripes.append(time)
         lengths = config.burst_lengths()
-        if self.stripe > 0 and ((time - self.previous) & 0xFFFF) > config.gap_max:
+        if self.stripe > 0 and sample - self.previous > config.gap_max:
             self.framing_errors += 1
             self.burst = 0
             self.stripe = 0
         if self.stripe == 0:
             self.times[self.burst] = time
         self.stripe += 1
-        self.previous = time
+        self.previous = sample
         if self.stripe >= lengths[self.burst]:
             self.stripe = 0
             self.burst += 1
