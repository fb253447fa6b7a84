#!/usr/bin/env python3
"""Build the stimulus and expected results of every bench run into tests/cases/, of the final drop's runs into
tests/cases_final/, both at sixteen tracker banks, and of the eight-bank derivative's runs (the base with EVT_MASK at
TRACK_BANKS = 8) and its final drop's runs into tests/cases_8bank/ and tests/cases_8bank_final/. With --banks, only the runs of the base with EVT_MASK (and with --final
those of the final drop) are built, at that bank count."""

import argparse
import random
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
sys.path.insert(0, str(ROOT / "model"))

import prq_ref as ref  # noqa: E402
from prq_ref import GuestResponse, PageRequest, Prq  # noqa: E402

GENERATOR = "tests/gen_cases.py"

# Triggers
T_NONE, T_PR, T_FW, T_RP, T_CQ, T_CTL, T_EVT, T_RPN = range(8)

# Control operations
(OP_WRITE, OP_READ, OP_WAIT_ACCESS, OP_NOP, OP_QUIET, OP_READY, OP_RESET, OP_DROP_OPTIONAL,
 OP_MARK, OP_FIGURES, OP_LATENCY, OP_BANK_REPORT, OP_END, OP_FULL_RATE, OP_TEST_MODE, OP_RATE, OP_TAKEN) = range(1, 18)

# Read checks
CHK_EXACT, CHK_EITHER, CHK_EVT_DIFF, CHK_TAIL, CHK_ACK_DEP, CHK_ACK_DEP_EITHER = range(6)

# Marks
(MARK_WINDOW_START, MARK_WINDOW_END, MARK_EVENTS, MARK_GUEST_POSTS, MARK_IDLE_START, MARK_IDLE_END,
 MARK_BOUND) = range(7)

# Links and ready modes
FW, RP, EVT = range(3)
LOW, HIGH, RANDOM, BURST = range(4)

CORE_RESET, REG_RESET, BOTH_RESETS = 1, 2, 3
# Tracker banks of the shipping base, for which the cases name their banks, and of the eight-bank derivative
BASE_BANKS = 16
DERIVATIVE_BANKS = 8
NONE24 = 0xFFFFFF
FULL_MASK = (1 << 64) - 1

# The bounds below do not depend on the tracker bank count: the 16 cycles are the longest that requests to one bank
# can block a client (8 cycles of waiting, then a bubble from ingest), and the places are those of the root-port
# queue, whatever the number of banks.
# Response bound for one bank: 16 cycles of waiting plus the response pipeline and the port registers
BANK_BOUND = 16 + 12
# An automatic close counted from its request: ring stage, 16 cycles of waiting, tracker, queue and port
CLOSE_BOUND = 7 + 16 + 11
# Root-port places that requests can hold. Ingest takes a request only while at most 12 places are counted, and
# the count does not yet hold the requests taken in the two cycles before.
REQUEST_PLACES = 12 + 3
# Bound references of a response: its guest response, a request, or the last bound mark
FROM_REQUEST = 2 << 22
FROM_MARK = 3 << 22


class Case:
    """Stimulus threads, control steps and the model's expected results of one run."""

    final = False       # model of the final drop, for tests/cases_final

    def __init__(self, name, summary, seed=1):
        self.name = name
        self.summary = summary
        self.rng = random.Random(seed)
        self.m = Prq(final=Case.final)
        self.pr = []        # flags, trigger, value, gap, data, repeat
        self.cq = []
        self.ctl = []
        self.pr_count = 0
        self.optional = False
        self.fw_optional = set()
        self.rp_optional = set()
        self.evt_optional = set()
        self.rp_bound = {}
        self.live = {}      # tracker slot -> response that closes it
        self.gate = 0       # control steps that later traffic waits for
        self.gate_pr = 0
        self.gate_cq = 0
        self.concurrent = False
        self.more = False   # another case's steps follow in the same run
        self.named_banks = {}   # tracker bank named by the case -> bank at the bank count of the cases

    # Tracker banks

    def bank(self, named):
        """A tracker bank that the case names, given as a bank of the sixteen-bank base and folded to the bank count
        that the cases are built for: the named bank modulo the count or, where another bank that the case names
        already folds there, the next bank up that none of them takes, so that banks that a case names apart stay
        apart. At sixteen banks every named bank is its own."""
        folded = self.named_banks.get(named)
        if folded is None:
            taken = set(self.named_banks.values())
            if len(taken) >= ref.TRACK_BANKS:
                sys.exit(f"{GENERATOR}: case {self.name} names tracker bank {named} besides banks "
                         f"{sorted(self.named_banks)}, more than the {ref.TRACK_BANKS} banks hold apart")
            folded = named % ref.TRACK_BANKS
            while folded in taken:
                folded = (folded + 1) % ref.TRACK_BANKS
            self.named_banks[named] = folded
        if not 0 <= folded < ref.TRACK_BANKS:
            sys.exit(f"{GENERATOR}: case {self.name} names tracker bank {folded}, beyond the {ref.TRACK_BANKS} "
                     f"banks (0 to {ref.TRACK_BANKS - 1})")
        return folded

    # Stimulus

    def gated(self, link, trigger):
        """Traffic waits for every control step that was not itself started by a trigger."""
        applied = getattr(self, "gate_" + link)
        if applied == self.gate:
            return trigger
        if trigger[0] == T_NONE or (trigger[0] == T_CTL and trigger[1] <= self.gate):
            setattr(self, "gate_" + link, self.gate)
            return (T_CTL, self.gate)
        if trigger[0] == T_CTL:
            setattr(self, "gate_" + link, self.gate)
        return trigger

    def request(self, pr, trigger=(T_NONE, 0), gap=0):
        trigger = self.gated("pr", trigger)
        index = self.pr_count
        self.pr.append([0, trigger[0], trigger[1], gap, pr.pack(), 0])
        self.pr_count += 1
        self.m.requests_seen = index
        before = (len(self.m.fw), len(self.m.rp), len(self.m.events))
        outcome = self.m.request(pr)
        self.note_optional(before)
        return index, outcome

    def burst(self, pr, count, trigger=(T_NONE, 0), gap=0):
        """count requests that differ only in page address, one line of the request file."""
        trigger = self.gated("pr", trigger)
        first = self.pr_count
        self.pr.append([0, trigger[0], trigger[1], gap, pr.pack(), count - 1])
        outcomes = []
        for n in range(count):
            self.m.requests_seen = first + n
            before = (len(self.m.fw), len(self.m.rp), len(self.m.events))
            step = PageRequest(pr.stream, pr.pasid, pr.page + n, pr.group, pr.last, pr.flags, pr.pasid_present)
            outcomes.append(self.m.request(step))
            self.note_optional(before)
        self.pr_count += count
        return first, outcomes

    def response(self, cq, trigger=(T_NONE, 0), gap=0):
        trigger = self.gated("cq", trigger)
        index = len(self.cq)
        self.cq.append([0, trigger[0], trigger[1], gap, cq.pack()])
        self.m.responses_seen = index
        before = (len(self.m.fw), len(self.m.rp), len(self.m.events))
        result = self.m.response(cq)
        self.note_optional(before)
        return index, result

    def note_optional(self, before):
        if self.optional:
            self.fw_optional.update(range(before[0], len(self.m.fw)))
            self.rp_optional.update(range(before[1], len(self.m.rp)))
            self.evt_optional.update(range(before[2], len(self.m.events)))

    # Control steps

    def step(self, op, a=0, b=0, c=0, trigger=(T_NONE, 0), gap=0):
        self.ctl.append((op, trigger[0], trigger[1], gap, a, b, c))
        if trigger[0] == T_NONE and not self.concurrent:
            self.gate = len(self.ctl)
        return len(self.ctl) - 1

    def after_step(self, index):
        return (T_CTL, index + 1)

    def write(self, address, value, trigger=(T_NONE, 0), gap=0, nonblocking=False, model=True):
        if model:
            before = (len(self.m.fw), len(self.m.rp), len(self.m.events))
            self.m.reg_write(address, value)
            self.note_optional(before)
        return self.step(OP_WRITE, address, value, int(nonblocking), trigger, gap)

    def read(self, address, expected=None, mask=0xFFFF_FFFF, trigger=(T_NONE, 0), gap=0, check=CHK_EXACT,
             other=None, guest=0, p1=0, p2=0):
        if expected is None:
            expected = self.m.reg_read(address)
        if other is None:
            other = mask
        c = check << 56 | guest << 48 | (p1 & NONE24) << 24 | (p2 & NONE24)
        return self.step(OP_READ, address, (other & 0xFFFF_FFFF) << 32 | expected, c, trigger, gap)

    def wdata(self, operand, trigger=(T_NONE, 0), words=4):
        first = None
        for i in range(words):
            word = (operand >> (32 * i)) & 0xFFFF_FFFF
            if self.m.wdata[i] != word:
                index = self.write(ref.REG_WDATA + 4 * i, word, trigger if first is None else (T_NONE, 0))
                first = index if first is None else first
        return first

    def table(self, command, operand=None, trigger=(T_NONE, 0), gap=0, nonblocking=False, model=True):
        outer = self.concurrent
        self.concurrent = outer or trigger[0] != T_NONE
        if operand is not None:
            first = self.wdata(operand, trigger)
            if first is not None:
                trigger, gap = (T_NONE, 0), 0
        index = self.write(ref.REG_TABLE_CMD, command, trigger, gap, nonblocking, model)
        self.concurrent = outer
        return index

    def reverse_map(self, stream, pasid, guest, device, guest_pasid, way=0, valid=True, trigger=(T_NONE, 0)):
        index = ref.map_index(ref.reverse_key(stream, pasid), way)
        held = self.m.reverse[way][index]
        assert not held & 1 or ref.bits(held, 36, 1) == ref.reverse_key(stream, pasid), "reverse entry in use"
        entry = ref.reverse_entry(stream, pasid, guest, device, guest_pasid, valid)
        return self.table(ref.table_command(ref.OP_REV_WRITE, index, way), entry, trigger)

    def forward_map(self, guest, device, guest_pasid, stream, pasid, way=0, valid=True, trigger=(T_NONE, 0)):
        index = ref.map_index(ref.forward_key(guest, device, guest_pasid), way)
        held = self.m.forward[way][index]
        key = ref.forward_key(guest, device, guest_pasid)
        assert not held & 1 or ref.bits(held, 43, 1) == key, "forward entry in use"
        entry = ref.forward_entry(guest, device, guest_pasid, stream, pasid, valid)
        return self.table(ref.table_command(ref.OP_FWD_WRITE, index, way), entry, trigger)

    def ring(self, guest, base, log2, enable=True, trigger=(T_NONE, 0)):
        return self.table(ref.table_command(ref.OP_RING_BASE, guest=guest), ref.ring_word(base, log2, enable), trigger)

    def head(self, guest, head, trigger=(T_NONE, 0), gap=0):
        return self.table(ref.table_command(ref.OP_RING_HEAD, guest=guest), head, trigger, gap)

    def quota(self, guest, limit, trigger=(T_NONE, 0)):
        return self.table(ref.table_command(ref.OP_QUOTA, guest=guest), limit, trigger)

    def read_table(self, command, trigger=(T_NONE, 0), words=4, masks=None):
        first = self.table(command, trigger=trigger)
        for i in range(words):
            self.read(ref.REG_RDATA + 4 * i, mask=0xFFFF_FFFF if masks is None else masks[i])
        return first

    def check_ring(self, guest, trigger=(T_NONE, 0)):
        return self.read_table(ref.table_command(ref.OP_RING_READ, guest=guest), trigger)

    def check_counters(self, names=None, trigger=(T_NONE, 0)):
        first = None
        for name in names or self.m.counter_names:
            index = self.read(ref.counter_address(name), trigger=trigger if first is None else (T_NONE, 0))
            first = index if first is None else first
        return first

    def clear_counters(self, names=None):
        for name in names or self.m.counter_names:
            self.write(ref.counter_address(name), 0)

    def rearm(self, cause=None, guest=0, trigger=(T_NONE, 0)):
        value = 1 << 31 if cause is None else (cause << 8 | guest)
        return self.write(ref.REG_EVT_REARM, value, trigger)

    def quiet(self, idle=30, trigger=(T_NONE, 0)):
        a = len(self.cq) << 32 | self.pr_count
        b = len(self.m.rp) << 32 | len(self.m.fw)
        c = idle << 32 | len(self.m.events)
        return self.step(OP_QUIET, a, b, c, trigger)

    def nop(self, cycles, trigger=(T_NONE, 0)):
        return self.step(OP_NOP, trigger=trigger, gap=cycles)

    def ready(self, link, mode, probability=128, low=(20, 80), high=1, seed=0, trigger=(T_NONE, 0), gap=0):
        if mode == RANDOM:
            c = seed << 40 | probability
        else:
            c = seed << 40 | high << 32 | low[1] << 16 | low[0]
        return self.step(OP_READY, link, mode, c, trigger, gap)

    def reset(self, which, duration_ns=20, abort=True, delay_ps=0, trigger=(T_NONE, 0), gap=0):
        """With abort, requests and responses not yet taken are dropped up to the ones generated next."""
        if which & CORE_RESET:
            self.m.core_reset()
        if which & REG_RESET:
            self.m.reg_reset()
        a = len(self.cq) << 32 | self.pr_count << 8 | which
        return self.step(OP_RESET, a, int(duration_ns * 1000), delay_ps << 32 | int(abort), trigger, gap)

    def test_mode_release(self, reset_ns=20, hold_ns=60):
        """A core reset that test_mode ends early: it rises after reset_ns, core_rst_n hold_ns later."""
        self.m.core_reset()
        return self.step(OP_TEST_MODE, 1, int(reset_ns * 1000), int(hold_ns * 1000))

    def test_mode_pulse(self, duration_ns=40):
        """Both resets pulsed while test_mode is 1, which must leave the block alone."""
        return self.step(OP_TEST_MODE, 0, int(duration_ns * 1000))

    def drop_optional(self):
        return self.step(OP_DROP_OPTIONAL, len(self.m.rp), len(self.m.events), len(self.m.fw))

    def mark(self, which, trigger=(T_NONE, 0), gap=0):
        return self.step(OP_MARK, which, trigger=trigger, gap=gap)

    def end(self):
        self.quiet(100)
        if not self.more:
            self.step(OP_END)

    # Groups and slots

    def slot_trigger(self, stream, group):
        """Trigger that holds a request back until the tracker slot's previous group has been answered."""
        response = self.live.get(ref.tracker_slot(stream, group))
        return (T_RP, response) if response is not None else (T_NONE, 0)

    def group(self, context, group, size, trigger=(T_NONE, 0), gap=0, answer=True, answer_gap=0, code=0,
              flags=None, first_page=None):
        """Requests of one group, and the guest's answer after its last descriptor."""
        stream, pasid, guest, device, guest_pasid = context
        if trigger == (T_NONE, 0):
            trigger = self.slot_trigger(stream, group)
        outcomes = []
        for n in range(size):
            page = first_page + n if first_page is not None else self.rng.getrandbits(52)
            pr = PageRequest(stream, pasid, page, group, n == size - 1,
                             self.rng.getrandbits(4) if flags is None else flags, self.rng.random() < 0.8)
            _, outcome = self.request(pr, trigger if n == 0 else (T_NONE, 0), gap if n == 0 else 0)
            outcomes.append(outcome)
        last = outcomes[-1]
        if answer and last.descriptor is not None:
            index, result = self.response(GuestResponse(guest, device, guest_pasid, group, code),
                                          (T_FW, last.descriptor.number + 1), answer_gap)
            if result == "sent":
                self.live[ref.tracker_slot(stream, group)] = len(self.m.rp) - 1
        return outcomes

    # Output files

    def write_files(self, folder):
        banks = f" ({ref.TRACK_BANKS} tracker banks)" if ref.TRACK_BANKS != BASE_BANKS else ""
        head = f"// {GENERATOR}: {self.name}, {self.summary}{banks}\n"
        lines = []
        for flags, kind, value, gap, data, repeat in self.compress_requests():
            lines.append(f"{flags:02x}{kind:02x}{value:06x}{gap:06x}{repeat:08x}{data:032x}")
        lines.append("ff" + "0" * 54)
        write(folder / f"{self.name}_pr.hex", head, lines)

        lines = [f"{flags:02x}{kind:02x}{value:06x}{gap:06x}{0:08x}{data:024x}"
                 for flags, kind, value, gap, data in self.cq]
        lines.append("ff" + "0" * 46)
        write(folder / f"{self.name}_cq.hex", head, lines)

        lines = []
        for base, flags, guest, log2, request, count, address, data in self.compress_descriptors():
            lines.append(f"{base:016x}{flags:02x}{guest:02x}{log2:02x}{request:05x}{count:05x}{address:016x}{data:064x}")
        lines.append("0" * 16 + "ff" + "0" * 94)
        write(folder / f"{self.name}_fw.hex", head, lines)

        lines = []
        for response in self.m.rp:
            flags = int(response.number in self.rp_optional)
            after = NONE24 if response.after_descriptor is None else response.after_descriptor
            cq = NONE24 if response.cq is None else response.cq
            cq, bound = self.rp_bound.get(response.number, (cq, 0))
            lines.append(f"{flags:02x}{after:06x}{cq:06x}{bound:02x}{response.word:016x}")
        lines.append("ff" + "0" * 30)
        write(folder / f"{self.name}_rp.hex", head, lines)

        lines = []
        for event in self.m.events:
            flags = int(event.number in self.evt_optional)
            lines.append(f"{flags:02x}{0:014x}{event.mask:016x}{event.word:016x}")
        lines.append("ff" + "0" * 46)
        write(folder / f"{self.name}_evt.hex", head, lines)

        lines = [f"{op:02x}{kind:02x}{value:06x}{gap:06x}{a:016x}{b:016x}{c:016x}"
                 for op, kind, value, gap, a, b, c in self.ctl]
        lines.append("ff" + "0" * 62)
        write(folder / f"{self.name}_ctl.hex", head, lines)

    def compress_requests(self):
        merged = []
        for flags, kind, value, gap, data, repeat in self.pr:
            if merged and not flags and kind == T_NONE:
                last = merged[-1]
                expected = (last[4] + ((last[5] + 1) << 36)) if bits52_ok(last[4], last[5] + 1) else None
                if expected == data and last[3] == gap:
                    last[5] += repeat + 1
                    continue
            merged.append([flags, kind, value, gap, data, repeat])
        return merged

    def compress_descriptors(self):
        runs = []
        for descriptor in self.m.fw:
            optional = descriptor.number in self.fw_optional
            if runs:
                run = runs[-1]
                first = run["first"]
                if (run["optional"] == optional and not descriptor.last and not first.last
                        and descriptor.guest == first.guest and descriptor.ring_base == first.ring_base
                        and descriptor.ring_log2 == first.ring_log2
                        and descriptor.request == first.request + run["count"]
                        and expand(first, run["count"]) == (descriptor.address, descriptor.data)):
                    run["count"] += 1
                    continue
            runs.append({"first": descriptor, "count": 1, "optional": optional})
        for run in runs:
            first = run["first"]
            flags = int(run["optional"]) | (2 if run["count"] > 1 else 0)
            yield (first.ring_base if run["count"] > 1 else 0, flags, first.guest,
                   first.ring_log2 if run["count"] > 1 else 0, first.request & 0xFFFFF,
                   run["count"] if run["count"] > 1 else 0, first.address, first.data)


