diff -ruN a/model/msr_model.py b/model/msr_model.py
--- a/model/msr_model.py
+++ b/model/msr_model.py
@@ -382,6 +382,7 @@
     link: int = 0
     position: int = 0
     optional: int = 0
+    lossy: bool = False       # may be refused by a full event queue
 
 
 class StreamState:
@@ -426,9 +427,11 @@
         self.aligned = False
         self.losses = 0
         self.symbol_errors = 0
+        self.event_drops = 0          # stays zero, because the event queue is not modelled
         self.streams = [StreamState() for _ in range(STREAMS)]
         self.stores = [PacketStore() for _ in range(STREAMS)]
         self.commit_refused = False
+        self.counted = getattr(self, "counted", [])
         self.tokens = getattr(self, "tokens", [[] for _ in range(STREAMS)])
         self.loss_states = getattr(self, "loss_states", [])
         self.events = getattr(self, "events", [])
@@ -441,6 +444,13 @@
     def link_errors(self):
         return min(self.losses, 0xFFFF) | min(self.symbol_errors, 0xFFFF) << 16
 
+    def count_error(self, position):
+        self.symbol_errors += 1
+        self.counted.append((position, "error"))
+
+    def event_drop_count(self):
+        return min(self.event_drops, 0xFFFF)
+
     def crc01(self, stream):
         crc = self.streams[stream].last_crc
         return crc[0] | crc[1] << 16
@@ -466,6 +476,16 @@
     def release(self, stream, pointer):
         self.stores[stream].read_pointer = pointer & 0xFF
 
+    def clear_counters(self, value):
+        """COUNTER_CLEAR: [0] alignment losses, [1] symbol errors and partial pixels, [2] event drops.
+        The packet drop counts of the stores are kept."""
+        if value & 1:
+            self.losses = 0
+        if value & 2:
+            self.symbol_errors = 0
+        if value & 4:
+            self.event_drops = 0
+
     # link
     def lock(self, link, position):
         self.aligned = True
@@ -475,6 +495,7 @@
         self.loss_states.append([(state.active, state.bit_count, state.packet) for state in self.streams])
         self.aligned = False
         self.losses += 1
+        self.counted.append((position, "loss"))
         self.events.append(Event(EVENT_LINK, 0, (lanes_mask << 4) | (int(marker) << 8), link, position))
         for state in self.streams:
             state.clear()
@@ -487,7 +508,7 @@
                 self.events.append(Event(EVENT_CONFIG, 0, 1, link, position))
             for lane in range(4):
                 if symbols[2 * lane + 1] & CONTROL:
-                    self.symbol_errors += 1
+                    self.count_error(position)
             return
         owner = self.active.owners()[index]
         if owner is None:
@@ -530,15 +551,15 @@
                     state.packet = True
                     self.packet_start(stream, argument, link, position)
                 else:
-                    self.symbol_errors += 1
+                    self.count_error(position)
             elif code == SPE:
                 if state.packet:
                     state.packet = False
                     self.packet_end(stream, link, position)
                 else:
-                    self.symbol_errors += 1
+                    self.count_error(position)
             else:
-                self.symbol_errors += 1
+                self.count_error(position)
             return
         if state.fill:
             return
@@ -561,7 +582,7 @@
     def line_end(self, stream, link, position, frame_end):
         state = self.streams[stream]
         if state.bit_count:
-            self.symbol_errors += 1
+            self.count_error(position)
         state.bits = 0
         state.bit_count = 0
         if self.tokens[stream] and self.tokens[stream][-1].kind == "L":
@@ -666,7 +687,7 @@
 
     def run(self, actions, start_time, end_time, optional_window=120):
         """Actions of kind reset (time, release), commit (position, config), release (position,
-        stream, pointer) and snapshot (position, name)."""
+        stream, pointer), clear (position, value) and snapshot (position, name)."""
         core = self.core
         position_actions = sorted((a for a in actions if a.position is not None), key=lambda a: a.position)
         resets = sorted((a for a in actions if a.kind == "reset"), key=lambda a: a.time)
@@ -697,6 +718,13 @@
             if not event.optional and self.position_time(event.position) >= time:
                 event.optional = window
 
+    def mark_lossy(self, begin, end):
+        """Events of the words in [begin, end) may be lost in a full event queue. Which ones are lost is
+        not modelled, so the testbench counts the missing ones against EVENT_DROPS instead."""
+        for event in self.core.events:
+            if begin <= event.position < end:
+                event.lossy = True
+
     def position_time(self, position):
         return self.link_positions.get(position, 0)
 
@@ -706,12 +734,14 @@
             core.commit(action.arguments["config"], self.link, action.position)
         elif action.kind == "release":
             core.release(action.arguments["stream"], action.arguments["pointer"])
+        elif action.kind == "clear":
+            core.clear_counters(action.arguments["value"])
         elif action.kind == "snapshot":
             self.snapshots[action.arguments["name"]] = self.registers()
 
     def registers(self):
         core = self.core
-        values = {"STATUS": core.status(), "LINK_ERRORS": core.link_errors(), "EVENT_DROPS": 0}
+        values = {"STATUS": core.status(), "LINK_ERRORS": core.link_errors(), "EVENT_DROPS": core.event_drop_count()}
         for stream in range(STREAMS):
             values["CRC01_%d" % stream] = core.crc01(stream)
             values["CRC2_%d" % stream] = core.crc2(stream)
