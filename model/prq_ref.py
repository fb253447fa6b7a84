#!/usr/bin/env python3
"""Transaction-level reference model of the Jablonec-PRQ page-request queue router."""

import argparse
import sys
import unittest
from dataclasses import dataclass, field

MASK32 = (1 << 32) - 1
MASK64 = (1 << 64) - 1

MAP_WAYS = 4
MAP_ENTRIES = 256
GUESTS = 128

ID_VALUE = 0x5052_5130
FINAL_ID_VALUE = 0x5052_5131

# Register addresses
REG_ID = 0x0000
REG_SCRATCH = 0x0004
REG_WDATA = 0x0010
REG_RDATA = 0x0020
REG_TABLE_CMD = 0x0100
REG_EVT_REARM = 0x0180
REG_EVT_MASK = 0x0184

COUNTERS = [
    "requests", "posted", "ring_full", "unmapped", "refused",
    "responses", "unexpected", "auto", "unmapped_resp", "evt_dropped",
]
FINAL_COUNTERS = COUNTERS + ["quota"]
COUNTER_BASE = 0x0140


def counter_address(name):
    return COUNTER_BASE + 4 * FINAL_COUNTERS.index(name)


# Table operations
OP_REV_WRITE = 1
OP_REV_READ = 2
OP_FWD_WRITE = 3
OP_FWD_READ = 4
OP_RING_BASE = 5
OP_RING_HEAD = 6
OP_RING_READ = 7
OP_QUOTA = 8

# Event causes
CAUSE_POSTED = 0
CAUSE_RING_FULL = 1
CAUSE_UNMAPPED = 2
CAUSE_REFUSED = 3
CAUSE_UNEXPECTED = 4
CAUSE_QUOTA = 5

# Implemented bits of EVT_MASK, one for each cause
EVT_MASK_BITS = 0x1F
FINAL_EVT_MASK_BITS = 0x3F

# Automatic response reasons
REASON_GUEST = 0
REASON_RING_FULL = 1
REASON_UNMAPPED = 2
REASON_REFUSED = 3

# Tracker states
FREE = 0
OPEN = 1
LAST = 2
REFUSED = 3

QUOTA_MASK = 0xFFF


def bits(value, high, low):
    return (value >> low) & ((1 << (high - low + 1)) - 1)


def rotl8(byte, amount):
    amount %= 8
    return ((byte << amount) | (byte >> (8 - amount))) & 0xFF


def map_index(key, way):
    index = 0
    for j in range(6):
        index ^= rotl8((key >> (8 * j)) & 0xFF, (way * j) % 8)
    return index


def reverse_key(stream, pasid):
    return (stream & 0xFFFF) | ((pasid & 0xFFFFF) << 16)


def forward_key(guest, device, guest_pasid):
    return (guest & 0x7F) | ((device & 0xFFFF) << 7) | ((guest_pasid & 0xFFFFF) << 23)


# Tracker geometry. TRACK_BANKS is the top parameter of the same name (16 in the shipping base). A slot is the
# bank in its low BANK_BITS bits and the entry of the bank in the seven above, as in the RTL's track_slot_width.
# Everything below follows the bank count through set_track_banks, which sets it before any model is built.
TRACK_ENTRY_BITS = 7            # 128 entries a bank
TRACK_BANK_COUNTS = (4, 8, 16)  # powers of two, since the bank is the slot's low bits, and from 4, so that a
                                # slot holds the 9-bit group index, to 16, the shipping base


def set_track_banks(banks):
    """Set the tracker bank count and the sizes derived from it: bank bits, slot bits, tracker entries. Models built
    before the call keep their own tracker size, and Prq checks that the count has not moved under it."""
    global TRACK_BANKS, BANK_BITS, SLOT_BITS, TRACKER_ENTRIES
    if banks not in TRACK_BANK_COUNTS:
        raise ValueError(f"{banks} tracker banks is not a supported count {TRACK_BANK_COUNTS}")
    TRACK_BANKS = banks
    BANK_BITS = (banks - 1).bit_length()
    SLOT_BITS = BANK_BITS + TRACK_ENTRY_BITS
    TRACKER_ENTRIES = 1 << SLOT_BITS


