#!/usr/bin/env python3
# ============================================================================
# reference.py : packet-level reference model of the engine
# ============================================================================

import argparse
import random
import sys

# ----------------------------------------------------------------------------
# Packet kinds, flags and states
# ----------------------------------------------------------------------------

LOOKUP        = 0
POOL_WRITE    = 1
MEMBER_WRITE  = 2
AGING_SET     = 3
UPDATE_BEGIN  = 4
UPDATE_COMMIT = 5
UPDATE_END    = 6
STATUS_READ   = 7

HIT         = 1 << 0
INSERTED    = 1 << 1
SLOW_PATH   = 1 << 2
NO_BACKEND  = 1 << 3
STALE       = 1 << 4
OLD_VERSION = 1 << 5
CONFIG      = 1 << 6
REFUSED     = 1 << 7
UNKNOWN     = 1 << 8

NORMAL  = 0
PENDING = 1
TRANSIT = 2

WAYS          = 16
SETS          = 256
BANKS         = 4
VIPS          = 128
FILTER_MACROS = 3
FILTER_ROWS   = 256

CRC_A_POLY = 0x04C11DB7
CRC_B_POLY = 0x1EDC6F41

MASK32 = 0xFFFFFFFF

# Revisions of the Design Specification, section 10
BASE      = 0
EVICTION  = 1
TELEMETRY = 2


# ----------------------------------------------------------------------------
# Hash
# ----------------------------------------------------------------------------

def crc32_bits(value, width, poly):
    state = MASK32
    for position in range(width - 1, -1, -1):
        feedback = ((state >> 31) ^ (value >> position)) & 1
        state = (state << 1) & MASK32
        if feedback:
            state ^= poly
    return state


def tuple_word(src_addr, dst_addr, src_port, dst_port, protocol):
    return (src_addr
            | (dst_addr << 128)
            | (src_port << 256)
            | (dst_port << 272)
            | (protocol << 288))


def hash_fields(tuple_value):
    a = crc32_bits(tuple_value, 296, CRC_A_POLY)
    b = crc32_bits(tuple_value, 296, CRC_B_POLY)
    return {
        "crc_a":  a,
        "crc_b":  b,
        "bank":   a & 0x3,
        "set":    (a >> 2) & 0xFF,
        "digest": b & 0xFFFFFF,
        "index0": (a >> 10) & 0x3FFF,
        "index1": (((a >> 24) & 0xFF) << 6) | ((b >> 24) & 0x3F),
        "index2": (a & 0x3FFF) ^ ((b >> 18) & 0x3FFF),
        "hash16": ((a >> 16) & 0xFFFF) ^ (b & 0xFFFF),
    }


def filter_place(fields):
    macro = ((fields["index1"] >> 6) ^ (fields["index2"] >> 6)) % FILTER_MACROS
    row = fields["index0"] >> 6
    mask = 0
    for name in ("index0", "index1", "index2"):
        mask |= 1 << (fields[name] & 0x3F)
    return macro, row, mask


def member_index(base, count, hash16):
    return (base + ((count * hash16) >> 16)) % 512


# ----------------------------------------------------------------------------
# Packet and result formats
# ----------------------------------------------------------------------------

def descriptor(tuple_value, vip, tag):
    return tuple_value | (vip << 296) | (tag << 303)


def config_packet(kind, vip=0, tag=0, arg_a=0, arg_b=0, data=0):
    return (data
            | (arg_a << 128)
            | (arg_b << 160)
            | (vip << 296)
            | (tag << 303)
            | (kind << 380))


def packet_fields(packet):
    return {
        "tuple": packet & ((1 << 296) - 1),
        "vip":   (packet >> 296) & 0x7F,
        "tag":   (packet >> 303) & 0xFFFF,
        "kind":  (packet >> 380) & 0xF,
        "arg_a": (packet >> 128) & MASK32,
        "arg_b": (packet >> 160) & MASK32,
        "data":  packet & ((1 << 128) - 1),
    }


