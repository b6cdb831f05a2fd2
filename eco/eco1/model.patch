--- a/model/case_writer.py
+++ b/model/case_writer.py
@@ -23,6 +23,7 @@
 OP_CHECK_PUSH = 0x22
 OP_QUIET = 0x23
 OP_PROBE = 0x24
+OP_PRELOAD = 0x25
 OP_LATENCY = 0x30
 OP_RATE = 0x31
 OP_FIGURES = 0x32
@@ -45,6 +46,9 @@
 # Push check flags
 MUST_LAST, ONCE, NEVER, MAY = 1, 2, 4, 8
 
+# Edges between the last queue step and a counter preload
+PRELOAD_MARGIN = 6
+
 
 def word(op, payload=0):
     return (op << 120) | payload
@@ -426,6 +430,17 @@
         self.evt(True)
         return counts, delta
 
+    # Counter preload through the testbench
+    def preload_drops(self, bank, value):
+        """Load DROPS of one bank between two edges, once no access is on its way to a bank"""
+        # The interface does not say at which edge a drop reaches the counter,
+        # so the load waits a few edges past the model's last queue step.
+        while not self.model.quiet():
+            self.idle(1)
+        self.idle(PRELOAD_MARGIN)
+        self.model.banks[bank].load_drops(value)
+        self.emit(word(OP_PRELOAD, (value & ((1 << 40) - 1)) | (bank << 40)))
+
     # Lookup events
     def check_evt(self):
         edge_limit = self.k
--- a/model/gen_cases.py
+++ b/model/gen_cases.py
@@ -1932,6 +1932,136 @@
     return case
 
 