set_track_banks(16)


def tracker_bank(slot):
    return slot & (TRACK_BANKS - 1)


def stream_fold(stream):
    mask = (1 << SLOT_BITS) - 1
    return (stream & mask) ^ ((stream & 0xFFFF) >> SLOT_BITS)


def tracker_slot(stream, group):
    return (group ^ stream_fold(stream)) & ((1 << SLOT_BITS) - 1)


# Field layouts

@dataclass
class PageRequest:
    stream: int
    pasid: int
    page: int
    group: int
    last: bool
    flags: int = 0
    pasid_present: bool = True

    def pack(self):
        return ((self.stream & 0xFFFF)
                | (self.pasid & 0xFFFFF) << 16
                | (self.page & ((1 << 52) - 1)) << 36
                | (self.group & 0x1FF) << 88
                | int(self.last) << 97
                | (self.flags & 0xF) << 98
                | int(self.pasid_present) << 102)

    @classmethod
    def unpack(cls, word):
        return cls(bits(word, 15, 0), bits(word, 35, 16), bits(word, 87, 36),
                   bits(word, 96, 88), bool(bits(word, 97, 97)), bits(word, 101, 98),
                   bool(bits(word, 102, 102)))


@dataclass
class GuestResponse:
    guest: int
    device: int
    guest_pasid: int
    group: int
    code: int

    def pack(self):
        return ((self.guest & 0x7F)
                | (self.device & 0xFFFF) << 7
                | (self.guest_pasid & 0xFFFFF) << 23
                | (self.group & 0x1FF) << 43
                | (self.code & 0xF) << 52)


def rp_word(stream, pasid, group, code, automatic, reason):
    return ((stream & 0xFFFF)
            | (pasid & 0xFFFFF) << 16
            | (group & 0x1FF) << 36
            | (code & 0xF) << 45
            | int(automatic) << 49
            | (reason & 3) << 50)


def descriptor_word(device, guest_pasid, pasid_present, flags, group, last, count, phase, page):
    return ((device & 0xFFFF)
            | (guest_pasid & 0xFFFFF) << 16
            | int(pasid_present) << 36
            | (flags & 0xF) << 37
            | (group & 0x1FF) << 41
            | int(last) << 50
            | (count & 0xFF) << 51
            | (phase & 1) << 59
            | (page & ((1 << 52) - 1)) << 64)


def event_word(cause, guest, stream, group):
    return (cause & 0xF) | (guest & 0x7F) << 4 | (stream & 0xFFFF) << 11 | (group & 0x1FF) << 27


def reverse_entry(stream, pasid, guest, device, guest_pasid, valid=True):
    return (int(valid)
            | (stream & 0xFFFF) << 1
            | (pasid & 0xFFFFF) << 17
            | (guest & 0x7F) << 37
            | (device & 0xFFFF) << 44
            | (guest_pasid & 0xFFFFF) << 60)


def forward_entry(guest, device, guest_pasid, stream, pasid, valid=True):
    return (int(valid)
            | (guest & 0x7F) << 1
            | (device & 0xFFFF) << 8
            | (guest_pasid & 0xFFFFF) << 24
            | (stream & 0xFFFF) << 44
            | (pasid & 0xFFFFF) << 60)


def ring_word(base_address, log2_size, enable):
    return ((base_address >> 12) & ((1 << 52) - 1)) | (log2_size & 0x1F) << 52 | int(enable) << 57


def table_command(op, index=0, way=0, guest=0):
    return (op & 0xF) | (index & 0xFF) << 8 | (way & 3) << 16 | (guest & 0x7F) << 24


# Model records

@dataclass
class Descriptor:
    number: int          # position in the fw_ stream
    request: int         # position of the request on pr_
    guest: int
    address: int
    data: int
    last: bool
    posted: bool = False


@dataclass
class Response:
    number: int
    word: int
    after_descriptor: int | None   # fw_ position that must be taken first
    request: int | None = None     # pr_ position of the request behind an automatic response
    cq: int | None = None          # cq_ position of a guest response


@dataclass
class Event:
    number: int
    word: int
    mask: int = MASK64