def result_word(address, tag, version, flags):
    return address | (tag << 128) | (version << 144) | (flags << 150)


def result_fields(word):
    return {
        "address": word & ((1 << 128) - 1),
        "tag":     (word >> 128) & 0xFFFF,
        "version": (word >> 144) & 0x3F,
        "flags":   (word >> 150) & 0x3FF,
    }


# ----------------------------------------------------------------------------
# Engine model
# ----------------------------------------------------------------------------

class Entry:
    def __init__(self, digest, version):
        self.digest = digest
        self.version = version
        self.idle = False


class Vip:
    def __init__(self):
        self.current = 0
        self.old = 0
        self.state = NORMAL
        self.configured = False
        self.sweep_count = 3


class Engine:
    """Packets in stream order, with every pending entry written back at once.

    Timing freedom of the hardware (refusals from pending claims that have
    not been written, sweeps racing lookups) is not modelled here.  The
    sweep() call stands for one sweep of all four banks completing, and
    filter_clear_done() for the end of the filter clear after UPDATE_END.
    The revision selects the functional changes of the specification's
    section 10, each including those before it.
    """

    def __init__(self, revision=BASE):
        self.revision = revision
        self.member = [None] * 512
        self.power_up()

    def power_up(self):
        self.table = [[[None] * WAYS for _ in range(SETS)] for _ in range(BANKS)]
        self.pool = [(0, 0)] * 256
        self.vips = [Vip() for _ in range(VIPS)]
        self.filter = [[0] * FILTER_ROWS for _ in range(FILTER_MACROS)]
        self.filter_clearing = False
        self.period = 0
        self.counters = [[0] * 8 for _ in range(BANKS)]
        self.sweeps = [0] * BANKS
        self.refused = [0] * BANKS

    def core_reset(self):
        member = self.member
        self.power_up()
        self.member = member

    # ------------------------------------------------------------------
    # Aging
    # ------------------------------------------------------------------

    def sweep(self):
        for bank in range(BANKS):
            for ways in self.table[bank]:
                for way, entry in enumerate(ways):
                    if entry is None:
                        continue
                    if entry.idle:
                        ways[way] = None
                        self.counters[bank][4] += 1
                    else:
                        entry.idle = True
            self.sweeps[bank] += 1
        for vip in self.vips:
            vip.sweep_count = min(3, vip.sweep_count + 1)

    def filter_clear_done(self):
        self.filter = [[0] * FILTER_ROWS for _ in range(FILTER_MACROS)]
        self.filter_clearing = False

    # ------------------------------------------------------------------
    # Lookup
    # ------------------------------------------------------------------

    def miss_version(self, vip, fields):
        state = self.vips[vip]
        if not state.configured:
            return state.current
        if state.state == NORMAL:
            return state.current
        if state.state == PENDING:
            return state.old
        macro, row, mask = filter_place(fields)
        if (self.filter[macro][row] & mask) == mask:
            return state.old
        return state.current

    def address_of(self, vip, version, hash16):
        base, count = self.pool[(vip << 1) | (version & 1)]
        if count == 0:
            return None
        address = self.member[member_index(base, count, hash16)]
        # Never written since power-up: the macro holds an unknown word
        return 0 if address is None else address

    def lookup(self, packet):
        fields = packet_fields(packet)
        vip = fields["vip"]
        state = self.vips[vip]
        hashed = hash_fields(fields["tuple"])
        bank = hashed["bank"]
        ways = self.table[bank][hashed["set"]]
        flags = 0

        hit_way = None
        for way, entry in enumerate(ways):
            if entry is not None and entry.digest == hashed["digest"]:
                hit_way = way
                break

        if hit_way is not None:
            entry = ways[hit_way]
            flags |= HIT
            version = entry.version
            self.counters[bank][0] += 1
            stale = version not in (state.current, state.old)
            if stale:
                flags |= STALE | SLOW_PATH | NO_BACKEND
            elif entry.idle:
                entry.idle = False
                self.counters[bank][3] += 1
        else:
            self.counters[bank][1] += 1
            version = self.miss_version(vip, hashed)
            stale = False
            free = [way for way, entry in enumerate(ways) if entry is None]
            if not free and self.revision >= EVICTION:
                free = [way for way, entry in enumerate(ways) if entry.idle]
            if not free:
                flags |= SLOW_PATH
                self.refused[bank] += 1
            elif state.configured:
                flags |= INSERTED
                ways[free[0]] = Entry(hashed["digest"], version)
                self.counters[bank][2] += 1
            if state.configured and state.state == PENDING:
                macro, row, mask = filter_place(hashed)
                self.filter[macro][row] |= mask
            if not state.configured:
                flags |= NO_BACKEND | SLOW_PATH

        address = 0
        if not stale and state.configured:
            found = self.address_of(vip, version, hashed["hash16"])
            if found is None:
                flags |= NO_BACKEND
            else:
                address = found
        if version == state.old and version != state.current:
            flags |= OLD_VERSION
        if state.configured and version == state.old:
            state.sweep_count = 0
        return result_word(address, fields["tag"], version, flags)

    # ------------------------------------------------------------------
    # Configuration
    # ------------------------------------------------------------------

    def begin_allowed(self, vip, new):
        state = self.vips[vip]
        busy = any(v.state != NORMAL for v in self.vips)
        return (state.state == NORMAL
                and not busy
                and not self.filter_clearing
                and (new & 1) != (state.current & 1)
                and new != state.old
                and state.sweep_count == 3)

    def configure(self, packet):
        fields = packet_fields(packet)
        kind = fields["kind"]
        vip = fields["vip"]
        state = self.vips[vip]
        arg_a = fields["arg_a"]
        arg_b = fields["arg_b"]
        flags = CONFIG
        address = 0
        accepted = True

        if kind == POOL_WRITE:
            accepted = state.state == PENDING and (arg_a & 0x3F) == state.current
            if accepted:
                row = (vip << 1) | (arg_a & 1)
                self.pool[row] = (arg_b & 0x1FF, (arg_b >> 16) & 0x1FF)
        elif kind == MEMBER_WRITE:
            self.member[arg_a & 0x1FF] = fields["data"]
        elif kind == AGING_SET:
            self.period = arg_a & 0xFFFFFF
        elif kind == UPDATE_BEGIN:
            new = arg_a & 0x3F
            accepted = self.begin_allowed(vip, new)
            if accepted:
                state.old = state.current
                state.current = new
                state.state = PENDING
                state.sweep_count = 0
        elif kind == UPDATE_COMMIT:
            accepted = state.state == PENDING
            if accepted:
                state.state = TRANSIT
                state.configured = True
        elif kind == UPDATE_END:
            accepted = state.state == TRANSIT
            if accepted:
                state.state = NORMAL
                self.filter_clearing = True
        elif kind == STATUS_READ:
            bank = arg_a & 0x3
            register = (arg_a >> 8) & 0x7
            address = self.status(bank, register)
        else:
            accepted = False
            flags |= UNKNOWN

        if not accepted:
            flags |= REFUSED
        return result_word(address, fields["tag"], state.current, flags)

    def status(self, bank, register):
        if register < 5:
            return self.counters[bank][register] & MASK32
        if register == 5:
            return self.sweeps[bank] & 0xFFFF
        if register == 7 and self.revision >= TELEMETRY:
            seen = 1 << 31 if self.refused[bank] else 0
            return seen | min(self.refused[bank], 255)
        return 0

    def process(self, packet):
        if packet_fields(packet)["kind"] == LOOKUP:
            return self.lookup(packet)
        return self.configure(packet)


