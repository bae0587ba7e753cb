diff -ru a/model/dtp_model.py b/model/dtp_model.py
--- a/model/dtp_model.py
+++ b/model/dtp_model.py
@@ -92,7 +92,7 @@
         self.servo_thresh = 0x0100
         self.burst_len = 0x4455
         self.gap_max = 0x0040
-        self.track_enable = 0xFF
+        self.track_enable = 0x00
         self.track_offset = [0] * TRACKS
         self.tilt_coef = [0] * TRACKS
         self.trim_gain = [0] * TRACKS
diff -ru a/model/gen_cases.py b/model/gen_cases.py
--- a/model/gen_cases.py
+++ b/model/gen_cases.py
@@ -213,8 +213,10 @@
         return self.case.config(writes)
 
     def setup(self, writes):
-        """A full configuration: every register that the writes leave out is written with its reset value."""
+        """A full configuration: every register that the writes leave out is written with its reset value, except
+        TRACK_ENABLE, which enables every track."""
         defaults = m.Config()
+        defaults.track_enable = 0xFF
         named = {address for address, _ in writes}
         full = [(address, defaults.read(address)) for address in MAIN_REGISTERS if address not in named]
         return self.config(full + writes)
