#!/usr/bin/env python3
"""Write the testbench command streams and expected results into tests/cases"""

import argparse
import os
import random
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from case_writer import (  # noqa: E402
    BETWEEN, EITHER_BY, EXACT, FORGET, NO_RESPONSE, SLVERR_BY, Case, address_of, response_time,
)
from hpt_model import (  # noqa: E402
    ADDR_CURVE, ADDR_EPOCH, ADDR_READ_HI, ADDR_SCALE, ADDR_THRESHOLD, RESP_OKAY, RESP_SLVERR, SCALE_RESET,
    THRESHOLD_RESET, make_hash, page_hash, page_unhash, scale_encode,
)

GENERATOR = "model/gen_cases.py"

# Handshake of a curve read after the E0 of an access whose increment its bin read meets
ORDER_OFFSETS = range(9, 16)


# Page choice
def sampled_tag(rng, threshold):
    # the sample key is the tag without its lowest bit
    limit = min(threshold, 1 << 16)
    return (rng.randrange(limit) << 1) | rng.randrange(2)


def unsampled_tag(rng, threshold):
    return (rng.randrange(threshold, 1 << 16) << 1) | rng.randrange(2)


def addr(bank, set_index, tag, rng=None):
    return address_of(bank, set_index, tag, rng.randrange(4096) if rng else 0)


def random_page(rng):
    return (rng.getrandbits(28) << 12) | rng.randrange(4096)


def bank_of(address):
    return page_hash((address >> 12) & ((1 << 28) - 1)) & 7


class Pool:
    """Pages of one bank with a skewed choice"""

    def __init__(self, rng, bank, count, threshold=THRESHOLD_RESET):
        self.rng = rng
        self.bank = bank
        self.pages = []
        seen = set()
        while len(self.pages) < count:
            item = (rng.randrange(256), sampled_tag(rng, threshold))
            if item not in seen:
                seen.add(item)
                self.pages.append(item)

    def pick(self, skew=1.2):
        index = min(int(self.rng.paretovariate(skew)) - 1, len(self.pages) - 1)
        set_index, tag = self.pages[index]
        return addr(self.bank, set_index, tag, self.rng)


def run_ops(case, ops):
    """Start queued register transfers as soon as their channel is free"""
    while ops and case.k >= case.free[ops[0][0]] and (ops[0][0] == "r" or case.k >= case.marker_quiet_until):
        channel, action = ops.pop(0)
        action()


def traffic(case, cycles, lanes, ops=None):
    case.idle_until(case.quiet_until)
    for _ in range(cycles):
        if ops is not None:
            run_ops(case, ops)
        case.cycle(*lanes())


def finish_ops(case, ops):
    while ops:
        run_ops(case, ops)
        if ops:
            case.idle(1)


def informative_points(case):
    points = set()
    for k in range(64):
        if case.model.curve(k) != (case.model.curve(k - 1) if k else 0):
            points.add(k)
            if k:
                points.add(k - 1)
    return sorted(points) or [0, 63]


def check_state(case, points=None, indices=range(5)):
    case.wait_quiet()
    case.check_evt()
    case.check_all_counters(indices=indices)
    case.check_curve(points if points is not None else informative_points(case))
    case.idle_until(max(case.quiet_until, case.marker_quiet_until))


# Sustained workload at the peak bank rate
def workload():
    case = Case("workload", "workload: sustained traffic at the peak bank rate")
    rng = random.Random(11)
    case.start(probe=True)

    case.note("ingest latency of every bank with empty queues")
    for bank in range(8):
        address = addr(bank, rng.randrange(256), sampled_tag(rng, THRESHOLD_RESET), rng)
        case.latency(bank, case.k + 1)
        if bank % 2:
            case.cycle(None, (address, 0))
        else:
            case.cycle((address, 0))
        case.idle(13)
    case.idle(20)
    case.check_evt()

    pools = [Pool(rng, bank, 700) for bank in range(8)]
    fresh = [0] * 8

    def access(bank):
        fresh[bank] += 1
        if rng.random() < 0.12:
            address = addr(bank, rng.randrange(256), (0x8000 + fresh[bank]) * 2, rng)
        else:
            address = pools[bank].pick()
        return address, rng.random() < 0.3

    groups = [(0, 1, 2, 3), (4, 5, 6, 7), (0, 2, 4, 6), (1, 3, 5, 7), (0, 5, 2, 7), (4, 1, 6, 3)]
    measured = set()
    for group in groups:
        case.note("peak rate in banks %s" % ",".join(str(b) for b in group))
        start = case.k + 1
        phase = 700
        # the window opens once the bank runs at its peak rate
        for bank in group:
            if bank not in measured:
                measured.add(bank)
                case.rate(bank, start + 10 + 20, start + phase + 10)
        for c in range(phase):
            case.cycle(access(group[c % 2]), access(group[2 + c % 2]))
        case.check_evt()

    case.note("overload of bank 5 from both lanes")
    for _ in range(60):
        case.cycle(access(5), access(5))
    case.idle(40)
    case.check_evt()

    def mixed():
        lanes = []
        for _ in range(2):
            if rng.random() < 0.85:
                lanes.append(access(rng.randrange(8)))
            else:
                lanes.append(None)
        return lanes

    case.note("close the epoch and read the whole curve under traffic")
    ops = [("w", lambda: case.epoch(1, wait=False))]
    traffic(case, 60, mixed, ops)
    while case.closed_since is None or case.k < case.closed_since:
        case.cycle(*mixed())
    for k in range(64):
        ops.append(("r", lambda k=k: case.curve(k, wait=False, record=True)))
        if case.model.curve(k) >> 32:
            ops.append(("r", lambda: case.read(ADDR_READ_HI, wait=False)))
    for bank in range(8):
        for index in range(8):
            ops.append(("r", lambda b=bank, i=index: case.counter(b, i, wait=False, check=(i != 4))))
    while ops:
        run_ops(case, ops)
        case.cycle(*mixed())
    case.check_evt()

    case.note("open a new epoch and stop the traffic")
    ops = [("w", lambda: case.epoch(2, wait=False))]
    traffic(case, 1500, mixed, ops)
    finish_ops(case, ops)
    check_state(case)
    case.settle()
    case.check_push()
    case.figures()
    case.finish()
    return case


# Fixed latencies of the ingest path, the bank queue and the register reads
def latency():
    case = Case("latency", "latency: ingest, queue and register response times")
    rng = random.Random(15)
    case.start()

    case.note("one access into each bank on each lane in both clk_core phases, queues empty")
    for bank in range(8):
        for lane in range(2):
            for phase in range(2):
                if (case.k + 1) % 2 != phase:
                    case.idle(1)
                address = (addr(bank, rng.randrange(256), sampled_tag(rng, THRESHOLD_RESET), rng), lane)
                case.latency(bank, case.k + 1)
                case.cycle(*((address, None) if lane == 0 else (None, address)))
                case.idle(12)
    case.check_evt()

    case.note("accesses queued behind others and behind a marker that travels alone")
    for bank in range(8):
        lanes = lambda: [(addr(bank, rng.randrange(256), sampled_tag(rng, THRESHOLD_RESET), rng), 0)
                         for _ in range(2)]
        for _ in range(rng.randrange(1, 6)):
            case.cycle(*lanes())
        case.idle(20)
        n = case.epoch(1 + bank % 2)
        case.idle_until(n + 1)
        other = (bank + 1) % 8
        case.cycle(None, None)
        case.cycle((addr(bank, 3, 0x40), 0), (addr(other, 3, 0x43), 1))
        case.cycle((addr(bank, 4, 0x41), 0), (addr(bank, 5, 0x42), 0))
        case.wait_channels()
        case.check_evt()

    case.note("response time of every curve point and every counter")
    case.wait_quiet()
    for k in range(64):
        case.curve(k, record=True)
    for bank in range(8):
        for index in range(8):
            case.counter(bank, index)
    for address in (ADDR_THRESHOLD, ADDR_SCALE, ADDR_EPOCH, ADDR_READ_HI, 0x010, 0x300):
        case.read(address)
    case.note("write timing of EPOCH without a marker and of the other registers")
    case.epoch(0)
    case.read(ADDR_EPOCH)
    case.write(ADDR_SCALE, 0x1C40)
    case.write(0x0F0, 1)
    case.read(ADDR_SCALE)
    case.idle_until(case.quiet_until)
    case.finish()
    return case