# ----------------------------------------------------------------------------
# Self-test
# ----------------------------------------------------------------------------

def flow(number, salt=0):
    src = (0x20010DB8 << 96) | (salt << 32) | number
    dst = (0x20010DB8FFFF << 80) | (number * 7919)
    return tuple_word(src, dst, 1024 + (number & 0x7FFF), 80 + (number % 3), 6)


def flows_in_set(engine_bank, engine_set, count, salt=0):
    found = []
    number = 0
    while len(found) < count:
        value = flow(number, salt)
        hashed = hash_fields(value)
        if hashed["bank"] == engine_bank and hashed["set"] == engine_set:
            found.append(value)
        number += 1
    return found


# A target flow and the flows whose PENDING misses set its filter bits: all
# three, or two of them with the third set in the same row of another macro
# and in another row of its own macro. No flow is taken from the avoided
# macro and row.
def filter_case(places, two_of_three, avoid=None):
    by_place = {}
    for value, (macro, row, mask) in places.items():
        by_place.setdefault((macro, row), []).append((value, mask))
    for target, (macro, row, mask) in places.items():
        if bin(mask).count("1") != 3 or (macro, row) == avoid:
            continue
        third = mask & -mask if two_of_three else 0
        missing = mask & ~third
        setters = []
        for value, bits in by_place[(macro, row)]:
            if value != target and bits & missing and not bits & third:
                setters.append(value)
                missing &= ~bits
        if missing:
            continue
        if two_of_three:
            other_macro = [value for m in range(FILTER_MACROS) if m != macro
                           and (m, row) != avoid
                           for value, bits in by_place.get((m, row), []) if bits & third]
            other_row = [value for r in range(FILTER_ROWS) if r != row
                         and (macro, r) != avoid
                         for value, bits in by_place.get((macro, r), []) if bits & third]
            if not other_macro or not other_row:
                continue
            setters += [other_macro[0], other_row[0]]
        return target, setters, (macro, row)
    return None