def bits52_ok(data, step):
    page = (data >> 36) & ((1 << 52) - 1)
    return page + step < (1 << 52)


def expand(first, sub):
    """Descriptor sub of a run that starts at first, as the bench expands it."""
    base, log2 = first.ring_base, first.ring_log2
    slot = ((first.address - base) & ref.MASK64) >> 5
    slot += sub
    address = (base + ((slot % (1 << log2)) << 5)) & ref.MASK64
    data = first.data
    phase = ref.bits(data, 59, 59) ^ ((slot >> log2) & 1)
    count = min(ref.bits(data, 58, 51) + sub, 255)
    page = (ref.bits(data, 115, 64) + sub) & ((1 << 52) - 1)
    data &= ~((1 << 60) - (1 << 51)) & ~(((1 << 52) - 1) << 64)
    data |= count << 51 | phase << 59 | page << 64
    return address, data


def write(path, head, lines):
    path.write_text(head + "\n".join(lines) + "\n")


# Shared set-up

def contexts(case, count, guests, stream_base=0x100, device_base=0x2000):
    """Stream, PASID and guest tuples, mapped in both directions."""
    result = []
    for n in range(count):
        stream = (stream_base + 0x111 * n) & 0xFFFF
        pasid = (0x1000 + 0x3579 * n) & 0xFFFFF
        guest = guests[n % len(guests)]
        device = (device_base + 0x101 * n) & 0xFFFF
        guest_pasid = (0x40 + 0x2468 * n) & 0xFFFFF
        result.append((stream, pasid, guest, device, guest_pasid))
    return result


def program(case, contexts_list, rings):
    """Maps for every context, then each guest's ring."""
    for stream, pasid, guest, device, guest_pasid in contexts_list:
        way = free_way(case.m.reverse, ref.reverse_key(stream, pasid), 36)
        case.reverse_map(stream, pasid, guest, device, guest_pasid, way)
        way = free_way(case.m.forward, ref.forward_key(guest, device, guest_pasid), 43)
        case.forward_map(guest, device, guest_pasid, stream, pasid, way)
    for guest, (base, log2, enable) in rings.items():
        case.ring(guest, base, log2, enable)


def free_way(table, key, key_bits=None):
    key_bits = key_bits or (36 if key < (1 << 36) else 43)
    for way in range(4):
        entry = table[way][ref.map_index(key, way)]
        if entry & 1 and ref.bits(entry, key_bits, 1) == key:
            return way
    for way in range(4):
        if not table[way][ref.map_index(key, way)] & 1:
            return way
    raise ValueError("no free way")


def begin(case, reset_ns=50):
    case.reset(BOTH_RESETS, reset_ns, abort=False)
    for link in (FW, RP, EVT):
        case.ready(link, HIGH)


class Groups:
    """Group indices with tracker slots that no live group holds."""

    def __init__(self, case, bank=None):
        self.case = case
        self.bank = bank
        self.recent = []

    def pick(self, stream, avoid=(), bank=None):
        bank = self.bank if bank is None else bank
        if bank is not None and not 0 <= bank < ref.TRACK_BANKS:
            sys.exit(f"{GENERATOR}: case {self.case.name} picks a group in tracker bank {bank}, beyond the "
                     f"{ref.TRACK_BANKS} banks")
        for _ in range(10000):
            group = self.case.rng.randrange(512)
            slot = ref.tracker_slot(stream, group)
            if bank is not None and slot % ref.TRACK_BANKS != bank:
                continue
            if slot in self.recent or slot in avoid:
                continue
            self.recent.append(slot)
            # the last 600 slots, but never so many that few slots are left at a small tracker (512 entries at
            # four banks, where every stream reaches the same slots)
            if len(self.recent) > min(600, ref.TRACKER_ENTRIES - 256):
                self.recent.pop(0)
            return group
        raise RuntimeError("no free group index")


# Cases

def case_workload():
    case = Case("workload", "sustained traffic, measured window and idle stretch", seed=11)
    begin(case)
    ctx = contexts(case, 8, [1, 2, 3, 4])
    rings = {1: (0x0000_0010_0000_0000, 12, True), 2: (0x8000_0000_4000_0000, 12, True),
             3: (0x0000_7FFF_FF00_0000, 12, True), 4: (0x1234_5678_9000_0000, 12, True)}
    program(case, ctx, rings)
    case.quiet()
    groups = Groups(case)
    total = 4200
    window = (300, total - 300)
    consumed = {g: 0 for g in rings}
    open_groups = []
    # mean group size 1.95, so responses come at about half the request rate
    sizes = [1] * 40 + [2] * 35 + [3] * 15 + [4] * 10
    while case.pr_count < total:
        if case.pr_count == window[0]:
            case.mark(MARK_WINDOW_START, trigger=(T_PR, window[0]))
        if case.pr_count == window[1]:
            case.mark(MARK_WINDOW_END, trigger=(T_PR, window[1]))
        while len(open_groups) < 6:
            context = case.rng.choice(ctx)
            group = groups.pick(context[0])
            open_groups.append([context, group, case.rng.choice(sizes), 0, case.slot_trigger(context[0], group)])
        entry = case.rng.choice(open_groups)
        context, group, size, sent, trigger = entry
        stream, pasid, guest, device, guest_pasid = context
        pr = PageRequest(stream, pasid, case.rng.getrandbits(52), group, sent + 1 == size,
                         case.rng.getrandbits(4), case.rng.random() < 0.8)
        _, outcome = case.request(pr, trigger if sent == 0 else (T_NONE, 0))
        entry[3] += 1
        assert outcome.kind == "posted", outcome.kind
        descriptor = outcome.descriptor
        consumed[guest] += 1
        if consumed[guest] % 700 == 0:
            case.head(guest, consumed[guest] % (2 << 12), trigger=(T_FW, descriptor.number + 1))
        if entry[3] == size:
            open_groups.remove(entry)
            _, result = case.response(GuestResponse(guest, device, guest_pasid, group, case.rng.randrange(16)),
                                      (T_FW, descriptor.number + 1))
            assert result == "sent"
            case.live[ref.tracker_slot(stream, group)] = len(case.m.rp) - 1
    case.step(OP_FIGURES, trigger=(T_PR, total))
    case.quiet(50)
    case.check_counters()
    for guest in rings:
        case.check_ring(guest)
    case.quiet(50)
    case.mark(MARK_IDLE_START)
    case.nop(2000)
    case.mark(MARK_IDLE_END)
    case.end()
    return case


def case_latency():
    case = Case("latency", "single requests and responses after idle gaps", seed=12)
    begin(case)
    ctx = contexts(case, 4, [1, 2])
    program(case, ctx, {1: (0x40_0000, 8, True), 2: (0x8000_0000_0080_0000, 8, True)})
    case.quiet()
    groups = Groups(case)
    gaps = [2, 3, 4, 5, 7, 10, 13, 17, 25, 33, 50, 64, 80, 100]
    for n in range(56):
        context = ctx[n % len(ctx)]
        gap = gaps[n % len(gaps)] if n % 3 else case.rng.randrange(2, 101)
        case.group(context, groups.pick(context[0]), 1, gap=gap, answer_gap=case.rng.randrange(2, 101))
    case.quiet(120)
    # groups sent back to back after a long gap
    for n in range(6):
        context = ctx[n % len(ctx)]
        case.group(context, groups.pick(context[0]), 1 + n % 4, gap=100 if n == 0 else 0,
                   answer_gap=case.rng.randrange(2, 101))
    case.quiet(120)
    case.step(OP_LATENCY)
    case.check_counters()
    case.end()
    return case


def case_ready():
    case = Case("ready", "random and bursty readiness on every link", seed=13)
    begin(case)
    ctx = contexts(case, 6, [1, 2, 3])
    rings = {1: (0x10_0000, 10, True), 2: (0x8000_0000_0020_0000, 10, True), 3: (0x30_0000, 10, True)}
    program(case, ctx, rings)
    case.quiet()
    groups = Groups(case)
    consumed = {g: 0 for g in rings}

    def traffic(count, max_gap, batch=1):
        pending = []
        for _ in range(count):
            context = case.rng.choice(ctx)
            stream, pasid, guest, device, guest_pasid = context
            group = groups.pick(stream)
            size = case.rng.randint(1, 4)
            outcomes = case.group(context, group, size, gap=case.rng.randint(0, max_gap), answer=False)
            last = outcomes[-1].descriptor
            consumed[guest] += size
            pending.append((context, group, last))
            if len(pending) == batch:
                trigger = (T_FW, max(item[2].number for item in pending) + 1)
                for n, (answered, answered_group, _) in enumerate(pending):
                    _, result = case.response(GuestResponse(answered[2], answered[3], answered[4], answered_group,
                                                            case.rng.randrange(16)),
                                              trigger if n == 0 else (T_NONE, 0))
                    assert result == "sent"
                    case.live[ref.tracker_slot(answered[0], answered_group)] = len(case.m.rp) - 1
                pending = []
            if consumed[guest] > 400:
                case.head(guest, case.m.rings[guest].tail, trigger=(T_FW, last.number + 1))
                consumed[guest] = 0

    # long lows with single-cycle highs
    case.ready(FW, BURST, low=(20, 80), high=1, seed=101)
    case.ready(RP, BURST, low=(20, 80), high=1, seed=102)
    case.ready(EVT, BURST, low=(5, 30), high=1, seed=103)
    traffic(60, 2)
    case.quiet(20)
    # random readiness everywhere
    case.ready(FW, RANDOM, probability=128, seed=104)
    case.ready(RP, RANDOM, probability=90, seed=105)
    case.ready(EVT, RANDOM, probability=60, seed=106)
    traffic(220, 3)
    case.quiet(20)
    # guest responses in bursts of eight against rp_ready stalls of 1 to 10 cycles
    case.ready(FW, HIGH)
    case.ready(EVT, HIGH)
    case.ready(RP, BURST, low=(1, 10), high=4, seed=107)
    traffic(200, 0, batch=8)
    case.quiet(20)
    case.ready(RP, BURST, low=(1, 10), high=1, seed=108)
    traffic(120, 0, batch=8)
    case.quiet(20)
    case.ready(RP, HIGH)
    case.check_counters()
    case.end()
    return case


def case_rings():
    case = Case("rings", "full, disabled, bit-63 and largest rings, phase bit and a full-ring burst", seed=14)
    begin(case)
    ctx = contexts(case, 6, [1, 2, 3, 4, 5, 6])
    program(case, ctx, {1: (0x1_0000, 2, True), 2: (0x2_0000, 1, True), 3: (0x3_0000, 6, False),
                        4: (0x4_0000, 0, True), 5: (0x8000_0003_FFFF_F000, 16, True),
                        6: (0x6_0000, 3, True)})
    case.quiet()
    groups = Groups(case)
    c1, c2, c3, c4, c5, c6 = ctx

    # a ring of four: non-last requests past the fourth are dropped, the last gets reason 1
    case.group(c1, groups.pick(c1[0]), 7, answer=False)
    case.quiet()
    case.check_counters(["ring_full", "auto", "posted"])
    case.check_ring(1)
    # the guest consumes and writes its head, the next pass carries phase 0
    case.head(1, 4)
    case.group(c1, groups.pick(c1[0]), 3, trigger=(T_CTL, len(case.ctl)))
    case.quiet()
    case.check_ring(1)

    # a ring of two through three passes, phase 1, 0, 1
    for _ in range(3):
        case.group(c2, groups.pick(c2[0]), 2, trigger=(T_CTL, len(case.ctl)))
        case.quiet()
        case.head(2, case.m.rings[2].tail)
    case.check_ring(2)

    # a disabled ring drops every request
    case.group(c3, groups.pick(c3[0]), 3, answer=False)
    case.quiet()
    # a ring of one descriptor
    case.group(c4, groups.pick(c4[0]), 2, answer=False)
    case.quiet()
    case.head(4, 1)
    case.group(c4, groups.pick(c4[0]), 1, trigger=(T_CTL, len(case.ctl)))
    case.quiet()
    case.check_ring(4)
    # a size field above 16 acts as 16 and reads back as written
    case.ring(6, 0x6_0000, 21, True)
    case.group(c6, groups.pick(c6[0]), 3, trigger=(T_CTL, len(case.ctl)))
    case.quiet()
    case.check_ring(6)

    # full-ring burst of 1,000 with evt_ready low for half of it
    case.clear_counters(["ring_full", "requests"])
    case.rearm()
    case.quiet()
    case.ready(EVT, LOW)
    group = groups.pick(c3[0])
    start = case.pr_count
    case.burst(PageRequest(c3[0], c3[1], 0x1000, group, False, 5, True), 999, trigger=(T_CTL, len(case.ctl)))
    case.request(PageRequest(c3[0], c3[1], 0x2000, group, True, 5, True))
    case.ready(EVT, HIGH, trigger=(T_PR, start + 500))
    case.quiet()
    case.read(ref.counter_address("ring_full"), 1000)
    case.read(ref.counter_address("requests"), 1000)

    # bit 63 and the largest ring: first descriptor, carry into bit 34, and the wrap
    case.clear_counters()
    group = groups.pick(c5[0])
    first = len(case.m.fw)
    case.burst(PageRequest(c5[0], c5[1], 0x5_0000, group, False, 9, True), 40000, trigger=(T_CTL, len(case.ctl)))
    head_step = case.head(5, 32768, trigger=(T_FW, first + 32768))
    case.burst(PageRequest(c5[0], c5[1], 0x5_0000 + 40000, group, False, 9, True), 25600,
               trigger=(T_CTL, head_step + 1))
    _, outcome = case.request(PageRequest(c5[0], c5[1], 0x5_0000 + 65600, group, True, 9, True))
    assert outcome.descriptor.address == 0x8000_0003_FFFF_F000 + 32 * 64
    _, result = case.response(GuestResponse(c5[2], c5[3], c5[4], group, 3), (T_FW, outcome.descriptor.number + 1))
    assert result == "sent"
    case.quiet()
    case.check_ring(5)
    case.read(ref.counter_address("posted"), 65601)
    case.end()
    return case


def fold(stream):
    return ref.stream_fold(stream)


def mapped_way(case, context):
    key = ref.reverse_key(context[0], context[1])
    for way in range(4):
        entry = case.m.reverse[way][ref.map_index(key, way)]
        if entry & 1 and ref.bits(entry, 36, 1) == key:
            return way
    raise ValueError("context not mapped")


