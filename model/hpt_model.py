"""Reference model of the hot-page tracker"""

MASK28 = (1 << 28) - 1
MASK40 = (1 << 40) - 1
BANKS = 8
SETS = 256
WAYS = 4
SLOTS = 1024
QUEUE_ENTRIES = 8
DEPTHS = tuple(range(8, 25))

THRESHOLD_RESET = 0x10000
SCALE_RESET = 0x1C00

# Register map
ADDR_THRESHOLD = 0x000
ADDR_SCALE = 0x004
ADDR_EPOCH = 0x008
ADDR_READ_HI = 0x00C
ADDR_CURVE = 0x100
ADDR_COUNTER = 0x200

MARK_NONE, MARK_CLOSE, MARK_OPEN, MARK_RESAMPLE = 0, 1, 2, 3

ACCESSES, WRITES, COLD, OUT_OF_RANGE, DROPS = range(5)

RESP_OKAY = 0
RESP_SLVERR = 2


# Hash and its inverse
def page_hash(page):
    x1 = (page ^ (page << 7)) & MASK28
    x2 = x1 ^ (x1 >> 11)
    return (x2 ^ (x2 << 5)) & MASK28


def page_unhash(h):
    x2 = (h ^ (h << 5) ^ (h << 10) ^ (h << 15) ^ (h << 20) ^ (h << 25)) & MASK28
    x1 = x2 ^ (x2 >> 11) ^ (x2 >> 22)
    return (x1 ^ (x1 << 7) ^ (x1 << 14) ^ (x1 << 21)) & MASK28


def make_hash(bank, set_index, tag):
    return ((tag & 0x1FFFF) << 11) | ((set_index & 0xFF) << 3) | (bank & 7)


def sample_key(h):
    return h >> 12


# Scale factor in the 16-bit float format
def scale_value(scale):
    return (scale & 0x7FF), (scale >> 11) & 0x1F


def scale_encode(value):
    exponent = 0
    while (1 << (exponent + 1)) <= value:
        exponent += 1
    mantissa = int(round(value * 1024.0 / (1 << exponent)))
    if mantissa >= 2048:
        mantissa >>= 1
        exponent += 1
    return (exponent << 11) | mantissa


def scaled_distance(d, scale):
    mantissa, exponent = scale_value(scale)
    return (d * mantissa * (1 << exponent)) // 1024


def bin_index(scaled):
    if scaled >= (1 << 32):
        return None
    if scaled < 2:
        return scaled
    k = scaled.bit_length() - 1
    return 2 * k + ((scaled >> (k - 1)) & 1)


def hot_score(reuse, bin_number, hit):
    low = 0
    if hit and bin_number is not None:
        low = 7 - (bin_number >> 3)
    return ((reuse & 0x1F) << 3) | low


class SlotCounter:
    """Fenwick tree over the 1,024 slots"""

    def __init__(self):
        self.tree = [0] * (SLOTS + 1)

    def add(self, slot, delta):
        i = slot + 1
        while i <= SLOTS:
            self.tree[i] += delta
            i += i & -i

    def prefix(self, slot):
        # number of set slots in 0 .. slot - 1
        total = 0
        i = slot
        while i > 0:
            total += self.tree[i]
            i -= i & -i
        return total

    def between(self, low, high):
        # set slots strictly between low and high, going forward with wrap
        if low < high:
            return self.prefix(high) - self.prefix(low + 1)
        return (self.prefix(SLOTS) - self.prefix(low + 1)) + self.prefix(high)


class HotList:
    def __init__(self, depth):
        self.depth = depth
        self.entries = {}

    def order(self):
        return sorted(self.entries.items(), key=lambda item: (-item[1][0], item[0]))

    def remove(self, key):
        self.entries.pop(key, None)

    def offer(self, key, score, slot):
        if key in self.entries:
            self.entries[key] = (score, slot)
            return
        if len(self.entries) < self.depth:
            self.entries[key] = (score, slot)
            return
        last_key = max(self.entries, key=lambda k: (-self.entries[k][0], k))
        if score > self.entries[last_key][0]:
            del self.entries[last_key]
            self.entries[key] = (score, slot)


class Bank:
    def __init__(self, index, depths=DEPTHS):
        self.index = index
        self.depths = depths
        self.drops = 0
        self.lone_markers = 0
        self.queue = []
        self.last_issue = None
        self.scale = SCALE_RESET
        self.lookups = []
        self.clear_tracking()
        self.clear_counts()
        self.frozen = False

    def clear_tracking(self):
        self.valid = [[False] * WAYS for _ in range(SETS)]
        self.tag = [[0] * WAYS for _ in range(SETS)]
        self.slot = [[0] * WAYS for _ in range(SETS)]
        self.reuse = [[0] * WAYS for _ in range(SETS)]
        self.owner = [None] * SLOTS
        self.tree = SlotCounter()
        self.x = 0
        self.lists = {depth: HotList(depth) for depth in self.depths}

    def clear_counts(self):
        self.bins = [0] * 64
        self.counters = [0, 0, 0, 0]

    def counter(self, index):
        if index < 4:
            return self.counters[index] & MASK40
        if index == DROPS:
            return self.drops & MASK40
        return 0

    # Queue step at one edge
    def step(self, edge, marker, accesses, on_process):
        arriving = []
        if marker is not None:
            if accesses:
                arriving.append([marker] + list(accesses[0]))
                arriving.extend([[None] + list(a) for a in accesses[1:]])
            else:
                arriving.append([marker, None, None, None])
        else:
            arriving.extend([[None] + list(a) for a in accesses])
        for entry in arriving:
            ahead = len(self.queue)
            if entry[1] is not None and ahead >= QUEUE_ENTRIES - 1:
                self.drops += 1
                if entry[0] is None:
                    continue
                self.lone_markers += 1
                entry = [entry[0], None, None, None]
            self.queue.append(entry)
        if self.queue and self.last_issue != edge - 1:
            entry = self.queue.pop(0)
            self.last_issue = edge
            self.issue(edge, entry, on_process)

    def issue(self, edge, entry, on_process):
        marker, key, write, page = entry
        if marker is not None:
            self.apply_marker(marker)
        if key is not None:
            self.lookups.append(edge + 4)
            result = self.access(key, write)
            if on_process is not None:
                on_process(self.index, key, page, result)

    def apply_marker(self, marker):
        kind, scale = marker
        if kind == MARK_CLOSE:
            self.frozen = True
        elif kind in (MARK_OPEN, MARK_RESAMPLE):
            self.frozen = False
            self.clear_counts()
            if kind == MARK_RESAMPLE:
                self.scale = scale
                self.clear_tracking()

    def remove_from_lists(self, key):
        for hot in self.lists.values():
            hot.remove(key)

    # Page tracking of one access
    def access(self, key, write):
        x = self.x
        owner = self.owner[x]
        if owner is not None:
            s, w = owner
            self.valid[s][w] = False
            self.owner[x] = None
            self.tree.add(x, -1)
            self.remove_from_lists((self.tag[s][w] << 8) | s)
        set_index = key & 0xFF
        tag = key >> 8
        way = None
        for w in range(WAYS):
            if self.valid[set_index][w] and self.tag[set_index][w] == tag:
                way = w
                break
        bin_number = None
        hit = way is not None
        if hit:
            y = self.slot[set_index][way]
            distance = self.tree.between(y, x)
            self.owner[y] = None
            self.tree.add(y, -1)
            self.reuse[set_index][way] = min(31, self.reuse[set_index][way] + 1)
            scaled = scaled_distance(distance, self.scale)
            bin_number = bin_index(scaled)
        else:
            distance = None
            scaled = None
            free = [w for w in range(WAYS) if not self.valid[set_index][w]]
            if free:
                way = free[0]
            else:
                way = max(range(WAYS), key=lambda w: (x - self.slot[set_index][w]) % SLOTS)
                old = self.slot[set_index][way]
                self.owner[old] = None
                self.tree.add(old, -1)
                self.remove_from_lists((self.tag[set_index][way] << 8) | set_index)
            self.valid[set_index][way] = True
            self.tag[set_index][way] = tag
            self.reuse[set_index][way] = 0
        self.slot[set_index][way] = x
        self.owner[x] = (set_index, way)
        self.tree.add(x, 1)
        if not self.frozen:
            self.counters[ACCESSES] += 1
            if write:
                self.counters[WRITES] += 1
            if not hit:
                self.counters[COLD] += 1
            elif bin_number is None:
                self.counters[OUT_OF_RANGE] += 1
            else:
                self.bins[bin_number] += 1
        score = hot_score(self.reuse[set_index][way], bin_number, hit)
        for hot in self.lists.values():
            hot.offer(key, score, x)
        self.x = (x + 1) % SLOTS
        return hit, distance, scaled, bin_number, score

    def valid_count(self):
        return sum(sum(1 for v in row if v) for row in self.valid)

    # State apart from the counts, and the counts, for streams that repeat
    def tracking_state(self):
        lists = tuple((depth, tuple(sorted(hot.entries.items()))) for depth, hot in sorted(self.lists.items()))
        return (tuple(map(tuple, self.valid)), tuple(map(tuple, self.tag)), tuple(map(tuple, self.slot)),
                tuple(map(tuple, self.reuse)), tuple(self.owner), tuple(self.tree.tree), self.x, lists,
                tuple(tuple(entry) for entry in self.queue), self.frozen, self.scale)

    def counts(self):
        return self.bins + self.counters + [self.drops]

    def add_counts(self, delta, times):
        values = [value + times * step for value, step in zip(self.counts(), delta)]
        self.bins = values[:64]
        self.counters = values[64:68]
        self.drops = values[68]


