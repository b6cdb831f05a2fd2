--- a/model/case_writer.py
+++ b/model/case_writer.py
@@ -88,8 +88,12 @@
         self.axil_low = False
         self.core_low_edges = []
         self.axil_low_edges = []
+        self.axil_first_even = None
+        self.axil_last_even = None
+        self.epoch_taken = None
         self.scheduled = {}
         self.free = {"r": 0, "w": 0}
+        self.due = {"r": None, "w": None}
         self.evt_changes = [(0, False)]
         self.pulses = [[] for _ in range(8)]
         self.evt_checked = 0
@@ -124,6 +128,9 @@
         if self.axil_low:
             self.axil_low_edges.append(edge)
             if edge % 2 == 0:
+                if self.axil_last_even != edge - 2:
+                    self.axil_first_even = edge
+                self.axil_last_even = edge
                 self.model.reset_registers()
         self.model.edge(edge, [(lane is not None, lane[0] if lane else 0, lane[1] if lane else 0)
                                for lane in lanes], self.core_low)
@@ -262,8 +269,29 @@
             self.free[channel] = max(self.free[channel], ready + 1)
 
     def after_register_reset(self, last_low):
-        for channel in self.free:
-            self.free[channel] = max(self.free[channel], last_low + 3)
+        for channel, edge in zip("rw", self.register_reset_handshakes()):
+            edge = max(edge, last_low + 4)
+            due = self.due[channel]
+            if due is not None and due >= self.axil_first_even:
+                # the reset ended the transfer without a response
+                self.free[channel] = edge - 1
+            else:
+                self.free[channel] = max(self.free[channel], edge - 1)
+
+    def register_reset_handshakes(self):
+        """First read and write handshake edges that the last register reset allows"""
+        # The ready outputs rise after edge a + 2, where a is the reset's last
+        # clk_axil edge. A register reset that ends an EPOCH write during its
+        # wait (first sampled from n + 2 to n + 52), whatever its marker,
+        # holds the write readies until n + 52 as well, unless a core reset
+        # clears the wait meanwhile.
+        last = self.axil_last_even
+        write_ready = last + 2
+        n = self.epoch_taken
+        if n is not None and n + 2 <= self.axil_first_even <= n + 52 and \
+                not any(n <= edge <= last for edge in self.core_low_edges):
+            write_ready = max(write_ready, n + 52)
+        return last + 4, write_ready + 2
 
     # Register transfers
     def _handshake_edge(self, order):
@@ -274,12 +302,20 @@
         """Handshake edge of a transfer started in this slot on a free channel"""
         return self._handshake_edge(0)
 
-    def write(self, address, data, order=0, delay=0, mode=EXACT, wait=True, handshake=True, expect=None):
+    def write(self, address, data, order=0, delay=0, mode=EXACT, wait=True, handshake=True, expect=None,
+              taken=None):
         marker = address & 0x3FC == ADDR_EPOCH and data & 3
-        if wait:
+        if wait and taken is None:
             self.idle_until(max(self.free["w"], self.marker_quiet_until if marker else 0))
-        assert self.k >= self.free["w"] or not handshake, "write channel busy"
         n = self._handshake_edge(order)
+        if taken is None:
+            assert self.k >= self.free["w"] or not handshake, "write channel busy"
+        else:
+            # raised at once and held off by the ready outputs until that edge
+            assert handshake and taken >= n and taken > self.free["w"], "write taken at %d" % taken
+            n = taken
+        if address & 0x3FC == ADDR_EPOCH and handshake:
+            self.epoch_taken = n
         latency = response_time(address, True)
         if marker:
             assert n > self.marker_quiet_until, "%s: marker at slot %d during an exact read" % (self.name, self.k)
@@ -301,6 +337,7 @@
                    | (latency << 74) | (resp << 82) | (mode << 84) | (order << 87) | (delay << 89))
         self.emit(word(OP_WRITE, payload))
         self.free["w"] = self._busy_until("w", n, handshake, latency, delay)
+        self.due["w"] = n + latency if handshake else None
         if address & 0x3FC == ADDR_EPOCH and data & 3 == MARK_CLOSE:
             self.closed_since = n + latency
         elif address & 0x3FC == ADDR_EPOCH and data & 3:
@@ -318,11 +355,15 @@
         return address & 0x3FC in (ADDR_THRESHOLD, ADDR_SCALE, ADDR_EPOCH)
 
     def read(self, address, check=True, delay=0, mode=EXACT, wait=True, handshake=True, record=False,
-             expect=None):
-        if wait:
+             expect=None, taken=None):
+        if wait and taken is None:
             self.idle_until(self.free["r"])
-        assert self.k >= self.free["r"] or not handshake, "read channel busy"
         n = self._handshake_edge(0)
+        if taken is None:
+            assert self.k >= self.free["r"] or not handshake, "read channel busy"
+        else:
+            assert handshake and taken >= n and taken > self.free["r"], "read taken at %d" % taken
+            n = taken
         latency = response_time(address, False)
         span = 0
         if mode == BETWEEN:
@@ -342,6 +383,7 @@
                    | (delay << 89) | ((1 if record else 0) << 96) | (span << 97))
         self.emit(word(OP_READ, payload))
         self.free["r"] = self._busy_until("r", n, handshake, latency, delay)
+        self.due["r"] = n + latency if handshake else None
         return data
 
     @staticmethod
--- a/model/gen_cases.py
+++ b/model/gen_cases.py
@@ -602,6 +602,7 @@
     rng = random.Random(41)
     case.start(opening=("together", 0))
     case.noise(True)
+    responses_at_register_reset(case)
     pools = [Pool(rng, bank, 30) for bank in range(8)]
     case.note("fill the bins")
     for _ in range(600):
@@ -739,6 +740,86 @@
     return case
 
 
+def register_reset_at(case, first):
+    """Hold rst_axil_n low at its minimum length, first sampled at the even edge first"""
+    assert first % 2 == 0 and case.k < first
+    case.idle_until(first - 1)
+    case.reset_pins(False, True)
+    case.idle(4)
+    case.reset_pins(False, False)
+    case.after_register_reset(first + 2)
+
+
+def responses_at_register_reset(case):
+    """Register resets at the edge at which a response falls due, and during EPOCH writes"""
+    # Each transfer's response falls due at the first edge of a register
+    # reset, so it ends without one. A read and a write are raised in the
+    # first cycle after the reset and must be taken at the first edges that
+    # the ready outputs allow.
+    transfers = (
+        ("r", 0x200 + 32 * 3 + 4 * 1, None),
+        ("w", ADDR_THRESHOLD, 0x0B000),
+        ("r", ADDR_CURVE + 4 * 5, None),
+        ("w", ADDR_EPOCH, MARK_OPEN),
+    )
+    pages = [addr(bank, 60 + bank, 0x1A0) for bank in range(8)]
+    for channel, address, data in transfers:
+        write = channel == "w"
+        latency = response_time(address, write)
+        case.note("register reset first sampled at n + %d, where the response of a %s of 0x%03x falls due"
+                  % (latency, "write" if write else "read", address))
+
+        # Change the counts, so that the read after the reset shows new values
+        case.wait_channels()
+        bank_streams(case, [[page, page] for page in pages])
+        case.wait_quiet()
+
+        # Start the transfer and reset the register slave when its response falls due
+        if write:
+            case.write(address, data, mode=NO_RESPONSE)
+        else:
+            case.read(address, mode=NO_RESPONSE)
+        n = case.due[channel] - latency
+        register_reset_at(case, n + latency)
+
+        # Raise a read of the same address and a write at once
+        read_edge, write_edge = case.register_reset_handshakes()
+        assert read_edge == write_edge == n + latency + 6
+        case.read(address, taken=read_edge)
+        case.write(ADDR_THRESHOLD, THRESHOLD_RESET, taken=write_edge)
+
+    # A resample marker placed before the reset loads the SCALE written with
+    # it, and the copy that the top sends after the reset (the reset value)
+    # waits for the marker. Hits at distance 1 land in bin 8, 12 and then 6.
+    hits = [[addr(bank, 70 + bank, 0x1B0 + i) for i in (0, 1, 0)] for bank in range(8)]
+    for first, scale_word, bank, bin_number in ((2, 0x2400, 1, 8), (20, 0x3400, 6, 12), (None, None, 3, 6)):
+        # Start the resample, and reset the register slave while its write waits
+        case.wait_channels()
+        case.wait_quiet()
+        if first is None:
+            case.note("resample after the register resets, with the reset SCALE in the banks' copy")
+            case.epoch(MARK_RESAMPLE)
+            case.wait_channels()
+        else:
+            case.note("register reset first sampled at n + %d of a resample with SCALE 0x%04x" % (first, scale_word))
+            case.write(ADDR_SCALE, scale_word)
+            n = case.epoch(MARK_RESAMPLE, mode=NO_RESPONSE)
+            register_reset_at(case, n + first)
+            read_edge, write_edge = case.register_reset_handshakes()
+            assert read_edge == n + first + 6 and write_edge == n + 54
+            case.read(ADDR_SCALE, taken=read_edge)
+            case.write(ADDR_THRESHOLD, THRESHOLD_RESET, taken=write_edge)
+
+        # Hit once at distance 1, then read the curve
+        for page in hits[bank]:
+            case.cycle((page, 0))
+            case.idle(1)
+        case.wait_quiet()
+        assert case.model.banks[bank].bins[bin_number] == 1
+        case.check_curve(sorted(set(informative_points(case)) | {0, 63}))
+    case.wait_channels()
+
+
 # Register decode: every address bit that the decode reads, each written and read alone
 ALIAS_BASES = (ADDR_THRESHOLD, ADDR_SCALE, ADDR_EPOCH, ADDR_READ_HI)
 UNMAPPED_HIGH = (0x300, 0x304, 0x308, 0x30C, 0x310, 0x340, 0x380, 0x3FC)
@@ -1416,10 +1497,76 @@
     resample_window(case)
     scale_bits(case)
     increments_under_reads(case)
+    resample_at_register_reset(case)
     case.finish()
     return case
 
 
+def resample_at_register_reset(case):
+    """A resample marker that waits behind a full queue through a register reset"""
+    # Edges count from an even origin t. Bank 2's queue is full when the
+    # marker is placed at t + 52, so the bank issues it after the register
+    # reset of t + 54 and t + 56. It must load the SCALE written before the
+    # marker (16), and each hit of the loop after it at distance 3 lands in
+    # bin 11. A staged copy refreshed at the reset would give 8 and bin 9.
+    case.note("resample marker in a full queue of bank 2 through a register reset, with SCALE 16")
+    case.wait_channels()
+    case.wait_quiet()
+    t = case.k + case.k % 2
+
+    # Write THRESHOLD and SCALE 16
+    case.idle_until(t + 13)
+    assert case.write(ADDR_THRESHOLD, THRESHOLD_RESET, wait=False) == t + 14
+    case.idle_until(t + 21)
+    assert case.write(ADDR_SCALE, 0x2400, wait=False) == t + 22
+
+    # Send new pages of bank 2 on both lanes from t + 27 to t + 56, and the
+    # marker at t + 52
+    case.idle_until(t + 26)
+    fresh = iter(addr(2, (37 * i) % 256, 0x5000 + i) for i in range(60))
+    while case.k < t + 56:
+        if case.k == t + 49:
+            n = case.epoch(MARK_RESAMPLE, wait=False, mode=NO_RESPONSE)
+            assert n == t + 50
+        if case.k == t + 53:
+            case.reset_pins(False, True)
+        case.cycle((next(fresh), 0), (next(fresh), 0))
+    assert case.model.banks[2].dropped > 0 and case.model.banks[2].queue
+
+    # Loop over four pages, one access every second cycle from t + 57. The
+    # first write after the reset is raised at once and must wait for the
+    # marker until n + 52.
+    loop = [addr(2, 200 + i, 0x5100 + i) for i in range(4)]
+    for step in range(200):
+        case.cycle((loop[step % 4], 0))
+        if step == 0:
+            case.reset_pins(False, False)
+            case.after_register_reset(t + 56)
+            read_edge, write_edge = case.register_reset_handshakes()
+            assert (read_edge, write_edge) == (t + 60, n + 54)
+            case.read(ADDR_SCALE, taken=read_edge)
+            case.write(ADDR_SCALE, 0x2300, taken=write_edge)
+        case.idle(1)
+
+    # Read every counter and the whole curve
+    case.wait_quiet()
+    case.check_all_counters(indices=range(5))
+    case.check_curve()
+    assert case.model.curve(10) == 0 and case.model.curve(11) > 0
+
+    # Resample with the SCALE written after the reset (12), which moves the
+    # same hits to bin 10
+    case.note("resample after the register reset with the SCALE written after it, 12")
+    case.epoch(MARK_RESAMPLE)
+    case.wait_channels()
+    for step in range(40):
+        case.cycle((loop[step % 4], 0))
+        case.idle(1)
+    case.wait_quiet()
+    case.check_curve(sorted(set(informative_points(case)) | {0, 63}))
+    assert case.model.curve(9) == 0 and case.model.curve(63) == case.model.curve(10) > 0
+
+
 def bank_streams(case, streams, writes=3):
     """Run one stream per bank, lane 0 for banks 0 to 3 and lane 1 for banks 4 to 7"""
     # each bank takes an access every fourth cycle