# R1: reuse after exactly 1,024 bank accesses
def window():
    case = Case("wrap", "wrap: cyclic scans over 1,023 and 1,024 pages against the model")
    rng = random.Random(21)
    case.start()

    def scan_pages(bank, count):
        pages = [addr(bank, s, 0x40 + t) for s in range(256) for t in range(4)][:count]
        order = list(range(count))
        rng.shuffle(order)
        return [pages[i] for i in order]

    # Bank 2 sees new pages miss into the set of the slot owner
    def owner_set_pattern():
        bank = 2
        targets = list(range(16))
        pattern = [None] * 1100
        filler = [addr(bank, 16 + rng.randrange(240), 0x900 + i) for i in range(380)]
        for s in targets:
            pattern[4 * s:4 * s + 4] = [addr(bank, s, 0x200 + w) for w in range(4)]
            pattern[500 + 3 * s:503 + 3 * s] = [addr(bank, s, 0x201 + w) for w in range(3)]
            pattern[1024 + 4 * s] = addr(bank, s, 0x300)
            pattern[1025 + 4 * s:1028 + 4 * s] = [addr(bank, s, 0x201 + w) for w in range(3)]
        i = 0
        for position in range(len(pattern)):
            if pattern[position] is None:
                pattern[position] = filler[i % len(filler)]
                i += 1
        pattern.extend(addr(bank, s, 0x200) for s in targets)
        return pattern

    # Bank 3 checks that no stale leaf is left after the wrap
    def stale_leaf_pattern():
        pages = scan_pages(3, 1024)
        short = [addr(3, rng.randrange(256), 0x700 + i) for i in range(100)]
        return pages + pages + short * 6

    streams = [
        scan_pages(0, 1023) * 3,
        scan_pages(1, 1024) * 3,
        owner_set_pattern(),
        stale_leaf_pattern(),
    ]
    tail = [addr(b, rng.randrange(256), 0x800 + i) for b in range(2) for i in range(90)]
    streams[0].extend(tail[:90] * 4)
    streams[1].extend(tail[90:] * 4)

    case.note("scans of 1,023 pages in bank 0 and 1,024 pages in bank 1, owner-set misses in bank 2")
    length = max(len(s) for s in streams)
    for i in range(length):
        # lane 0 feeds banks 0 and 2, lane 1 banks 1 and 3, each bank once every second cycle
        for half in range(2):
            lane0 = streams[2 * half][i] if i < len(streams[2 * half]) else None
            lane1 = streams[2 * half + 1][i] if i < len(streams[2 * half + 1]) else None
            case.cycle((lane0, 0) if lane0 else None, (lane1, i % 3 == 0) if lane1 else None)
        if i % 1024 == 1023:
            case.check_evt()
    case.note("compare counters and curve with the model")
    check_state(case)
    short_reuse(case)
    wrap_every_slot(case)
    case.finish()
    return case


