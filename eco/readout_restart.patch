diff --git a/model/sbp_model.py b/model/sbp_model.py
index 74fa213..73c13a5 100644
--- a/model/sbp_model.py
+++ b/model/sbp_model.py
@@ -582,7 +582,7 @@ class Device:
 
     # commands and frame states
 
-    def frame_start(self):
+    def frame_start(self, time=0):
         self.active = list(self.staged)
         for partition in self.partitions:
             partition.empty()
@@ -590,16 +590,17 @@ class Device:
                 partition.marked = True
                 partition.mark_cleared_at = None
         self.clear_pending = False
-        if not self.active[CHAIN_ENABLE]:
-            raise CaseError("a frame starts with no chain enabled")
         self.frame = (self.frame + 1) & 0xFFFF
         self.state = ACQUIRE
         self.note(f"frame {self.frame} starts, " + ", ".join(
             f"{name}={value:#x}" for name, value in zip(REGISTER_NAMES, self.active)))
+        # no chain to wait for
+        if not self.active[CHAIN_ENABLE]:
+            self.readout(time)
 
-    def readout_end(self):
+    def readout_end(self, time=0):
         if self.active[MODE] and not self.stop_pending:
-            self.frame_start()
+            self.frame_start(time)
             return True
         self.stop_pending = False
         self.state = IDLE
@@ -615,7 +616,11 @@ class Device:
 
     def commands(self, words):
         errors = 0
+        started_empty = False
         for action in self.decoder.feed(words):
+            # a frame with no chain enabled waits up to 16 cycles in ACQUIRE, so a later command may find either state
+            if started_empty:
+                raise CaseError("a command follows the start of a frame with no chain enabled in its phase")
             if action[0] == "error":
                 self.count_error()
                 errors += 1
@@ -629,6 +634,7 @@ class Device:
             elif opcode == START and self.state == IDLE:
                 self.frame_start()
                 self.state_changed = True
+                started_empty = not self.active[CHAIN_ENABLE]
             elif opcode == STOP and self.state == ACQUIRE:
                 for partition in self.partitions:
                     partition.empty()
@@ -843,7 +849,7 @@ class Device:
         beats = self.take(phase.beats)
         self.restarted_at_end = False
         if beats and not self.queue and self.state == READOUT:
-            self.restarted_at_end = self.readout_end()
+            self.restarted_at_end = self.readout_end(phase.samples)
         self.previous_quiet = phase.quiet
         self.phase_index += 1
         for partition in self.partitions:
@@ -1074,6 +1080,22 @@ def self_test():
     expect(not before and after and scripted_report(device) == 0,
            "a beat counts when it is taken, and a core reset in mid-report clears the flag")
 
+    # frames with no chain enabled
+    device = Device()
+    taken = device.play(Phase(write_packet(MODE, 1, 0) + start_packet(), None, FULL_REPORT, RESTART_QUIET))
+    restarted = device.state == READOUT and device.frame == 1
+    taken += device.play(Phase(stop_packet(), None, FULL_REPORT))
+    zero = not any(beat for beat, _ in taken[1:FULL_REPORT]) and taken[DATA_BEATS][1]
+    expect(restarted and zero and device.state == IDLE and taken[FULL_REPORT][0] == header_beat(1, 0, 0, 0, 0),
+           "a frame with no chain enabled is read out at its start, all zero, and restarts in continuous mode")
+    device = Device()
+    try:
+        device.play(Phase(write_packet(CHAIN_ENABLE, 0) + start_packet() + stop_packet(), None, FULL_REPORT))
+        refused = False
+    except CaseError:
+        refused = True
+    expect(refused, "a STOP in the phase of a START with no chain enabled is refused")
+
     # burst acceptance
     def quiet_phase(marker_lists, commands=(), beats=0):
         words = max(max(markers) for markers in marker_lists) + BURST_WORDS