+# DROPS at its limit from release 1.1, by hand, since the testbench loads the count
+DROPS_LIMIT = (1 << 40) - 1
+
+# Read handshakes around the E0 of the accesses whose drop takes DROPS to its limit
+LIMIT_OFFSETS = range(-8, 6)
+
+
+def drops_limit():
+    """DROPS stops at 2^40 - 1 and holds there until a core reset"""
+    case = Case("drops_limit", "drops_limit: DROPS across 2^40 - 1 from loaded counts, a run by hand")
+    case.start()
+    pages = [[addr(bank, 90 + bank, 0x2D0 + lane) for lane in range(2)] for bank in range(8)]
+
+    def lanes(bank, count):
+        return [(pages[bank][lane], lane) for lane in range(count)]
+
+    def overload(bank, drops, read_at=None, expect=None):
+        """Fill the queue of an idle bank to seven entries, then drop 1 or 2 accesses at each issue edge"""
+        # Cycles of 2, 2, 2, 2, 1 and 1 accesses leave seven entries waiting
+        # and none dropped. Each step then comes at an issue edge, and one
+        # access between two steps fills the queue again.
+        counts = case.model.banks[bank]
+        while not case.model.quiet():
+            case.idle(1)
+        pattern = [2, 2, 2, 2, 1, 1]
+        for i, count in enumerate(drops):
+            pattern += [1, count] if i else [count]
+        n = None
+        if read_at is not None:
+            # place the read's handshake at read_at edges from the E0 of the single step
+            assert len(drops) == 1
+            case.wait_channels()
+            pattern = [0] * (8 + (case.k + 8 + len(pattern) + read_at) % 2) + pattern
+            n = case.k + len(pattern) + read_at
+        before = counts.drops
+        for count in pattern:
+            if case.k + 2 == n:
+                case.counter(bank, 4, wait=False, mode=BETWEEN, expect=expect)
+            if count:
+                case.cycle(*lanes(bank, count))
+            else:
+                case.idle(1)
+        if n is not None and case.k + 2 <= n:
+            case.idle_until(n - 2)
+            case.counter(bank, 4, wait=False, mode=BETWEEN, expect=expect)
+        while not case.model.quiet():
+            case.idle(1)
+        assert counts.drops == min(before + sum(drops), DROPS_LIMIT), \
+            "%s: bank %d dropped other than %s" % (case.name, bank, drops)
+
+    def check(bank, value):
+        case.wait_quiet()
+        assert case.model.banks[bank].drops == value
+        case.counter(bank, 4)
+        case.read_hi()
+
+    case.note("single and double drops in bank 0 from a count of zero")
+    overload(0, [1])
+    overload(0, [2])
+    check(0, 3)
+
+    for bank in (0, 5):
+        case.note("bank %d: DROPS loaded with 2^40 - 5, then steps of one and two up to 2^40 - 2" % bank)
+        case.preload_drops(bank, DROPS_LIMIT - 4)
+        check(bank, DROPS_LIMIT - 4)
+        overload(bank, [1])
+        check(bank, DROPS_LIMIT - 3)
+        overload(bank, [2])
+        check(bank, DROPS_LIMIT - 1)
+        case.note("bank %d: an increment of two from 2^40 - 2 ends at 2^40 - 1" % bank)
+        overload(bank, [2])
+        check(bank, DROPS_LIMIT)
+        case.note("bank %d: single, double and mixed drops hold at 2^40 - 1" % bank)
+        overload(bank, [1])
+        check(bank, DROPS_LIMIT)
+        overload(bank, [2])
+        check(bank, DROPS_LIMIT)
+        overload(bank, [2, 1, 2, 1, 2, 2])
+        check(bank, DROPS_LIMIT)
+
+    for bank, start, drops in ((5, 2, [1]), (0, 3, [2]), (5, 3, [1, 2, 1]), (0, 4, [1, 2, 2, 1])):
+        case.note("bank %d: DROPS loaded with 2^40 - %d, then drops of %s across the limit"
+                  % (bank, start, ", ".join(str(d) for d in drops)))
+        case.preload_drops(bank, DROPS_LIMIT + 1 - start)
+        check(bank, DROPS_LIMIT + 1 - start)
+        overload(bank, drops)
+        check(bank, DROPS_LIMIT)
+
+    case.note("close, open and resample markers leave DROPS at 2^40 - 1")
+    for kind in (1, 2):
+        case.epoch(kind)
+        overload(5, [2])
+    case.resample(THRESHOLD_RESET, SCALE_RESET)
+    overload(0, [1])
+    for bank in (0, 5):
+        check(bank, DROPS_LIMIT)
+
+    for bank in (0, 5):
+        for start, span in ((DROPS_LIMIT - 1, 1), (DROPS_LIMIT, 0)):
+            case.note("bank %d: counter reads around a double drop from 2^40 - %d see the value before or "
+                      "after it" % (bank, DROPS_LIMIT + 1 - start))
+            for offset in LIMIT_OFFSETS:
+                case.preload_drops(bank, start)
+                overload(bank, [2], read_at=offset, expect=(start & 0xFFFFFFFF, span))
+                case.read_hi()
+            check(bank, DROPS_LIMIT)
+
+    case.note("each bit of the upper and the lower half in turn clear, then a double drop")
+    for bit in range(20):
+        upper = ((((1 << 20) - 1) ^ (1 << bit)) << 20) | 0xFFFFE
+        lower = DROPS_LIMIT ^ (1 << bit)
+        west, east = bit % 4, 4 + (bit + 1) % 4
+        case.preload_drops(west, upper)
+        case.preload_drops(east, lower)
+        overload(west, [2])
+        overload(east, [2])
+        check(west, upper + 2)
+        check(east, min(lower + 2, DROPS_LIMIT))
+
+    check_state(case)
+    case.note("a core reset clears DROPS of every bank")
+    case.core_reset()
+    for bank in range(8):
+        check(bank, 0)
+    overload(5, [1])
+    check(5, 1)
+    case.finish()
+    return case
+
+
 TESTS = {
     "workload": workload,
     "latency": latency,
@@ -1948,6 +2078,7 @@
     "random_2": lambda: random_traffic(2),
     "drops_carry": drops_carry,
     "curve_carry": curve_carry,
+    "drops_limit": drops_limit,
 }
 
 
--- a/model/hpt_model.py
+++ b/model/hpt_model.py
@@ -170,9 +170,13 @@
         if index < 4:
             return self.counters[index] & MASK40
         if index == DROPS:
-            return self.drops & MASK40
+            return self.drops
         return 0
 
+    def load_drops(self, value):
+        assert 0 <= value <= MASK40
+        self.drops = value
+
     # Queue step at one edge
     def step(self, edge, marker, accesses, on_process):
         arriving = []
@@ -187,7 +191,8 @@
         for entry in arriving:
             ahead = len(self.queue)
             if entry[1] is not None and ahead >= QUEUE_ENTRIES - 1:
-                self.drops += 1
+                # unlike the other counts, DROPS stops at all ones
+                self.drops = min(self.drops + 1, MASK40)
                 if entry[0] is None:
                     continue
                 self.lone_markers += 1
@@ -301,7 +306,7 @@
         values = [value + times * step for value, step in zip(self.counts(), delta)]
         self.bins = values[:64]
         self.counters = values[64:68]
-        self.drops = values[68]
+        self.drops = min(values[68], MASK40)
 
 
 class Tracker:
