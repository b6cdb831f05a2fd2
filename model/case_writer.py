"""Command stream of one testbench run, built beside the reference model"""

import bisect

from hpt_model import (
    ADDR_CURVE, ADDR_EPOCH, ADDR_READ_HI, ADDR_SCALE, ADDR_THRESHOLD, DEPTHS, MARK_CLOSE, RESP_OKAY,
    RESP_SLVERR, Tracker, make_hash, page_unhash,
)

# Command codes, one 128-bit word each, code in bits 127 to 120
OP_CYCLE = 0x01
OP_IDLE = 0x02
OP_RESET = 0x03
OP_HOT_READY = 0x04
OP_SCAN = 0x05
OP_EVT = 0x06
OP_REPEAT = 0x07
OP_NOISE = 0x08
OP_WRITE = 0x10
OP_READ = 0x11
OP_CHECK_EVT = 0x20
OP_CLEAR_PUSH = 0x21
OP_CHECK_PUSH = 0x22
OP_QUIET = 0x23
OP_PROBE = 0x24
OP_LATENCY = 0x30
OP_RATE = 0x31
OP_FIGURES = 0x32
OP_NOTE = 0x40
OP_NOTE_END = 0x41
OP_END = 0xFF

# Response checking modes
EXACT, SLVERR_BY, EITHER_BY, NO_RESPONSE, BETWEEN = range(5)

FREE = 0xFFFFFFFF

# Time for the merge to run several rounds after the lists stop changing
SETTLE = 900
QUIET = 450

# A page out of the lists this long has missed a whole merge round, so the push unit forgot it
FORGET = 1100

# Push check flags
MUST_LAST, ONCE, NEVER, MAY = 1, 2, 4, 8


def word(op, payload=0):
    return (op << 120) | payload


def lane_bits(lane):
    if lane is None:
        return 0
    address, write = lane
    return (1 << 41) | ((1 if write else 0) << 40) | (address & ((1 << 40) - 1))


def address_of(bank, set_index, tag, offset=0):
    return (page_unhash(make_hash(bank, set_index, tag)) << 12) | (offset & 0xFFF)


def response_time(address, write):
    address &= 0x3FC
    if write:
        return 52 if address == ADDR_EPOCH else 2
    if ADDR_CURVE <= address < ADDR_CURVE + 256:
        return 16 + 2 * ((address - ADDR_CURVE) >> 2)
    if 0x200 <= address < 0x300:
        return 16
    return 2