def case_tracker():
    case = Case("tracker", "unmapped requests, collisions, unexpected, duplicate and early responses", seed=15)
    begin(case)
    ctx = contexts(case, 6, [1, 2, 3])
    program(case, ctx, {1: (0x10_0000, 8, True), 2: (0x20_0000, 10, True), 3: (0x30_0000, 2, False)})
    case.quiet()
    groups = Groups(case)
    c1, c2, c3, c4, c5, c6 = ctx

    # unmapped requests
    case.request(PageRequest(0x7777, 0x123, 1, 5, False))
    case.request(PageRequest(0x7777, 0x123, 2, 5, True))
    case.request(PageRequest(0x7778, 0x124, 3, 6, True))
    case.quiet()
    case.check_counters(["unmapped", "auto"])

    # an unmapped last request frees the entry that holds its group
    group = groups.pick(c1[0])
    case.request(PageRequest(c1[0], c1[1], 0x11, group, False))
    case.quiet()
    way = mapped_way(case, c1)
    case.reverse_map(*c1, way=way, valid=False)
    case.request(PageRequest(c1[0], c1[1], 0x12, group, True), trigger=(T_CTL, len(case.ctl)))
    case.response(GuestResponse(c1[2], c1[3], c1[4], group, 2), trigger=(T_PR, case.pr_count), gap=20)
    case.quiet()
    case.reverse_map(*c1, way=way)
    case.quiet()

    # collision: the live group keeps the entry, the other group is refused
    live, other = c4, c5
    assert fold(live[0]) >> 9 == fold(other[0]) >> 9
    live_group = groups.pick(live[0])
    other_group = ref.tracker_slot(live[0], live_group) ^ fold(other[0])
    case.request(PageRequest(live[0], live[1], 0x20, live_group, False))
    case.request(PageRequest(live[0], live[1], 0x21, live_group, False))
    case.request(PageRequest(other[0], other[1], 0x22, other_group, False))
    case.request(PageRequest(other[0], other[1], 0x23, other_group, True))
    _, outcome = case.request(PageRequest(live[0], live[1], 0x24, live_group, True))
    case.response(GuestResponse(live[2], live[3], live[4], live_group, 7), (T_FW, outcome.descriptor.number + 1))
    answered = len(case.m.rp) - 1
    # the refused group opens the entry once it is free
    case.group(other, other_group, 3, trigger=(T_RP, answered))
    case.quiet()
    case.check_counters(["refused", "auto", "responses"])

    # guest responses to a free entry, an open group, the wrong guest and no forward map entry
    case.response(GuestResponse(c5[2], c5[3], c5[4], groups.pick(c5[0]), 1))
    group = groups.pick(c5[0])
    _, outcome = case.request(PageRequest(c5[0], c5[1], 0x30, group, False))
    case.response(GuestResponse(c5[2], c5[3], c5[4], group, 1), (T_FW, outcome.descriptor.number + 1))
    case.quiet()
    wrong = (3, 0x5151, 0x777)
    case.forward_map(wrong[0], wrong[1], wrong[2], c5[0], c5[1],
                     way=free_way(case.m.forward, ref.forward_key(*wrong), 43))
    _, outcome = case.request(PageRequest(c5[0], c5[1], 0x31, group, True), trigger=(T_CTL, len(case.ctl)))
    case.response(GuestResponse(wrong[0], wrong[1], wrong[2], group, 4), (T_FW, outcome.descriptor.number + 1))
    case.response(GuestResponse(c5[2], c5[3], c5[4], group, 5))
    first_answer = len(case.m.rp) - 1
    case.response(GuestResponse(4, 0x4444, 0x444, group, 6))
    # a duplicate of the answer just sent
    case.response(GuestResponse(c5[2], c5[3], c5[4], group, 5), (T_RP, first_answer), gap=5)
    case.quiet()
    case.check_counters(["unexpected", "unmapped_resp", "responses"])

    # early guest responses meet their last requests in flight and wait in the hold queue
    ready_step = case.ready(FW, LOW)
    case.m.auto_post = False
    held = []
    for context in (c1, c2, c4):
        group = groups.pick(context[0])
        _, outcome = case.request(PageRequest(context[0], context[1], 0x40, group, True),
                                  trigger=(T_CTL, ready_step + 1))
        held.append((context, group, outcome.descriptor))
    trigger = (T_PR, case.pr_count)
    for context, group, _ in held:
        case.response(GuestResponse(context[2], context[3], context[4], group, 9), trigger, gap=20)
        trigger = (T_NONE, 0)
    case.ready(FW, HIGH, trigger=(T_CQ, len(case.cq) - 1), gap=60)
    for _, _, descriptor in held:
        case.m.post(descriptor.number)
    case.m.auto_post = True
    case.quiet()

    # a last request dropped at a full ring, an early guest response, and its bank kept busy
    group = groups.pick(c3[0])
    bank = ref.tracker_slot(c3[0], group) % ref.TRACK_BANKS
    index, _ = case.request(PageRequest(c3[0], c3[1], 0x50, group, True))
    for n in range(12):
        case.request(PageRequest(c6[0], c6[1], 0x51 + n, groups.pick(c6[0], bank=bank), False))
    case.response(GuestResponse(c3[2], c3[3], c3[4], group, 3), (T_PR, index + 1), gap=1)
    case.quiet()
    case.check_counters(["ring_full", "unexpected", "auto", "responses"])

    # the lowest matching way wins and an invalid entry never matches
    stream, pasid = 0x0BAD, 0x5EED
    case.reverse_map(stream, pasid, 2, 0x600D, 0x77, way=2)
    case.reverse_map(stream, pasid, 1, 0x600E, 0x78, way=1)
    case.reverse_map(stream, pasid, 3, 0x600F, 0x79, way=0, valid=False)
    case.forward_map(1, 0x600E, 0x78, stream, pasid, way=3)
    case.group((stream, pasid, 1, 0x600E, 0x78), groups.pick(stream), 2, trigger=(T_CTL, len(case.ctl)))
    case.quiet()

    # lookups in every way of both maps, with keys that set and clear every bit of the hash on its way
    # through the key bytes
    rings = {}
    for way, chosen in enumerate(hash_cover_contexts(case)):
        for context in chosen:
            stream, pasid, guest, device, guest_pasid = context
            if guest not in rings:
                rings[guest] = case.ring(guest, 0x4000_0000 + (guest << 16), 6)
            case.reverse_map(*context, way=way)
            case.forward_map(guest, device, guest_pasid, stream, pasid, way=way)
        for context in chosen:
            outcomes = case.group(context, groups.pick(context[0]), 1, trigger=(T_CTL, len(case.ctl)))
            assert outcomes[0].kind == "posted"
        case.quiet()
    case.check_counters(["unmapped", "unexpected", "unmapped_resp", "responses"])

    # four early responses in a row fill the hold queue, then all retry once their groups are posted
    ready_step = case.ready(FW, LOW)
    case.m.auto_post = False
    held = []
    for context in (c1, c2, c4, c5):
        group = groups.pick(context[0])
        _, outcome = case.request(PageRequest(context[0], context[1], 0x48, group, True),
                                  trigger=(T_CTL, ready_step + 1))
        held.append((context, group, outcome.descriptor))
    trigger = (T_PR, case.pr_count)
    for context, group, _ in held:
        _, result = case.response(GuestResponse(context[2], context[3], context[4], group, 11), trigger,
                                  gap=20 if trigger[0] != T_NONE else 0)
        assert result == "held"
        trigger = (T_NONE, 0)
    case.ready(FW, HIGH, trigger=(T_CQ, len(case.cq)), gap=40)
    for _, _, descriptor in held:
        case.m.post(descriptor.number)
    case.m.auto_post = True
    case.quiet()
    case.check_counters(["responses", "unexpected"])

    # the request count saturates at 255
    group = groups.pick(c2[0])
    case.burst(PageRequest(c2[0], c2[1], 0x9000, group, False, 3, True), 259)
    _, outcome = case.request(PageRequest(c2[0], c2[1], 0xA000, group, True, 3, True))
    assert ref.bits(outcome.descriptor.data, 58, 51) == 255
    case.response(GuestResponse(c2[2], c2[3], c2[4], group, 0), (T_FW, outcome.descriptor.number + 1))
    case.quiet()
    case.check_counters()
    case.end()
    return case


def hash_stages(key, way):
    """The map hash after each key byte of one way."""
    index, stages = 0, []
    for j in range(6):
        index ^= ref.rotl8((key >> (8 * j)) & 0xFF, (way * j) % 8)
        stages.append(index)
    return stages


def hash_cover_contexts(case, candidates=300):
    """For each way, a few random contexts that together take every reachable hash stage bit to 0 and 1
    in both maps, placed on entries that are free in that way."""
    result = []
    for way in range(4):
        pool = []
        for _ in range(candidates):
            context = (case.rng.getrandbits(16), case.rng.getrandbits(20), case.rng.randrange(40, 128),
                       case.rng.getrandbits(16), case.rng.getrandbits(20))
            stream, pasid, guest, device, guest_pasid = context
            reverse, forward = ref.reverse_key(stream, pasid), ref.forward_key(guest, device, guest_pasid)
            if case.m.reverse[way][ref.map_index(reverse, way)] & 1:
                continue
            if case.m.forward[way][ref.map_index(forward, way)] & 1:
                continue
            marks = set()
            for table, key in (("reverse", reverse), ("forward", forward)):
                for j, value in enumerate(hash_stages(key, way)):
                    marks.update((table, j, bit, value >> bit & 1) for bit in range(8))
            pool.append((context, marks))
        chosen, covered = [], set()
        reachable = set().union(*(marks for _, marks in pool))
        used = set()
        while covered != reachable:
            context, marks = max(pool, key=lambda item: len(item[1] - covered))
            stream, pasid, guest, device, guest_pasid = context
            indices = (ref.map_index(ref.reverse_key(stream, pasid), way),
                       ref.map_index(ref.forward_key(guest, device, guest_pasid), way))
            pool.remove((context, marks))
            if indices[0] in used or indices[1] + 256 in used:
                continue
            used.update((indices[0], indices[1] + 256))
            chosen.append(context)
            covered |= marks
        result.append(chosen)
    return result


def case_bank():
    case = Case("bank", "responses for one bank under full-rate requests to that bank", seed=16)
    begin(case)
    ctx = contexts(case, 4, [1, 2])
    program(case, ctx, {1: (0x10_0000, 8, True), 2: (0x20_0000, 4, False)})
    case.quiet()
    bank = case.bank(5)
    answered, flood = ctx[0], ctx[1]
    waiting = [g for g in range(512) if ref.tracker_slot(answered[0], g) % ref.TRACK_BANKS == bank][:12]
    taken = {ref.tracker_slot(answered[0], g) for g in waiting}
    flood_groups = [g for g in range(512) if ref.tracker_slot(flood[0], g) % ref.TRACK_BANKS == bank
                    and ref.tracker_slot(flood[0], g) not in taken][:6]
    for group in waiting:
        case.group(answered, group, 2, answer=False)
    case.quiet()
    start = case.pr_count
    for n in range(100):
        for group in flood_groups:
            case.request(PageRequest(flood[0], flood[1], n, group, False, 1, True))
    for n, group in enumerate(waiting):
        _, result = case.response(GuestResponse(answered[2], answered[3], answered[4], group, n % 16),
                                  (T_PR, start + 30 + 40 * n))
        assert result == "sent"
        case.rp_bound[len(case.m.rp) - 1] = (case.m.rp[-1].cq, BANK_BOUND)
    case.quiet()
    case.step(OP_BANK_REPORT)

    # automatic closes that a request to their bank holds off for at most three cycles take no request
    # cycle, so requests at full rate are taken in every cycle
    closing, filler = ctx[3], ctx[2]
    groups = Groups(case)
    close_bank, other_bank = case.bank(9), case.bank(10)
    open_here = groups.pick(filler[0], bank=close_bank)
    open_there = groups.pick(filler[0], bank=other_bank)
    start = case.pr_count
    for n in range(20):
        _, outcome = case.request(PageRequest(closing[0], closing[1], 0x100 + n,
                                              groups.pick(closing[0], bank=close_bank), True),
                                  trigger=(T_CTL, len(case.ctl)) if n == 0 else (T_NONE, 0))
        assert outcome.kind == "ring_full"
        for group in (open_here, open_here, open_there):
            case.request(PageRequest(filler[0], filler[1], 0x200 + n, group, False))
    case.quiet()
    case.step(OP_FULL_RATE, start, case.pr_count - 1)
    case.check_counters()
    case.end()
    return case


def case_tailread():
    case = Case("tailread", "ring tails read while descriptors wait on fw_", seed=17)
    begin(case)
    ctx = contexts(case, 4, [1, 2])
    program(case, ctx, {1: (0x10_0000, 9, True), 2: (0x8000_0000_0020_0000, 9, True)})
    case.quiet()
    groups = Groups(case)
    c1 = ctx[0]

    # fw_ready low: the read waits for every descriptor below its tail
    case.ready(FW, LOW)
    mark = case.mark(MARK_GUEST_POSTS)
    opened = 0
    while case.m.rings[1].tail < 20:
        case.group(c1, groups.pick(c1[0]), case.rng.randint(1, 4), trigger=(T_CTL, mark + 1))
        opened += 1
    case.nop(30, trigger=(T_PR, case.pr_count))
    case.table(ref.table_command(ref.OP_RING_READ, guest=1), nonblocking=True)
    case.ready(FW, HIGH, gap=200)
    case.step(OP_WAIT_ACCESS)
    tail = case.m.rings[1].tail
    case.read(ref.REG_RDATA, case.m.rdata[0])
    case.read(ref.REG_RDATA + 4, case.m.rdata[1])
    case.read(ref.REG_RDATA + 8, check=CHK_TAIL, guest=1, p1=tail, p2=tail)
    # The model has already closed every group, but no guest response can come before fw_ready rises, so
    # the final drop's ring read still counts each group as open.
    head_word = case.m.rdata[3]
    if case.m.final:
        assert ref.bits(head_word, 28, 17) == 0
        head_word |= opened << 17
    case.read(ref.REG_RDATA + 12, head_word)
    case.quiet()

    # reads within a flowing stream and a slow fabric
    case.ready(FW, RANDOM, probability=70, seed=201)
    for _ in range(3):
        case.ring(1, 0x10_0000, 9, True)
        case.ring(2, 0x8000_0000_0020_0000, 9, True)
        case.quiet()
        mark = case.mark(MARK_GUEST_POSTS)
        base = case.pr_count
        while case.pr_count - base < 240:
            context = case.rng.choice(ctx[:2])
            case.group(context, groups.pick(context[0]), case.rng.randint(1, 4),
                       trigger=(T_CTL, mark + 1) if case.pr_count == base else (T_NONE, 0))
        # the read leaves after the 100th request, so it counts at least the ones that passed the ring stage
        # a dozen cycles before
        early = sum(1 for d in case.m.fw if d.guest == 1 and base <= d.request < base + 100 - 12)
        case.table(ref.table_command(ref.OP_RING_READ, guest=1), trigger=(T_PR, base + 100), model=False)
        case.read(ref.REG_RDATA + 8, check=CHK_TAIL, guest=1, p1=case.m.rings[1].tail, p2=early)
        case.quiet()
    case.ready(FW, HIGH)
    case.check_counters()
    case.end()
    return case


def case_regs():
    case = Case("regs", "every register, table commands, counters, event coalescing and drops", seed=18)
    begin(case)
    # register file
    case.read(ref.REG_ID)
    case.write(ref.REG_ID, 0xFFFF_FFFF)
    case.read(ref.REG_ID)
    case.read(ref.REG_SCRATCH)
    case.write(ref.REG_SCRATCH, 0xA5A5_5A5A)
    case.read(ref.REG_SCRATCH)
    case.write(ref.REG_SCRATCH | 3, 0x1357_9BDF)
    case.read(ref.REG_SCRATCH | 1)
    for i in range(4):
        case.write(ref.REG_WDATA + 4 * i, 0x1111_1111 * (i + 1))
    for i in range(4):
        case.read(ref.REG_WDATA + 4 * i)
    for i in range(4):
        case.write(ref.REG_RDATA + 4 * i, 0xDEAD_BEEF)
        case.read(ref.REG_RDATA + 4 * i)
    for address in (0x0008, 0x000C, 0x0030, 0x0040, 0x0104, 0x013C, 0x0168, 0x017C, 0x0184, 0x1000, 0xFFFC):
        case.read(address)
    case.read(ref.REG_TABLE_CMD)
    case.read(ref.REG_EVT_REARM)

    # maps: every way at one index, read back whole, then cleared
    index = 0x5A
    for way in range(4):
        entry = (0x9_8765_4321_0FED_CBA9 * (way + 3)) & ((1 << 80) - 1) | 1
        case.table(ref.table_command(ref.OP_REV_WRITE, index, way), entry)
        case.table(ref.table_command(ref.OP_FWD_WRITE, index, way), entry ^ ((1 << 80) - 2))
    for way in range(4):
        case.read_table(ref.table_command(ref.OP_REV_READ, index, way))
        case.read_table(ref.table_command(ref.OP_FWD_READ, index, way))
    # operation codes with no function leave the tables alone
    for op in (0, 8, 15):
        case.table(op | index << 8, (1 << 128) - 1)
    case.read_table(ref.table_command(ref.OP_REV_READ, index, 0))
    for way in range(4):
        case.table(ref.table_command(ref.OP_REV_WRITE, index, way), 0)
        case.table(ref.table_command(ref.OP_FWD_WRITE, index, way), 0)
    case.read_table(ref.table_command(ref.OP_FWD_READ, index, 3))
    # every way of both maps at indices that differ in one address bit each, written first and read
    # back after, so that two indices that share a word show up; the entries are invalid so that no
    # lookup later in the run can find them
    indices = [0xA5] + [0xA5 ^ (1 << bit) for bit in range(8)]
    for op in (ref.OP_REV_WRITE, ref.OP_FWD_WRITE):
        for way in range(4):
            for n, index in enumerate(indices):
                entry = (0x3C5A_96F0_1234 * (op * 37 + way * 11 + n + 1)) << 1 & ((1 << 80) - 2)
                case.table(ref.table_command(op, index, way), entry)
    for op in (ref.OP_REV_READ, ref.OP_FWD_READ):
        for way in range(4):
            for index in indices:
                case.read_table(ref.table_command(op, index, way), words=3)
    # rings: base, head and read
    case.ring(9, 0xFEDC_BA98_7654_3000, 13, True)
    case.check_ring(9)
    case.head(9, 0x1_2345)
    case.check_ring(9)
    case.ring(9, 0x1000, 3, False)
    case.check_ring(9)

    # counters: bump each, read, clear, read
    ctx = contexts(case, 4, [1, 2])
    program(case, ctx, {1: (0x10_0000, 0, True), 2: (0x20_0000, 6, True)})
    case.quiet()
    c1, c2 = ctx[2], ctx[1]
    assert fold(c1[0]) >> 9 == fold(c2[0]) >> 9
    case.group(c1, 3, 2, answer=False)
    case.group(c2, 4, 1)
    case.request(PageRequest(0x4242, 1, 1, 1, True))
    group = 8
    other = ref.tracker_slot(c2[0], group) ^ fold(c1[0])
    assert other not in (3, group)
    outcomes = case.group(c2, group, 1, answer=False)
    case.request(PageRequest(c1[0], c1[1], 5, other, True))
    case.response(GuestResponse(7, 7, 7, 7, 7))
    case.response(GuestResponse(c2[2], c2[3], c2[4], group, 1), (T_FW, outcomes[-1].descriptor.number + 1))
    case.quiet()
    case.check_counters()

    # RDATA kept through other accesses
    way = mapped_way(case, c1)
    case.read_table(ref.table_command(ref.OP_REV_READ, ref.map_index(ref.reverse_key(c1[0], c1[1]), way), way))
    assert case.m.counters["requests"] != case.m.rdata[0]
    case.read(ref.counter_address("requests"))
    case.write(ref.REG_ID, ref.OP_REV_READ)
    case.write(ref.REG_ID | 3, ref.OP_RING_READ)
    case.write(0x0200, ref.OP_FWD_READ)
    for i in range(4):
        case.read(ref.REG_RDATA + 4 * i)

    case.clear_counters()
    case.check_counters()

    # coalescing and re-arm
    case.request(PageRequest(0x4343, 1, 1, 20, False))
    case.request(PageRequest(0x4344, 1, 1, 21, False))
    case.quiet()
    case.rearm(ref.CAUSE_UNMAPPED, 0)
    case.request(PageRequest(0x4345, 1, 1, 22, False), trigger=(T_CTL, len(case.ctl)))
    case.quiet()
    case.rearm(ref.CAUSE_RING_FULL, 5)
    case.request(PageRequest(0x4346, 1, 1, 23, False), trigger=(T_CTL, len(case.ctl)))
    case.quiet()
    case.rearm()
    case.group(c2, 30, 1, trigger=(T_CTL, len(case.ctl)))
    case.request(PageRequest(0x4347, 1, 1, 24, False))
    case.quiet()

    # events dropped at a full queue stay armed and are raised again by the second pass
    guests = list(range(10, 34))
    for n, guest in enumerate(guests):
        case.reverse_map(0x5000 + n, 0x10, guest, 0x100 + n, 0x20,
                         way=free_way(case.m.reverse, ref.reverse_key(0x5000 + n, 0x10), 36))
    case.quiet()
    case.ready(EVT, LOW)
    case.mark(MARK_EVENTS)
    for n in range(len(guests)):
        case.request(PageRequest(0x5000 + n, 0x10, n, 40 + n, False), trigger=(T_CTL, len(case.ctl)))
    case.nop(200, trigger=(T_PR, case.pr_count))
    case.ready(EVT, HIGH)
    case.nop(400)
    case.read(ref.counter_address("evt_dropped"), check=CHK_EVT_DIFF, p1=len(guests), p2=1)
    case.write(ref.counter_address("evt_dropped"), 0)
    raised = len(case.m.events)
    for n in range(len(guests)):
        case.request(PageRequest(0x5000 + n, 0x10, n, 40 + n, False), trigger=(T_CTL, len(case.ctl)))
    assert len(case.m.events) == raised
    case.quiet(200)
    case.read(ref.counter_address("evt_dropped"), 0)

    # request and response events in the same cycles against a full event queue, then raised again
    case.rearm()
    case.quiet()
    case.ready(EVT, LOW)
    case.mark(MARK_EVENTS)
    start = case.pr_count
    for n in range(len(guests)):
        case.request(PageRequest(0x5000 + n, 0x10, n, 80 + n, False), trigger=(T_CTL, len(case.ctl)))
    for n, guest in enumerate(guests):
        _, result = case.response(GuestResponse(guest, 0x7F00 + n, 0x31, 90 + n, 2),
                                  trigger=(T_PR, start + 1) if n == 0 else (T_NONE, 0))
        assert result == "unmapped"
    case.nop(200, trigger=(T_PR, case.pr_count))
    case.ready(EVT, HIGH)
    case.nop(400)
    case.read(ref.counter_address("evt_dropped"), check=CHK_EVT_DIFF, p1=2 * len(guests), p2=2)
    case.write(ref.counter_address("evt_dropped"), 0)
    raised = len(case.m.events)
    start = case.pr_count
    for n in range(len(guests)):
        case.request(PageRequest(0x5000 + n, 0x10, n, 80 + n, False), trigger=(T_CTL, len(case.ctl)), gap=12)
    for n, guest in enumerate(guests):
        case.response(GuestResponse(guest, 0x7F00 + n, 0x31, 90 + n, 2),
                      trigger=(T_PR, case.pr_count) if n == 0 else (T_NONE, 0), gap=12)
    assert len(case.m.events) == raised
    case.quiet(200)
    case.read(ref.counter_address("evt_dropped"), 0)

    # a re-arm of one pair arms that pair alone, with events of every cause for the guest after it
    live, moved = (0x0123, 0x77, 2, 0x1230, 0x99), 0x0177
    case.reverse_map(*live, way=free_way(case.m.reverse, ref.reverse_key(live[0], live[1]), 36))
    live_group = 0x40
    case.request(PageRequest(live[0], live[1], 0x1, live_group, False), trigger=(T_CTL, len(case.ctl)))
    for guest in (59, 96):
        context = (moved + guest, 0x88, guest, 0x3300 + guest, 0x55)
        assert fold(context[0]) >> 9 == fold(live[0]) >> 9
        case.reverse_map(*context, way=free_way(case.m.reverse, ref.reverse_key(context[0], context[1]), 36))
        case.ring(guest, 0x70_0000 + (guest << 12), 0)
        open_group = 0x41
        refused_group = colliding_group(live[0], live_group, context[0])
        assert ref.tracker_slot(context[0], open_group) != ref.tracker_slot(live[0], live_group)
        for cause in (None, 0, 1, 2, 3, 4):
            case.rearm(cause, guest)
            case.head(guest, case.m.rings[guest].tail)
            first = case.pr_count
            _, posted = case.request(PageRequest(context[0], context[1], 0x10, open_group, False),
                                     trigger=(T_CTL, len(case.ctl)))
            _, full = case.request(PageRequest(context[0], context[1], 0x11, open_group, False),
                                   trigger=(T_FW, posted.descriptor.number + 1))
            _, refused = case.request(PageRequest(context[0], context[1], 0x12, refused_group, False))
            case.request(PageRequest(0x4999, 0x1, 0x13, 0x7, False))
            case.response(GuestResponse(guest, 0x7E00, 0x1, 0x22, 3), trigger=(T_PR, first + 4))
            assert (posted.kind, full.kind, refused.kind) == ("posted", "ring_full", "refused")
            case.quiet(60)
    case.check_counters()
    case.end()
    return case


def case_resets():
    case = Case("resets", "each reset alone and both, at minimum length, with accesses and events in flight",
                seed=19)
    begin(case, reset_ns=20)
    ctx = contexts(case, 4, [1, 2])
    rings = {1: (0x10_0000, 8, True), 2: (0x8000_0000_0020_0000, 8, True)}
    program(case, ctx, rings)
    case.write(ref.REG_SCRATCH, 0xC0DE_0001)
    case.quiet()
    groups = Groups(case)

    def traffic(count):
        for _ in range(count):
            context = case.rng.choice(ctx)
            case.group(context, groups.pick(context[0]), case.rng.randint(1, 3), gap=case.rng.randint(0, 1))

    traffic(20)
    case.quiet()

    # core reset alone in mid-traffic: register file kept, tables swept
    rev_index = ref.map_index(ref.reverse_key(ctx[0][0], ctx[0][1]), 0)
    fwd_index = ref.map_index(ref.forward_key(ctx[0][2], ctx[0][3], ctx[0][4]), 0)
    case.wdata(ref.reverse_entry(*ctx[0]))
    case.optional = True
    start = case.pr_count
    traffic(40)
    case.reset(CORE_RESET, 20, trigger=(T_PR, start + 30))
    case.optional = False
    # the first access after the release is a map write that must outlive the sweep
    case.table(ref.table_command(ref.OP_REV_WRITE, rev_index, 0))
    for i in range(4):
        case.read(ref.REG_WDATA + 4 * i)
    case.read(ref.REG_SCRATCH)
    case.read_table(ref.table_command(ref.OP_REV_READ, rev_index, 0))
    case.read_table(ref.table_command(ref.OP_FWD_READ, fwd_index, 0))
    case.check_ring(1)
    case.nop(300)
    case.drop_optional()
    case.check_counters()
    # before the rest is programmed again a request finds no map entry and a response no forward entry
    case.request(PageRequest(ctx[1][0], ctx[1][1], 7, 9, True), trigger=(T_CTL, len(case.ctl)))
    case.response(GuestResponse(ctx[1][2], ctx[1][3], ctx[1][4], 9, 1), trigger=(T_PR, case.pr_count))
    case.quiet()
    program(case, ctx, rings)
    case.rearm()
    case.quiet()
    traffic(20)
    case.quiet()
    case.check_counters()

    # register reset alone in mid-traffic: tables and traffic carry on
    case.write(ref.REG_SCRATCH, 0xC0DE_0002)
    start = case.pr_count
    traffic(30)
    case.reset(REG_RESET, 20, abort=False, trigger=(T_PR, start + 20))
    case.read(ref.REG_SCRATCH)
    for i in range(4):
        case.read(ref.REG_WDATA + 4 * i)
        case.read(ref.REG_RDATA + 4 * i)
    case.quiet()
    case.read_table(ref.table_command(ref.OP_REV_READ, rev_index, 0))
    case.check_counters()

    # both resets in mid-traffic, then a table write in the first cycles after them
    case.optional = True
    start = case.pr_count
    traffic(30)
    case.reset(BOTH_RESETS, 20, trigger=(T_PR, start + 15))
    case.optional = False
    entry = ref.reverse_entry(0x3333, 0x44, 1, 0x55, 0x66)
    index = ref.map_index(ref.reverse_key(0x3333, 0x44), 0)
    case.table(ref.table_command(ref.OP_REV_WRITE, index, 0), entry)
    case.read_table(ref.table_command(ref.OP_REV_READ, index, 0))
    case.read(ref.REG_SCRATCH)
    case.nop(300)
    case.drop_optional()
    case.check_counters()

    # a reset in each cycle of a core-register write, with an event raised just before
    probe = ref.map_index(ref.reverse_key(0x2222, 0x11), 1)
    offsets = {CORE_RESET: [n * 1300 for n in range(58)],
               REG_RESET: [n * 5000 + 700 for n in range(15)],
               BOTH_RESETS: [n * 5000 + 2900 for n in range(15)]}
    for which, delays in offsets.items():
        for n, delay in enumerate(delays):
            value = ref.reverse_entry(0x2222, 0x11, 1 + n, 0x1000 + n, 0x100 + n)
            old = case.m.reverse[1][probe]
            case.wdata(value)
            case.rearm(ref.CAUSE_UNMAPPED, 0)
            case.optional = True
            case.request(PageRequest(0x6000 + n, 1, 1, n, False), trigger=(T_CTL, len(case.ctl)))
            case.optional = False
            case.table(ref.table_command(ref.OP_REV_WRITE, probe, 1), nonblocking=True, model=False)
            case.reset(which, 20, delay_ps=delay)
            case.step(OP_WAIT_ACCESS, int(which & REG_RESET != 0))
            case.table(ref.table_command(ref.OP_REV_READ, probe, 1), model=False)
            for i in range(3):
                new_word = (value >> (32 * i)) & 0xFFFF_FFFF
                old_word = (old >> (32 * i)) & 0xFFFF_FFFF
                if which == CORE_RESET:
                    case.read(ref.REG_RDATA + 4 * i, 0, check=CHK_ACK_DEP, other=new_word)
                elif which == REG_RESET:
                    case.read(ref.REG_RDATA + 4 * i, new_word, check=CHK_ACK_DEP_EITHER, other=old_word)
                else:
                    case.read(ref.REG_RDATA + 4 * i, 0)
            # back to a known entry
            case.m.reverse[1][probe] = 0
            case.table(ref.table_command(ref.OP_REV_WRITE, probe, 1), 0)
    case.nop(400)
    case.drop_optional()
    case.clear_counters()
    case.rearm()
    case.quiet()
    program(case, ctx, rings)
    traffic(20)
    case.quiet()
    case.check_counters()

    # with test_mode at 1 reset pulses leave tables, counters and the register file alone
    case.write(ref.REG_SCRATCH, 0xC0DE_0003)
    case.test_mode_pulse(40)
    case.read(ref.REG_SCRATCH)
    case.check_counters()
    case.read_table(ref.table_command(ref.OP_REV_READ, rev_index, 0))
    traffic(10)
    case.quiet()

    # test_mode rising during a core reset releases the core at once, and its sweep starts then
    case.test_mode_release(20, 60)
    case.read(ref.REG_SCRATCH)
    case.check_counters()
    program(case, ctx, rings)
    case.rearm()
    case.quiet()
    traffic(10)
    case.quiet()
    case.check_counters()
    case.end()
    return case