class Tracker:
    """The whole block, stepped one clk_core edge at a time"""

    def __init__(self, depths=DEPTHS):
        self.depths = depths
        self.reset_registers()
        self.reset_core()

    def reset_registers(self):
        self.threshold = THRESHOLD_RESET
        self.scale = SCALE_RESET
        self.closed = 0
        self.read_hi = 0

    def reset_core(self):
        self.closed = 0
        self.active_threshold = THRESHOLD_RESET
        self.banks = [Bank(b, self.depths) for b in range(BANKS)]
        self.arrivals = {}
        self.markers = {}
        self.threshold_loads = {}
        self.score_max = {}
        self.on_process = None

    # Register writes and epoch markers, at handshake edge n
    def write(self, n, address, data):
        address &= 0x3FC
        if address == ADDR_THRESHOLD:
            self.threshold = data & 0x1FFFF
            return RESP_OKAY
        if address == ADDR_SCALE:
            self.scale = data & 0xFFFF
            return RESP_OKAY
        if address == ADDR_EPOCH:
            kind = data & 3
            if kind != MARK_NONE:
                self.markers[n + 2] = (kind, self.scale)
                if kind == MARK_RESAMPLE:
                    self.threshold_loads[n + 2] = self.threshold
                self.closed = 1 if kind == MARK_CLOSE else 0
            return RESP_OKAY
        return RESP_SLVERR

    def curve(self, k):
        return sum(sum(bank.bins[: k + 1]) & MASK40 for bank in self.banks) & ((1 << 49) - 1)

    def read(self, address):
        address &= 0x3FC
        if address == ADDR_THRESHOLD:
            return self.threshold, RESP_OKAY
        if address == ADDR_SCALE:
            return self.scale, RESP_OKAY
        if address == ADDR_EPOCH:
            return self.closed, RESP_OKAY
        if address == ADDR_READ_HI:
            return self.read_hi, RESP_OKAY
        if ADDR_CURVE <= address < ADDR_CURVE + 256:
            value = self.curve((address - ADDR_CURVE) >> 2)
            self.read_hi = value >> 32
            return value & 0xFFFFFFFF, RESP_OKAY
        if ADDR_COUNTER <= address < ADDR_COUNTER + 256:
            offset = address - ADDR_COUNTER
            value = self.banks[offset >> 5].counter((offset >> 2) & 7)
            self.read_hi = value >> 32
            return value & 0xFFFFFFFF, RESP_OKAY
        return 0, RESP_SLVERR

    # One clk_core edge: port capture of the lanes and every bank queue
    def edge(self, k, lanes, core_in_reset):
        load = self.threshold_loads.pop(k, None)
        marker = self.markers.pop(k, None)
        if not core_in_reset:
            if load is not None:
                self.active_threshold = load
            per_bank = [[] for _ in range(BANKS)]
            for valid, address, write in lanes:
                if not valid:
                    continue
                page = (address >> 12) & MASK28
                h = page_hash(page)
                if sample_key(h) < self.active_threshold:
                    per_bank[h & 7].append((h >> 3, write, page))
            if marker is not None or any(per_bank):
                self.arrivals[k + 6] = (marker, per_bank)
        arrival = self.arrivals.pop(k, None)
        for bank in self.banks:
            if arrival is None:
                marker, accesses = None, []
            else:
                marker, accesses = arrival[0], arrival[1][bank.index]
            if not accesses and marker is None and not bank.queue:
                continue
            bank.step(k, marker, accesses, self._processed)

    def _processed(self, bank, key, page, result):
        score = result[4]
        h = (key << 3) | bank
        if score > self.score_max.get(h, -1):
            self.score_max[h] = score
        if self.on_process is not None:
            self.on_process(bank, key, page, result)

    def quiet(self):
        return not self.arrivals and not self.markers and all(not b.queue for b in self.banks)

    def settled(self):
        """No access and no clearing marker is on its way to a bank"""
        for bank in self.banks:
            for marker, key, _write, _page in bank.queue:
                if key is not None or (marker is not None and marker[0] != MARK_CLOSE):
                    return False
        for edge, (marker, per_bank) in self.arrivals.items():
            if any(per_bank) or (marker is not None and marker[0] != MARK_CLOSE):
                return False
        return all(kind == MARK_CLOSE for kind, _scale in self.markers.values())

    def top32(self, depth):
        candidates = []
        for bank in self.banks:
            for key, (score, _slot) in bank.lists[depth].entries.items():
                candidates.append((score, (key << 3) | bank.index))
        candidates.sort(key=lambda item: (-item[0], item[1]))
        return [(page_unhash(h), score, h) for score, h in candidates[:32]]