class Case:
    def __init__(self, name, description):
        self.name = name
        self.description = description
        self.words = []
        self.model = Tracker()
        self.k = 1
        # the testbench holds both reset pins high at the first edge
        self.core_low = False
        self.axil_low = False
        self.core_low_edges = []
        self.axil_low_edges = []
        self.scheduled = {}
        self.free = {"r": 0, "w": 0}
        self.evt_changes = [(0, False)]
        self.pulses = [[] for _ in range(8)]
        self.evt_checked = 0
        self.last_lookup = 0
        self.depth_probe = False
        self.closed_since = None
        self.quiet_until = 0
        self.marker_quiet_until = 0

    # Basic stream
    def emit(self, value):
        self.words.append(value)

    def note(self, text):
        data = text.encode("ascii")
        chunks = [data[i:i + 15] for i in range(0, len(data), 15)] or [b""]
        for i, chunk in enumerate(chunks):
            op = OP_NOTE_END if i == len(chunks) - 1 else OP_NOTE
            self.emit(word(op, int.from_bytes(chunk.ljust(15, b"\0"), "big")))

    def _advance(self, lanes):
        edge = self.k + 1
        for action in self.scheduled.pop(edge, []):
            action()
        if self.core_low:
            self._drain_lookups()
            if not self.core_low_edges or self.core_low_edges[-1] != edge - 1:
                # evt_lookup is low from the second edge after the pin is first sampled low
                self.pulses = [[pulse for pulse in pulses if pulse < edge + 2] for pulses in self.pulses]
            self.core_low_edges.append(edge)
            self.model.reset_core()
        if self.axil_low:
            self.axil_low_edges.append(edge)
            if edge % 2 == 0:
                self.model.reset_registers()
        self.model.edge(edge, [(lane is not None, lane[0] if lane else 0, lane[1] if lane else 0)
                               for lane in lanes], self.core_low)
        self._drain_lookups()
        self.k += 1

    def _drain_lookups(self):
        for bank in self.model.banks:
            if bank.lookups:
                self.pulses[bank.index].extend(bank.lookups)
                self.last_lookup = max(self.last_lookup, bank.lookups[-1])
                bank.lookups = []

    def cycle(self, lane0=None, lane1=None):
        assert self.k >= self.quiet_until or (lane0 is None and lane1 is None), \
            "%s: traffic at slot %d during an exact read" % (self.name, self.k)
        self.emit(word(OP_CYCLE, lane_bits(lane0) | (lane_bits(lane1) << 42)))
        self._advance([lane0, lane1])

    def idle(self, count):
        if count <= 0:
            return
        self.emit(word(OP_IDLE, count))
        for _ in range(count):
            self._advance([None, None])

    def idle_until(self, slot):
        self.idle(slot - self.k)

    # Pins
    def reset_pins(self, core_low, axil_low):
        self.core_low = core_low
        self.axil_low = axil_low
        self.emit(word(OP_RESET, (0 if core_low else 1) | ((0 if axil_low else 1) << 1)))

    def hot_ready(self, mode, percent=50):
        self.emit(word(OP_HOT_READY, mode | (percent << 8)))

    def scan(self, enable):
        # the testbench stops judging the outputs from the shift to the next reset
        if enable:
            self.wait_channels()
        self.emit(word(OP_SCAN, 1 if enable else 0))

    def noise(self, enable):
        # the testbench drives other values on the AXI4-Lite address and data inputs outside their valid cycles
        self.emit(word(OP_NOISE, 1 if enable else 0))

    def evt(self, enable):
        self.evt_changes.append((self.k, enable))
        self.emit(word(OP_EVT, 1 if enable else 0))

    def evt_enabled(self, edge):
        slots = [slot for slot, _ in self.evt_changes]
        i = bisect.bisect_left(slots, edge) - 1
        return self.evt_changes[i][1]

    # Resets
    def start(self, probe=False, opening=None):
        self.note(self.description)
        if opening is None:
            self.reset_pins(True, True)
            self.idle(8)
            self.reset_pins(False, False)
            self.idle(16)
            self.evt(True)
            self.hot_ready(1)
        else:
            self.power_up(*opening)
        if probe:
            self.probe_depth()

    def power_up(self, order, phase):
        """Open with both resets at their minimum length, from the start state"""
        # Under a random start the design runs a few cycles before the first
        # reset edge, which falls on an edge of the given parity. The outputs
        # count once both domains have left reset.
        self.evt(True)
        self.hot_ready(1)
        self.idle(3)
        if (self.k + 1) % 2 != phase:
            self.idle(1)
        assert order in ("together", "register_then_core")
        if order == "together":
            self.note("both resets together at their minimum length from the start state, phase %d" % phase)
            self.reset_pins(True, True)
            self.idle(4)
        else:
            # a register reset first, so that no request from an unreset register slave reaches the
            # core side after its reset
            self.note("register reset and then core reset, each alone at its minimum length from the "
                      "start state, phase %d" % phase)
            self.reset_pins(False, True)
            self.idle(4)
            self.reset_pins(False, False)
            self.idle(3)
            self.reset_pins(True, False)
            self.idle(4)
        self.reset_pins(False, False)
        self.after_core_reset(self.k + 1)
        self.after_register_reset(self.k - self.k % 2)

    def core_reset(self, length=4, with_axil=False, access=None, during=None, phase=None):
        """Reset the core domain, and give an access in the first cycle after it"""
        self.wait_channels()
        self.idle_until(self.quiet_until)
        # the first low edge falls on an edge of the given parity
        if phase is not None and (self.k + 1) % 2 != phase:
            if during is None:
                self.idle(1)
            else:
                self.cycle(*during())
        self.reset_pins(True, with_axil)
        counting = self.evt_changes[-1][1]
        # the pins stay low for exactly length edges, with accesses that must be ignored
        for edge in range(length):
            # a pulse may still leave after the second edge of the reset, and none later
            if counting and edge in (1, 2):
                self.evt(edge == 2)
            if during is None:
                self.idle(1)
            else:
                self.cycle(*during())
        self.reset_pins(False, False)
        release = self.k + 1
        if access is not None:
            self.cycle(access)
        self.idle(5)
        self.after_core_reset(release)
        return release

    def after_core_reset(self, release):
        # the ready outputs may rise at the first even edge from release + 5 on
        ready = release + 5 + (release + 5) % 2
        for channel in self.free:
            self.free[channel] = max(self.free[channel], ready + 1)

    def after_register_reset(self, last_low):
        for channel in self.free:
            self.free[channel] = max(self.free[channel], last_low + 3)

    # Register transfers
    def _handshake_edge(self, order):
        n = self.k + 1 if (self.k + 1) % 2 == 0 else self.k + 2
        return n + (4 if order else 0)

    def write(self, address, data, order=0, delay=0, mode=EXACT, wait=True, handshake=True, expect=None):
        marker = address & 0x3FC == ADDR_EPOCH and data & 3
        if wait:
            self.idle_until(max(self.free["w"], self.marker_quiet_until if marker else 0))
        assert self.k >= self.free["w"] or not handshake, "write channel busy"
        n = self._handshake_edge(order)
        latency = response_time(address, True)
        if marker:
            assert n > self.marker_quiet_until, "%s: marker at slot %d during an exact read" % (self.name, self.k)
        model = self.model
        result = {}

        def apply():
            result["resp"] = model.write(n, address, data)

        if handshake:
            self.scheduled.setdefault(n, []).append(apply)
        else:
            # the handshake edge is free, so the model takes the write at once
            model.write(self.k + 2, address, data)
        resp = expect
        if resp is None:
            resp = RESP_OKAY if self._writable(address) else RESP_SLVERR
        payload = ((address & 0x3FF) | ((data & 0xFFFFFFFF) << 10) | ((n if handshake else FREE) << 42)
                   | (latency << 74) | (resp << 82) | (mode << 84) | (order << 87) | (delay << 89))
        self.emit(word(OP_WRITE, payload))
        self.free["w"] = self._busy_until("w", n, handshake, latency, delay)
        if address & 0x3FC == ADDR_EPOCH and data & 3 == MARK_CLOSE:
            self.closed_since = n + latency
        elif address & 0x3FC == ADDR_EPOCH and data & 3:
            self.closed_since = None
        return n

    def _busy_until(self, channel, n, handshake, latency, delay):
        if handshake:
            return n + latency + 2 + 2 * delay + 2
        # a request queued behind an unfinished one, or held off by ready after a reset
        return max(self.k, self.free[channel]) + 16 + latency + 2 * delay + 6

    @staticmethod
    def _writable(address):
        return address & 0x3FC in (ADDR_THRESHOLD, ADDR_SCALE, ADDR_EPOCH)

    def read(self, address, check=True, delay=0, mode=EXACT, wait=True, handshake=True, record=False,
             expect=None):
        if wait:
            self.idle_until(self.free["r"])
        assert self.k >= self.free["r"] or not handshake, "read channel busy"
        n = self._handshake_edge(0)
        latency = response_time(address, False)
        span = 0
        if mode == BETWEEN:
            self.model.read(address)
            (data, span), resp = expect, RESP_OKAY
        elif expect is None:
            data, resp = self.model.read(address)
        else:
            data, resp = expect
        if check and mode == EXACT and self._needs_quiet(address):
            assert self.exact_now(n), "%s: exact read at slot %d while traffic is in flight" % (self.name, self.k)
            if not self.frozen_at(n):
                self.quiet_until = max(self.quiet_until, n + latency)
            self.marker_quiet_until = max(self.marker_quiet_until, n + latency)
        payload = ((address & 0x3FF) | ((data & 0xFFFFFFFF) << 10) | ((n if handshake else FREE) << 42)
                   | (latency << 74) | (resp << 82) | (mode << 84) | ((1 if check else 0) << 87)
                   | (delay << 89) | ((1 if record else 0) << 96) | (span << 97))
        self.emit(word(OP_READ, payload))
        self.free["r"] = self._busy_until("r", n, handshake, latency, delay)
        return data

    @staticmethod
    def _needs_quiet(address):
        address &= 0x3FC
        return address >= ADDR_CURVE

    def frozen_at(self, n):
        return self.closed_since is not None and n >= self.closed_since

    def exact_now(self, n):
        if self.frozen_at(n):
            return True
        return self.model.settled() and n + 2 >= self.last_lookup + 40

    def wait_quiet(self, margin=48):
        while not self.model.quiet():
            self.idle(1)
        self.idle_until(max(self.k, self.last_lookup + margin))

    def wait_channels(self):
        self.idle_until(max(self.free["r"], self.free["w"], self.k))

    def curve(self, k, **options):
        return self.read(ADDR_CURVE + 4 * k, **options)

    def counter(self, bank, index, **options):
        return self.read(0x200 + 32 * bank + 4 * index, **options)

    def read_hi(self, **options):
        return self.read(ADDR_READ_HI, **options)

    def check_all_counters(self, with_hi=True, indices=range(8)):
        for bank in range(8):
            for index in indices:
                value = self.counter(bank, index)
                if with_hi and (self.model.banks[bank].counter(index) >> 32):
                    self.read_hi()
        return value

    def check_curve(self, points=range(64)):
        for k in points:
            self.curve(k)
            if self.model.curve(k) >> 32:
                self.read_hi()

    def epoch(self, kind, **options):
        return self.write(ADDR_EPOCH, kind, **options)

    def resample(self, threshold, scale):
        self.write(ADDR_THRESHOLD, threshold)
        self.write(ADDR_SCALE, scale)
        self.epoch(3)

    # Long streams
    def periodic(self, period, until):
        """Run a stream over and over, of which the testbench repeats one written copy"""
        # The model runs the period until two runs leave the same state, and
        # then adds the counts of the runs left. until() gives the number of
        # runs from the counts after the second and the counts of one run.
        # Lookup events are not counted meanwhile.
        self.evt(False)
        period()
        first = len(self.words)
        start = self.k
        period()
        length = self.k - start
        block = len(self.words) - first
        assert self.model.quiet(), "%s: the period does not end quiet" % self.name
        state = [bank.tracking_state() for bank in self.model.banks]
        counts = [bank.counts() for bank in self.model.banks]
        period()
        del self.words[first + block:]
        assert self.k - start == 2 * length and self.model.quiet()
        assert [bank.tracking_state() for bank in self.model.banks] == state, \
            "%s: the period does not repeat its state" % self.name
        delta = [[now - then for now, then in zip(bank.counts(), before)]
                 for bank, before in zip(self.model.banks, counts)]
        times = until(counts, delta)
        assert times >= 3
        skipped = times - 2
        for bank, step in zip(self.model.banks, delta):
            bank.add_counts(step, skipped - 1)
        self.k += (skipped - 1) * length
        self.last_lookup += (skipped - 1) * length
        self.pulses = [[] for _ in range(8)]
        self.emit(word(OP_REPEAT, skipped | (block << 32)))
        # the last lookups of the stream leave before the events count again
        self.idle(8)
        self.evt(True)
        return counts, delta

    # Lookup events
    def check_evt(self):
        edge_limit = self.k
        self._drain_lookups()
        self.emit(word(OP_CHECK_EVT))
        for bank in range(8):
            count = 0
            digest = 0
            last = 0
            for edge in self.pulses[bank]:
                if self.evt_checked < edge <= edge_limit and self.evt_enabled(edge):
                    count += 1
                    digest = (digest * 31 + edge) & 0xFFFFFFFF
                    last = edge
            self.pulses[bank] = [edge for edge in self.pulses[bank] if edge > edge_limit]
            self.emit(count | (digest << 32) | (last << 64))
        self.evt_checked = edge_limit

    def latency(self, bank, e0):
        self.emit(word(OP_LATENCY, bank | (e0 << 4)))

    def rate(self, bank, first, last):
        self.emit(word(OP_RATE, bank | (first << 4) | (last << 36)))

    def figures(self):
        self.emit(word(OP_FIGURES))

    # Hot-page pushes
    def clear_push(self, increasing=False):
        self.model.score_max = {}
        self.emit(word(OP_CLEAR_PUSH, 1 if increasing else 0))

    def settle(self, quiet=QUIET):
        self.wait_quiet()
        self.idle(SETTLE)
        self.emit(word(OP_QUIET, quiet))
        self.idle(quiet)

    def check_push(self, exact_last=False, once=False, set_exact=False, exempt=(), never=(), with_top=True):
        """Compare the pushes with the model's top 32 after the merge has settled"""
        tops = {depth: [(page, score, h) for page, score, h in self.model.top32(depth) if score > 0]
                for depth in DEPTHS}
        same = all(tops[depth] == tops[DEPTHS[0]] for depth in DEPTHS)
        if not same:
            assert self.depth_probe, "%s: pushes depend on the list depth and no probe ran" % self.name
        entries = []
        for depth in ([0] if same else DEPTHS) if with_top else []:
            for page, score, h in tops[DEPTHS[0] if same else depth]:
                flags = 0
                if page not in exempt:
                    flags = (1 if exact_last else 0) | ((1 if once else 0) << 1)
                high = self.model.score_max.get(h, score)
                entries.append(page | (score << 28) | (high << 36) | (depth << 44) | (flags << 49))
        for page in never:
            entries.append((page & ((1 << 28) - 1)) | (4 << 49))
        self.emit(word(OP_CHECK_PUSH, len(entries) | ((1 if set_exact else 0) << 16)
                       | ((0 if same else 1) << 17)))
        for entry in entries:
            self.emit(entry)
        return tops

    def probe_depth(self):
        """Find the hot-list depth from the pushes of 24 equal pages in bank 0"""
        self.note("probe the hot-list depth with 24 pages in bank 0")
        self.clear_push()
        pages = [address_of(0, 7 * i + 3, 0x100 + i) for i in range(24)]
        for _ in range(2):
            for address in pages:
                self.cycle((address, 0))
                self.idle(1)
        self.settle()
        for depth in DEPTHS:
            count = sum(1 for _page, score, _h in self.model.top32(depth) if score > 0)
            assert count == depth, "probe gives %d pages at depth %d" % (count, depth)
        self.emit(word(OP_PROBE))
        self.depth_probe = True
        # the first pages to enter the list keep it against later pages of equal score
        self.check_push(exact_last=True, once=True, set_exact=True)
        self.core_reset()
        self.clear_push()

    # Watched bank lists
    def watch_lists(self):
        """Follow every listed page from the empty push record that a core reset leaves"""
        self.watch = {depth: {} for depth in DEPTHS}
        self.watch_loose = {depth: False for depth in DEPTHS}
        self.watch_emptied = {}
        self.model.on_process = lambda *_result: self.watch_update()
        self.clear_push()

    def watch_update(self):
        edge = self.k
        for depth in DEPTHS:
            listed = {}
            for bank in self.model.banks:
                for key, (score, _slot) in bank.lists[depth].entries.items():
                    listed[(key << 3) | bank.index] = score
            # with more than 32 entries a round mixes lists of different times
            if len(listed) > 32:
                self.watch_loose[depth] = True
            pages = self.watch[depth]

            # mark the pages of a list that a resample marker emptied as gone for a moment
            for bank in self.model.banks:
                identity = id(bank.lists[depth])
                if self.watch_emptied.setdefault((bank.index, depth), identity) != identity:
                    self.watch_emptied[(bank.index, depth)] = identity
                    for h, state in pages.items():
                        if h & 7 == bank.index and state["present"]:
                            self._watch_leave(state, edge)

            for h, score in listed.items():
                state = pages.get(h)
                if state is None:
                    state = pages[h] = {"present": False, "low": 0, "high": 0, "earlier": False, "since": 0}
                if not state["present"]:
                    if edge - state["since"] >= FORGET:
                        state["low"] = state["high"] = 0
                    else:
                        state["low"] = 0
                    state["present"] = True
                    state["touched"] = True
                    state["peak"] = score
                state["score"] = score
                state["peak"] = max(state["peak"], score)
            for h, state in pages.items():
                if state["present"] and h not in listed:
                    self._watch_leave(state, edge)

    @staticmethod
    def _watch_leave(state, edge):
        state["present"] = False
        state["since"] = edge
        state["earlier"] = state["earlier"] or state["peak"] > state["low"]
        state["high"] = max(state["high"], state["peak"])

    def _watch_expect(self, depth, state):
        """Flags, final score and highest score of one watched page at a settled check"""
        if self.watch_loose[depth]:
            return (MAY, 0, 0) if state.get("touched") else None
        if not state["present"]:
            if not state.get("touched"):
                return None
            return (MAY, 0, 0) if state["earlier"] else (NEVER, 0, 0)
        score, peak = state["score"], state["peak"]
        if score > state["high"]:
            return (MUST_LAST if peak == score else 0, score, peak)
        if peak <= state["low"]:
            return (MAY, 0, 0) if state["earlier"] else (NEVER, 0, 0)
        return (MAY, 0, 0)

    def check_lists(self):
        """Check every push since the last check against the watched lists, after the merge has settled"""
        assert self.depth_probe, "%s: watched lists depend on the list depth and no probe ran" % self.name
        self.watch_update()
        expected = {}
        for depth in DEPTHS:
            for h, state in self.watch[depth].items():
                expect = self._watch_expect(depth, state)
                if expect is not None:
                    expected.setdefault(h, {})[depth] = expect
        entries = []
        for h in sorted(expected):
            page = page_unhash(h)
            by_depth = expected[h]
            shared = len(by_depth) == len(DEPTHS) and len(set(by_depth.values())) == 1
            for depth, (flags, score, high) in sorted(by_depth.items()):
                entries.append(page | (score << 28) | (high << 36) | ((0 if shared else depth) << 44) | (flags << 49))
                if shared:
                    break
        self.emit(word(OP_CHECK_PUSH, len(entries) | (1 << 16) | (1 << 17)))
        for entry in entries:
            self.emit(entry)

        # start the next span from the records that the settled rounds leave
        for depth in DEPTHS:
            for state in self.watch[depth].values():
                if self.watch_loose[depth]:
                    state["low"], state["high"] = 0, 255
                elif state["present"]:
                    state["low"] = max(state["low"], state["score"])
                    state["high"] = max(state["high"], state["peak"])
                state["touched"] = state["present"]
                state["earlier"] = False
                if state["present"]:
                    state["peak"] = state["score"]
            self.watch_loose[depth] = False
        self.clear_push()

    def finish(self):
        self.wait_channels()
        self.idle(8)
        self.check_evt()
        self.emit(word(OP_END, self.k))

    def text(self, generator):
        lines = ["// Generated by %s from the reference model; do not edit" % generator,
                 "// %s" % self.description]
        lines.extend("%032x" % value for value in self.words)
        return "\n".join(lines) + "\n"