def case_reprogram():
    case = Case("reprogram", "map, head and base writes while requests flow", seed=20)
    begin(case)
    ctx = contexts(case, 6, [1, 2, 3])
    rings = {1: (0x10_0000, 10, True), 2: (0x20_0000, 10, True), 3: (0x30_0000, 4, True)}
    program(case, ctx, rings)
    case.quiet()
    groups = Groups(case)
    background = [ctx[0], ctx[1], ctx[3], ctx[4]]

    def flow(count):
        for _ in range(count):
            context = case.rng.choice(background)
            case.group(context, groups.pick(context[0]), case.rng.randint(1, 3))

    # a new context mapped under traffic and used right after the acknowledge
    new_context = (0x0ACE, 0x321, 3, 0x7ACE, 0x654)
    flow(40)
    case.reverse_map(*new_context, way=free_way(case.m.reverse, ref.reverse_key(0x0ACE, 0x321), 36),
                     trigger=(T_PR, case.pr_count - 30))
    case.forward_map(3, 0x7ACE, 0x654, 0x0ACE, 0x321,
                     way=free_way(case.m.forward, ref.forward_key(3, 0x7ACE, 0x654), 43),
                     trigger=(T_PR, case.pr_count - 30))
    acknowledged = len(case.ctl)
    flow(60)
    case.group(new_context, groups.pick(new_context[0]), 2, trigger=(T_CTL, acknowledged))
    flow(40)
    case.quiet()

    # a stream moves from guest 3 to guest 2 while one of its groups is open
    moving = ctx[2]
    group = groups.pick(moving[0])
    case.request(PageRequest(moving[0], moving[1], 0x70, group, False))
    flow(30)
    case.reverse_map(moving[0], moving[1], 2, 0x2BAD, 0x2CAB, way=mapped_way(case, moving),
                     trigger=(T_PR, case.pr_count - 20))
    case.forward_map(2, 0x2BAD, 0x2CAB, moving[0], moving[1],
                     way=free_way(case.m.forward, ref.forward_key(2, 0x2BAD, 0x2CAB), 43),
                     trigger=(T_PR, case.pr_count - 20))
    acknowledged = len(case.ctl)
    flow(30)
    _, outcome = case.request(PageRequest(moving[0], moving[1], 0x71, group, True), trigger=(T_CTL, acknowledged))
    assert outcome.descriptor.guest == 2
    case.response(GuestResponse(2, 0x2BAD, 0x2CAB, group, 6), (T_FW, outcome.descriptor.number + 1))
    flow(30)
    case.quiet()

    # a full ring of sixteen, freed by a head write under traffic
    small = ctx[5]
    case.head(3, case.m.rings[3].tail)
    for _ in range(4):
        case.group(small, groups.pick(small[0]), 4, trigger=(T_CTL, len(case.ctl)))
    case.quiet()
    assert case.m.rings[3].full()
    case.group(small, groups.pick(small[0]), 2, answer=False)
    before = case.pr_count
    flow(30)
    case.head(3, (case.m.rings[3].head + 16) % 32, trigger=(T_PR, before + 10))
    acknowledged = len(case.ctl)
    flow(30)
    case.group(small, groups.pick(small[0]), 3, trigger=(T_CTL, acknowledged))
    flow(20)
    case.quiet()

    # a ring base write under traffic moves the ring and sets tail and head to 0
    case.ring(3, 0x8000_0000_0330_0000, 5, True, trigger=(T_PR, case.pr_count - 10))
    acknowledged = len(case.ctl)
    flow(30)
    case.group(small, groups.pick(small[0]), 3, trigger=(T_CTL, acknowledged))
    flow(20)
    case.quiet()

    # forward map commands inside a response burst
    waiting = []
    for _ in range(240):
        context = case.rng.choice(background)
        group = groups.pick(context[0])
        case.group(context, group, 1, answer=False)
        waiting.append((context, group))
    case.quiet()
    added = (3, 0x7D0C, 0x1F00D, 0x0D0C, 0x4321)
    added_key = ref.forward_key(*added[:3])
    added_way = free_way(case.m.forward, added_key, 43)
    added_index = ref.map_index(added_key, added_way)
    # WDATA is written ahead, so that the map write starts early in the burst.
    case.wdata(ref.forward_entry(*added))
    first = len(case.cq)
    for context, group in waiting:
        _, result = case.response(GuestResponse(context[2], context[3], context[4], group, case.rng.randrange(16)))
        assert result == "sent"
    written = case.forward_map(*added, way=added_way, trigger=(T_CQ, first + 20))
    case.read_table(ref.table_command(ref.OP_FWD_READ, added_index, added_way), trigger=case.after_step(written),
                    words=3)
    busy_key = ref.forward_key(*background[1][2:])
    busy_way = free_way(case.m.forward, busy_key, 43)
    case.read_table(ref.table_command(ref.OP_FWD_READ, ref.map_index(busy_key, busy_way), busy_way),
                    trigger=(T_CQ, first + 150), words=3)
    case.quiet()
    for way in range(4):
        case.read_table(ref.table_command(ref.OP_FWD_READ, added_index, way), words=3)

    case.check_ring(3)
    case.check_counters()
    case.end()
    return case


def colliding_group(stream, group, other_stream):
    """Group index of other_stream that lands on the tracker slot of (stream, group)."""
    other = ref.tracker_slot(stream, group) ^ fold(other_stream)
    assert other < 512 and ref.tracker_slot(other_stream, other) == ref.tracker_slot(stream, group)
    return other


def case_model_tracker(case=None):
    case = case or Case("model_tracker", "protocol-model counterexamples: bypass gaps, guest switch, held response",
                        seed=21)
    begin(case)
    ctx = contexts(case, 8, [1, 2, 1, 2, 3, 3, 1, 1])
    program(case, ctx, {1: (0x10_0000, 10, True), 2: (0x8000_0000_0020_0000, 10, True), 3: (0x30_0000, 0, True)})
    case.quiet()
    groups = Groups(case)

    # another group's last request 0 to 4 idle cycles after a group's last request on one entry
    live, other = ctx[1], ctx[2]
    for gap in range(5):
        group = groups.pick(live[0])
        case.request(PageRequest(live[0], live[1], 0x100 + gap, group, False))
        _, last = case.request(PageRequest(live[0], live[1], 0x200 + gap, group, True), gap=1)
        case.request(PageRequest(other[0], other[1], 0x300 + gap, colliding_group(live[0], group, other[0]), True),
                     gap=gap)
        case.response(GuestResponse(live[2], live[3], live[4], group, gap), (T_FW, last.descriptor.number + 1))
        case.quiet()

    # a guest response 2 to 6 cycles after the last request, held while fw_ready is low
    context = ctx[0]
    for delay in range(2, 7):
        group = groups.pick(context[0])
        step = case.ready(FW, LOW)
        case.m.auto_post = False
        case.request(PageRequest(context[0], context[1], 0x400 + delay, group, False), trigger=(T_CTL, step + 1))
        index, _ = case.request(PageRequest(context[0], context[1], 0x500 + delay, group, True), gap=1)
        case.response(GuestResponse(context[2], context[3], context[4], group, delay), (T_PR, index + 1),
                      gap=delay - 1)
        case.ready(FW, HIGH, trigger=(T_CQ, len(case.cq)), gap=40)
        case.m.post_all()
        case.m.auto_post = True
        case.quiet()

    # a response held for a group dropped at a full ring, and the group index used again
    small = ctx[4]
    group = groups.pick(small[0])
    bank = ref.tracker_slot(small[0], group) % ref.TRACK_BANKS
    case.request(PageRequest(small[0], small[1], 0x700, group, False))
    case.quiet()
    index, outcome = case.request(PageRequest(small[0], small[1], 0x701, group, True))
    assert outcome.kind == "ring_full"
    for n in range(12):
        case.request(PageRequest(ctx[5][0], ctx[5][1], 0x710 + n, groups.pick(ctx[5][0], bank=bank), False))
    _, result = case.response(GuestResponse(small[2], small[3], small[4], group, 6), (T_PR, index + 1), gap=1)
    assert result == "unexpected"
    case.quiet()
    case.head(3, 1)
    outcomes = case.group(small, group, 1, trigger=(T_CTL, len(case.ctl)))
    assert outcomes[0].kind == "posted"
    case.quiet()

    # a map write moves a stream to another guest in the middle of a group
    moving = ctx[0]
    group = groups.pick(moving[0])
    case.request(PageRequest(moving[0], moving[1], 0x800, group, False))
    case.quiet()
    case.reverse_map(moving[0], moving[1], 2, 0x2BAD, 0x2CAB, way=mapped_way(case, moving))
    case.forward_map(2, 0x2BAD, 0x2CAB, moving[0], moving[1],
                     way=free_way(case.m.forward, ref.forward_key(2, 0x2BAD, 0x2CAB), 43))
    case.quiet()
    _, outcome = case.request(PageRequest(moving[0], moving[1], 0x801, group, True))
    assert outcome.descriptor.guest == 2 and ref.bits(outcome.descriptor.data, 58, 51) == 2
    _, result = case.response(GuestResponse(2, 0x2BAD, 0x2CAB, group, 5), (T_FW, outcome.descriptor.number + 1))
    assert result == "sent"
    # the entry is free again and the next group on it opens normally
    case.group((moving[0], moving[1], 2, 0x2BAD, 0x2CAB), group, 2, trigger=(T_RP, len(case.m.rp) - 1))
    case.quiet()
    case.check_counters()
    case.end()
    return case


def case_model_window(case=None):
    case = case or Case("model_window",
                        "protocol-model counterexamples: a starved close, a response without an rp_ place", seed=22)
    begin(case)
    ctx = contexts(case, 8, [1, 2, 1, 2, 3, 3, 1, 1])
    program(case, ctx, {1: (0x10_0000, 12, True), 2: (0x20_0000, 10, True), 3: (0x30_0000, 0, True)})
    case.quiet()
    groups = Groups(case)
    holder, intruder, small, early_context = ctx[0], ctx[7], ctx[4], ctx[2]

    # a ring of one holding an unread descriptor, and four open groups in the bank of group A
    case.request(PageRequest(small[0], small[1], 0x10, groups.pick(small[0]), False))
    group_a = groups.pick(small[0])
    bank = ref.tracker_slot(small[0], group_a) % ref.TRACK_BANKS
    holders = [groups.pick(holder[0], bank=bank) for _ in range(4)]
    for group in holders:
        case.request(PageRequest(holder[0], holder[1], 0x20, group, False))
    case.quiet()

    # with fw_ready low, two early responses wait in the hold queue
    step = case.ready(FW, LOW)
    case.m.auto_post = False
    early = []
    for n in range(2):
        group = groups.pick(early_context[0])
        case.request(PageRequest(early_context[0], early_context[1], 0x30 + n, group, True),
                     trigger=(T_CTL, step + 1) if n == 0 else (T_NONE, 0))
        early.append(group)
    # the last request of A is dropped at the full ring, and its close must reach the bank in time
    index_a, outcome_a = case.request(PageRequest(small[0], small[1], 0x40, group_a, True))
    assert outcome_a.kind == "ring_full"
    case.rp_bound[outcome_a.response.number] = (FROM_REQUEST | index_a, CLOSE_BOUND)
    trigger = (T_PR, index_a + 1)
    for group in early:
        _, result = case.response(GuestResponse(early_context[2], early_context[3], early_context[4], group, 1),
                                  trigger)
        assert result == "held"
        trigger = (T_NONE, 0)
    # refused requests on the four entries in every cycle, and stray guest responses
    for n in range(80):
        group = colliding_group(holder[0], holders[n % 4], intruder[0])
        _, outcome = case.request(PageRequest(intruder[0], intruder[1], 0x100 + n, group, n % 20 == 19))
        assert outcome.kind == "refused"
    for n in range(20):
        _, result = case.response(GuestResponse(early_context[2], early_context[3], early_context[4],
                                                groups.pick(early_context[0], bank=bank), 2))
        assert result == "unexpected"
    case.ready(FW, HIGH, trigger=(T_PR, index_a + 40))
    case.m.post_all()
    case.m.auto_post = True
    case.quiet()
    case.step(OP_BANK_REPORT)

    # a guest response waits for a root-port place while requests hold the others
    answered = ctx[1]
    group = groups.pick(answered[0])
    outcomes = case.group(answered, group, 1, answer=False)
    case.quiet()
    step = case.ready(RP, LOW)
    case.request(PageRequest(0x7777, 1, 1, 3, True), trigger=(T_CTL, step + 1))
    start = case.pr_count
    busy = [groups.pick(ctx[3][0]) for _ in range(4)]
    for n in range(150):
        if n in (50, 90):
            case.request(PageRequest(intruder[0], intruder[1], 0x300 + n,
                                     colliding_group(holder[0], holders[n % 4], intruder[0]), True))
        else:
            case.request(PageRequest(ctx[3][0], ctx[3][1], 0x400 + n, busy[n % 4], False))
    _, result = case.response(GuestResponse(answered[2], answered[3], answered[4], group, 9), (T_PR, start + 20))
    assert result == "sent"
    case.rp_bound[len(case.m.rp) - 1] = (FROM_MARK, BANK_BOUND)
    case.ready(RP, HIGH, trigger=(T_PR, start + 100))
    case.mark(MARK_BOUND, trigger=(T_PR, start + 100))
    case.quiet()
    case.step(OP_BANK_REPORT)
    case.check_counters()
    case.end()
    return case