class Checker:
    def __init__(self):
        self.failures = 0
        self.checks = 0

    def expect(self, label, seen, wanted):
        self.checks += 1
        if seen != wanted:
            self.failures += 1
            print(f"FAIL {label}: seen {seen!r}, wanted {wanted!r}")


def run(engine, packet):
    return result_fields(engine.process(packet))


def self_test(revision=BASE):
    check = Checker()

    # CRC engine against the CRC-32/MPEG-2 check value
    message = int.from_bytes(b"123456789", "big")
    check.expect("crc mpeg2", crc32_bits(message, 72, CRC_A_POLY), 0x0376E6E7)

    # Field extraction
    value = flow(1)
    hashed = hash_fields(value)
    a = hashed["crc_a"]
    b = hashed["crc_b"]
    check.expect("bank field", hashed["bank"], a & 3)
    check.expect("index2 field", hashed["index2"], (a ^ (b >> 18)) & 0x3FFF)
    packet = descriptor(value, 5, 0x1234)
    check.expect("tuple field", packet_fields(packet)["tuple"], value)
    check.expect("tag field", packet_fields(packet)["tag"], 0x1234)

    engine = Engine(revision)
    tag = 0

    def next_tag():
        nonlocal tag
        tag += 1
        return tag

    # Unconfigured VIP
    result = run(engine, descriptor(flow(2), 9, next_tag()))
    check.expect("unconfigured flags", result["flags"], NO_BACKEND | SLOW_PATH)
    result = run(engine, descriptor(flow(2), 9, next_tag()))
    check.expect("unconfigured no entry", result["flags"], NO_BACKEND | SLOW_PATH)

    # Member table
    for index in range(16):
        run(engine, config_packet(MEMBER_WRITE, tag=next_tag(), arg_a=index,
                                  data=(0xFD00 << 112) | index))

    # First update of VIP 9 to version 1
    result = run(engine, config_packet(POOL_WRITE, 9, next_tag(), 1, 0 | (8 << 16)))
    check.expect("pool write in NORMAL", result["flags"], CONFIG | REFUSED)
    result = run(engine, config_packet(UPDATE_BEGIN, 9, next_tag(), 1))
    check.expect("first begin", result["flags"], CONFIG)
    check.expect("first begin version", result["version"], 1)
    result = run(engine, config_packet(POOL_WRITE, 9, next_tag(), 0, 0))
    check.expect("pool write old row", result["flags"], CONFIG | REFUSED)
    result = run(engine, config_packet(POOL_WRITE, 9, next_tag(), 1, 0 | (8 << 16)))
    check.expect("pool write new row", result["flags"], CONFIG)
    result = run(engine, config_packet(UPDATE_BEGIN, 10, next_tag(), 1))
    check.expect("begin while another pending", result["flags"], CONFIG | REFUSED)

    # Flow before first configuration gets a backend after commit
    early = flow(3)
    result = run(engine, descriptor(early, 9, next_tag()))
    check.expect("pending unconfigured", result["flags"], NO_BACKEND | SLOW_PATH)
    result = run(engine, config_packet(UPDATE_COMMIT, 9, next_tag()))
    check.expect("commit", result["flags"], CONFIG)
    result = run(engine, descriptor(early, 9, next_tag()))
    check.expect("early flow after commit", result["flags"], INSERTED)
    check.expect("early flow version", result["version"], 1)
    hashed = hash_fields(early)
    check.expect("early flow address", result["address"],
                 (0xFD00 << 112) | member_index(0, 8, hashed["hash16"]))
    result = run(engine, config_packet(UPDATE_END, 9, next_tag()))
    check.expect("end", result["flags"], CONFIG)
    result = run(engine, config_packet(UPDATE_BEGIN, 9, next_tag(), 2))
    check.expect("begin during filter clear", result["flags"], CONFIG | REFUSED)
    engine.filter_clear_done()

    # Second update: sweeps and version rules
    held = flow(4)
    result = run(engine, descriptor(held, 9, next_tag()))
    check.expect("held flow insert", (result["flags"], result["version"]), (INSERTED, 1))
    result = run(engine, config_packet(UPDATE_BEGIN, 9, next_tag(), 2))
    check.expect("begin too soon", result["flags"], CONFIG | REFUSED)
    for _ in range(3):
        engine.sweep()
        result = run(engine, descriptor(held, 9, next_tag()))
        check.expect("held flow kept", (result["flags"], result["version"]), (HIT, 1))
    result = run(engine, config_packet(UPDATE_BEGIN, 9, next_tag(), 0))
    check.expect("begin new equals old", result["flags"], CONFIG | REFUSED)
    result = run(engine, config_packet(UPDATE_BEGIN, 9, next_tag(), 3))
    check.expect("begin same parity", result["flags"], CONFIG | REFUSED)
    result = run(engine, config_packet(UPDATE_BEGIN, 9, next_tag(), 2))
    check.expect("second begin", (result["flags"], result["version"]), (CONFIG, 2))
    run(engine, config_packet(POOL_WRITE, 9, next_tag(), 2, 8 | (4 << 16)))

    # PENDING miss keeps old version and sets the filter
    pending_flow = flow(5)
    result = run(engine, descriptor(pending_flow, 9, next_tag()))
    check.expect("pending miss", (result["flags"], result["version"]),
                 (INSERTED | OLD_VERSION, 1))
    result = run(engine, descriptor(held, 9, next_tag()))
    check.expect("held flow old version", (result["flags"], result["version"]),
                 (HIT | OLD_VERSION, 1))
    run(engine, config_packet(UPDATE_COMMIT, 9, next_tag()))

    # TRANSIT: filter decides
    new_flow = flow(6)
    result = run(engine, descriptor(new_flow, 9, next_tag()))
    check.expect("transit new flow", (result["flags"], result["version"]), (INSERTED, 2))
    hashed = hash_fields(new_flow)
    check.expect("transit new flow address", result["address"],
                 (0xFD00 << 112) | member_index(8, 4, hashed["hash16"]))
    run(engine, config_packet(UPDATE_END, 9, next_tag()))
    engine.filter_clear_done()

    # Active old-version flow blocks the next update
    for _ in range(3):
        engine.sweep()
        result = run(engine, descriptor(held, 9, next_tag()))
        check.expect("held flow across update", (result["flags"], result["version"]),
                     (HIT | OLD_VERSION, 1))
    result = run(engine, config_packet(UPDATE_BEGIN, 9, next_tag(), 5))
    check.expect("begin with active old flow", result["flags"], CONFIG | REFUSED)

    # Full set refuses the seventeenth flow
    engine = Engine(revision)
    run(engine, config_packet(UPDATE_BEGIN, 1, 1, 1))
    run(engine, config_packet(POOL_WRITE, 1, 2, 1, 0 | (1 << 16)))
    run(engine, config_packet(UPDATE_COMMIT, 1, 3))
    members = flows_in_set(2, 17, WAYS + 1)
    for number, value in enumerate(members[:WAYS]):
        result = run(engine, descriptor(value, 1, 10 + number))
        check.expect(f"fill way {number}", result["flags"], INSERTED)
    result = run(engine, descriptor(members[WAYS], 1, 99))
    check.expect("full set refused", result["flags"], SLOW_PATH)
    result = run(engine, descriptor(members[0], 1, 100))
    check.expect("full set hit", result["flags"], HIT)
    status = run(engine, config_packet(STATUS_READ, 1, 101, 2 | (2 << 8)))
    check.expect("inserts counter", status["address"], WAYS)
    status = run(engine, config_packet(STATUS_READ, 1, 102, 2 | (1 << 8)))
    check.expect("misses counter", status["address"], WAYS + 1)

    # Aging removes an entry after two sweeps without a hit
    engine.sweep()
    result = run(engine, descriptor(members[0], 1, 103))
    check.expect("touch", result["flags"], HIT)
    engine.sweep()
    engine.sweep()
    result = run(engine, descriptor(members[1], 1, 104))
    check.expect("aged entry misses", result["flags"], INSERTED)
    status = run(engine, config_packet(STATUS_READ, 1, 105, 2 | (4 << 8)))
    check.expect("aged counter", status["address"], WAYS)

    # Reserved kind
    result = run(engine, config_packet(9, 1, 106))
    check.expect("reserved kind", result["flags"], CONFIG | REFUSED | UNKNOWN)

    # Filter placement of tuple 1 (CRCs 38d3a787 and a4e292f7)
    check.expect("filter place", filter_place(hash_fields(flow(1))),
                 (2, 211, (1 << 36) | (1 << 41) | (1 << 63)))

    # Filter: other flows' bits in one macro row give a false positive, and
    # two bits of three, with the third elsewhere, do not
    places = {}
    for number in range(4000):
        value = flow(number, 7)
        places[value] = filter_place(hash_fields(value))
    positive = filter_case(places, False)
    negative = filter_case(places, True, positive and positive[2])
    check.expect("false positive built", positive is not None, True)
    check.expect("two of three built", negative is not None, True)
    if positive is not None and negative is not None:
        engine = Engine(revision)
        run(engine, config_packet(UPDATE_BEGIN, 1, 200, 1))
        run(engine, config_packet(UPDATE_COMMIT, 1, 201))
        run(engine, config_packet(UPDATE_END, 1, 202))
        engine.filter_clear_done()
        for _ in range(3):
            engine.sweep()
        run(engine, config_packet(UPDATE_BEGIN, 1, 203, 2))
        for number, value in enumerate(positive[1] + negative[1]):
            result = run(engine, descriptor(value, 1, 210 + number))
            check.expect(f"filter setter {number}", result["version"], 1)
        run(engine, config_packet(UPDATE_COMMIT, 1, 204))
        result = run(engine, descriptor(positive[0], 1, 220))
        check.expect("false positive in TRANSIT",
                     (result["version"], result["flags"] & OLD_VERSION), (1, OLD_VERSION))
        result = run(engine, descriptor(negative[0], 1, 221))
        check.expect("two of three in TRANSIT",
                     (result["version"], result["flags"] & OLD_VERSION), (2, 0))

    revision_test(check)

    print(f"{check.checks} checks, {check.failures} failures")
    return check.failures == 0