@dataclass
class Entry:
    state: int = FREE
    stream: int = 0
    group: int = 0
    guest: int = 0
    count: int = 0
    last_descriptor: int | None = None
    instance: int = 0
    opener: int | None = None      # guest whose open count holds the group


@dataclass
class Ring:
    word: int = 0
    tail: int = 0
    head: int = 0

    @property
    def log2(self):
        return min(bits(self.word, 56, 52), 16)

    @property
    def size(self):
        return 1 << self.log2

    @property
    def enabled(self):
        return bool(bits(self.word, 57, 57))

    @property
    def base(self):
        return bits(self.word, 51, 0) << 12

    def occupancy(self):
        return (self.tail - self.head) % (2 * self.size)

    def full(self):
        return not self.enabled or self.occupancy() >= self.size


@dataclass
class Outcome:
    kind: str                  # posted, ring_full, unmapped, refused, quota
    descriptor: Descriptor | None = None
    response: Response | None = None


class Prq:
    """Block state and the effect of each transaction, in pipeline order."""

    def __init__(self, auto_post=True, final=False):
        self.auto_post = auto_post
        self.final = final
        self.counter_names = FINAL_COUNTERS if final else COUNTERS
        self.mask_bits = FINAL_EVT_MASK_BITS if final else EVT_MASK_BITS
        self.fw: list[Descriptor] = []
        self.rp: list[Response] = []
        self.events: list[Event] = []
        self.requests_seen = 0
        self.responses_seen = 0
        self.instances = 0
        self.held: list[tuple[GuestResponse, int, Entry]] = []
        self.event_room = None
        self.reg_reset()
        self.core_reset()

    # Resets

    def core_reset(self):
        self.reverse = [[0] * MAP_ENTRIES for _ in range(MAP_WAYS)]
        self.forward = [[0] * MAP_ENTRIES for _ in range(MAP_WAYS)]
        self.banks = TRACK_BANKS
        self.tracker = [Entry() for _ in range(TRACKER_ENTRIES)]
        self.rings = [Ring() for _ in range(GUESTS)]
        self.counters = {name: 0 for name in self.counter_names}
        self.armed = {}
        self.evt_mask = 0
        self.held = []
        self.limits = [0] * GUESTS
        self.open_groups = [0] * GUESTS

    def reg_reset(self):
        self.scratch = 0
        self.wdata = [0] * 4
        self.rdata = [0] * 4

    # Counters and events

    def count(self, name, amount=1):
        self.counters[name] = min(self.counters[name] + amount, MASK32)

    def raise_event(self, cause, guest, stream, group, mask=MASK64):
        # a masked cause is neither queued nor counted, and its pair keeps its armed bit
        if self.evt_mask >> cause & 1:
            return None
        if not self.armed.get((cause, guest), True):
            return None
        if self.event_room is not None:
            if self.event_room == 0:
                self.count("evt_dropped")
                return None
            self.event_room -= 1
        self.armed[(cause, guest)] = False
        event = Event(len(self.events), event_word(cause, guest, stream, group), mask)
        self.events.append(event)
        return event

    def rearm(self, value):
        if value >> 31 & 1:
            self.armed = {}
        else:
            self.armed.pop((bits(value, 11, 8), bits(value, 6, 0)), None)

    # Maps

    def lookup(self, table, key, key_bits):
        for way in range(MAP_WAYS):
            entry = table[way][map_index(key, way)]
            if entry & 1 and bits(entry, key_bits, 1) == key:
                return entry
        return None

    def reverse_lookup(self, stream, pasid):
        entry = self.lookup(self.reverse, reverse_key(stream, pasid), 36)
        if entry is None:
            return None
        return bits(entry, 43, 37), bits(entry, 59, 44), bits(entry, 79, 60)

    def forward_lookup(self, guest, device, guest_pasid):
        entry = self.lookup(self.forward, forward_key(guest, device, guest_pasid), 43)
        if entry is None:
            return None
        return bits(entry, 59, 44), bits(entry, 79, 60)

    # Request pipeline

    def request(self, pr: PageRequest):
        number = self.requests_seen
        self.requests_seen += 1
        self.count("requests")
        assert self.banks == TRACK_BANKS, "the bank count changed under the model"
        slot = tracker_slot(pr.stream, pr.group)
        entry = self.tracker[slot]
        tag_equal = entry.state != FREE and entry.stream == pr.stream and entry.group == pr.group
        mapped = self.reverse_lookup(pr.stream, pr.pasid)

        # unmapped
        if mapped is None:
            self.count("unmapped")
            self.raise_event(CAUSE_UNMAPPED, 0, pr.stream, pr.group)
            response = None
            if pr.last:
                if tag_equal:
                    self.close(slot)
                response = self.auto_response(pr, 1, REASON_UNMAPPED, number)
            return Outcome("unmapped", response=response)
        guest, device, guest_pasid = mapped

        # tracker update
        if entry.state == FREE and self.over_quota(guest):
            return self.quota_drop(pr, guest, slot, number, opening=True)
        if entry.state == REFUSED and tag_equal:
            return self.quota_drop(pr, guest, slot, number, opening=False)
        if entry.state == FREE:
            self.instances += 1
            entry = Entry(OPEN, pr.stream, pr.group, guest, 1, None, self.instances, guest)
            self.tracker[slot] = entry
            self.open_groups[guest] += 1
        elif entry.state == OPEN and tag_equal:
            entry.count = min(entry.count + 1, 255)
            entry.guest = guest
        else:
            self.count("refused")
            self.raise_event(CAUSE_REFUSED, guest, pr.stream, pr.group)
            response = self.auto_response(pr, 0, REASON_REFUSED, number) if pr.last else None
            return Outcome("refused", response=response)
        if pr.last:
            entry.state = LAST

        # ring stage
        ring = self.rings[guest]
        if ring.full():
            self.count("ring_full")
            self.raise_event(CAUSE_RING_FULL, guest, pr.stream, pr.group)
            response = None
            if pr.last:
                # automatic close, then the one automatic response
                if self.tracker[slot] is entry:
                    self.close(slot)
                response = self.auto_response(pr, 0, REASON_RING_FULL, number)
                self.retry_held()
            return Outcome("ring_full", response=response)
        wrap = (ring.tail >> ring.log2) & 1
        slot_in_ring = ring.tail % ring.size
        ring.tail = (ring.tail + 1) % (2 * ring.size)
        data = descriptor_word(device, guest_pasid, pr.pasid_present, pr.flags, pr.group,
                               pr.last, entry.count, wrap ^ 1, pr.page)
        address = (ring.base + 32 * slot_in_ring) & MASK64
        descriptor = Descriptor(len(self.fw), number, guest, address, data, pr.last)
        descriptor.stream = pr.stream
        descriptor.group = pr.group
        descriptor.ring_base = ring.base
        descriptor.ring_log2 = ring.log2
        self.fw.append(descriptor)
        if pr.last:
            entry.last_descriptor = descriptor.number
        if self.auto_post:
            self.post(descriptor.number)
        return Outcome("posted", descriptor=descriptor)

    def close(self, slot):
        """Free an entry, and give its group back to the guest that opened it."""
        entry = self.tracker[slot]
        if entry.state in (OPEN, LAST) and entry.opener is not None:
            assert self.open_groups[entry.opener] > 0
            self.open_groups[entry.opener] -= 1
        self.tracker[slot] = Entry()

    # Quotas

    def over_quota(self, guest):
        limit = self.limits[guest]
        return self.final and limit != 0 and self.open_groups[guest] >= limit

    def quota_drop(self, pr, guest, slot, number, opening):
        """A request of a group refused over quota. The entry holds the group until its last request."""
        self.count("quota")
        self.raise_event(CAUSE_QUOTA, guest, pr.stream, pr.group)
        response = None
        if pr.last:
            if not opening:
                self.tracker[slot] = Entry()
            response = self.auto_response(pr, 0, REASON_REFUSED, number)
        elif opening:
            self.tracker[slot] = Entry(REFUSED, pr.stream, pr.group, guest)
        return Outcome("quota", response=response)

    def auto_response(self, pr, code, reason, number):
        self.count("auto")
        response = Response(len(self.rp), rp_word(pr.stream, pr.pasid, pr.group, code, True, reason),
                            None, request=number)
        self.rp.append(response)
        return response

    def post(self, number):
        descriptor = self.fw[number]
        if descriptor.posted:
            return
        descriptor.posted = True
        self.count("posted")
        self.raise_event(CAUSE_POSTED, descriptor.guest, descriptor.stream, descriptor.group)
        self.retry_held()

    def post_all(self):
        for descriptor in self.fw:
            if not descriptor.posted:
                self.post(descriptor.number)

    # Response pipeline

    def response(self, cq: GuestResponse):
        number = self.responses_seen
        self.responses_seen += 1
        return self.match(cq, number)

    def match(self, cq, number, held_entry=None):
        mapped = self.forward_lookup(cq.guest, cq.device, cq.guest_pasid)
        if mapped is None:
            self.count("unexpected")
            self.count("unmapped_resp")
            # the event's stream field has no source without a forward map entry
            self.raise_event(CAUSE_UNEXPECTED, cq.guest, 0, cq.group, mask=MASK64 & ~(0xFFFF << 11))
            return "unmapped"
        stream, pasid = mapped
        assert self.banks == TRACK_BANKS, "the bank count changed under the model"
        slot = tracker_slot(stream, cq.group)
        entry = self.tracker[slot]
        if (entry.state == LAST and entry.stream == stream and entry.group == cq.group
                and entry.guest == cq.guest and (held_entry is None or held_entry is entry)):
            if entry.last_descriptor is not None and not self.fw[entry.last_descriptor].posted:
                self.held.append((cq, number, entry))
                return "held"
            after = entry.last_descriptor
            self.close(slot)
            self.count("responses")
            self.rp.append(Response(len(self.rp), rp_word(stream, pasid, cq.group, cq.code, False, 0),
                                    after, cq=number))
            return "sent"
        self.count("unexpected")
        self.raise_event(CAUSE_UNEXPECTED, cq.guest, stream, cq.group)
        return "unexpected"

    def retry_held(self):
        waiting, self.held = self.held, []
        for cq, number, entry in waiting:
            self.match(cq, number, held_entry=entry)

    # Table commands

    def table(self, command):
        op = bits(command, 3, 0)
        index = bits(command, 15, 8)
        way = bits(command, 17, 16)
        guest = bits(command, 30, 24)
        operand = sum(word << (32 * i) for i, word in enumerate(self.wdata))
        result = None
        if op == OP_REV_WRITE:
            self.reverse[way][index] = operand & ((1 << 80) - 1)
        elif op == OP_REV_READ:
            result = self.reverse[way][index]
        elif op == OP_FWD_WRITE:
            self.forward[way][index] = operand & ((1 << 80) - 1)
        elif op == OP_FWD_READ:
            result = self.forward[way][index]
        elif op == OP_RING_BASE:
            self.rings[guest] = Ring(operand & ((1 << 58) - 1), 0, 0)
            self.limits[guest] = 0
        elif op == OP_RING_HEAD:
            ring = self.rings[guest]
            ring.head = (operand & 0x1FFFF) % (2 * ring.size)
        elif op == OP_RING_READ:
            ring = self.rings[guest]
            result = ring.word | ring.tail << 64 | ring.head << 96
            if self.final:
                result |= self.limits[guest] << 81 | self.open_groups[guest] << 113
        elif op == OP_QUOTA and self.final:
            self.limits[guest] = operand & QUOTA_MASK
        if result is not None:
            self.rdata = [(result >> (32 * i)) & MASK32 for i in range(4)]

    # Register port

    def reg_write(self, address, value):
        address &= 0xFFFC
        value &= MASK32
        if address == REG_SCRATCH:
            self.scratch = value
        elif REG_WDATA <= address < REG_WDATA + 16:
            self.wdata[(address - REG_WDATA) // 4] = value
        elif address == REG_TABLE_CMD:
            self.table(value)
        elif address == REG_EVT_REARM:
            self.rearm(value)
        elif address == REG_EVT_MASK:
            self.evt_mask = value & self.mask_bits
        elif COUNTER_BASE <= address < COUNTER_BASE + 4 * len(self.counter_names):
            self.counters[self.counter_names[(address - COUNTER_BASE) // 4]] = 0

    def reg_read(self, address):
        address &= 0xFFFC
        if address == REG_ID:
            return FINAL_ID_VALUE if self.final else ID_VALUE
        if address == REG_SCRATCH:
            return self.scratch
        if REG_WDATA <= address < REG_WDATA + 16:
            return self.wdata[(address - REG_WDATA) // 4]
        if REG_RDATA <= address < REG_RDATA + 16:
            return self.rdata[(address - REG_RDATA) // 4]
        if COUNTER_BASE <= address < COUNTER_BASE + 4 * len(self.counter_names):
            return self.counters[self.counter_names[(address - COUNTER_BASE) // 4]]
        if address == REG_EVT_MASK:
            return self.evt_mask
        return 0

    @staticmethod
    def reg_domain(address):
        address &= 0xFFFC
        return address in (REG_ID, REG_SCRATCH) or REG_WDATA <= address < REG_RDATA + 16


# Self-tests with values worked by hand

class HandValues(unittest.TestCase):
    def test_map_hash(self):
        key = reverse_key(0x1234, 0x56789)
        self.assertEqual(key, 0x5_6789_1234)
        self.assertEqual(map_index(key, 0), 0xCD)
        self.assertEqual(map_index(key, 1), 0x5D)
        self.assertEqual(map_index(key, 2), 0x38)

    def test_tracker_slot(self):
        self.assertEqual(tracker_slot(0xABCD, 0x155), 0x28D)

    def test_bank_count(self):
        self.addCleanup(set_track_banks, TRACK_BANKS)
        set_track_banks(8)
        self.assertEqual((BANK_BITS, SLOT_BITS, TRACKER_ENTRIES), (3, 10, 1024))
        # stream[9:0] ^ stream[15:10] = 0x3CD ^ 0x2A, XOR the group
        self.assertEqual(stream_fold(0xABCD), 0x3E7)
        self.assertEqual(tracker_slot(0xABCD, 0x155), 0x2B2)
        self.assertEqual(tracker_bank(0x2B2), 2)
        self.assertEqual(len(Prq().tracker), 1024)
        model = Prq()
        set_track_banks(16)
        with self.assertRaises(AssertionError):
            model.request(PageRequest(1, 2, 3, 4, True))
        for banks in (2, 12, 32):
            with self.assertRaises(ValueError):
                set_track_banks(banks)
        self.assertEqual((TRACK_BANKS, SLOT_BITS, TRACKER_ENTRIES), (16, 11, 2048))

    def test_descriptor_layout(self):
        word = descriptor_word(0xBEEF, 0x12345, True, 0b1010, 0x1A5, True, 3, 1, 0xF_EDCB_A987_6543)
        self.assertEqual(word & MASK64, 0x081F_4B51_2345_BEEF)
        self.assertEqual(word >> 64, 0xF_EDCB_A987_6543)

    def test_page_request_round_trip(self):
        pr = PageRequest(0x1234, 0xABCDE, 0x1_2345_6789_ABCD, 0x1FF, True, 0xF, True)
        self.assertEqual(PageRequest.unpack(pr.pack()), pr)

    def test_fabric_address_bit63_and_wrap(self):
        model = Prq()
        model.reverse[0][map_index(reverse_key(1, 2), 0)] = reverse_entry(1, 2, 5, 0x77, 0x99)
        model.rings[5] = Ring(ring_word(0x8000_0003_FFFF_F000, 4, True))
        addresses, phases = [], []
        for n in range(17):
            outcome = model.request(PageRequest(1, 2, n, 0, False))
            addresses.append(outcome.descriptor.address)
            phases.append(bits(outcome.descriptor.data, 59, 59))
            model.rings[5].head = model.rings[5].tail
        self.assertEqual(addresses[0], 0x8000_0003_FFFF_F000)
        self.assertEqual(addresses[15], 0x8000_0003_FFFF_F1E0)
        self.assertEqual(addresses[16], 0x8000_0003_FFFF_F000)
        self.assertEqual(phases[15], 1)
        self.assertEqual(phases[16], 0)

    def test_carry_into_upper_address(self):
        self.assertEqual((0x8000_0003_FFFF_F000 + 32 * 128) & MASK64, 0x8000_0004_0000_0000)

    def test_group_flow(self):
        model = Prq()
        model.reverse[0][map_index(reverse_key(7, 8), 0)] = reverse_entry(7, 8, 3, 0x30, 0x40)
        model.forward[0][map_index(forward_key(3, 0x30, 0x40), 0)] = forward_entry(3, 0x30, 0x40, 7, 8)
        model.rings[3] = Ring(ring_word(0x1000, 2, True))
        first = model.request(PageRequest(7, 8, 1, 9, False))
        second = model.request(PageRequest(7, 8, 2, 9, True))
        self.assertEqual(bits(first.descriptor.data, 58, 51), 1)
        self.assertEqual(bits(second.descriptor.data, 58, 51), 2)
        self.assertEqual(model.response(GuestResponse(3, 0x30, 0x40, 9, 5)), "sent")
        self.assertEqual(model.rp[-1].word, rp_word(7, 8, 9, 5, False, 0))
        self.assertEqual(model.response(GuestResponse(3, 0x30, 0x40, 9, 5)), "unexpected")
        self.assertEqual(model.counters["unexpected"], 1)

    def test_ring_full_last_and_collision(self):
        model = Prq()
        model.reverse[0][map_index(reverse_key(1, 0), 0)] = reverse_entry(1, 0, 2, 0, 0)
        model.reverse[0][map_index(reverse_key(0x801, 0), 0)] = reverse_entry(0x801, 0, 2, 0, 0)
        model.rings[2] = Ring(ring_word(0x4000, 0, True))
        model.request(PageRequest(1, 0, 0, 4, False))
        self.assertEqual(tracker_slot(1, 4), tracker_slot(0x801, 5))
        refused = model.request(PageRequest(0x801, 0, 0, 5, True))
        self.assertEqual(refused.kind, "refused")
        self.assertEqual(bits(refused.response.word, 51, 49), 0b111)
        dropped = model.request(PageRequest(1, 0, 1, 4, True))
        self.assertEqual(dropped.kind, "ring_full")
        self.assertEqual(bits(dropped.response.word, 51, 49), 0b011)
        self.assertEqual(model.tracker[tracker_slot(1, 4)].state, FREE)

    def test_counter_saturation(self):
        model = Prq()
        model.counters["requests"] = MASK32 - 1
        model.count("requests", 5)
        self.assertEqual(model.reg_read(counter_address("requests")), MASK32)
        model.reg_write(counter_address("requests"), 0)
        self.assertEqual(model.reg_read(counter_address("requests")), 0)

    def test_event_coalescing(self):
        model = Prq()
        model.raise_event(CAUSE_UNMAPPED, 0, 1, 2)
        model.raise_event(CAUSE_UNMAPPED, 0, 3, 4)
        self.assertEqual(len(model.events), 1)
        model.reg_write(REG_EVT_REARM, CAUSE_UNMAPPED << 8)
        model.raise_event(CAUSE_UNMAPPED, 0, 3, 4)
        self.assertEqual(model.events[-1].word, event_word(2, 0, 3, 4))
        model.event_room = 0
        model.rearm(1 << 31)
        model.raise_event(CAUSE_POSTED, 9, 1, 1)
        self.assertEqual(model.counters["evt_dropped"], 1)
        self.assertTrue(model.armed.get((CAUSE_POSTED, 9), True))

    def test_event_mask(self):
        model = Prq()
        model.reg_write(REG_EVT_MASK, MASK32)
        self.assertEqual(model.reg_read(REG_EVT_MASK | 2), 0x1F)
        model.reg_write(REG_EVT_MASK, 1 << CAUSE_UNMAPPED)
        model.event_room = 0
        self.assertIsNone(model.raise_event(CAUSE_UNMAPPED, 0, 1, 2))
        self.assertEqual((len(model.events), model.counters["evt_dropped"]), (0, 0))
        model.event_room = None
        model.raise_event(CAUSE_POSTED, 3, 1, 2)
        model.reg_write(REG_EVT_MASK, 0)
        model.raise_event(CAUSE_UNMAPPED, 0, 5, 6)
        self.assertEqual([event.word for event in model.events], [event_word(0, 3, 1, 2), event_word(2, 0, 5, 6)])
        model.reg_write(REG_EVT_MASK, 0x15)
        model.reg_reset()
        self.assertEqual(model.reg_read(REG_EVT_MASK), 0x15)
        model.core_reset()
        self.assertEqual(model.reg_read(REG_EVT_MASK), 0)
        final = Prq(final=True)
        final.reg_write(REG_EVT_MASK, MASK32)
        self.assertEqual(final.reg_read(REG_EVT_MASK), 0x3F)
        self.assertIsNone(final.raise_event(CAUSE_QUOTA, 1, 2, 3))

    def test_quota_refuses_whole_group(self):
        model = Prq(final=True)
        model.reverse[0][map_index(reverse_key(1, 0), 0)] = reverse_entry(1, 0, 2, 0x10, 0x20)
        model.forward[0][map_index(forward_key(2, 0x10, 0x20), 0)] = forward_entry(2, 0x10, 0x20, 1, 0)
        model.rings[2] = Ring(ring_word(0x4000, 4, True))
        model.wdata = [1, 0, 0, 0]
        model.table(table_command(OP_QUOTA, guest=2))
        self.assertEqual(model.request(PageRequest(1, 0, 0, 4, True)).kind, "posted")
        self.assertEqual(model.request(PageRequest(1, 0, 1, 5, False)).kind, "quota")
        self.assertEqual(model.tracker[tracker_slot(1, 5)].state, REFUSED)
        self.assertEqual(model.response(GuestResponse(2, 0x10, 0x20, 5, 1)), "unexpected")
        self.assertEqual(model.response(GuestResponse(2, 0x10, 0x20, 4, 1)), "sent")
        last = model.request(PageRequest(1, 0, 2, 5, True))
        self.assertEqual(last.kind, "quota")
        self.assertEqual(bits(last.response.word, 51, 45), 0b1110000)
        self.assertEqual(model.tracker[tracker_slot(1, 5)].state, FREE)
        self.assertEqual((model.counters["quota"], model.counters["refused"], model.counters["ring_full"]), (2, 0, 0))
        self.assertEqual(model.request(PageRequest(1, 0, 3, 5, True)).kind, "posted")
        model.table(table_command(OP_RING_READ, guest=2))
        self.assertEqual((bits(model.rdata[2], 28, 17), bits(model.rdata[3], 28, 17)), (1, 1))
        self.assertEqual(model.reg_read(REG_ID), FINAL_ID_VALUE)
        self.assertEqual(model.reg_read(counter_address("quota")), 2)

    def test_quota_opener_keeps_group(self):
        model = Prq(final=True)
        model.reverse[0][map_index(reverse_key(1, 0), 0)] = reverse_entry(1, 0, 2, 0x10, 0x20)
        model.rings[2] = Ring(ring_word(0x4000, 4, True))
        model.rings[3] = Ring(ring_word(0x8000, 4, True))
        model.request(PageRequest(1, 0, 0, 4, False))
        model.reverse[0][map_index(reverse_key(1, 0), 0)] = reverse_entry(1, 0, 3, 0x10, 0x20)
        model.request(PageRequest(1, 0, 1, 4, False))
        self.assertEqual((model.open_groups[2], model.open_groups[3]), (1, 0))
        model.wdata = [0x1234_5000, 0, 0, 0]
        model.table(table_command(OP_RING_BASE, guest=2))
        model.reverse[0][map_index(reverse_key(1, 0), 0)] = 0
        model.request(PageRequest(1, 0, 2, 4, True))
        self.assertEqual(model.open_groups[2], 0)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--selftest", action="store_true", help="run the hand-worked checks")
    options = parser.parse_args()
    if options.selftest:
        result = unittest.main(argv=[sys.argv[0]], exit=False).result
        sys.exit(0 if result.wasSuccessful() else 1)
    parser.print_help()


if __name__ == "__main__":
    main()