def case_quota():
    case = Case("quota", "per-guest open-group quotas: refusals, closes, limits and full-rate traffic", seed=23)
    begin(case)
    ctx = contexts(case, 10, [1, 2, 3, 4, 5, 6, 7, 8, 1, 7])
    rings = {guest: (0x100_0000 * guest, 8, True) for guest in range(1, 9)}
    rings[4] = (0x400_0000, 0, True)
    program(case, ctx, rings)
    case.quiet()
    groups = Groups(case)
    c1, c2, c3, c4, c5, c6, c7, c8, c1b, c7b = ctx
    m = case.m

    def send(context, group, page, last=False, trigger=(T_NONE, 0), gap=0):
        return case.request(PageRequest(context[0], context[1], page, group, last, 0b0011, True), trigger, gap)[1]

    def answer(context, group, descriptor, code=0, late=False):
        # a late answer also waits for every control step so far, since its descriptor was taken long ago
        trigger = (T_CTL, len(case.ctl)) if late else (T_FW, descriptor.number + 1)
        _, result = case.response(GuestResponse(context[2], context[3], context[4], group, code), trigger)
        assert result == "sent"
        case.live[ref.tracker_slot(context[0], group)] = len(m.rp) - 1
        return len(m.rp) - 1

    def refused(outcome, last):
        assert outcome.kind == "quota", outcome.kind
        assert (outcome.response is not None) == last
        if last:
            assert ref.bits(outcome.response.word, 51, 45) == 0b1110000
        return outcome

    # limit 2, openers back to back
    case.check_ring(1)
    case.quota(1, 0x7000_0002)
    case.check_ring(1)
    held = [groups.pick(c1[0]) for _ in range(2)]
    for n, group in enumerate(held):
        assert send(c1, group, 0x100 + n).kind == "posted"
    refused(send(c1, groups.pick(c1[0]), 0x102, last=True), True)
    refused(send(c1, groups.pick(c1[0]), 0x103, last=True), True)
    case.quiet()
    assert m.open_groups[1] == 2
    case.check_ring(1)

    # refused group of four
    group = groups.pick(c1[0])
    for n in range(4):
        refused(send(c1, group, 0x110 + n, last=n == 3), n == 3)
    case.quiet()
    case.check_counters(["quota", "refused", "ring_full", "unmapped", "auto", "requests", "posted"])
    case.check_ring(1)

    # refused group, requests far apart
    group = groups.pick(c1[0])
    for n in range(3):
        case.rearm(ref.CAUSE_QUOTA, 1)
        if n == 2:
            _, result = case.response(GuestResponse(c1[2], c1[3], c1[4], group, 3))
            assert result == "unexpected"
            case.quiet()
        refused(send(c1, group, 0x120 + n, last=n == 2), n == 2)
        case.quiet()
    assert sum(1 for event in m.events if event.word & 0xF == ref.CAUSE_QUOTA) == 4

    # second request 0 to 6 cycles after the opener
    for gap in range(7):
        group = groups.pick(c1[0])
        size = 2 + gap % 2
        refused(send(c1, group, 0x130 + gap), False)
        for n in range(1, size):
            refused(send(c1, group, 0x140 + n, last=n == size - 1, gap=gap if n == 1 else 0), n == size - 1)
        case.quiet()
    case.check_counters(["quota", "refused", "auto", "unexpected"])
    case.clear_counters(["quota"])
    case.read(ref.counter_address("quota"))

    # collision with a refused entry
    group = groups.pick(c1[0])
    other = colliding_group(c1[0], group, c8[0])
    refused(send(c1, group, 0x150), False)
    case.quiet()
    assert send(c8, other, 0x151).kind == "refused"
    assert send(c8, other, 0x152, last=True).kind == "refused"
    case.quiet()
    outcome = refused(send(c1, group, 0x153, last=True), True)
    first = send(c8, other, 0x154, trigger=(T_RP, outcome.response.number))
    last = send(c8, other, 0x155, last=True)
    assert (first.kind, last.kind) == ("posted", "posted")
    answer(c8, other, last.descriptor)
    case.quiet()
    case.check_counters(["quota", "refused", "auto"])

    # limit 0
    case.quota(1, 0)
    extra = [groups.pick(c1[0]) for _ in range(3)]
    for n, group in enumerate(extra):
        assert send(c1, group, 0x160 + n).kind == "posted"
    case.quiet()
    case.check_ring(1)
    for n, group in enumerate(held + extra):
        answer(c1, group, send(c1, group, 0x170 + n, last=True).descriptor)
    case.quiet()
    case.check_ring(1)

    # ring base write
    case.quota(3, 1)
    kept = groups.pick(c3[0])
    assert send(c3, kept, 0x200).kind == "posted"
    refused(send(c3, groups.pick(c3[0]), 0x201, last=True), True)
    case.quiet()
    case.ring(3, *rings[3])
    case.check_ring(3)
    later = groups.pick(c3[0])
    assert send(c3, later, 0x202).kind == "posted"
    case.quiet()
    case.check_ring(3)
    case.quota(3, 1)
    refused(send(c3, groups.pick(c3[0]), 0x203, last=True), True)
    for n, group in enumerate((kept, later)):
        answer(c3, group, send(c3, group, 0x204 + n, last=True).descriptor)
    case.quiet()
    case.check_ring(3)

    # close by a guest response
    # An opener that follows the response's rp_ handshake with no idle cycle must see the count fall.
    case.quota(5, 1)
    group = groups.pick(c5[0])
    assert send(c5, group, 0x300).kind == "posted"
    refused(send(c5, groups.pick(c5[0]), 0x301, last=True), True)
    answered = answer(c5, group, send(c5, group, 0x302, last=True).descriptor)
    for n in range(4):
        group = groups.pick(c5[0])
        size = 1 + n % 2
        outcomes = [send(c5, group, 0x310 + 4 * n, last=size == 1, trigger=(T_RP, answered))]
        if size == 2:
            outcomes.append(send(c5, group, 0x311 + 4 * n, last=True))
        assert all(outcome.kind == "posted" for outcome in outcomes)
        answered = answer(c5, group, outcomes[-1].descriptor)
    case.quiet()
    case.check_ring(5)

    # close at a full ring
    group = groups.pick(c4[0])
    answer(c4, group, send(c4, group, 0x400, last=True).descriptor)
    case.quiet()
    case.quota(4, 1)
    group = groups.pick(c4[0])
    assert send(c4, group, 0x401).kind == "ring_full"
    refused(send(c4, groups.pick(c4[0]), 0x402, last=True), True)
    closed = send(c4, group, 0x403, last=True)
    assert closed.kind == "ring_full"
    for n in range(3):
        closed = send(c4, groups.pick(c4[0]), 0x404 + n, last=True, trigger=(T_RP, closed.response.number))
        assert closed.kind == "ring_full"
    case.quiet()
    case.check_ring(4)
    case.head(4, 1)
    group = groups.pick(c4[0])
    answer(c4, group, send(c4, group, 0x408, last=True).descriptor)
    case.quiet()
    case.check_counters(["quota", "ring_full", "auto"])

    # close by an unmapped last request
    case.quota(6, 1)
    group = groups.pick(c6[0])
    assert send(c6, group, 0x500).kind == "posted"
    case.quiet()
    way = mapped_way(case, c6)
    case.reverse_map(*c6, way=way, valid=False)
    assert send(c6, group, 0x501, last=True).kind == "unmapped"
    case.quiet()
    case.check_ring(6)
    case.reverse_map(*c6, way=way)
    group = groups.pick(c6[0])
    assert send(c6, group, 0x502).kind == "posted"
    case.quiet()
    case.reverse_map(*c6, way=way, valid=False)
    assert send(c6, groups.pick(c6[0]), 0x503, last=True).kind == "unmapped"
    case.quiet()
    case.check_ring(6)
    case.reverse_map(*c6, way=way)
    refused(send(c6, groups.pick(c6[0]), 0x504, last=True), True)
    answer(c6, group, send(c6, group, 0x505, last=True).descriptor)
    case.quiet()
    case.check_ring(6)

    # quota close overtaken by an unmapped last request
    # A single-request group is refused at the limit, and an unmapped last request of its stream and group one
    # cycle later frees the entry before the quota close runs. The count must stay at the held group.
    held = groups.pick(c6[0])
    assert send(c6, held, 0x510).kind == "posted"
    case.quiet()
    case.check_ring(6)
    group = groups.pick(c6[0])
    refused(send(c6, group, 0x511, last=True), True)
    assert case.request(PageRequest(c6[0], 0xABCDE, 0x512, group, True, 0b0011, True))[1].kind == "unmapped"
    assert m.open_groups[6] == 1
    case.quiet()
    case.check_ring(6)
    answer(c6, held, send(c6, held, 0x513, last=True).descriptor)
    case.quiet()
    case.check_ring(6)
    group = groups.pick(c6[0])
    outcome = send(c6, group, 0x514, last=True)
    assert outcome.kind == "posted", outcome.kind
    answer(c6, group, outcome.descriptor)
    case.quiet()
    case.check_ring(6)
    case.check_counters(["quota", "unmapped", "auto"])

    # waiting quota close overtaken by an unmapped last request
    # The same overtake with 1 to 6 idle cycles between the refused and the unmapped request. The quota close
    # already waits in the close queue when the entry is freed, at 1 to 4, and has run at 5 and 6. A request of
    # guest 8 follows the unmapped one with no idle cycle, so the ring stage holds another request a cycle later.
    for gap in range(1, 7):
        held = groups.pick(c6[0])
        assert send(c6, held, 0x5C0 + 4 * gap).kind == "posted"
        case.quiet()
        group = groups.pick(c6[0])
        refused(send(c6, group, 0x5C1 + 4 * gap, last=True), True)
        unmapped = PageRequest(c6[0], 0xABCDE, 0x5C2 + 4 * gap, group, True, 0b0011, True)
        assert case.request(unmapped, gap=gap)[1].kind == "unmapped"
        follow = groups.pick(c8[0])
        answer(c8, follow, send(c8, follow, 0x5E0 + gap, last=True).descriptor)
        assert m.open_groups[6] == 1
        case.quiet()
        case.check_ring(6)
        answer(c6, held, send(c6, held, 0x5C3 + 4 * gap, last=True).descriptor)
        case.quiet()
        case.check_ring(6)

    # marks waiting for a flooded bank
    # Ten openers of guest 1 are refused at its limit, and their marks wait for bank 5 while a group of guest 2
    # floods it. Guest 2's response to a posted group in bank 7 must keep its bound, since a mark holds back no
    # response (review finding R19). The group indices are those of the review's case, which gave 54 cycles.
    def chosen(context, group, bank):
        slot = ref.tracker_slot(context[0], group)
        assert slot % ref.TRACK_BANKS == bank and m.tracker[slot].state == ref.FREE
        groups.recent.append(slot)
        return group

    assert m.open_groups[1] == m.open_groups[2] == 0
    case.quota(1, 1)
    held = chosen(c1, 0x073, case.bank(3))
    held_last = send(c1, held, 0x520, last=True)
    assert held_last.kind == "posted"
    case.quiet()
    marked = [chosen(c1, group, case.bank(5))
              for group in (0x185, 0x005, 0x095, 0x025, 0x0D5, 0x0B5, 0x0A5, 0x085, 0x145, 0x1E5)]
    for n, group in enumerate(marked):
        refused(send(c1, group, 0x530 + n), False)
    flood = chosen(c2, 0x164, case.bank(5))
    _, outcomes = case.burst(PageRequest(c2[0], c2[1], 0x4000, flood, False, 0b0011, True), 4)
    posted_group = chosen(c2, 0x166, case.bank(7))
    outcome = send(c2, posted_group, 0x540, last=True)
    outcomes += case.burst(PageRequest(c2[0], c2[1], 0x4004, flood, False, 0b0011, True), 40)[1] + [outcome]
    assert all(outcome.kind == "posted" for outcome in outcomes)
    bounded = answer(c2, posted_group, outcome.descriptor)
    case.rp_bound[bounded] = (m.rp[bounded].cq, BANK_BOUND)
    case.quiet()
    case.step(OP_BANK_REPORT)
    for n, group in enumerate(marked):
        refused(send(c1, group, 0x550 + n, last=True), True)
    answer(c2, flood, send(c2, flood, 0x402C, last=True).descriptor)
    case.quiet()
    answer(c1, held, held_last.descriptor, late=True)
    case.quiet()
    case.check_ring(1)
    case.quota(1, 0)

    # closes queued behind waiting marks
    # The same traffic with one close pushed right behind the ten marks, in bank 11: a single-request group of
    # guest 1 refused at its limit (quota close), then a last request of guest 4 dropped at its full ring of one
    # (ring-full close). The close must pass the marks, so that guest 2's response keeps its bound and the
    # close's own response leaves within the bound of a close (review finding R20). Its group is found without
    # drawing from the case's generator, so the steps after this one keep their groups.
    def spare(context, bank):
        for group in range(512):
            slot = ref.tracker_slot(context[0], group)
            if slot % ref.TRACK_BANKS == bank and m.tracker[slot].state == ref.FREE and slot not in groups.recent:
                return group
        raise RuntimeError("no spare group index")

    for kind, context in (("quota", c1), ("ring_full", c4)):
        assert all(m.tracker[ref.tracker_slot(c1[0], group)].state == ref.FREE for group in marked + [held])
        case.quota(1, 1)
        held_last = send(c1, held, 0xD00, last=True)
        assert held_last.kind == "posted"
        case.quiet()
        for n, group in enumerate(marked):
            refused(send(c1, group, 0xD10 + n), False)
        if kind == "ring_full":
            assert m.rings[4].full() and m.open_groups[4] == 0
        closed = send(context, spare(context, case.bank(11)), 0xD1F, last=True)
        assert closed.kind == kind, closed.kind
        case.rp_bound[closed.response.number] = (FROM_REQUEST | (case.pr_count - 1), CLOSE_BOUND)
        _, outcomes = case.burst(PageRequest(c2[0], c2[1], 0x6000, flood, False, 0b0011, True), 4)
        outcome = send(c2, posted_group, 0xD20, last=True)
        outcomes += case.burst(PageRequest(c2[0], c2[1], 0x6004, flood, False, 0b0011, True), 40)[1] + [outcome]
        assert all(outcome.kind == "posted" for outcome in outcomes)
        bounded = answer(c2, posted_group, outcome.descriptor)
        case.rp_bound[bounded] = (m.rp[bounded].cq, BANK_BOUND)
        case.quiet()
        case.step(OP_BANK_REPORT)
        for n, group in enumerate(marked):
            refused(send(c1, group, 0xD30 + n, last=True), True)
        answer(c2, flood, send(c2, flood, 0x602C, last=True).descriptor)
        case.quiet()
        answer(c1, held, held_last.descriptor, late=True)
        case.quiet()
        case.check_ring(1)
        case.check_ring(4)
        case.quota(1, 0)
    case.check_counters(["quota", "ring_full", "auto", "responses"])

    # close pool filled
    # Openers of guest 1 refused at its limit are sent back to back into bank 5, so each mark waits for the bank read
    # of the next request, and the pool fills until the requests hold every root-port place that ingest gives them.
    # The first fill mixes the kinds: a ring-full close of guest 4 first, bounded from its request, then marks, a
    # quota close of guest 1 and a second ring-full close. Guest 2 answers a group posted before the fill while the
    # pool fills, and no close is older than that group. The fills of 14, 18 and 22 marks are followed by guest 2's
    # posted group and flood as in the R19 step, so the youngest marks, which sit in other entries each time, still
    # wait when the bounded response arrives. The groups are found without drawing from the case's generator.
    flooded = case.bank(5)

    def free_in_bank(context, taken, count):
        # The first count free groups, so that at fewer banks, where the entries of guest 4's stream in the bank may
        # be guest 1's too, guest 1's openers leave guest 4 the few that it needs.
        found = []
        for group in range(512):
            slot = ref.tracker_slot(context[0], group)
            if len(found) < count and slot % ref.TRACK_BANKS == flooded and m.tracker[slot].state == ref.FREE \
                    and slot not in taken:
                found.append(group)
                taken.add(slot)
        return found

    fills = [(["ring_full"] + ["mark"] * 9 + ["quota", "mark", "ring_full", "mark", "mark"], True)]
    fills += [(["mark"] * count, False) for count in (14, 18, 22)]
    case.quota(1, 1)
    # Guest 4's limit is lifted, because its second ring-full opener would otherwise depend on the rp_ handshake of
    # the first one's close.
    case.quota(4, 0)
    for kinds, early in fills:
        case.head(2, m.rings[2].tail)
        held_last = send(c1, held, 0xE00, last=True)
        assert held_last.kind == "posted"
        case.quiet()
        if early:
            posted = send(c2, posted_group, 0xE01, last=True)
            assert posted.kind == "posted"
            case.quiet()
        taken = {ref.tracker_slot(c2[0], flood), ref.tracker_slot(c2[0], posted_group)}
        openers = free_in_bank(c1, taken, len(kinds))
        openers = [(c1, group) for group in openers] + [(c1b, group) for group in
                                                          free_in_bank(c1b, taken, len(kinds) - len(openers))]
        dropped = free_in_bank(c4, taken, kinds.count("ring_full"))
        first = case.pr_count
        marks = []
        for n, kind in enumerate(kinds):
            if kind == "ring_full":
                closed = send(c4, dropped.pop(0), 0xE10 + n, last=True)
                assert closed.kind == "ring_full"
                if n == 0:
                    case.rp_bound[closed.response.number] = (FROM_REQUEST | first, CLOSE_BOUND)
                continue
            context, group = openers.pop(0)
            refused(send(context, group, 0xE10 + n, last=kind == "quota"), kind == "quota")
            if kind == "mark":
                marks.append((context, group))
        outcomes = []
        if not early:
            posted = send(c2, posted_group, 0xE01, last=True)
            outcomes.append(posted)
        outcomes += case.burst(PageRequest(c2[0], c2[1], 0x7000, flood, False, 0b0011, True), 44)[1]
        assert all(outcome.kind == "posted" for outcome in outcomes)
        if early:
            # answered 4 cycles after the request of the thirteenth close
            _, result = case.response(GuestResponse(c2[2], c2[3], c2[4], posted_group, 0), (T_PR, first + 13), 4)
            assert result == "sent"
            bounded = len(m.rp) - 1
            case.live[ref.tracker_slot(c2[0], posted_group)] = bounded
        else:
            bounded = answer(c2, posted_group, posted.descriptor)
        case.rp_bound[bounded] = (m.rp[bounded].cq, BANK_BOUND)
        case.quiet()
        case.step(OP_BANK_REPORT)
        for n, (context, group) in enumerate(marks):
            refused(send(context, group, 0xE30 + n, last=True), True)
        answer(c2, flood, send(c2, flood, 0x702C, last=True).descriptor)
        case.quiet()
        answer(c1, held, held_last.descriptor, late=True)
        case.quiet()
        case.check_ring(1)
        case.check_ring(4)
    case.quota(1, 0)
    case.quota(4, 1)

    # root-port places of requests
    # With rp_ready low, unmapped last requests keep their places for their automatic responses, so ingest stops
    # once the requests hold all the places it gives them, and two more wait in the skid buffer.
    step = case.ready(RP, LOW)
    start = case.pr_count
    for n in range(20):
        outcome = case.request(PageRequest(0x7777, 1, 0x8000 + n, 0x100 + n, True, 0b0011, True),
                               (T_CTL, step + 1) if n == 0 else (T_NONE, 0))[1]
        assert outcome.kind == "unmapped"
    case.nop(100, trigger=(T_PR, start + 1))
    case.step(OP_TAKEN, start + REQUEST_PLACES + 2)
    case.ready(RP, HIGH)
    case.quiet()
    case.check_counters(["quota", "ring_full", "auto", "responses", "unmapped"])

    # unmapped last request that frees a listed group
    # The mark of a refused opener waits behind six others for a flooded bank when an unmapped last request of
    # its group frees the entry, either before the count falls or right ahead of the new group. Once the count
    # has fallen, a new group with the same stream and group index must open, and the mark must leave it alone
    # (review finding R18).
    for late in (False, True):
        held = groups.pick(c6[0], bank=case.bank(3))
        held_last = send(c6, held, 0x560, last=True)
        assert held_last.kind == "posted"
        case.quiet()
        waiting = [groups.pick(c6[0], bank=case.bank(5)) for _ in range(6)]
        for n, group in enumerate(waiting):
            refused(send(c6, group, 0x570 + n), False)
        freed = groups.pick(c6[0], bank=case.bank(9))
        refused(send(c6, freed, 0x578), False)
        unmapped = PageRequest(c6[0], 0xABCDE, 0x579, freed, True, 0b0011, True)
        if not late:
            assert case.request(unmapped)[1].kind == "unmapped"
        flood = groups.pick(c8[0], bank=case.bank(5))
        first = case.pr_count
        _, outcomes = case.burst(PageRequest(c8[0], c8[1], 0x5000, flood, False, 0b0011, True), 30)
        assert all(outcome.kind == "posted" for outcome in outcomes)
        _, result = case.response(GuestResponse(c6[2], c6[3], c6[4], held, 0), (T_PR, first + 1))
        assert result == "sent" and m.open_groups[6] == 0
        trigger = (T_RP, len(m.rp) - 1)
        if late:
            assert case.request(unmapped, trigger)[1].kind == "unmapped"
            trigger = (T_NONE, 0)
        outcomes = [send(c6, freed, 0x57A, trigger=trigger), send(c6, freed, 0x57B, last=True, gap=10)]
        assert all(outcome.kind == "posted" for outcome in outcomes)
        answer(c6, freed, outcomes[-1].descriptor)
        case.quiet()
        case.check_ring(6)
        for n, group in enumerate(waiting):
            refused(send(c6, group, 0x580 + n, last=True), True)
        answer(c8, flood, send(c8, flood, 0x5030, last=True).descriptor)
        case.quiet()
        case.check_ring(6)
    case.check_counters(["quota", "unmapped", "auto", "refused", "unexpected"])

    # refused groups with an unmapped request, and with their stream moved
    # Each is sent right behind the opener, while the mark waits, and again after the mark has run. An unmapped
    # request leaves the refused group alone. A request whose stream has moved to guest 7 is still refused, for
    # guest 7, and guest 7's count does not move.
    held = groups.pick(c6[0])
    held_last = send(c6, held, 0x590, last=True)
    assert held_last.kind == "posted"
    case.quiet()
    mapped_at = mapped_way(case, c6)
    moved = (c6[0], c6[1], 7, 0x6BAD, 0x6CAB)
    for settle in (False, True):
        group = groups.pick(c6[0])
        refused(send(c6, group, 0x591), False)
        if settle:
            case.quiet()
        assert case.request(PageRequest(c6[0], 0xABCDE, 0x592, group, False, 0b0011, True))[1].kind == "unmapped"
        refused(send(c6, group, 0x593), False)
        refused(send(c6, group, 0x594, last=True), True)
        case.quiet()
        group = groups.pick(c6[0])
        refused(send(c6, group, 0x595), False)
        if settle:
            case.quiet()
        case.reverse_map(*moved, way=mapped_at)
        case.rearm(ref.CAUSE_QUOTA, 7)
        refused(send(moved, group, 0x596, trigger=(T_CTL, len(case.ctl))), False)
        refused(send(moved, group, 0x597, last=True), True)
        case.quiet()
        case.reverse_map(*c6, way=mapped_at)
        case.check_ring(7)
    case.check_counters(["quota", "unmapped", "auto", "refused"])

    # unmapped last request that frees a refused entry
    # The mark has run, so the tracker holds the group as refused. The unmapped last request frees the entry and
    # is answered with reason 2 alone, the count stays at the held group, and the group opens again once the
    # held group has closed.
    group = groups.pick(c6[0])
    refused(send(c6, group, 0x5A0), False)
    case.quiet()
    assert case.request(PageRequest(c6[0], 0xABCDE, 0x5A1, group, True, 0b0011, True))[1].kind == "unmapped"
    case.quiet()
    case.check_ring(6)
    answered = answer(c6, held, held_last.descriptor, late=True)
    outcome = send(c6, group, 0x5A2, last=True, trigger=(T_RP, answered))
    assert outcome.kind == "posted"
    answer(c6, group, outcome.descriptor)
    case.quiet()
    case.check_ring(6)

    # cause 5 dropped at a full event queue
    # Cause 4 events of other guests fill the event queue while evt_ready is low, sixteen at once and two more
    # once the first word has left the FIFO for the output register, so the quota refusal that follows finds
    # the queue full. The dropped pair stays armed and the group's last request raises it again.
    held = groups.pick(c6[0])
    held_last = send(c6, held, 0x5B0, last=True)
    assert held_last.kind == "posted"
    case.quiet()
    case.rearm(ref.CAUSE_QUOTA, 6)
    fillers = list(range(40, 58))
    case.ready(EVT, LOW)
    case.mark(MARK_EVENTS)
    for n, guest in enumerate(fillers):
        trigger = (T_CTL, len(case.ctl)) if n == 0 else (T_CQ, 16) if n == 16 else (T_NONE, 0)
        _, result = case.response(GuestResponse(guest, 0x7D00 + n, 0x35, 0x30 + n, 1), trigger,
                                  gap=100 if n == 16 else 0)
        assert result == "unmapped"
    group = groups.pick(c6[0])
    raised = len(m.events)
    refused(send(c6, group, 0x5B1, trigger=(T_CQ, len(case.cq)), gap=40), False)
    assert len(m.events) == raised + 1
    case.nop(200, trigger=(T_PR, case.pr_count))
    case.ready(EVT, HIGH)
    case.nop(400)
    case.read(ref.counter_address("evt_dropped"), check=CHK_EVT_DIFF, p1=len(fillers) + 1, p2=1)
    case.write(ref.counter_address("evt_dropped"), 0)
    raised = len(m.events)
    for n, guest in enumerate(fillers):
        case.response(GuestResponse(guest, 0x7D00 + n, 0x35, 0x30 + n, 1),
                      trigger=(T_CTL, len(case.ctl)) if n == 0 else (T_NONE, 0), gap=12)
    refused(send(c6, group, 0x5B2, last=True, trigger=(T_CQ, len(case.cq))), True)
    assert len(m.events) == raised
    case.quiet(200)
    case.read(ref.counter_address("evt_dropped"), 0)
    answer(c6, held, held_last.descriptor, late=True)
    case.quiet()
    case.check_ring(6)
    case.check_counters(["quota", "unexpected", "unmapped_resp", "evt_dropped"])

    # stream moved to another guest
    case.quota(7, 1)
    case.quota(2, 1)
    moving = groups.pick(c7[0])
    assert send(c7, moving, 0x600).kind == "posted"
    case.quiet()
    moved = (c7[0], c7[1], 2, 0x2BAD, 0x2CAB)
    case.reverse_map(*moved, way=mapped_way(case, c7))
    case.forward_map(2, 0x2BAD, 0x2CAB, c7[0], c7[1], way=free_way(m.forward, ref.forward_key(2, 0x2BAD, 0x2CAB), 43))
    outcome = send(moved, moving, 0x601)
    assert outcome.descriptor.guest == 2
    case.quiet()
    case.check_ring(7)
    case.check_ring(2)
    own = groups.pick(c2[0])
    assert send(c2, own, 0x602).kind == "posted"
    refused(send(c7b, groups.pick(c7b[0]), 0x603, last=True), True)
    answered = answer(moved, moving, send(moved, moving, 0x604, last=True).descriptor)
    case.quiet()
    case.check_ring(7)
    case.check_ring(2)
    group = groups.pick(c7b[0])
    answer(c7b, group, send(c7b, group, 0x605, last=True).descriptor)
    answer(c2, own, send(c2, own, 0x606, last=True).descriptor)
    case.quiet()
    case.check_ring(7)
    case.check_ring(2)

    # limit lowered below the count
    case.quota(3, 4)
    open_three = [groups.pick(c3[0]) for _ in range(3)]
    for n, group in enumerate(open_three):
        assert send(c3, group, 0x700 + n).kind == "posted"
    case.quiet()
    case.quota(3, 1)
    case.check_ring(3)
    for n, group in enumerate(open_three):
        assert send(c3, group, 0x710 + n).kind == "posted"
    stuck = groups.pick(c3[0])
    refused(send(c3, stuck, 0x713), False)
    answered = None
    for n, group in enumerate(open_three):
        trigger = (T_NONE, 0) if answered is None else (T_RP, answered)
        refused(send(c3, groups.pick(c3[0]), 0x720 + n, last=True, trigger=trigger), True)
        answered = answer(c3, group, send(c3, group, 0x730 + n, last=True).descriptor)
    refused(send(c3, stuck, 0x740, trigger=(T_RP, answered)), False)
    outcome = refused(send(c3, stuck, 0x741, last=True), True)
    group = groups.pick(c3[0])
    outcome = send(c3, group, 0x742, last=True, trigger=(T_RP, outcome.response.number))
    assert outcome.kind == "posted"
    answer(c3, group, outcome.descriptor)
    case.quiet()
    case.check_ring(3)
    case.check_counters()

    # full-rate traffic under quotas
    # Guests 1 and 2 sit at their limits, so every new group of theirs is refused and no close can change
    # that. Guest 5 never reaches its limit, and guests 6 and 8 have none.
    for guest in (1, 2, 5, 6, 8):
        case.ring(guest, 0x100_0000 * guest, 12, True)
    limits = {1: 3, 2: 2, 5: 64}
    # guest 5's limit moves from 64 to 48 under the traffic, and neither is reachable
    reachable = 48
    for guest, limit in limits.items():
        case.quota(guest, limit)
    saturated = {1: [c1, c1b], 2: [c2]}
    pinned = []
    for guest, limit in limits.items():
        if guest in saturated:
            for n in range(limit):
                context = saturated[guest][n % len(saturated[guest])]
                group = groups.pick(context[0])
                assert send(context, group, 0x800 + n).kind == "posted"
                pinned.append((context, group))
    case.quiet()
    pinned_slots = {ref.tracker_slot(context[0], group) for context, group in pinned}
    answered_contexts = [c5, c6, c8]
    refused_contexts = [c1, c1b, c2]
    sizes = [1] * 40 + [2] * 35 + [3] * 15 + [4] * 10
    start, total = case.pr_count, 2400
    window = (start + 300, start + total - 300)
    active = []
    opened_at = []              # request positions of guest 5's openers
    while case.pr_count < start + total:
        if case.pr_count in window:
            case.mark(MARK_WINDOW_START if case.pr_count == window[0] else MARK_WINDOW_END,
                      trigger=(T_PR, case.pr_count))
        if case.pr_count == start + 1000:
            case.quota(5, reachable, trigger=(T_PR, case.pr_count))
        while len(active) < 6:
            draw = case.rng.random()
            if draw < 0.45:
                context = case.rng.choice(answered_contexts)
                kind = "answered"
            elif draw < 0.8:
                context = case.rng.choice(refused_contexts)
                kind = "refused"
            else:
                context, group = case.rng.choice(pinned)
                active.append([context, group, case.rng.randint(1, 3), 0, "pinned", (T_NONE, 0)])
                continue
            group = groups.pick(context[0], avoid=pinned_slots)
            active.append([context, group, case.rng.choice(sizes), 0, kind, case.slot_trigger(context[0], group)])
        entry = case.rng.choice(active)
        context, group, size, sent, kind, trigger = entry
        last = kind != "pinned" and sent + 1 == size
        if kind == "answered" and sent == 0 and context[2] == 5:
            opened_at.append(case.pr_count)
            # every guest 5 group opened in the last 200 requests may still count, and that stays below both
            # limits
            assert sum(1 for at in opened_at if at > case.pr_count - 200) + m.open_groups[5] < reachable
        outcome = send(context, group, case.rng.getrandbits(52), last=last, trigger=trigger if sent == 0 else (T_NONE, 0))
        entry[3] += 1
        if kind == "refused":
            refused(outcome, last)
            if last:
                case.live[ref.tracker_slot(context[0], group)] = outcome.response.number
        else:
            assert outcome.kind == "posted", outcome.kind
            if last:
                answer(context, group, outcome.descriptor, code=case.rng.randrange(16))
        if entry[3] == size:
            active.remove(entry)
    case.quiet(50)
    case.step(OP_RATE, 900)
    for n, (context, group) in enumerate(pinned):
        answer(context, group, send(context, group, 0x900 + n, last=True).descriptor)
    case.quiet()
    case.check_counters()
    for guest in (1, 2, 5, 6, 8):
        case.check_ring(guest)

    # core reset
    case.quota(1, 1)
    assert send(c1, groups.pick(c1[0]), 0xA00).kind == "posted"
    refused(send(c1, groups.pick(c1[0]), 0xA01, last=True), True)
    case.quiet()
    case.check_ring(1)
    case.reset(CORE_RESET, 20, abort=False)
    case.read(ref.counter_address("quota"))
    case.check_counters()
    for guest in (1, 2, 5):
        case.check_ring(guest)
    program(case, ctx[:1] + ctx[8:9], {1: rings[1]})
    case.quota(1, 2)
    opened = [groups.pick(c1[0]) for _ in range(2)]
    for n, group in enumerate(opened):
        assert send(c1, group, 0xA10 + n).kind == "posted"
    refused(send(c1, groups.pick(c1[0]), 0xA12, last=True), True)
    for n, group in enumerate(opened):
        answer(c1, group, send(c1, group, 0xA14 + n, last=True).descriptor)
    case.quiet()
    case.check_ring(1)
    case.check_counters()

    # every count and limit bit
    # Four streams of guest 9 reach every tracker entry, so 2,047 groups can be held open at once. At fewer banks
    # the first of them that reach each part of the smaller tracker do, and the count stops at its size.
    quarters = ref.TRACKER_ENTRIES >> 9
    streams = [next(stream for stream in (0x1050, 0x1250, 0x1450, 0x1650) if fold(stream) >> 9 == part)
               for part in range(quarters)]
    wide = [(stream, 0x99, 9, 0x9000 + stream, 0x909) for stream in streams]
    assert sorted(fold(context[0]) >> 9 for context in wide) == list(range(quarters))
    program(case, wide, {9: (0x900_0000, 12, True)})
    case.quiet()
    entries = []
    for slot in range(ref.TRACKER_ENTRIES):
        context = wide[slot >> 9]
        entries.append((context, slot ^ fold(context[0])))
    spare = entries.pop(case.rng.randrange(len(entries)))
    for n, (context, group) in enumerate(entries):
        assert send(context, group, 0xB000 + n, last=True).kind == "posted"
    case.quiet()
    case.check_ring(9)
    case.quota(9, ref.TRACKER_ENTRIES - 1)
    refused(send(*spare, 0xB800), False)
    refused(send(*spare, 0xB801, last=True), True)
    case.quiet()
    case.check_ring(9)
    case.quota(9, ref.TRACKER_ENTRIES)
    outcome = send(*spare, 0xB802, last=True)
    assert outcome.kind == "posted"
    entries.append(spare)
    case.quiet()
    read = case.check_ring(9)
    assert m.open_groups[9] == ref.TRACKER_ENTRIES
    for n, (context, group) in enumerate(entries):
        _, result = case.response(GuestResponse(context[2], context[3], context[4], group, n % 16),
                                  trigger=(T_CTL, read + 5) if n == 0 else (T_NONE, 0))
        assert result == "sent"
    case.quiet()
    case.check_ring(9)
    case.check_counters()

    # quota write under traffic, with outcomes that differ
    # Guest 1 holds one group open when a limit of 1 is written under a full-rate group of guest 9. Guest 1's
    # opener comes right behind the write and may fall on either side of it (Jablonec-PRQ interface, Final
    # drop): under the old limit it is posted and counted, under the new one it is refused. Both are accepted,
    # and the ring read and the counters show which one it took.
    case.quota(1, 0)
    kept = groups.pick(c1[0])
    assert send(c1, kept, 0xC00).kind == "posted"
    case.quiet()
    case.check_counters(["quota", "posted", "auto"])
    flood = (wide[1], groups.pick(wide[1][0]))
    flood_request = PageRequest(flood[0][0], flood[0][1], 0xC100, flood[1], False, 0b0011, True)
    start = case.pr_count
    assert all(outcome.kind == "posted" for outcome in case.burst(flood_request, QUOTA_WRITE_LEAD)[1])
    # the model takes the write after the opener
    command = ref.table_command(ref.OP_QUOTA, guest=1)
    case.table(command, 1, trigger=(T_PR, start + 1), model=False)
    case.optional = True
    either = groups.pick(c1[0])
    index = case.pr_count
    assert case.request(PageRequest(c1[0], c1[1], 0xC001, either, True, 0b0011, True))[1].kind == "posted"
    case.optional = False
    m.table(command)
    response = ref.Response(len(m.rp), ref.rp_word(c1[0], c1[1], either, 0, True, ref.REASON_REFUSED), None,
                            request=index)
    m.rp.append(response)
    case.rp_optional.add(response.number)
    if m.armed.get((ref.CAUSE_QUOTA, 1), True):
        case.evt_optional.add(len(m.events))
        m.events.append(ref.Event(len(m.events), ref.event_word(ref.CAUSE_QUOTA, 1, c1[0], either)))
    flood_request.page += QUOTA_WRITE_LEAD
    assert all(outcome.kind == "posted" for outcome in case.burst(flood_request, 12)[1])
    answer(flood[0], flood[1], send(flood[0], flood[1], 0xC200, last=True).descriptor)
    case.nop(300, trigger=(T_PR, case.pr_count))
    case.drop_optional()
    case.quiet()

    # posted first, refused second
    ring = m.rings[1]
    posted = (ring.tail | 1 << 17, ring.head | 2 << 17)
    refused_words = ((ring.tail - 1) % (2 * ring.size) | 1 << 17, ring.head | 1 << 17)
    case.table(ref.table_command(ref.OP_RING_READ, guest=1))
    for n in range(4):
        if n < 2:
            case.read(ref.REG_RDATA + 4 * n)
        else:
            case.read(ref.REG_RDATA + 4 * n, posted[n - 2], check=CHK_EITHER, other=refused_words[n - 2])
    for name, step in (("quota", 1), ("posted", -1), ("auto", 1)):
        value = m.counters[name]
        case.read(ref.counter_address(name), value, check=CHK_EITHER, other=value + step)

    # a run of openers across a quota write
    # Eight openers of guest 1 come back to back where the write lands. Those checked before it are posted and
    # the rest refused, so the posted ones are a prefix of the run, which the descriptors show: each is optional,
    # and an optional descriptor may only appear as part of an unbroken prefix. A ring base write first clears
    # the limit and the tail, which the step before left in either state, and the counts are not read after.
    case.ring(1, *rings[1])
    start = case.pr_count
    flood_request.page += 12
    assert all(outcome.kind == "posted" for outcome in case.burst(flood_request, OPENER_RUN_LEAD)[1])
    case.table(command, 1, trigger=(T_PR, start + 1), model=False)
    case.optional = True
    openers = []
    for n in range(8):
        group = groups.pick(c1[0])
        openers.append((case.pr_count, group))
        assert send(c1, group, 0xC010 + n, last=True).kind == "posted"
    case.optional = False
    m.table(command)
    for index, group in openers:
        response = ref.Response(len(m.rp), ref.rp_word(c1[0], c1[1], group, 0, True, ref.REASON_REFUSED), None,
                                request=index)
        m.rp.append(response)
        case.rp_optional.add(response.number)
    if m.armed.get((ref.CAUSE_QUOTA, 1), True):
        case.evt_optional.add(len(m.events))
        m.events.append(ref.Event(len(m.events), ref.event_word(ref.CAUSE_QUOTA, 1, c1[0], 0),
                                  ref.MASK64 & ~(0x1FF << 27)))
    flood_request.page += QUOTA_WRITE_LEAD
    assert all(outcome.kind == "posted" for outcome in case.burst(flood_request, 12)[1])
    case.nop(300, trigger=(T_PR, case.pr_count))
    case.drop_optional()
    case.end()
    return case