# A set of idle entries after one sweep, filled on to live entries by
# evicting misses, then refused inserts counted past 255
def revision_test(check):
    for revision in (BASE, EVICTION, TELEMETRY):
        engine = Engine(revision)
        run(engine, config_packet(UPDATE_BEGIN, 1, 1, 1))
        run(engine, config_packet(POOL_WRITE, 1, 2, 1, 0 | (1 << 16)))
        run(engine, config_packet(UPDATE_COMMIT, 1, 3))
        members = flows_in_set(1, 40, 2 * WAYS + 1)
        owners = members[:WAYS]
        fresh = members[WAYS:]
        for number, value in enumerate(owners[:WAYS - 1]):
            run(engine, descriptor(value, 1, 10 + number))
        engine.sweep()

        result = run(engine, descriptor(owners[WAYS - 1], 1, 30))
        check.expect(f"revision {revision} invalid way first", result["flags"], INSERTED)
        result = run(engine, descriptor(owners[0], 1, 31))
        check.expect(f"revision {revision} touch", result["flags"], HIT)
        result = run(engine, descriptor(fresh[0], 1, 32))
        wanted = INSERTED if revision >= EVICTION else SLOW_PATH
        check.expect(f"revision {revision} miss in a full set", result["flags"], wanted)
        result = run(engine, descriptor(owners[1], 1, 33))
        wanted = INSERTED if revision >= EVICTION else HIT
        check.expect(f"revision {revision} evicted flow", result["flags"], wanted)
        result = run(engine, descriptor(owners[0], 1, 34))
        check.expect(f"revision {revision} touched flow kept", result["flags"], HIT)

        # Every entry live, so the set refuses. The eviction revisions pass
        # the evictions along the idle ways until the flow of way 14 is
        # refused, and the base revision refuses the first new flow twice.
        for number, value in enumerate(owners + fresh[:1]):
            run(engine, descriptor(value, 1, 40 + number))
        first = 1 if revision >= EVICTION else 2
        for number in range(300):
            result = run(engine, descriptor(fresh[-1], 1, 100 + number))
            check.expect(f"revision {revision} refused {number}", result["flags"], SLOW_PATH)
            if number in (0, 252, 253, 299):
                wanted = 0
                if revision >= TELEMETRY:
                    wanted = (1 << 31) | min(first + number + 1, 255)
                for read in range(2):
                    status = run(engine, config_packet(STATUS_READ, 1, 500 + number, 1 | (7 << 8)))
                    check.expect(f"revision {revision} REFUSED after {number + 1}, read {read}",
                                 status["address"], wanted)
        engine.core_reset()
        status = run(engine, config_packet(STATUS_READ, 1, 900, 1 | (7 << 8)))
        check.expect(f"revision {revision} REFUSED after core reset", status["address"], 0)


def print_vectors(count, seed):
    generator = random.Random(seed)
    for _ in range(count):
        value = generator.getrandbits(296)
        hashed = hash_fields(value)
        print(f"296'h{value:074x} crc_a 32'h{hashed['crc_a']:08x} "
              f"crc_b 32'h{hashed['crc_b']:08x}")


def main():
    parser = argparse.ArgumentParser(description="Reference model of the engine")
    parser.add_argument("--self-test", action="store_true")
    parser.add_argument("--vectors", type=int, default=0,
                        help="print hash vectors of random tuples")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--revision", type=int, choices=(BASE, EVICTION, TELEMETRY),
                        default=BASE,
                        help="functional revision of the specification's section 10 "
                             "for the engine of the self-test")
    options = parser.parse_args()
    if options.vectors:
        print_vectors(options.vectors, options.seed)
    if options.self_test or not options.vectors:
        return 0 if self_test(options.revision) else 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