def wrap_every_slot(case):
    """Window wrap in every slot, with the owner's way refilled by a miss in the next slot"""
    # The first lap gives every slot its own page and fills every way. In the
    # second lap the access at slot s returns P(s - 1), which the wrap of the
    # previous slot dropped: it misses into the way that P(s - 1) left, whose
    # slot field still names slot s - 1, now owned by another page. In the
    # third lap the same order meets each page exactly 1,024 accesses after
    # its last access, so every access is a cold miss.
    case.note("window wrap in every slot of every bank, a miss into the way of the last slot's owner, "
              "and reuse after exactly 1,024 accesses")
    case.core_reset(4)

    def stream(bank):
        pages = [addr(bank, s % 256, 0x5D0 + s // 256) for s in range(1024)]
        turned = pages[-1:] + pages[:-1]
        return pages + turned + turned

    bank_streams(case, [stream(bank) for bank in range(8)])
    case.wait_quiet()
    case.check_evt()
    case.check_all_counters(indices=range(4))
    case.check_curve(informative_points(case))
    victim_order(case)
    tag_bits(case)


def victim_order(case):
    """The oldest way is the victim for every order of ages among four slots in a row"""
    # Each set takes its four pages in four slots in a row, then hits on some
    # of them to set one of the 24 orders of age, and then a new page evicts
    # the oldest. The four pages then come back, and each miss among them
    # evicts the oldest way again. The sets run across the end of the window
    # too.
    from itertools import permutations
    orders = list(permutations(range(4)))
    case.note("victim choice among four ways for every order of their slots, in every set of every bank")
    case.core_reset(4)

    def stream(bank):
        accesses = []
        for s in range(256):
            pages = [addr(bank, s, 0x4B0 + w) for w in range(4)]
            order = orders[(s + bank) % len(orders)]
            accesses.extend(pages)
            accesses.extend(pages[w] for w in order[:2 + s % 3])
            accesses.append(addr(bank, s, 0x4B4))
            accesses.extend(pages[w] for w in order)
        return accesses

    bank_streams(case, [stream(bank) for bank in range(8)])
    case.wait_quiet()
    case.check_evt()
    case.check_all_counters(indices=range(4))
    case.check_curve(informative_points(case))


def tag_bits(case):
    """Every bit of the 17-bit tag in every way, read back from the page table"""
    # The other cases use tags of a few low bits. Here the four pages of
    # each set take random tags over all 17 bits, and one set a bank takes
    # all ones. The sets go in groups of 32, so that each page comes back
    # well inside the window and after other sets' writes, and its hit
    # reads the tag from the page table rather than from a write in flight.
    rng = random.Random(29)
    case.note("tags over all 17 bits in every way of every set of every bank")
    case.core_reset(4)

    def stream(bank):
        sets = []
        for s in range(256):
            tags = [0x1FFFF, 0x1FFFE, 0x0FFFF, 0x10000] if s == bank else []
            while len(tags) < 5:
                tag = rng.getrandbits(17)
                if tag not in tags:
                    tags.append(tag)
            sets.append([addr(bank, s, tag) for tag in tags])
        accesses = []
        for first in range(0, 256, 32):
            group = sets[first:first + 32]
            accesses += [page for pages in group for page in pages[:4]]
            accesses += [page for pages in group for page in pages[:4]]
            accesses += [pages[4] for pages in group]
            accesses += [page for pages in group for page in pages[1:4]]
        return accesses

    bank_streams(case, [stream(bank) for bank in range(8)])
    case.wait_quiet()
    case.check_evt()
    case.check_all_counters(indices=range(4))
    case.check_curve(informative_points(case))


def short_reuse(case):
    """Reuse at short distances in every slot of every bank, across a core reset"""
    # Each bank keeps its pages in 128 sets: three long pages a set, taken
    # in turn every 576 slots, and one short page, taken three times or as
    # A B A B in every third slot. A distance one off anywhere in the tree
    # moves a short hit to another bin. The long pages hold three ways, so
    # the short page of a set mostly takes the fourth, is evicted by the
    # wrap and comes back 1,075 slots after it left.
    def short_pages(bank):
        pages = [addr(bank, (32 * bank + i) % 256, 0xA00) for i in range(128)]
        position = 0
        while True:
            if position % 50 < 40:
                for _ in range(3):
                    yield pages[position]
                position = (position + 1) % len(pages)
            else:
                first = pages[position]
                second = pages[(position + 1) % len(pages)]
                for page in (first, second, first, second):
                    yield page
                position = (position + 2) % len(pages)

    def long_pages(bank):
        pages = [addr(bank, (32 * bank + i % 128) % 256, 0xB00 + i // 128) for i in range(384)]
        while True:
            yield from pages

    def stream(bank):
        long = long_pages(bank)
        for short in short_pages(bank):
            yield next(long)
            yield next(long)
            yield short

    streams = [stream(bank) for bank in range(8)]

    def run(accesses):
        # lane 0 serves banks 0 to 3 and lane 1 banks 4 to 7, each bank every fourth cycle
        for i in range(4 * accesses):
            quarter = i % 4
            case.cycle((next(streams[quarter]), i % 5 == 0), (next(streams[4 + quarter]), i % 7 == 0))

    case.note("short and long reuse in every bank through three windows, core reset after 900 accesses")
    run(900)
    case.core_reset(4)
    run(2100)
    check_state(case, points=[0, 7, 8, 9, 10, 11, 12, 21, 22, 23, 24, 63])


# R2 and R4: core reset in mid-traffic and the bins after reset
def reset_core():
    case = Case("reset_core", "reset_core: core reset in mid-traffic, bins after reset")
    rng = random.Random(31)
    case.start(opening=("register_then_core", 1))
    pools = [Pool(rng, bank, 60) for bank in range(8)]

    def mixed():
        return [(pools[rng.randrange(8)].pick(), rng.random() < 0.3) if rng.random() < 0.7 else None
                for _ in range(2)]

    def one_bank(bank):
        return lambda: [(pools[bank].pick(), 0), (pools[bank].pick(), 1)]

    case.note("fill the bins, close the epoch, then reset the core alone")
    traffic(case, 1200, mixed)
    check_state(case)
    case.epoch(1)
    case.read(ADDR_EPOCH)
    case.core_reset(4)
    case.read(ADDR_EPOCH)
    case.note("read all 64 curve points as zero after the core reset")
    case.idle(10)
    case.check_curve(range(64))
    case.check_all_counters()

    for phase in range(2):
        case.note("core reset with full queues, clk_core phase %d" % phase)
        traffic(case, 700, mixed)
        traffic(case, 30, one_bank(phase + 2))
        case.core_reset(4, access=(pools[3].pick(), 0) if phase else (pools[4].pick(), 1), during=mixed,
                        phase=phase)
        traffic(case, 600, mixed)
        check_state(case)

    for phase in range(2):
        case.note("both resets together at their minimum length from a busy state, with the staged settings "
                  "written, clk_core phase %d" % phase)
        case.write(ADDR_THRESHOLD, 40000 + phase)
        case.write(ADDR_SCALE, scale_encode(524288 / (40000 + phase)))
        traffic(case, 300 - 200 * phase, mixed)
        traffic(case, 20, one_bank(6 - phase))
        case.core_reset(4, with_axil=True, access=(pools[6 - phase].pick(), phase), during=mixed, phase=phase)
        traffic(case, 400 - 250 * phase, mixed)
        case.read(ADDR_THRESHOLD)
        case.read(ADDR_SCALE)
    check_state(case)

    case.note("register reset alone under traffic leaves the banks and the accesses")
    case.write(ADDR_THRESHOLD, 30000)
    traffic(case, 300, mixed)
    if case.k % 2:
        case.cycle(*mixed())
    case.reset_pins(False, True)
    traffic(case, 24, mixed)
    case.reset_pins(False, False)
    case.after_register_reset(case.k)
    traffic(case, 300, mixed)
    case.read(ADDR_THRESHOLD)
    for phase in range(2):
        case.note("register reset alone at its minimum length under traffic, clk_core phase %d, and an access "
                  "in the first cycle after it" % phase)
        case.write(ADDR_THRESHOLD, 20000 + phase)
        case.write(ADDR_SCALE, 0x2000 + phase)
        traffic(case, 100, mixed)
        if (case.k + 1) % 2 != phase:
            case.cycle(*mixed())
        case.reset_pins(False, True)
        traffic(case, 4, mixed)
        case.reset_pins(False, False)
        case.after_register_reset(case.k - case.k % 2)
        case.cycle((pools[2 + phase].pick(), 1), (pools[5].pick(), 0))
        traffic(case, 100, mixed)
        case.read(ADDR_THRESHOLD)
        case.read(ADDR_SCALE)
    check_state(case)

    reset_settings(case)

    case.note("scan shift of random data, then both resets: curve reads as zero")
    case.scan(True)
    case.idle(300)
    case.scan(False)
    case.idle(2)
    case.core_reset(4, with_axil=True)
    case.idle(10)
    case.check_curve(range(0, 64, 3))
    case.check_all_counters()
    case.read(ADDR_THRESHOLD)
    case.read(ADDR_SCALE)
    traffic(case, 400, mixed)
    check_state(case)
    case.settle()
    case.check_push()
    case.finish()
    return case


def reset_settings(case):
    """Active threshold and SCALE across a core reset and a register reset"""
    # Each bank takes pages with sample keys above and below 1,000 and hits
    # at distances 1, 2 and 3, which sit on bin edges at every SCALE below.
    # A core reset returns the active values to the reset values while the
    # registers keep theirs, the next resample marker makes the written
    # values active again, and after a register reset it loads the reset
    # values.
    low = [[addr(bank, 200 + i, 0x300 + i) for i in range(4)] for bank in range(8)]
    high = [[addr(bank, 210 + i, 0x4000 + 2 * i) for i in range(4)] for bank in range(8)]
    order = (0, 1, 0, 1, 2, 3, 0, 2, 3, 0)

    def run(title):
        case.note(title)
        case.wait_channels()
        bank_streams(case, [[low[bank][i] for i in order] + [high[bank][i] for i in order] for bank in range(8)])
        case.wait_quiet()
        for bank in range(8):
            case.counter(bank, 0)
        case.check_curve(sorted(set(informative_points(case)) | {63}))

    case.write(ADDR_THRESHOLD, 1000)
    case.write(ADDR_SCALE, 0x2400)
    case.epoch(3)
    run("threshold 1,000 and SCALE 16 active")
    case.core_reset(4)
    run("after a core reset alone the reset threshold and SCALE are active")
    case.epoch(3)
    run("a resample marker after the core reset makes threshold 1,000 and SCALE 16 active again")
    case.read(ADDR_THRESHOLD)
    case.read(ADDR_SCALE)
    case.wait_channels()
    if case.k % 2:
        case.idle(1)
    case.reset_pins(False, True)
    case.idle(4)
    case.reset_pins(False, False)
    case.after_register_reset(case.k - case.k % 2)
    case.epoch(3)
    run("a resample marker after a register reset loads the reset threshold and SCALE")


# R3: each reset alone at every cycle of a register transfer
def handshake():
    case = Case("reset_axil", "reset_axil: each reset at every cycle of a read and a write")
    rng = random.Random(41)
    case.start(opening=("together", 0))
    case.noise(True)
    pools = [Pool(rng, bank, 30) for bank in range(8)]
    case.note("fill the bins")
    for _ in range(600):
        case.cycle((pools[rng.randrange(8)].pick(), 0), (pools[rng.randrange(8)].pick(), 1))
    case.wait_quiet()
    case.check_evt()

    transfers = [
        ("read", ADDR_CURVE + 4 * 24),
        ("read", 0x200 + 32 * 5),
        ("write", ADDR_EPOCH),
        ("write", ADDR_THRESHOLD),
        ("read", ADDR_SCALE),
    ]

    def expectation(slow, n, latency, reset_edge, core):
        if reset_edge > n + latency:
            return EXACT
        if not core:
            return NO_RESPONSE
        if not slow:
            return EXACT
        return SLVERR_BY if reset_edge <= n + latency - 6 else EITHER_BY

    def reset_slot(core, offset):
        """Line up a request and return its handshake edge, the pin slot and the first edge that sees the reset"""
        case.wait_channels()
        case.idle(4)
        # the earliest offset needs the request in the first clk_core phase
        phase = 0 if offset < (0 if core else 1) else rng.randrange(2)
        if case.k % 2 != phase:
            case.idle(1)
        n = case.k + 1 if (case.k + 1) % 2 == 0 else case.k + 2
        # the pin falls before edge n + offset for a core reset and before edge n + offset - 1 for a
        # register reset, so consecutive offsets put a register reset in both clk_core phases
        pin_slot = max(case.k, n + offset - (1 if core else 2))
        reset_edge = pin_slot + 1 if core else pin_slot + 2 - (pin_slot + 2) % 2
        return n, pin_slot, reset_edge

    def pulse_reset(core, pin_slot):
        case.idle_until(pin_slot)
        case.reset_pins(core, not core)
        case.idle(4)
        case.reset_pins(False, False)
        if core:
            case.after_core_reset(case.k + 1)
        else:
            case.after_register_reset(case.k - case.k % 2)

    for core in (False, True):
        for kind, address in transfers:
            latency = response_time(address, kind == "write")
            slow = latency > 2
            offsets = range(-1 if core else 0, latency + 3)
            case.note("%s reset at every cycle of a %s of 0x%03x" % ("core" if core else "register", kind, address))
            for offset in offsets:
                n, pin_slot, reset_edge = reset_slot(core, offset)
                mode = expectation(slow, n, latency, reset_edge, core)
                if kind == "read":
                    case.read(address, mode=mode, expect=(0, RESP_SLVERR) if mode == SLVERR_BY else None)
                else:
                    data = 1 if address == ADDR_EPOCH else rng.randrange(1, 65536)
                    case.write(address, data, mode=mode, expect=RESP_SLVERR if mode == SLVERR_BY else None)
                pulse_reset(core, pin_slot)
                # a request on each channel in the first cycle after release
                case.read(ADDR_CURVE + 4 * 8, handshake=False, wait=False)
                case.write(ADDR_THRESHOLD, rng.randrange(1, 65536), handshake=False, wait=False)
                case.idle(4)
            case.wait_channels()
            case.idle(10)
            case.read(ADDR_THRESHOLD)
            case.read(ADDR_SCALE)
        if not core:
            case.note("check the banks after the register resets")
            case.idle(20)
            case.check_curve([0, 20, 63])
            case.check_all_counters()

    # A request toggle left set by a reset would start a read of its own,
    # whose end can fall into the handshake of the next read.
    # One and two reads before each reset leave the toggle set for one of
    # them, whatever the reads before.
    case.note("core reset after one and after two counter reads, then a counter read at each later cycle")
    for delay in range(24):
        for reads in (1, 2):
            for _ in range(reads):
                case.counter(5, 0)
            case.core_reset(4)
            case.idle(delay)
            case.counter(3, 1)

    # A SCALE write reaches the banks as a configuration write, which a reset
    # of either domain must neither lose nor leave stale. A resample after
    # each case takes the banks' copy, and one hit at distance 1 then lands
    # in bin 6, 8 or 12 for SCALE 8 (its reset value), 16 or 64.
    case.note("each reset at every cycle of a SCALE write, then a resample with the banks' copy")
    case.write(ADDR_THRESHOLD, THRESHOLD_RESET)
    scales = (0x2400, 0x3400)
    for core in (False, True):
        for offset in range(-1 if core else 0, 5):
            n, pin_slot, reset_edge = reset_slot(core, offset)
            mode = expectation(False, n, 2, reset_edge, core)
            case.write(ADDR_SCALE, scales[offset % 2], mode=mode)
            pulse_reset(core, pin_slot)
            case.epoch(3)
            case.wait_channels()
            bank = (offset + 3 * core) % 8
            for tag in (0x610, 0x611, 0x610):
                case.cycle((addr(bank, 90 + offset, tag), 0))
                case.idle(1)
            case.wait_quiet()
            case.curve(7)
            case.curve(11)

    case.note("both resets together during a curve read")
    case.wait_channels()
    if case.k % 2:
        case.idle(1)
    n = case.k + 2
    case.curve(63, mode=NO_RESPONSE)
    case.idle_until(n + 10)
    case.reset_pins(True, True)
    case.idle(4)
    case.reset_pins(False, False)
    case.after_core_reset(case.k + 1)
    case.read(ADDR_CURVE, handshake=False, wait=False)
    case.idle(40)
    case.wait_channels()
    case.read(ADDR_THRESHOLD)

    register_decode(case, pools, random.Random(43))
    held_responses(case)
    settings_after_core_reset(case, random.Random(47))
    case.finish()
    return case


# Register decode: every address bit that the decode reads, each written and read alone
ALIAS_BASES = (ADDR_THRESHOLD, ADDR_SCALE, ADDR_EPOCH, ADDR_READ_HI)
UNMAPPED_HIGH = (0x300, 0x304, 0x308, 0x30C, 0x310, 0x340, 0x380, 0x3FC)


def register_decode(case, pools, rng):
    """Unmapped and read-only addresses end with SLVERR and leave every register and bank as it was"""
    case.note("fill the bins again, then write read-only and unmapped addresses one decoded bit from a register")
    for _ in range(400):
        case.cycle((pools[rng.randrange(8)].pick(), 0), (pools[rng.randrange(8)].pick(), 1))
    case.wait_quiet()
    case.write(ADDR_THRESHOLD, 0x0A5C3)
    case.write(ADDR_SCALE, 0x2A40)
    writes = [base | (1 << bit) for bit in range(4, 10) for base in ALIAS_BASES]
    writes += [ADDR_READ_HI, ADDR_CURVE + 4 * 63, 0x200 + 32 * 7 + 4 * 4] + list(UNMAPPED_HIGH)
    for i, address in enumerate(writes):
        # an EPOCH alias carries each marker, so a decode that took it would move the banks
        data = i % 3 + 1 if address & 0xC == ADDR_EPOCH else rng.getrandbits(32)
        case.write(address, data, order=i % 3)
    case.note("address bits 1 and 0 are ignored")
    for low in (1, 2, 3):
        case.write(ADDR_THRESHOLD | low, 0x00400 * low + 0x10000)
        case.read(ADDR_THRESHOLD | (3 - low))
        case.read(ADDR_EPOCH | low)
    case.write(ADDR_THRESHOLD, 0x0A5C3)
    for address in ALIAS_BASES:
        case.read(address)
    case.check_all_counters(indices=range(5))
    case.check_curve([0, 31, 63])

    # A read that sent a request to the core side anyway would end, or
    # restart the curve engine, several edges later. A curve or counter read
    # follows each one at a handshake further on each time, so that such an
    # end falls inside it.
    case.note("reads of unmapped addresses, each followed by a curve or counter read at a later handshake")
    reads = [base | (1 << bit) for bit in range(4, 8) for base in ALIAS_BASES] + list(UNMAPPED_HIGH)
    reads += [0x200 + 32 * bank + 4 * index for bank, index in ((0, 5), (3, 6), (6, 7))]
    for step, address in enumerate(reads):
        case.idle_until(case.free["r"])
        n = case.k + 1 if (case.k + 1) % 2 == 0 else case.k + 2
        case.read(address, wait=False)
        case.idle_until(max(case.free["r"], n + 2 * (step % 12)))
        if step % 2:
            case.curve(step % 9)
        else:
            case.counter(step % 8, step % 5)
        case.read_hi()
    case.wait_channels()

    case.note("traffic after the decode checks, then the counters and the curve")
    for _ in range(200):
        case.cycle((pools[rng.randrange(8)].pick(), 0), (pools[rng.randrange(8)].pick(), 1))
    check_state(case, points=[0, 5, 17, 40, 63])
    case.write(ADDR_THRESHOLD, THRESHOLD_RESET)
    case.write(ADDR_SCALE, SCALE_RESET)


def held_responses(case):
    """Every kind of response holds its value until it is taken"""
    case.note("responses held by bready and rready low for one to four clk_axil cycles")
    case.wait_quiet()
    for delay in range(1, 5):
        case.epoch(1 + delay % 2, delay=delay)
        case.write(ADDR_THRESHOLD, THRESHOLD_RESET, delay=delay, order=delay % 3)
        case.write(0x3F0, delay, delay=delay)
        case.write(ADDR_READ_HI, delay, delay=delay)
        case.wait_quiet()
        case.read(ADDR_EPOCH, delay=delay)
        case.read(0x0F0, delay=delay)
        case.curve(3 * delay, delay=delay)
        case.counter(delay, delay, delay=delay)
        case.read_hi(delay=delay)
    case.epoch(2)
    case.wait_channels()


def settings_after_core_reset(case, rng):
    """A core reset returns the active threshold and SCALE to their reset values until the next resample"""
    threshold = 0x0C00
    scale = scale_encode(65536 * 8 / threshold)
    # half the pages are sampled only at a threshold above the written one
    pages = []
    for bank in range(8):
        for i in range(6):
            tag = (sampled_tag if i % 2 else unsampled_tag)(rng, threshold)
            pages.append(addr(bank, 16 * i + bank, tag, rng))

    def sweep():
        for _ in range(3):
            for i in range(0, len(pages), 2):
                case.cycle((pages[i], 0), (pages[i + 1], 1))
                case.idle(3)
        check_state(case)

    case.note("written THRESHOLD and SCALE active, then a core reset, then a resample")
    case.resample(threshold, scale)
    case.wait_channels()
    sweep()
    case.core_reset(4)
    case.read(ADDR_THRESHOLD)
    case.read(ADDR_SCALE)
    sweep()
    case.epoch(3)
    case.wait_channels()
    sweep()
    case.resample(THRESHOLD_RESET, SCALE_RESET)


# R5: hot_ready held low while new pages become hot
def stall():
    case = Case("push_stall", "push_stall: hot_ready low for three merge rounds")
    rng = random.Random(51)
    case.start(opening=("together", 1))
    case.clear_push(increasing=True)
    used = set()

    def new_pages(count):
        pages = []
        while len(pages) < count:
            bank = len(pages) % 8
            item = (bank, rng.randrange(256))
            if item in used:
                continue
            used.add(item)
            pages.append(addr(item[0], item[1], sampled_tag(rng, THRESHOLD_RESET), rng))
        return pages

    def heat(pages):
        # a cold miss and then a hit gives each page one nonzero score
        for _ in range(2):
            for i in range(0, len(pages), 2):
                case.cycle((pages[i], 0), (pages[i + 1], 1) if i + 1 < len(pages) else None)
            case.idle(4)

    case.note("eight pages hot and pushed with hot_ready high")
    heat(new_pages(8))
    case.settle()
    case.check_push(exact_last=True, once=True, set_exact=True)

    case.note("hold hot_ready low for three rounds while 24 new pages become hot")
    case.hot_ready(0)
    round_time = 500
    for _ in range(3):
        heat(new_pages(8))
        case.idle(round_time)
    case.hot_ready(1)
    case.settle()
    case.check_push(exact_last=True, once=True, set_exact=True)

    case.note("core reset, then 32 new pages with a random hot_ready")
    case.core_reset(4)
    case.clear_push(increasing=True)
    case.hot_ready(2, 30)
    used.clear()
    for _ in range(4):
        heat(new_pages(8))
        case.idle(300)
    case.settle()
    case.check_push(exact_last=True, once=True, set_exact=True)
    case.hot_ready(1)
    merge_ties(case)
    rising_streams(case, rng)
    forget_record(case)
    reset_waiting_offer(case)
    marker_key_twins(case)
    full_lists(case)
    case.finish()
    return case


def cycle_pages(case, pages, gap=1):
    """Access each page once, on alternate lanes"""
    for i in range(0, len(pages), 2):
        case.cycle((pages[i], 0), (pages[i + 1], 1) if i + 1 < len(pages) else None)
        case.idle(gap)


def merge_ties(case):
    """Forty candidates of one score, of which h alone decides the top 32"""
    # Eight pages in each of banks 0 to 4 take one hit each at one distance,
    # so all forty score alike. Later banks hold mostly lower keys, so most
    # entries go in ahead of the ones already merged. The 32nd place falls
    # between a page of bank 4 and one of bank 0 with the next key, which
    # bank 0 streams first. Banks 2 and 3 share their keys.
    case.note("forty equal scores in banks 0 to 4, the top 32 decided by h")
    case.core_reset(4)
    case.clear_push(increasing=True)
    keys = {
        0: [31, 32, 34, 35, 36, 37, 38, 42],
        1: [3, 9, 11, 15, 21, 27, 39, 40],
        2: [2, 6, 12, 18, 24, 28, 29, 30],
        3: [2, 6, 12, 18, 24, 28, 29, 30],
        4: [0, 1, 4, 5, 7, 8, 10, 33],
    }
    pages = [[address_of(bank, 16 + 3 * key, 0x2C0 + key) for key in keys[bank]] for bank in sorted(keys)]
    for _ in range(2):
        for rank in range(8):
            cycle_pages(case, [bank_pages[rank] for bank_pages in pages])
    case.settle()
    tops = case.check_push(exact_last=True, once=True, set_exact=True)
    scores = {score for depth in tops for _page, score, _h in tops[depth]}
    assert len(scores) == 1 and all(len(top) == 32 for top in tops.values()), \
        "%s: the tie pages do not share one score" % case.name


def rising_streams(case, rng):
    """Scores that rise in every poll, so that entries stream out of their order"""
    # Eight pages a bank in banks 1, 3, 5 and 6 take hits in turn at one
    # distance, highest key first, so each hit lifts its page above the
    # pages of lower keys that wait for their hit in that pass. A hit that
    # lands during its bank's stream sends the page right behind those it
    # now beats. With 32 pages every one stays in the top 32, so each push
    # must raise the last one of its page.
    case.note("hits in turn on 32 pages lift unsent entries above sent ones during the streams")
    case.core_reset(4)
    case.clear_push(increasing=True)
    case.hot_ready(2, 70)
    banks = (1, 3, 5, 6)
    pages = [[address_of(bank, 60 + 11 * i, 0x3A0 + i) for i in range(8)] for bank in banks]
    order = [(side, i) for i in reversed(range(8)) for side in range(len(banks))]
    for _ in range(29):
        for side, i in order:
            case.cycle((pages[side][i], rng.random() < 0.5))
            case.idle(rng.randrange(1, 7))
    case.hot_ready(1)
    case.settle()
    case.check_push(exact_last=True, set_exact=True)


def forget_record(case):
    """Pages that leave the top 32 for a round are pushed again with lower scores"""
    # A resample marker empties every list, so after one round the push
    # record is empty, and the 32 pages of the rising scores come back with
    # one hit each.
    case.note("a resample marker empties the lists, the 32 pages come back with lower scores")
    banks = (1, 3, 5, 6)
    pages = [address_of(bank, 60 + 11 * i, 0x3A0 + i) for bank in banks for i in range(8)]
    case.epoch(3)
    case.wait_channels()
    case.idle(FORGET)
    case.clear_push(increasing=True)
    for _ in range(2):
        cycle_pages(case, pages)
    case.settle()
    case.check_push(exact_last=True, once=True, set_exact=True)


def reset_waiting_offer(case):
    """A core reset while an offer waits, then the same pages with their old scores"""
    # With hot_ready low the walk stops at the first push, so the reset
    # meets the merge between polls and the push unit with a waiting offer.
    # Afterwards the record is empty, so the pages are pushed again with the
    # scores that they had before.
    case.note("core reset while hot_valid waits, then the pages again with their old scores")
    pages = [address_of(bank, 90 + 7 * i, 0x4B0 + i) for bank in range(8) for i in range(3)]
    case.core_reset(4)
    case.clear_push(increasing=True)
    for _ in range(2):
        cycle_pages(case, pages)
    case.settle()
    case.check_push(exact_last=True, once=True, set_exact=True)
    case.hot_ready(0)
    for _ in range(2):
        cycle_pages(case, pages)
    case.wait_quiet()
    case.idle(600)
    case.core_reset(4)
    case.clear_push(increasing=True)
    case.hot_ready(1)
    for _ in range(2):
        cycle_pages(case, pages)
    case.settle()
    case.check_push(exact_last=True, once=True, set_exact=True)


def marker_key_twins(case):
    """Markers alone in banks that list the key of the page on lane 1, then rising scores"""
    # Eight pages share one set and tag, one in each bank, so they differ
    # only in the bank bits of h. The open marker's cycle carries bank 3's
    # page on lane 1 alone, so the other seven banks take the marker alone
    # and keep their lists. Each later hit, one round apart, lifts every
    # page by one reuse step and must be pushed.
    case.note("open marker alone in seven banks that list a page of the key on lane 1")
    case.core_reset(4)
    case.clear_push(increasing=True)
    twins = [address_of(bank, 77, 0x5E5) for bank in range(8)]
    cycle_pages(case, twins)
    case.wait_quiet()
    n = case.epoch(2)
    case.idle_until(n + 1)
    case.cycle(None, (twins[3], 0))
    case.wait_channels()
    for _ in range(4):
        cycle_pages(case, twins)
        case.settle()
        case.check_push(exact_last=True, set_exact=True)


def full_lists(case):
    """Lists of 16 pages in two banks at a time, each page sent once a poll"""
    # Sixteen pages of one score in each bank of a pair fill a list of the
    # planned depth, and both lists together fill the top 32, so every
    # place of a list shows in the pushes, once.
    if not case.depth_probe:
        case.core_reset(4)
        case.probe_depth()
    for banks in ((0, 4), (1, 5), (2, 6), (3, 7)):
        case.note("full lists in banks %d and %d, every page pushed once" % banks)
        case.core_reset(4)
        case.clear_push(increasing=True)
        pages = [[address_of(bank, 5 + 15 * i, 0x6A0 + i) for i in range(16)] for bank in banks]
        for _ in range(2):
            for first, second in zip(*pages):
                case.cycle((first, 0), (second, 1))
                case.idle(1)
        case.settle()
        case.check_push(exact_last=True, once=True, set_exact=True)


# R6 and the second-review case of a page that leaves and re-enters a list during a poll
def poll():
    case = Case("stream", "stream: list entries that move or re-enter during a poll stream")
    rng = random.Random(61)
    case.start()
    case.clear_push(increasing=True)

    case.note("32 pages whose scores rise at different rates while the banks stream")
    pages = []
    for bank in range(8):
        for i in range(4):
            pages.append((addr(bank, 10 + 20 * i, 0x100 + bank, rng), i + 1))
    weights = [w for _p, w in pages]
    for step in range(1800):
        lanes = []
        for _ in range(2):
            if rng.random() < 0.25:
                page, _w = rng.choices(pages, weights=weights)[0]
                lanes.append((page, rng.random() < 0.5))
            else:
                lanes.append(None)
        case.cycle(*lanes)
    case.settle()
    case.check_push(set_exact=True)
    check_state(case)

    case.note("page P leaves and re-enters its list while other scores stay fixed")
    case.core_reset(4)
    case.clear_push()
    bank_p = 5
    set_p = 77
    stable = []
    for bank in range(8):
        count = 3 if bank in (bank_p, (bank_p + 1) % 8) else 4
        for i in range(count):
            stable.append(addr(bank, 100 + 10 * i, 0x500 + i))
    stable = stable[:30]
    for _ in range(4 + 1):
        for i in range(0, len(stable), 2):
            case.cycle((stable[i], 0), (stable[i + 1], 0))
        case.idle(2)
    bank_z = (bank_p + 1) % 8
    z_page = addr(bank_z, 200, 0x600)
    others_z = [addr(bank_z, 210, 0x601), addr(bank_z, 220, 0x602)]
    for address in [z_page] + others_z + [z_page]:
        case.cycle((address, 0))
        case.idle(2)
    p_page = addr(bank_p, set_p, 0x700)
    for w in range(3):
        case.cycle((addr(bank_p, set_p, 0x710 + w), 0))
        case.idle(1)
    case.cycle((p_page, 0))
    case.idle(1)
    case.cycle((p_page, 0))
    case.settle()
    case.check_push(set_exact=True)

    # The 31 pages above the last place are pushed already, and must never be pushed again
    case.clear_push()
    fresh = 0
    for _ in range(140):
        for _ in range(4):
            case.cycle((addr(bank_p, set_p, 0x800 + fresh), 0))
            fresh += 1
            case.idle(1)
        case.cycle((p_page, 1))
        case.idle(1)
        case.cycle((p_page, 0))
        case.idle(rng.randrange(1, 40))
    case.settle()
    fixed = [(a >> 12) & ((1 << 28) - 1) for a in stable + [z_page]]
    case.check_push(never=fixed, with_top=False)
    check_state(case)
    list_rules(case, 67, (7, 1))
    case.finish()
    return case


# R7: hammered pages leave the list when they leave the window
def hammer():
    case = Case("hot_expire", "hot_expire: 16 pages hammered in one bank, then 16 others")
    rng = random.Random(71)
    case.start(probe=True)
    bank = 3
    first = [addr(bank, 5 + 9 * i, 0x300 + i) for i in range(16)]
    second = [addr(bank, 6 + 9 * i, 0x400 + i) for i in range(16)]
    background = [addr(b, rng.randrange(256), 0x500 + b) for b in range(8) if b != bank]

    def hammer_pages(pages, rounds):
        for r in range(rounds):
            for page in pages:
                case.cycle((page, 0))
                case.idle(1)
                case.cycle((page, 1))
                case.idle(1)
            if r % 8 == 0:
                for page in background:
                    case.cycle(None, (page, 0))

    case.note("hammer the first 16 pages to the top score")
    hammer_pages(first, 33)
    case.settle()
    case.check_push()
    case.clear_push()
    case.note("hammer 16 other pages for more than 1,024 bank accesses")
    hammer_pages(second, 34)
    case.settle()
    firsts = [(a >> 12) for a in first]
    case.check_push(never=firsts)
    check_state(case)
    list_order(case)
    early_slots(case)
    list_rules(case, 73)
    case.finish()
    return case


def list_order(case):
    """Fill two bank lists at a time past their depth, with scores against the key order"""
    # Of 24 pages a bank, the later ones take more hits but have lower keys,
    # and five pages share a set, so entries move, are replaced at the end
    # and leave as victims.
    # Both lists fit the top 32 together, so every place shows in the pushes.
    for pair in range(4):
        banks = (pair, pair + 4)
        case.note("hot-list order in banks %d and %d" % banks)
        case.core_reset(4)
        case.clear_push()
        pages = [[addr(bank, 40 + j % 5, 0x3FF - 3 * j) for j in range(24)] for bank in banks]
        for round_index in range(13):
            for j in range(24):
                if j // 2 >= round_index:
                    case.cycle((pages[0][j], 0), (pages[1][j], 1))
                    case.idle(1)
        case.settle()
        case.check_push(exact_last=True)


def early_slots(case):
    """Keep hot pages in their lists while the slots of their earlier accesses pass"""
    # Sixteen pages in each end bank reach the saturated reuse score, then
    # fresh pages move the slot counter past their early slots but not past
    # their last one. The pages must stay listed, so a last hit with a lower
    # score pushes nothing.
    case.note("hot pages of banks 0 and 7 stay listed while their early slots leave the window")
    case.core_reset(4)
    case.clear_push(increasing=True)
    banks = (0, 7)
    hot = [[addr(bank, 240 + i, 0x280 + i) for i in range(16)] for bank in banks]
    fresh = [0, 0]

    # fresh pages stay out of the hot sets, so no hot page becomes a victim
    def filler(side):
        fresh[side] += 1
        return addr(banks[side], fresh[side] % 240, 0x1000 + fresh[side] // 240)

    def feed(lists):
        for first, second in zip(*lists):
            case.cycle((first, 0), (second, 1))
            case.idle(1)

    for _ in range(50):
        feed([hot[side] + [filler(side) for _ in range(4)] for side in range(2)])
    feed([[filler(side) for _ in range(880)] for side in range(2)])
    case.idle(1000)
    feed(hot)
    case.settle()
    case.check_push()


def list_rules(case, seed, banks=(2, 5)):
    """Follow the lists of two banks exactly through moves, ties, removals and markers"""
    # Only two banks hold pages, so at depth 16 every entry is in the
    # global top 32 and each push since a check shows a change of a list.
    # Saturated pages keep a record of 255 and are never pushed again while
    # they stay listed, so an entry that a list loses and takes back later
    # shows up as a push.
    rng = random.Random(seed)
    if not case.depth_probe:
        case.core_reset(4)
        case.probe_depth()
    case.note("hot lists of banks %d and %d followed exactly from a core reset" % banks)
    case.core_reset(4)
    case.watch_lists()
    hot = [[addr(bank, 20 + 7 * i, 0x2A0 - 5 * i) for i in range(15)] for bank in banks]
    aging = [addr(bank, 140, 0x2F0 + side) for side, bank in enumerate(banks)]
    challenger = [addr(bank, 141, 0x120 + side) for side, bank in enumerate(banks)]
    fresh = [0, 0]

    # fillers stay out of the sets of listed pages
    def filler(side):
        fresh[side] += 1
        return addr(banks[side], 150 + fresh[side] % 100, 0x1F000 - fresh[side])

    def feed(lanes):
        for first, second in zip(*lanes):
            case.cycle((first, 0) if first else None, (second, 1) if second else None)
            case.idle(1)

    def shuffled(side, pages, spread):
        order = list(pages)
        rng.shuffle(order)
        stream = []
        for page in order:
            stream.extend(filler(side) for _ in range(rng.choice(spread)))
            stream.append(page)
        return stream

    def pair(streams):
        length = max(len(stream) for stream in streams)
        return [stream + [None] * (length - len(stream)) for stream in streams]

    def check():
        case.settle()
        case.check_lists()

    def tracked(side):
        bank = case.model.banks[banks[side]]
        pages = []
        for set_index in range(256):
            for way in range(4):
                if bank.valid[set_index][way]:
                    key = (bank.tag[set_index][way] << 8) | set_index
                    pages.append(addr(banks[side], set_index, key >> 8))
        return pages

    case.note("15 pages a bank saturate at 255 behind an aging page")
    feed([[aging[side]] * 21 + [page for page in hot[side] for _ in range(33)] for side in range(2)])
    check()

    case.note("saturated pages move between scores 253 and 255 and among equal keys")
    for _ in range(4):
        feed(pair([shuffled(side, hot[side], (0, 0, 1, 3, 12, 40)) for side in range(2)]))
        check()

    case.note("a listed page of bank %d leaves as a victim and comes back" % banks[1])
    victim = hot[1][3]
    victim_set = 20 + 7 * 3
    feed(pair([shuffled(0, hot[0], (0, 1)),
               shuffled(1, [page for page in hot[1] if page != victim], (0, 1))
               + [addr(banks[1], victim_set, 0x1F00 + i) for i in range(4)]]))
    check()
    feed([[None], [victim]])
    feed([[None], [victim]])
    check()

    case.note("challengers reach 255 against a full list and replace its last entry")
    feed([[challenger[side]] * 33 for side in range(2)])
    check()
    for _ in range(2):
        feed(pair([shuffled(side, hot[side] + [challenger[side]], (0, 0, 2, 40)) for side in range(2)]))
        check()

    case.note("close and open markers alone between accesses of listed pages")
    feed(pair([shuffled(side, hot[side][:8], (0,)) for side in range(2)]))
    case.wait_quiet()
    case.epoch(1)
    case.wait_channels()
    case.epoch(2)
    case.wait_channels()
    feed(pair([shuffled(side, hot[side], (0, 1)) for side in range(2)]))
    check()

    # Listed pages leave by the wrap one at a time, from the last place up to
    # the first, each with fillers of lower keys behind it. All come back
    # once the push unit has forgotten them.
    case.note("listed pages leave the window from each place of the lists, and come back")
    for stop in range(len(hot[0]) + 1):
        kept = [hot[side][stop:] for side in range(2)]
        accesses = 0
        while accesses < 64:
            feed(pair([kept[side] + [filler(side) for _ in range(4)] for side in range(2)]))
            accesses += len(kept[0]) + 4
    while any(page in tracked(side) for side in range(2) for page in hot[side] + [aging[side]]):
        feed([[filler(side) for _ in range(8)] for side in range(2)])
    check()
    feed([[page for page in [aging[side]] + hot[side] for _ in range(2)] for side in range(2)])
    check()

    case.note("a resample marker empties both lists, and the access that carries it starts them again")
    n = case.epoch(3)
    case.idle_until(n + 1)
    case.cycle((hot[0][0], 0), (hot[1][0], 1))
    case.idle(FORGET)
    feed([[page for page in hot[side][1:] for _ in range(2)] for side in range(2)])
    case.wait_quiet()
    case.watch_update()
    check()
    feed([[hot[side][0]] for side in range(2)])
    check()


# R8 and the second-review case of a threshold change
def scale():
    case = Case("scale", "scale: bin indices at thresholds 2, 9 and 61,681 and a threshold change")
    rng = random.Random(81)
    case.start()

    def run_threshold(threshold, scale_word, accesses):
        case.note("threshold %d with SCALE 0x%04x" % (threshold, scale_word))
        case.resample(threshold, scale_word)
        case.wait_channels()
        pools = [Pool(rng, bank, 300, threshold) for bank in range(8)]

        def lane():
            if rng.random() < 0.2:
                return None
            if rng.random() < 0.3:
                bank = rng.randrange(8)
                return addr(bank, rng.randrange(256), unsampled_tag(rng, threshold), rng) if threshold < 65536 \
                    else pools[bank].pick(0.6), 0
            return pools[rng.randrange(8)].pick(0.6), rng.random() < 0.3

        for _ in range(accesses // 2):
            case.cycle(lane(), lane())
        check_state(case)

    for threshold in (2, 9, 61681):
        run_threshold(threshold, scale_encode(524288 / threshold), 3000)
    case.note("out-of-range distances with the largest SCALE")
    run_threshold(65536, 0xFFFF, 1200)
    case.note("distances of one page at SCALE 1.0 fill bin 1")
    run_threshold(65536, 0x0400, 1200)

    case.note("threshold change with a resample marker")
    case.resample(65536, SCALE_RESET)
    case.wait_channels()
    bank = 4
    p_page = addr(bank, 9, 0x20)
    case.cycle((p_page, 0))
    for i in range(500):
        case.cycle((addr(bank, (i * 7) % 256 if (i * 7) % 256 != 9 else 10, 0x1000 + 2 * i), 0))
        case.idle(1)
    case.wait_quiet()
    new_threshold = 6554
    case.write(ADDR_THRESHOLD, new_threshold)
    case.write(ADDR_SCALE, scale_encode(524288 / new_threshold))
    case.wait_channels()
    n = case.epoch(3)
    # accesses on both sides of the marked cycle, sampled by the old threshold only
    case.idle_until(n)
    old_only = addr(2, 50, 2 * 30000)
    case.cycle((old_only, 0), (addr(3, 50, 2 * 30001), 0))
    case.cycle((addr(2, 51, 2 * 30002), 0), (addr(3, 51, 2 * 30003), 0))
    case.idle(10)
    case.cycle((p_page, 0))
    case.idle(1)
    others = [addr(bank, 20 + i, 2 * i) for i in range(40)]
    for round_index in range(6):
        for page in others:
            case.cycle((page, 0))
            case.idle(1)
        case.cycle((p_page, 0))
        case.idle(1)
    check_state(case, points=range(64))
    resample_window(case)
    scale_bits(case)
    increments_under_reads(case)
    case.finish()
    return case


def bank_streams(case, streams, writes=3):
    """Run one stream per bank, lane 0 for banks 0 to 3 and lane 1 for banks 4 to 7"""
    # each bank takes an access every fourth cycle
    length = max(len(stream) for stream in streams)
    for i in range(4 * length):
        quarter = i % 4
        step = i // 4
        lanes = []
        for bank in (quarter, 4 + quarter):
            page = streams[bank][step] if step < len(streams[bank]) else None
            lanes.append((page, (step + bank) % writes == 0) if page is not None else None)
        case.cycle(*lanes)


def resample_window(case):
    """A resample marker after a full window, and short distances in every slot after it"""
    # Before the marker each bank fills every way of every set, set by set,
    # so that every slot holds a page. After it the pages come back in loops
    # of L + 1 pages, the last page of every set first, so that each hit has
    # distance L, with L next to bin edges. A page left valid by the marker
    # hits instead of missing, and a slot left counted moves the distances
    # that span it by one.
    case.note("resample marker after a full window: old pages miss and distances count only new accesses")
    case.resample(THRESHOLD_RESET, SCALE_RESET)
    case.wait_channels()
    pages = [[addr(bank, s, 0x1E0 + w) for s in range(256) for w in range(4)] for bank in range(8)]
    bank_streams(case, pages)
    case.wait_quiet()
    case.resample(THRESHOLD_RESET, 0x2400)
    case.wait_channels()

    def loops(bank):
        order = pages[bank][3::4] + [page for i, page in enumerate(pages[bank]) if i % 4 != 3]
        stream = []
        first = 0
        turn = 0
        distances = (1, 2, 3, 5, 4, 7, 2, 11, 1, 3, 15, 6)
        while len(stream) < 1160:
            distance = distances[turn % len(distances)]
            loop = order[first:first + distance + 1]
            first += distance + 1
            turn += 1
            stream.extend(loop * 3)
        return stream[:1160]

    bank_streams(case, [loops(bank) for bank in range(8)])
    check_state(case)
    resample_with_access(case)


def resample_with_access(case):
    """A resample marker that rides on an access, and distances across the next wrap"""
    # Banks b and b + 4 take an access every second cycle, and the marker
    # rides on the access of each in its cycle. The loops after it run past
    # slot 1,023, so that hits on pages of the last lap count the slots up to
    # the end of the window, which the marker must have emptied.
    distances = (1, 2, 3, 5, 4, 7, 2, 11, 1, 3, 15, 6)
    for bank in range(4):
        case.note("resample marker on an access in banks %d and %d" % (bank, bank + 4))
        case.wait_channels()
        case.wait_quiet()
        case.write(ADDR_SCALE, (0x2400, SCALE_RESET)[bank % 2])
        case.wait_channels()
        streams = []
        for side in (bank, bank + 4):
            pages = [addr(side, s, 0x1F0 + w) for w in range(4) for s in range(256)]
            stream = pages[:200]
            first = 200
            turn = 0
            while len(stream) < 1250:
                distance = distances[turn % len(distances)]
                stream.extend(pages[first:first + distance + 1] * 3)
                first += distance + 1
                turn += 1
            streams.append(stream[:1250])
        # the accesses take the even edges, so that a write handshake at an
        # access's edge marks the next access
        if (case.k + 1) % 2:
            case.idle(1)
        ops = [("w", lambda: case.epoch(3, wait=False))]
        for step in range(1250):
            if step == 190:
                run_ops(case, ops)
            case.cycle((streams[0][step], 0), (streams[1][step], step % 4 == 0))
            case.idle(1)
        case.wait_quiet()
        for side in (bank, bank + 4):
            case.counter(side, 2)
        case.check_curve(informative_points(case))


def scale_bits(case):
    """Each mantissa and exponent bit of SCALE with distances on bin edges"""
    # A mantissa of the single bit j and the exponent e scale distances 1, 2
    # and 3 to d * 2^(j + e - 10), each on the lower edge of its bin, so any
    # bit lost or added moves them to another bin. The exponents take every
    # bit both set and clear, and the last value puts 2^32 out of range.
    exponents = (16, 9, 8, 7, 6, 5, 4, 3, 2, 1, 31)
    pages = [[addr(bank, 90 + i, 0x2C4 + i) for i in range(9)] for bank in range(8)]
    order = (0, 1, 0, 1, 0, 1, 2, 3, 4, 2, 3, 4, 5, 6, 7, 8, 5, 6, 7, 8)
    for bit, exponent in enumerate(exponents):
        scale_word = (exponent << 11) | (1 << bit)
        case.note("SCALE 0x%04x: distances 1, 2 and 3 on bin edges" % scale_word)
        case.write(ADDR_SCALE, scale_word)
        case.epoch(3)
        case.wait_channels()
        bank_streams(case, [[pages[bank][i] for i in order] for bank in range(8)])
        case.wait_quiet()
        points = informative_points(case)
        case.check_curve(sorted(set(points) | {63}))
        if exponent == 31:
            case.counter(0, 3)
            case.counter(7, 3)
    case.write(ADDR_SCALE, SCALE_RESET)


def increments_under_reads(case):
    """Curve reads that meet back-to-back increments of one bin and of two bins"""
    # Banks 0 and 1 take P P Q Q, so that their hits alternate between bins 0
    # and 6, and banks 2 and 3 take P Q P Q, all in bin 6. Each bank takes an
    # access every second cycle, and the reads end on either phase of that,
    # so an increment held back by the last bin read of a curve read meets
    # the next one at once. The reads are free, and the counts after them
    # must be exact.
    case.note("curve reads that meet back-to-back increments, of one bin and of two bins")
    case.resample(THRESHOLD_RESET, SCALE_RESET)
    case.wait_channels()
    pairs = [(addr(bank, 140 + bank, 0x3A5), addr(bank, 150 + bank, 0x3A6)) for bank in range(4)]
    points = (0, 3, 6, 9, 17, 30, 1, 44, 63, 12, 5, 26)
    for phase in range(2):
        case.wait_channels()
        case.wait_quiet()
        if (case.k + 1) % 2 != phase:
            case.idle(1)
        ops = [("r", lambda k=k: case.curve(k, wait=False, check=False)) for k in points]
        step = 0
        while ops or step < 40:
            run_ops(case, ops)
            first, second = pairs[step % 2], pairs[2 + step % 2]
            case.cycle((first[(step >> 2) % 2], 0), (second[(step >> 1) % 2], step % 3 == 0))
            step += 1
    check_state(case)

    # An open marker that rides on a hit clears the bin that the hit and the
    # increments just ahead of it count in
    case.note("open markers carried by hits in a bin that the increments ahead of them count in")
    pairs = [(addr(bank, 160 + bank, 0x3A7), addr(bank, 170 + bank, 0x3A8)) for bank in range(8)]
    for group in (0, 4):
        for phase in range(2):
            case.wait_channels()
            case.wait_quiet()
            if (case.k + 1) % 2 != phase:
                case.idle(1)
            ops = [("w", lambda: case.epoch(2, wait=False))]
            step = 0
            while ops or step < 80:
                if step >= 12:
                    run_ops(case, ops)
                first, second = pairs[group + step % 2], pairs[group + 2 + step % 2]
                case.cycle((first[(step >> 1) % 2], 0), (second[(step >> 1) % 2], 0))
                step += 1
            case.wait_channels()
    check_state(case)


def epoch():
    case = Case("epoch", "epoch: markers and curve reads in both clk_core phases")
    rng = random.Random(91)
    case.start()
    pools = [Pool(rng, bank, 80) for bank in range(8)]

    def mixed():
        return [(pools[rng.randrange(8)].pick(), rng.random() < 0.3) if rng.random() < 0.8 else None
                for _ in range(2)]

    case.note("register rules: unmapped and read-only addresses, AW and W order")
    case.write(0x010, 5)
    case.write(ADDR_READ_HI, 5)
    case.write(ADDR_CURVE + 8, 5)
    case.read(0x020)
    case.read(0x3FC)
    case.write(ADDR_THRESHOLD, 0x1234, order=1)
    case.read(ADDR_THRESHOLD)
    case.write(ADDR_THRESHOLD, 0x10000, order=2, delay=3)
    case.read(ADDR_THRESHOLD, delay=2)
    case.write(ADDR_SCALE, 0xABCD)
    case.read(ADDR_SCALE)
    case.write(ADDR_SCALE, SCALE_RESET)
    case.read(ADDR_EPOCH)

    case.note("register rules: address bits 1 and 0 and unused data bits are ignored")
    case.write(ADDR_THRESHOLD | 3, 0xFFFFFFFF)
    case.read(ADDR_THRESHOLD | 1)
    case.write(ADDR_SCALE | 2, 0xFFFF5A5A)
    case.read(ADDR_SCALE | 3)
    case.write(ADDR_EPOCH | 1, 0xFFFFFFFC)
    case.read(ADDR_EPOCH | 2)
    case.write(ADDR_THRESHOLD | 1, THRESHOLD_RESET)
    case.write(ADDR_SCALE | 3, SCALE_RESET)
    case.read(ADDR_SCALE)

    case.note("close marker freezes bins and counters under traffic")
    traffic(case, 800, mixed)
    for phase in range(4):
        ops = []
        while (case.k + 1) % 2 != phase % 2:
            case.cycle(*mixed())
        kind = 1 if phase % 2 == 0 else 2
        n = case.epoch(kind, wait=False, order=(phase // 2))
        while case.k < n + 52:
            case.cycle(*mixed())
        if (case.k + 1) % 2 == phase % 2:
            case.cycle(*mixed())
        ops.append(("r", lambda: case.read(ADDR_EPOCH, wait=False)))
        if kind == 1:
            ops.append(("r", lambda: case.curve(63, wait=False)))
            ops.append(("r", lambda: case.read(ADDR_READ_HI, wait=False)))
            for bank in range(8):
                for index in range(4):
                    ops.append(("r", lambda b=bank, i=index: case.counter(b, i, wait=False)))
            ops.append(("r", lambda: case.curve(30, wait=False)))
        else:
            ops.append(("r", lambda: case.curve(63, wait=False, check=False)))
        while ops:
            run_ops(case, ops)
            case.cycle(*mixed())
        traffic(case, 200, mixed)
    case.wait_quiet()
    case.check_evt()
    check_state(case)

    case.note("curve read right after the close response while bank 1 is full")
    for attempt in range(2):
        case.epoch(2)
        case.wait_channels()
        burst = Pool(rng, 1, 200)
        ops = []
        count = 0
        n = None
        while n is None or case.k < n + 52:
            if n is None and count == 40:
                n = case.epoch(1, wait=False)
            count += 1
            if n is not None and case.k + 1 == n + 2:
                case.cycle((pools[0].pick(), 0), (pools[2].pick(), 0))
            else:
                case.cycle((burst.pick(), 0), (burst.pick(), 1))
        ops = [("r", lambda: case.curve(63, wait=False)), ("r", lambda: case.read(ADDR_READ_HI, wait=False))]
        for index in range(5):
            ops.append(("r", lambda i=index: case.counter(1, i, wait=False, check=(i != 4))))
        ops.append(("r", lambda: case.counter(0, 0, wait=False)))
        while ops:
            run_ops(case, ops)
            case.cycle((burst.pick(), 0), (burst.pick(), 1))
        check_state(case)

    case.note("open marker clears the bins and counters")
    case.epoch(2)
    traffic(case, 500, mixed)
    check_state(case)

    case.note("curve reads started in both clk_core phases")
    for k in range(8):
        case.wait_channels()
        if (case.k + 1) % 2 != k % 2:
            case.idle(1)
        case.curve(8 * k + 3, delay=k % 3)
    dropped_carrier(case, pools)
    bin_read_order(case)
    case.finish()
    return case


def bin_read_order(case):
    """Curve reads whose bin read in bank 0 meets an increment of the same bin"""
    # A bin read that meets an increment of its bin may see it or not, so
    # each read is held between the counts before and after the two
    # increments in flight. The offsets put the read of bin 0 in bank 0 on
    # every edge around the write of the second increment.
    case.note("curve reads that meet an increment of their bin in bank 0 see the count before or after it")
    page = addr(0, 33, 0x5A5)
    case.wait_channels()
    case.wait_quiet()
    for _ in range(2):
        case.cycle((page, 0))
        case.idle(1)
    for delta in ORDER_OFFSETS:
        case.wait_channels()
        case.wait_quiet()
        before = case.model.curve(0)
        # the second access at E0 = e, the read's handshake at n = e + delta on an even edge
        if (case.k + 3 + delta) % 2:
            case.idle(1)
        case.cycle((page, 0))
        case.idle(1)
        case.cycle((page, 1))
        case.idle_until(case.k + delta - 1)
        case.curve(0, wait=False, mode=BETWEEN, expect=(before, 2))
        case.wait_quiet()
        assert case.model.curve(0) == before + 2, "%s: bin 0 of bank 0 did not take two hits" % case.name


def dropped_carrier(case, pools):
    """A marker whose access is dropped behind seven entries enters the queue alone"""
    for kind, bank in ((1, 0), (2, 0), (3, 0), (1, 5), (2, 3), (3, 6)):
        case.note("%s marker on an access dropped in the full queue of bank %d"
                  % (("close", "open", "resample")[kind - 1], bank))
        case.wait_channels()
        case.wait_quiet()
        if kind == 3:
            case.write(ADDR_THRESHOLD, THRESHOLD_RESET)
            case.write(ADDR_SCALE, SCALE_RESET)
            case.wait_channels()

        def both():
            case.cycle((pools[bank].pick(), 0), (pools[bank].pick(), 1))

        # fill the queue from an even edge, so that it holds seven entries at
        # the marker's arrival, then send the marker with two more accesses
        if (case.k + 1) % 2:
            case.idle(1)
        for _ in range(8):
            both()
        lone = case.model.banks[bank].lone_markers
        n = case.epoch(kind, wait=False)
        while case.k + 1 <= n + 2:
            both()
        for _ in range(6):
            both()
        assert case.model.banks[bank].lone_markers == lone + 1, \
            "%s: the marker's access in bank %d was not dropped" % (case.name, bank)

        # the counters of the bank and of a bank that took the marker alone
        case.wait_channels()
        case.wait_quiet()
        case.read(ADDR_EPOCH)
        for index in range(5):
            case.counter(bank, index)
        for index in range(3):
            case.counter((bank + 2) % 8, index)
        case.curve(0)
        case.curve(63)


# Random traffic with same-set accesses, shared banks and drops
def random_traffic(seed):
    case = Case("random_%d" % seed, "random: mixed traffic, same-set bursts and drops, seed %d" % seed)
    rng = random.Random(1000 + seed)
    case.start(probe=True)
    pools = [Pool(rng, bank, rng.choice([40, 200, 900])) for bank in range(8)]
    case.hot_ready(2, 60)

    def mixed():
        return [(pools[rng.randrange(8)].pick(rng.choice([0.5, 1.0, 2.0])), rng.random() < 0.3)
                if rng.random() < 0.7 else None for _ in range(2)]

    def same_set(bank, set_index, tags):
        return lambda: [(addr(bank, set_index, rng.choice(tags), rng), rng.random() < 0.5)
                        if rng.random() < 0.9 else None for _ in range(2)]

    def one_bank(bank):
        return lambda: [(pools[bank].pick(), 0), (pools[bank].pick(), 1)]

    epochs = [1, 2, 1, 2, 2]
    choices = [0, 0, 0, 1, 1, 1, 2, 2, 3, rng.randrange(4)]
    rng.shuffle(choices)
    for block, choice in enumerate(choices):
        if choice == 0:
            case.note("mixed traffic")
            traffic(case, rng.randrange(200, 800), mixed)
        elif choice == 1:
            bank = rng.randrange(8)
            set_index = rng.randrange(256)
            case.note("back-to-back accesses to set %d of bank %d" % (set_index, bank))
            tags = [sampled_tag(rng, THRESHOLD_RESET) for _ in range(rng.choice([3, 5, 6, 8]))]
            traffic(case, rng.randrange(40, 160), same_set(bank, set_index, tags))
        elif choice == 2:
            bank = rng.randrange(8)
            case.note("both lanes into bank %d" % bank)
            traffic(case, rng.randrange(10, 80), one_bank(bank))
        else:
            case.note("idle gap")
            case.idle(rng.randrange(1, 60))
        if block % 2 == 1 and epochs:
            check_state(case, indices=range(5))
            kind = epochs.pop(0)
            ops = [("w", lambda kind=kind: case.epoch(kind, wait=False))]
            traffic(case, 80, mixed, ops)
            finish_ops(case, ops)
    check_state(case)
    case.note("resample at a random threshold")
    threshold = rng.randrange(20000, 65536)
    case.wait_channels()
    case.resample(threshold, scale_encode(524288 / threshold))
    traffic(case, 600, mixed)
    check_state(case)
    case.hot_ready(1)
    case.settle()
    case.check_push()
    case.finish()
    return case


# Long runs, by hand only: counter carries that no short run reaches
def drops_carry():
    """DROPS of bank 0 through the value at which bit 15 joins its carry flag, and across the carry"""
    # The count steps by one and two, so the first overload is trimmed until
    # the count passes exactly through 0xF7FFF.
    for trim in range(4):
        case, reached = drops_stream(trim)
        if reached:
            return case
    raise AssertionError("drops_carry: no trim passes DROPS through 0xf7fff")


def drops_stream(trim):
    case = Case("drops_carry", "drops_carry: DROPS of bank 0 across its carries, a long run by hand")
    case.start()
    bank = case.model.banks[0]
    page = addr(0, 17, 0x123)
    steps = []
    runs = []

    def period():
        start = bank.x
        base = bank.drops
        steps.clear()
        for _ in range(4080 - (0 if runs else trim)):
            case.cycle((page, 0), (page, 1))
            steps.append(bank.drops - base)
        while not case.model.quiet():
            case.idle(1)
            steps.append(bank.drops - base)
        # fill the accesses up to a whole window, so that the slot counter comes back
        for _ in range((start - bank.x) % 1024):
            case.cycle((page, 0))
            case.idle(1)
        while not case.model.quiet():
            case.idle(1)
        runs.append(1)

    case.note("both lanes into bank 0 until DROPS passes 2^20")
    counts, delta = case.periodic(period, lambda counts, delta: 2 + -(-((1 << 20) + 4096 - counts[0][68])
                                                                       // delta[0][68]))
    # the steady periods from the third on start at these counts
    target = 0xF7FFF
    before = counts[0][68] + (target - counts[0][68]) // delta[0][68] * delta[0][68]
    reached = target - before in set(steps) | {0}
    case.wait_quiet()
    for index in range(5):
        case.counter(0, index)
    case.counter(1, 4)
    case.finish()
    return case, reached


def writes_carry():
    """ACCESSES and WRITES of banks 0 to 3 across 2^20, a long run by hand"""
    # Every access is a write, so both counters pass through every value of
    # their low half and carry into the high half together.
    case = Case("writes_carry", "writes_carry: ACCESSES and WRITES across their carry, a long run by hand")
    case.start()
    pages = [[addr(bank, 80 + bank, 0x2E10), addr(bank, 90 + bank, 0x2E11)] for bank in range(4)]

    def period():
        # lane 0 feeds banks 0 and 1, lane 1 banks 2 and 3, each bank every second cycle
        for i in range(4096):
            which = (i // 2) % 2
            case.cycle((pages[i % 2][which], 1), (pages[2 + i % 2][which], 1))
        while not case.model.quiet():
            case.idle(1)

    case.note("banks 0 to 3 at the peak rate with writes only until ACCESSES passes 2^20")
    case.periodic(period, lambda counts, delta: 2 + -(-((1 << 20) + 4096 - counts[0][64]) // delta[0][64]))
    case.wait_quiet()
    assert case.model.banks[0].counter(1) > 1 << 20
    case.check_all_counters(indices=range(5))
    case.check_curve([0, 6, 7, 63])
    case.finish()
    return case


def curve_carry():
    """Bins 0 and 6 of all banks to more than 2^25 counts together, across the curve's carry"""
    # Each bank takes P P Q Q in turn, so that half of its hits are at
    # distance 0 (bin 0) and half at distance 1 (bin 6 at SCALE 8). The low
    # half of the curve sum then carries at CURVE[6], each bank's bins and
    # ACCESSES cross 2^20, and the sum of bin 0 alone passes 2^24.
    case = Case("curve_carry", "curve_carry: curve sums across their carry, a long run by hand")
    case.start()
    pages = [[addr(bank, 60 + bank, 0x3330), addr(bank, 70 + bank, 0x3331)] for bank in range(8)]

    def period():
        # lane 0 feeds banks 0 to 3 and lane 1 banks 4 to 7, each bank every fourth cycle
        for i in range(4096):
            quarter = i % 4
            which = (i // 8) % 2
            case.cycle((pages[quarter][which], 0), (pages[4 + quarter][which], 1))
        while not case.model.quiet():
            case.idle(1)

    def hits(counts):
        return sum(bank[0] + bank[6] for bank in counts)

    case.note("every bank at a quarter of the peak rate until bins 0 and 6 pass 2^25 together")
    case.periodic(period, lambda counts, delta: 2 + -(-((1 << 25) + 16384 - hits(counts)) // hits(delta)))
    case.wait_quiet()
    assert case.model.curve(6) >= 1 << 25 and case.model.curve(0) >= 1 << 24
    case.check_curve([0, 1, 5, 6, 7, 63])
    case.check_all_counters(indices=range(5))
    case.finish()
    return case


TESTS = {
    "workload": workload,
    "latency": latency,
    "wrap": window,
    "reset_core": reset_core,
    "reset_axil": handshake,
    "push_stall": stall,
    "stream": poll,
    "hot_expire": hammer,
    "scale": scale,
    "epoch": epoch,
    "writes_carry": writes_carry,
    "random_1": lambda: random_traffic(1),
    "random_2": lambda: random_traffic(2),
    "drops_carry": drops_carry,
    "curve_carry": curve_carry,
}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--out", default=os.path.join(os.path.dirname(os.path.abspath(__file__)), "..",
                                                      "tests", "cases"))
    parser.add_argument("tests", nargs="*")
    options = parser.parse_args()
    os.makedirs(options.out, exist_ok=True)
    for name in options.tests or TESTS:
        print("generating %s" % name, flush=True)
        case = TESTS[name]()
        path = os.path.join(options.out, "%s.hex" % name)
        with open(path, "w") as handle:
            handle.write(case.text(GENERATOR))
        print("  %d commands, %d cycles" % (len(case.words), case.k), flush=True)


if __name__ == "__main__":
    main()