# Requests of guest 9 between the start of a quota write and guest 1's first opener in the quota run. At the
# sign-off period the single opener is refused with 41 and posted with 40, and the run of eight openers is cut
# after its third with 60 (after its seventh with 56, before its first with 63).
QUOTA_WRITE_LEAD = 41
OPENER_RUN_LEAD = 60


def case_evt_mask(case=None):
    case = case or Case("evt_mask", "EVT_MASK: read-back, causes masked alone and together, queued events, a "
                        "re-arm of every pair with cause 0 masked, unmask under traffic, writes against events of "
                        "their cause, and both resets", seed=24)
    begin(case)
    m = case.m
    implemented = m.mask_bits
    causes = [cause for cause in range(6) if implemented >> cause & 1]

    # read-back: only the implemented bits are kept, a read changes nothing, address bits 1:0 are ignored
    case.read(ref.REG_EVT_MASK)
    case.write(ref.REG_EVT_MASK, 0xFFFF_FFFF)
    case.read(ref.REG_EVT_MASK)
    case.read(ref.REG_EVT_MASK)
    case.check_counters()
    for value in (0x0000_0015, 0xFFFF_FFEA):
        case.write(ref.REG_EVT_MASK, value)
        case.read(ref.REG_EVT_MASK)
    case.write(ref.REG_EVT_MASK | 3, 0x3)
    case.read(ref.REG_EVT_MASK | 1)
    # the addresses around it hold no register
    case.write(ref.REG_EVT_MASK + 4, 0xFFFF_FFFF)
    case.read(ref.REG_EVT_MASK + 4)
    case.read(ref.REG_EVT_REARM)
    case.read(ref.REG_EVT_MASK)
    case.write(ref.REG_EVT_MASK, 0)

    # one context for each cause
    posted = (0x0100, 0x1100, 1, 0x2100, 0x3100)       # cause 0, enabled ring
    full = (0x0211, 0x1211, 2, 0x2211, 0x3211)         # cause 1, no ring, and the holders of cause 3
    refused = (0x0322, 0x1322, 3, 0x2322, 0x3322)      # cause 3, collides with the holders
    unmapped = (0x7A00, 0x1A00)                          # cause 2
    unexpected_guest = 4                                 # cause 4, guest responses with no forward map entry
    quota = (0x0433, 0x1433, 5, 0x2433, 0x3433)        # cause 5 in the final drop, limit 1 and one open group
    flood = [(0x5000 + n, 0x10, 10 + n, 0x100 + n, 0x20) for n in range(20)]
    traffic = [(0x6000 + n, 0x30, 40 + n, 0x600 + n, 0x40) for n in range(4)]
    for context in [posted, full, refused, quota] + flood + traffic:
        case.reverse_map(*context, way=free_way(m.reverse, ref.reverse_key(context[0], context[1]), 36))
    case.forward_map(posted[2], posted[3], posted[4], posted[0], posted[1],
                     way=free_way(m.forward, ref.forward_key(posted[2], posted[3], posted[4]), 43))
    case.ring(posted[2], 0x10_0000, 10)
    case.ring(quota[2], 0x50_0000, 4)
    for n, context in enumerate(flood):
        case.ring(context[2], 0x100_0000 + (n << 16), 4)
    for n, context in enumerate(traffic):
        case.ring(context[2], 0x200_0000 + (n << 16), 8)
    case.quiet()
    groups = Groups(case)
    holders = [groups.pick(full[0]) for _ in range(24)]
    for n, group in enumerate(holders):
        assert case.request(PageRequest(full[0], full[1], 0x100 + n, group, False))[1].kind == "ring_full"
    if m.final:
        outcome = case.request(PageRequest(quota[0], quota[1], 0x100, groups.pick(quota[0]), False))[1]
        assert outcome.kind == "posted"
        case.quota(quota[2], 1)
    case.quiet()
    serial = iter(range(1, 512))
    outcomes = {ref.CAUSE_POSTED: "posted", ref.CAUSE_RING_FULL: "ring_full", ref.CAUSE_UNMAPPED: "unmapped",
                ref.CAUSE_REFUSED: "refused", ref.CAUSE_QUOTA: "quota"}

    def raise_cause(cause, trigger=(T_NONE, 0), gap=0):
        """One event of the cause, with a word of its own, so that an event that leaks through the mask is
        never matched with a later one."""
        page = next(serial)
        if cause == ref.CAUSE_POSTED:
            outcome = case.group(posted, groups.pick(posted[0]), 1, trigger=trigger, gap=gap)[0]
        elif cause == ref.CAUSE_RING_FULL:
            pr = PageRequest(full[0], full[1], page, groups.pick(full[0]), True)
            outcome = case.request(pr, trigger, gap)[1]
        elif cause == ref.CAUSE_UNMAPPED:
            outcome = case.request(PageRequest(unmapped[0], unmapped[1], page, page, False), trigger, gap)[1]
        elif cause == ref.CAUSE_REFUSED:
            group = colliding_group(full[0], holders.pop(), refused[0])
            outcome = case.request(PageRequest(refused[0], refused[1], page, group, False), trigger, gap)[1]
        elif cause == ref.CAUSE_UNEXPECTED:
            result = case.response(GuestResponse(unexpected_guest, 0x7E00, 0x1, page, 3), trigger, gap)[1]
            assert result == "unmapped"
            return
        else:
            pr = PageRequest(quota[0], quota[1], page, groups.pick(quota[0]), True)
            outcome = case.request(pr, trigger, gap)[1]
        assert outcome.kind == outcomes[cause], outcome.kind

    def raise_all():
        for cause in causes:
            raise_cause(cause)

    def events_of(cause):
        return sum(1 for event in m.events if event.word & 0xF == cause)

    # each cause masked alone: the others are sent, and the masked pair keeps its armed bit, so that the
    # next event of that cause is sent without a re-arm while the others stay coalesced
    for cause in causes:
        case.write(ref.REG_EVT_MASK, 1 << cause)
        case.rearm()
        before = len(m.events)
        raise_all()
        assert len(m.events) - before == len(causes) - 1
        case.quiet()
        case.write(ref.REG_EVT_MASK, 0)
        before = events_of(cause)
        raise_all()
        assert events_of(cause) == before + 1
        case.quiet()

    # all causes masked, then unmasked without a re-arm
    case.write(ref.REG_EVT_MASK, implemented)
    case.rearm()
    before = len(m.events)
    raise_all()
    assert len(m.events) == before
    case.quiet()
    case.read(ref.counter_address("evt_dropped"))
    case.check_counters()
    case.write(ref.REG_EVT_MASK, 0)
    raise_all()
    assert len(m.events) == before + len(causes)
    case.quiet()

    # events already queued are sent after their causes are masked
    case.rearm()
    case.ready(EVT, LOW)
    raise_all()
    case.nop(200, trigger=(T_PR, case.pr_count))
    case.write(ref.REG_EVT_MASK, implemented)
    case.ready(EVT, HIGH)
    case.quiet()
    case.read(ref.counter_address("evt_dropped"))

    # A re-arm of every pair with cause 0 masked, then twenty guests post at once beside an event of every
    # other cause, all while the event link is stalled. Without the mask twenty cause 0 events would fill the
    # queue and the FIFO and drop the others.
    case.write(ref.REG_EVT_MASK, 1 << ref.CAUSE_POSTED)
    case.ready(EVT, LOW)
    case.rearm()
    first = case.pr_count
    for context in flood:
        outcome = case.request(PageRequest(context[0], context[1], 0x10, groups.pick(context[0]), False))[1]
        assert outcome.kind == "posted"
    for cause in causes[1:]:
        raise_cause(cause, trigger=(T_PR, first + 4))
    case.nop(300, trigger=(T_PR, case.pr_count))
    case.read(ref.counter_address("evt_dropped"))
    case.ready(EVT, HIGH)
    case.quiet()
    # their pairs are still armed, and the posts are spaced so that the link keeps up with their events
    case.write(ref.REG_EVT_MASK, 0)
    before = events_of(ref.CAUSE_POSTED)
    for context in flood:
        case.request(PageRequest(context[0], context[1], 0x11, groups.pick(context[0]), False), gap=6)
    assert events_of(ref.CAUSE_POSTED) == before + len(flood)
    case.quiet()
    case.check_counters()

    # Cause 0 unmasked under traffic. Four guests post without a break, each in one group, so that whichever
    # descriptor raises a guest's event after the write has taken effect, the event is the same. Requests
    # after the acknowledge make sure that each guest raises it.
    case.write(ref.REG_EVT_MASK, 1 << ref.CAUSE_POSTED)
    case.rearm()
    for context in traffic:
        case.burst(PageRequest(context[0], context[1], 0x1000, groups.pick(context[0]), False), 20)
    case.quiet()
    streaming = [(context, groups.pick(context[0])) for context in traffic]
    start = case.pr_count
    for round_index in range(60):
        for context, group in streaming:
            case.request(PageRequest(context[0], context[1], 0x2000 + round_index, group, False))
    unmask = case.write(ref.REG_EVT_MASK, 0, trigger=(T_PR, start + 80), model=False)
    m.reg_write(ref.REG_EVT_MASK, 0)
    before = events_of(ref.CAUSE_POSTED)
    for n, (context, group) in enumerate(streaming):
        case.request(PageRequest(context[0], context[1], 0x3000, group, False),
                     trigger=case.after_step(unmask) if n == 0 else (T_NONE, 0))
    assert events_of(ref.CAUSE_POSTED) == before + len(traffic)
    case.quiet()

    # A write against an event of its own cause, for a cause of each source and cause 5. Each event enters
    # the pipeline 0 to 30 cycles after the acknowledge of the re-arm before the write, and the write starts
    # about 10 cycles after that acknowledge, so the early events are sampled before the mask changes and
    # the late ones after. The event is optional, and the next re-arm makes its pair's state known again.
    for cause in [ref.CAUSE_POSTED, ref.CAUSE_UNMAPPED, ref.CAUSE_UNEXPECTED] + causes[5:]:
        guest = {ref.CAUSE_POSTED: posted[2], ref.CAUSE_UNMAPPED: 0, ref.CAUSE_UNEXPECTED: unexpected_guest,
                 ref.CAUSE_QUOTA: quota[2]}[cause]
        for gap in range(0, 32, 2):
            case.write(ref.REG_EVT_MASK, 0)
            rearm = case.rearm(cause, guest)
            before = len(m.events)
            raise_cause(cause, trigger=case.after_step(rearm), gap=gap)
            assert len(m.events) == before + 1
            case.evt_optional.add(before)
            case.write(ref.REG_EVT_MASK, 1 << cause, nonblocking=True, model=False)
            m.reg_write(ref.REG_EVT_MASK, 1 << cause)
            case.step(OP_WAIT_ACCESS)
        case.nop(300)
        case.drop_optional()
        case.quiet()
    case.read(ref.counter_address("evt_dropped"))

    # the mask is kept over a register reset, after which software re-arms every pair
    case.write(ref.REG_EVT_MASK, implemented)
    case.quiet()
    case.reset(REG_RESET, 20, abort=False)
    case.rearm()
    case.read(ref.REG_EVT_MASK)
    before = len(m.events)
    raise_all()
    assert len(m.events) == before
    case.quiet()
    case.check_counters()

    # and cleared by a core reset, also when a mask write is the access that the core still holds
    case.write(ref.REG_EVT_MASK, implemented)
    case.reset(CORE_RESET, 20, abort=False)
    case.read(ref.REG_EVT_MASK)
    before = len(m.events)
    raise_cause(ref.CAUSE_UNMAPPED)
    raise_cause(ref.CAUSE_UNEXPECTED)
    assert len(m.events) == before + 2
    case.quiet()
    case.check_counters()
    case.end()
    return case


