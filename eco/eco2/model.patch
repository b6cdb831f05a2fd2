--- a/model/hpt_model.py
+++ b/model/hpt_model.py
@@ -49,6 +49,20 @@
     return h >> 12
 
 
+def counter_index(address):
+    """Counter index of a COUNTER[b][c] address, or None for any other address"""
+    address &= 0x3FC
+    if ADDR_COUNTER <= address < ADDR_COUNTER + 256:
+        return (address >> 2) & 7
+    return None
+
+
+def counter_mapped(address):
+    # indices 5 to 7 are unmapped from release 1.3
+    index = counter_index(address)
+    return index is not None and index <= DROPS
+
+
 # Scale factor in the 16-bit float format
 def scale_value(scale):
     return (scale & 0x7FF), (scale >> 11) & 0x1F
@@ -143,7 +157,10 @@
         self.index = index
         self.depths = depths
         self.drops = 0
+        self.drops_held = False
+        self.dropped = 0
         self.lone_markers = 0
+        self.marker_drops = []
         self.queue = []
         self.last_issue = None
         self.scale = SCALE_RESET
@@ -188,21 +205,37 @@
                 arriving.append([marker, None, None, None])
         else:
             arriving.extend([[None] + list(a) for a in accesses])
+        dropped = 0
         for entry in arriving:
             ahead = len(self.queue)
             if entry[1] is not None and ahead >= QUEUE_ENTRIES - 1:
-                # unlike the other counts, DROPS stops at all ones
-                self.drops = min(self.drops + 1, MASK40)
+                dropped += 1
+                self.dropped += 1
                 if entry[0] is None:
                     continue
                 self.lone_markers += 1
                 entry = [entry[0], None, None, None]
             self.queue.append(entry)
+        self.count_drops(edge, marker, dropped)
         if self.queue and self.last_issue != edge - 1:
             entry = self.queue.pop(0)
             self.last_issue = edge
             self.issue(edge, entry, on_process)
 
+    def count_drops(self, edge, marker, dropped):
+        """DROPS follows a marker when it arrives, ahead of the accesses of its own cycle"""
+        if marker is not None:
+            kind = marker[0]
+            self.marker_drops.append((edge, kind, dropped))
+            if kind == MARK_CLOSE:
+                self.drops_held = True
+            else:
+                self.drops_held = False
+                self.drops = 0
+        if not self.drops_held:
+            # unlike the other counts, DROPS stops at all ones
+            self.drops = min(self.drops + dropped, MASK40)
+
     def issue(self, edge, entry, on_process):
         marker, key, write, page = entry
         if marker is not None:
@@ -297,7 +330,7 @@
         lists = tuple((depth, tuple(sorted(hot.entries.items()))) for depth, hot in sorted(self.lists.items()))
         return (tuple(map(tuple, self.valid)), tuple(map(tuple, self.tag)), tuple(map(tuple, self.slot)),
                 tuple(map(tuple, self.reuse)), tuple(self.owner), tuple(self.tree.tree), self.x, lists,
-                tuple(tuple(entry) for entry in self.queue), self.frozen, self.scale)
+                tuple(tuple(entry) for entry in self.queue), self.frozen, self.drops_held, self.scale)
 
     def counts(self):
         return self.bins + self.counters + [self.drops]
@@ -369,7 +402,7 @@
             value = self.curve((address - ADDR_CURVE) >> 2)
             self.read_hi = value >> 32
             return value & 0xFFFFFFFF, RESP_OKAY
-        if ADDR_COUNTER <= address < ADDR_COUNTER + 256:
+        if counter_mapped(address):
             offset = address - ADDR_COUNTER
             value = self.banks[offset >> 5].counter((offset >> 2) & 7)
             self.read_hi = value >> 32