# Merged runs
# Sign-off allows twelve runs, so a revision that gains a case chains some cases in one run, each from its own reset
# and with its own seed. Every case is still written on its own, and the first stepping runs model_tracker and
# model_window apart. The design files of the other revisions run a chain in place of its cases:
#   base with EVT_MASK   model            model_tracker, model_window
#   final drop           model_evt_mask   model_tracker, model_window, evt_mask
# The final drop's model holds the first two as well, and is written but no longer run.
PROTOCOL_MODEL = [(case_model_tracker, 21), (case_model_window, 22)]


def chain(name, summary, parts):
    case = Case(name, summary)
    for n, (build, seed) in enumerate(parts):
        case.rng = random.Random(seed)
        case.live = {}
        case.more = n < len(parts) - 1
        build(case)
    return case


def case_model():
    return chain("model", "protocol-model counterexamples: model_tracker, then model_window", PROTOCOL_MODEL)


def case_model_evt_mask():
    return chain("model_evt_mask", "protocol-model counterexamples and EVT_MASK: model_tracker, model_window, "
                 "then evt_mask", PROTOCOL_MODEL + [(case_evt_mask, 24)])


BASE_CASES = [case_workload, case_latency, case_ready, case_rings, case_tracker, case_bank, case_tailread,
              case_regs, case_resets, case_reprogram, case_model_tracker, case_model_window]
CASES = BASE_CASES + [case_model, case_evt_mask]
FINAL_CASES = BASE_CASES[:-2] + [case_model, case_quota, case_evt_mask, case_model_evt_mask]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("names", nargs="*", help="cases to build (default: all)")
    parser.add_argument("--banks", type=int, choices=ref.TRACK_BANK_COUNTS,
                        help="build only at this tracker bank count (default: the three folders)")
    parser.add_argument("--final", action="store_true", help="with --banks, build the final drop's runs as well")
    parser.add_argument("--out", help="folder of the base with EVT_MASK (default tests/cases at 16 banks, "
                        "tests/cases_<N>bank at N)")
    parser.add_argument("--final-out", help="folder of the final drop (default tests/cases_final at 16 banks, "
                        "tests/cases_final_<N>bank at N)")
    parser.add_argument("--bank8-out", default=str(ROOT / "tests" / "cases_8bank"),
                        help="folder of the eight-bank derivative, without --banks")
    parser.add_argument("--bank8-final-out", default=str(ROOT / "tests" / "cases_8bank_final"),
                        help="folder of the eight-bank derivative's final drop, without --banks")
    options = parser.parse_args()

    def folder_of(given, name, banks):
        if given:
            return Path(given)
        return ROOT / "tests" / (name if banks == BASE_BANKS else f"{name}_{banks}bank")

    if options.banks is None:
        if options.final:
            parser.error("--final goes with --banks")
        runs = [(BASE_BANKS, False, folder_of(options.out, "cases", BASE_BANKS), CASES),
                (BASE_BANKS, True, folder_of(options.final_out, "cases_final", BASE_BANKS), FINAL_CASES),
                (DERIVATIVE_BANKS, False, Path(options.bank8_out), CASES),
                (DERIVATIVE_BANKS, True, Path(options.bank8_final_out), FINAL_CASES)]
    else:
        runs = [(options.banks, False, folder_of(options.out, "cases", options.banks), CASES)]
        if options.final:
            runs.append((options.banks, True, folder_of(options.final_out, "cases_final", options.banks),
                         FINAL_CASES))
    for banks, final, folder, builds in runs:
        ref.set_track_banks(banks)
        Case.final = final
        folder.mkdir(parents=True, exist_ok=True)
        written = set()
        for build in builds:
            name = build.__name__[len("case_"):]
            if options.names and name not in options.names:
                continue
            case = build()
            case.write_files(folder)
            written.add(name)
            print(f"{folder.name}/{name}: {case.pr_count} requests, {len(case.cq)} guest responses, "
                  f"{len(case.m.fw)} descriptors, {len(case.m.rp)} responses, {len(case.m.events)} events, "
                  f"{len(case.ctl)} control steps")
        # a case that is no longer built would still be found as a run
        if not options.names:
            for path in folder.glob("*_ctl.hex"):
                name = path.name[: -len("_ctl.hex")]
                if name not in written:
                    for suffix in ("pr", "cq", "ctl", "fw", "rp", "evt"):
                        (folder / f"{name}_{suffix}.hex").unlink(missing_ok=True)

if __name__ == "__main__":
    main()
