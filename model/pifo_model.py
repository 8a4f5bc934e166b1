#!/usr/bin/env python3
"""Lanner-PIFO reference model at its ports, and the testbench case generator
(python3 model/pifo_model.py gen writes tests/cases/*.hex)."""

import bisect
import os
import random
import sys

MASK32 = 0xFFFFFFFF
MASK30 = 0x3FFFFFFF
HALF30 = 0x20000000

# Word kinds, bits [63:62]
DESCRIPTOR = 0
WRITE = 1
READ = 2
RESERVED = 3

# Register map
FLOW_PARAM = 0x0000
FLOW_FINISH = 0x0200
CYCLE = 0x1000
VTIME = 0x1001
VT_WINDOW = 0x1002
BUCKET_SHIFT = 0x1003
ACCEPTED = 0x1010
DEPARTED = 0x1011
RESERVED_WORDS = 0x1012
CREDITS_LOST = 0x1013
SPILLS = 0x1014
STATUS = 0x1015

FLOWS = 512
CLEAR_CYCLES = 128
SHIFT_RESET = 8
HOLD_DISTANCE = 0x10000000
LEAD_LIMIT = 0x08000000
ROOM_SPREAD = 680
ROOM_ONE_BUCKET = 896
READS_TAKEN = 5

KIND_FAIR = 0
KIND_DEADLINE = 1
KIND_PRIORITY = 2

CLASS_PRIORITY = 0
CLASS_DEADLINE = 1
CLASS_FAIR = 2


# Ranks: class in [31:30], time in [29:0]

def rank_class(rank):
    return (rank >> 30) & 3


def make_rank(rank_kind, time_value):
    return (rank_kind & 3) << 30 | (time_value & MASK30)


def kind_class(kind):
    if kind == KIND_PRIORITY:
        return CLASS_PRIORITY
    if kind == KIND_DEADLINE:
        return CLASS_DEADLINE
    return CLASS_FAIR


def time_later(b, a):
    """True when time b is later than a: (b - a) mod 2^30 lies in 1 .. 2^29 - 1."""
    difference = (b - a) & MASK30
    return 0 < difference < HALF30


def is_later(b, a):
    """Class first, then 30-bit serial order within a class."""
    if rank_class(b) != rank_class(a):
        return rank_class(b) > rank_class(a)
    return time_later(b & MASK30, a & MASK30)


def later(a, b):
    return b if is_later(b, a) else a


def later_tag(base, finish):
    """A finish tag of another class than the base counts as not later."""
    if rank_class(finish) != rank_class(base):
        return base
    return later(base, finish)


# Word encoding

def descriptor(flow, handle, length):
    return (flow & 0x1FF) << 53 | (handle & 0x7FFFFF) << 30 | (length & 0x3FFF) << 16


def config_write(address, data):
    return WRITE << 62 | (address & 0x3FFF) << 48 | (data & MASK32)


def config_read(address, tag):
    return READ << 62 | (address & 0x3FFF) << 48 | (tag & 0xFF) << 40


def reserved_word(payload):
    return RESERVED << 62 | (payload & ((1 << 62) - 1))


def flow_param(kind, cost, param):
    return (kind & 3) << 30 | (cost & 0xFFFF) << 14 | (param & 0x3FFF)


def word_kind(word):
    return (word >> 62) & 3


def word_flow(word):
    return (word >> 53) & 0x1FF


def word_handle(word):
    return (word >> 30) & 0x7FFFFF


def word_length(word):
    return (word >> 16) & 0x3FFF


def word_address(word):
    return (word >> 48) & 0x3FFF


def word_tag(word):
    return (word >> 40) & 0xFF


def word_data(word):
    return word & MASK32


def access_flow(word):
    """Flow whose state a word touches, or None."""
    kind = word_kind(word)
    if kind == DESCRIPTOR:
        return word_flow(word)
    if kind in (WRITE, READ) and word_address(word) < 0x400:
        return word_address(word) & 0x1FF
    return None


def is_fair(kind):
    return kind in (0, 3)


class Flow:
    __slots__ = ("kind", "cost", "param", "finish", "fixed", "kind_cycle", "scrubbed")

    def __init__(self):
        self.kind = 0
        self.cost = 0
        self.param = 0
        self.finish = 0
        self.fixed = True
        self.kind_cycle = -1000
        self.scrubbed = False

    def word(self):
        return flow_param(self.kind, self.cost, self.param)


class PifoModel:
    """Flow state, ranks, virtual time and registers, advanced one cycle at a time.

    Words are applied in acceptance order. A write to CYCLE or VTIME takes effect in the fourth
    cycle after its acceptance, as the contract states. VT_WINDOW is reserved.
    """

    def __init__(self):
        self.flows = [Flow() for _ in range(FLOWS)]
        self.time = 0
        self.virtual = 0
        self.shift = SHIFT_RESET
        self.accepted = 0
        self.departed = 0
        self.reserved = 0
        self.credits_lost = 0
        self.spills = 0
        self.timed_writes = []
        self.virtual_fixed = True
        self.time_written = False

    # ranks
    def rank_descriptor(self, flow, length, time_accepted):
        """Rank of a descriptor, and whether it depends on the timing."""
        state = self.flows[flow]
        if state.kind == KIND_PRIORITY:
            return make_rank(CLASS_PRIORITY, state.param), True
        if state.kind == KIND_DEADLINE:
            base = make_rank(CLASS_DEADLINE, time_accepted + state.param)
        else:
            base = make_rank(CLASS_FAIR, self.virtual)
        rank = later_tag(base, state.finish)
        increment = max(1, (length * state.cost) >> 12)
        # A deadline tag 2^27 or more ahead of its base stops growing until T catches up, so it
        # never runs 2^29 ahead and falls back behind the flow's waiting ranks.
        finish_lead = (state.finish - base) & MASK30
        if state.kind == KIND_DEADLINE and rank_class(state.finish) == CLASS_DEADLINE and \
                time_later(state.finish & MASK30, base & MASK30) and finish_lead >= LEAD_LIMIT:
            increment = 0
        state.finish = make_rank(rank_class(rank), rank + increment)
        # A rank is fixed whatever the timing only when neither T nor a moving V enters it.
        state.fixed = state.fixed and state.kind != KIND_DEADLINE and self.virtual_fixed
        return rank, state.fixed

    def advance(self, fair_rank, cycle, hold=False):
        """Move T and V from cycle n to n + 1. fair_rank is the rank of a class-2 entry
        transferred in cycle n - 1, or None. hold stops the counter (long pause)."""
        next_virtual = self.virtual
        if fair_rank is not None and time_later(fair_rank & MASK30, next_virtual):
            next_virtual = fair_rank & MASK30
        next_time = self.time if hold else (self.time + 1) & MASK32
        pending = []
        for effect, address, data in self.timed_writes:
            if effect == cycle + 1:
                if address == CYCLE:
                    next_time = data
                    self.time_written = True
                else:
                    next_virtual = data & MASK30
                    self.virtual_fixed = self.fair_waiting() == 0
            else:
                pending.append((effect, address, data))
        self.timed_writes = pending
        self.time = next_time
        self.virtual = next_virtual

    def fair_waiting(self):
        """Fair-queuing descriptors that may still move V; the bare model holds none."""
        return 0

    def scrub(self, time_value, virtual_value):
        """Raise a deadline flow's tag to {1, T} and a fair-queuing flow's to {2, V} when it is
        of another class or earlier. The block does this a flow at a time in free flow-state
        slots; no rank depends on when."""
        for state in self.flows:
            if state.kind == KIND_PRIORITY:
                continue
            if state.kind == KIND_DEADLINE:
                target = make_rank(CLASS_DEADLINE, time_value)
            else:
                target = make_rank(CLASS_FAIR, virtual_value)
            if rank_class(state.finish) != rank_class(target) or is_later(target, state.finish):
                state.finish = target
                state.scrubbed = True

    # configuration
    def write(self, address, data, cycle):
        if address < 0x200:
            state = self.flows[address]
            if kind_class(state.kind) != kind_class((data >> 30) & 3):
                state.kind_cycle = cycle
            state.kind = (data >> 30) & 3
            state.cost = (data >> 14) & 0xFFFF
            state.param = data & 0x3FFF
        elif address < 0x400:
            self.flows[address - 0x200].finish = data & MASK32
            self.flows[address - 0x200].fixed = True
            self.flows[address - 0x200].scrubbed = False
        elif address in (CYCLE, VTIME):
            self.timed_writes.append((cycle + 4, address, data & MASK32))
        elif address == BUCKET_SHIFT:
            self.shift = data & 0x1F

    def read(self, address, waiting=0, credit_counter=0):
        if address < 0x200:
            return self.flows[address].word()
        if address < 0x400:
            return self.flows[address - 0x200].finish
        values = {
            CYCLE: self.time,
            VTIME: self.virtual,
            BUCKET_SHIFT: self.shift,
            ACCEPTED: self.accepted,
            DEPARTED: self.departed,
            RESERVED_WORDS: self.reserved,
            CREDITS_LOST: self.credits_lost,
            SPILLS: self.spills,
            STATUS: (waiting & 0xFFFF) << 8 | (credit_counter & 0xFF),
        }
        return values.get(address, 0) & MASK32


class Entry:
    __slots__ = ("rank", "order", "flow", "handle", "line")

    def __init__(self, rank, order, flow, handle, line):
        self.rank = rank
        self.order = order
        self.flow = flow
        self.handle = handle
        self.line = line


class SortedList:
    """Entries by rank class, serial time, then acceptance order. Times are keyed relative to
    an anchor of their class, taken when the class has no entry, so that serial order becomes
    integer order while the class's times stay within 2^29 of it."""

    def __init__(self):
        self.keys = []
        self.entries = []
        self.anchors = [0, 0, 0, 0]
        self.counts = [0, 0, 0, 0]

    def __len__(self):
        return len(self.entries)

    def key(self, entry):
        rank_kind = rank_class(entry.rank)
        offset = (entry.rank - self.anchors[rank_kind]) & MASK30
        if offset >= HALF30:
            offset -= 1 << 30
        return (rank_kind, offset, entry.order)

    def insert(self, entry):
        rank_kind = rank_class(entry.rank)
        if self.counts[rank_kind] == 0:
            self.anchors[rank_kind] = entry.rank & MASK30
        self.counts[rank_kind] += 1
        key = self.key(entry)
        position = bisect.bisect_right(self.keys, key)
        self.keys.insert(position, key)
        self.entries.insert(position, entry)

    def pop_first(self):
        self.keys.pop(0)
        entry = self.entries.pop(0)
        self.counts[rank_class(entry.rank)] -= 1
        return entry

    def pop_last(self):
        self.keys.pop()
        entry = self.entries.pop()
        self.counts[rank_class(entry.rank)] -= 1
        return entry

    def first_of_class(self, rank_kind):
        for entry in self.entries:
            if rank_class(entry.rank) == rank_kind:
                return entry
        return None


class IdealBlock(PifoModel):
    """The block as the contract times it: accept in cycle a, rank in a + 2 (a + 3 when held),
    in the array at the end of a + 4, dequeue in a + 5 and on the output in a + 6.

    The overflow calendar is modelled as one list kept in exact rank order. A descriptor goes to
    the array only while overflow is empty or its rank is earlier than every rank there, and a
    full array spills its tail. Its order is one of those the contract allows. The jitter arguments add in_ready and dequeue stalls that a real block
    does not have; the generator uses them only to find which results do not depend on timing.
    """

    def __init__(self, depth=64, seed=0, in_jitter=0.0, dequeue_jitter=0.0):
        super().__init__()
        self.depth = depth
        self.random = random.Random(seed)
        self.in_jitter = in_jitter
        self.dequeue_jitter = dequeue_jitter
        self.cycle = 0
        self.in_reset = True
        self.results = {}
        self.events = set()
        self.credit_events = set()
        self.power_up()

    def power_up(self):
        PifoModel.__init__(self)
        self.clear_left = 0
        self.in_ready = False
        self.pipeline = []
        self.inserts = []
        self.array = SortedList()
        self.overflow = SortedList()
        self.hold_watch = False
        self.order = 0
        self.waiting = 0
        self.replies_outstanding = 0
        self.reply_queue = []
        self.output_queue = []
        self.out_word = None
        self.credit_counter = 0
        self.fair_rank_last = None
        self.last_descriptor = None
        self.time_running = False
        self.time_history = []

    # outputs of the current cycle
    def outputs(self):
        out_valid = self.out_word is not None
        out_data = self.out_word[0] if out_valid else 0
        return self.in_ready, out_valid, out_data

    def queued_entries(self):
        queued = self.array.entries + self.overflow.entries + [entry for _, entry in self.inserts] + \
            [item[1] for item in self.output_queue]
        if self.out_word is not None and self.out_word[1] == "desc":
            queued.append(self.out_word[2])
        return queued

    def fair_waiting(self):
        count = sum(1 for entry in self.queued_entries() if rank_class(entry.rank) == CLASS_FAIR)
        count += sum(1 for item in self.pipeline if word_kind(item[0]) == DESCRIPTOR)
        return count

    def idle(self):
        return (self.waiting == 0 and self.replies_outstanding == 0 and not self.pipeline)

    def flow_waiting(self, flow):
        return any(entry.flow == flow for entry in self.array.entries) or \
            any(entry.flow == flow for entry in self.overflow.entries) or \
            any(item[0] == "desc" and item[1].flow == flow for item in self.output_queue) or \
            (self.out_word is not None and self.out_word[1] == "desc" and self.out_word[2].flow == flow) or \
            any(entry.flow == flow for _, entry in self.inserts) or \
            any(word_kind(item[0]) == DESCRIPTOR and word_flow(item[0]) == flow for item in self.pipeline)

    def edge(self, rst_n, in_valid, in_data, out_ready, credit, line=None):
        """Advance over the clock edge that ends cycle self.cycle + 1."""
        self.cycle += 1
        n = self.cycle
        in_ready, out_valid, _ = self.outputs()

        if self.in_reset:
            if rst_n:
                self.in_reset = False
                self.clear_left = CLEAR_CYCLES
                self.time_running = True
                self.time = 0
                self.virtual = 0
            self.in_ready = False
            return

        if not rst_n:
            self.power_up()
            self.in_reset = True
            return

        # output transfer; events are the cycles that change a counter or STATUS
        fair_rank_now = None
        if out_valid and out_ready:
            item = self.out_word
            self.out_word = None
            if item[1] == "desc":
                self.events.add(n)
                entry = item[2]
                self.departed += 1
                self.waiting -= 1
                if rank_class(entry.rank) == CLASS_FAIR:
                    fair_rank_now = entry.rank
            else:
                self.replies_outstanding -= 1

        # acceptance
        # A held word takes the pipeline slot after its acceptance, so a word of the same flow
        # accepted two cycles after a held descriptor is held as well.
        held = False
        if in_valid and in_ready:
            if word_kind(in_data) in (DESCRIPTOR, RESERVED):
                self.events.add(n)
            flow = access_flow(in_data)
            if self.last_descriptor is not None and self.last_descriptor == (n - 1, flow):
                held = True
            kind = word_kind(in_data)
            self.last_descriptor = (n + int(held), flow) if kind == DESCRIPTOR else None
            if kind == DESCRIPTOR:
                self.accepted += 1
                self.waiting += 1
            elif kind == READ:
                self.replies_outstanding += 1
            elif kind == RESERVED:
                self.reserved += 1
            self.pipeline.append((in_data, n, self.time, n + 2 + int(held), line))

        # dequeue, by the counts at the start of the cycle
        descriptors_out = len(self.output_queue) + int(self.out_word is not None and self.out_word[1] == "desc")
        credit_start = self.credit_counter
        dequeued = None
        if credit_start > 0 and len(self.array) > 0 and descriptors_out < 2:
            if self.random.random() >= self.dequeue_jitter:
                dequeued = self.array.pop_first()
                self.credit_counter -= 1
                self.output_queue.append(("desc", dequeued))
                self.events.add(n)
        if credit:
            self.credit_events.add(n)
            if credit_start == 255:
                self.credits_lost += 1
            else:
                self.credit_counter += 1

        # array inserts due in this cycle, then one refill
        due = [entry for cycle, entry in self.inserts if cycle == n]
        self.inserts = [(cycle, entry) for cycle, entry in self.inserts if cycle != n]
        port_used = False
        for entry in due:
            port_used = self.place(entry) or port_used
        if not port_used and len(self.overflow) > 0 and len(self.array) < self.depth:
            self.array.insert(self.overflow.pop_first())

        # output word: replies first
        ready_replies = [item for item in self.reply_queue if item[0] <= n]
        if self.out_word is None:
            if ready_replies:
                item = ready_replies[0]
                self.reply_queue.remove(item)
                self.out_word = (item[1], "reply", None)
            elif self.output_queue:
                entry = self.output_queue.pop(0)[1]
                word = (entry.flow << 53) | (entry.handle << 30) | (entry.rank & 0x3FFFFFFF)
                self.out_word = (word, "desc", entry)

        # time, and the scrub with values a few cycles old
        if self.time_running:
            self.advance(self.fair_rank_last, n, self.counter_hold())
            self.time_history.append((self.time, self.virtual))
            if len(self.time_history) > 8:
                old_time, old_virtual = self.time_history.pop(0)
                if n % 8 == 0:
                    self.scrub(old_time, old_virtual)
        self.fair_rank_last = fair_rank_now
        if self.clear_left > 0:
            self.clear_left -= 1

        # words reaching their rank stage in cycle n + 1
        remaining = []
        for word, accepted_cycle, time_accepted, rank_cycle, word_line in self.pipeline:
            if rank_cycle == n + 1:
                self.process(word, accepted_cycle, time_accepted, word_line)
            else:
                remaining.append((word, accepted_cycle, time_accepted, rank_cycle, word_line))
        self.pipeline = remaining

        # in_ready for the next cycle
        ready = self.clear_left == 0
        if in_valid and in_ready and held:
            ready = False
        if self.replies_outstanding >= READS_TAKEN:
            ready = False
        if self.waiting >= self.depth + ROOM_SPREAD:
            ready = False
        if ready and self.random.random() < self.in_jitter:
            ready = False
        self.in_ready = ready

    def counter_hold(self):
        """T stops while the array's first class-1 entry is 2^28 or more behind it. Only a CYCLE
        write can bring that near, so the array is searched only after one."""
        if self.time_written:
            self.time_written = False
            self.hold_watch = True
        if not self.hold_watch:
            return False
        far = [entry for entry in self.queued_entries() if rank_class(entry.rank) == CLASS_DEADLINE and
               HOLD_DISTANCE // 2 <= ((self.time - entry.rank) & MASK30) < HALF30]
        if not far:
            self.hold_watch = False
            return False
        first = self.array.first_of_class(CLASS_DEADLINE)
        if first is None:
            return False
        behind = (self.time - first.rank) & MASK30
        return HOLD_DISTANCE <= behind < HALF30

    def place(self, entry):
        """File a ranked descriptor; True when it took the array's insert port."""
        if len(self.overflow) == 0 or is_later(self.overflow.entries[0].rank, entry.rank):
            self.array.insert(entry)
            if len(self.array) > self.depth:
                spilled = self.array.pop_last()
                self.spills += 1
                self.overflow.insert(spilled)
            return True
        self.overflow.insert(entry)
        return False

    def process(self, word, accepted_cycle, time_accepted, line):
        kind = word_kind(word)
        n = self.cycle
        if kind == DESCRIPTOR:
            flow = word_flow(word)
            rank, fixed = self.rank_descriptor(flow, word_length(word), time_accepted)
            self.order += 1
            entry = Entry(rank, self.order, flow, word_handle(word), line)
            self.inserts.append((n + 3, entry))
            if rank_class(rank) == CLASS_FAIR:
                self.virtual_fixed = False
            if line is not None:
                self.results[line] = rank if fixed else None
        elif kind == WRITE:
            self.write(word_address(word), word_data(word), accepted_cycle)
        elif kind == READ:
            address = word_address(word)
            value = self.read(address, self.waiting, self.credit_counter)
            if line is not None:
                self.results[line] = self.read_result(address, value, accepted_cycle)
            reply = READ << 62 | address << 48 | word_tag(word) << 40 | value
            self.reply_queue.append((n + 3, reply))

    def read_result(self, address, value, accepted_cycle):
        """The value when the contract fixes it whatever the timing, else None."""
        span = range(accepted_cycle - 9, accepted_cycle + 12)
        quiet = not any(cycle in self.events for cycle in span)
        no_credit = not any(cycle in self.credit_events for cycle in span)
        if address < 0x200 or address in (VT_WINDOW, BUCKET_SHIFT):
            return value
        if address < 0x400:
            # The scrub may raise a tag of another class, or one behind T or V, before the reply
            # leaves. It leaves strict-priority flows alone, once a kind change has settled.
            state = self.flows[address - 0x200]
            if not state.fixed:
                return None
            if state.kind == KIND_PRIORITY:
                return value if accepted_cycle > state.kind_cycle + 32 and not state.scrubbed else None
            if state.kind == KIND_DEADLINE:
                bound = make_rank(CLASS_DEADLINE, self.time + 4096)
            else:
                bound = make_rank(CLASS_FAIR, self.virtual + 4096)
            return value if rank_class(value) == rank_class(bound) and is_later(value, bound) else None
        if address in (ACCEPTED, DEPARTED, RESERVED_WORDS):
            return value if quiet else None
        if address in (CREDITS_LOST, STATUS):
            return value if quiet and no_credit else None
        if address in (CYCLE, VTIME, SPILLS):
            return None
        return value


# Programs

OP_END = 0x00
OP_SEND = 0x01
OP_IDLE = 0x02
OP_CREDIT = 0x03
OP_OUT_READY = 0x04
OP_PULSE = 0x05
OP_QUIET = 0x06
OP_WAIT_FLOW = 0x07
OP_RESET = 0x08
OP_MARK = 0x09
OP_LABEL = 0x0A
OP_OUT_READY_LATER = 0x0B

FLAG_EXPECT = 0x01
FLAG_BELOW_DEPTH = 0x02
FLAG_UNTIL_FULL = 0x04
FLAG_PROBE = 0x08
FLAG_LATENCY = 0x10
FLAG_TRANSFER = 0x20

MODE_LOW = 0
MODE_HIGH = 1
MODE_TOGGLE = 2
MODE_RANDOM = 3
MODE_DEMAND = 4

MARK_WINDOW_START = 1
MARK_WINDOW_SPLIT = 2
MARK_WINDOW_END = 3
MARK_SINGLE_START = 4
MARK_SINGLE_END = 5
MARK_LATENCY_REPORT = 6
MARK_FULL_RATE_ON = 7
MARK_FULL_RATE_OFF = 8
MARK_ROOM_CHECK = 9
MARK_SPILLS_EXPECTED = 10

# Compare masks for read replies, in the arg field
MASK_ALL = 0
MASK_STATUS = 1
MASK_SHIFT = 2

QUIET_CYCLES = 12


# A program line is 128 bits: op [127:120], flags [119:112], arg [111:96], aux [95:64] and
# word [63:0]. With FLAG_EXPECT, aux holds the rank or read data the model expects.
class Line:
    __slots__ = ("op", "flags", "arg", "aux", "word", "note")

    def __init__(self, op, flags=0, arg=0, aux=0, word=0, note=""):
        self.op = op
        self.flags = flags
        self.arg = arg
        self.aux = aux
        self.word = word
        self.note = note

    def hex(self):
        value = (self.op & 0xFF) << 120 | (self.flags & 0xFF) << 112 | (self.arg & 0xFFFF) << 96 | \
            (self.aux & MASK32) << 64 | (self.word & ((1 << 64) - 1))
        return "%032x" % value


class Program:
    def __init__(self, name, seed):
        self.name = name
        self.lines = []
        self.sequence = 0
        self.tag = 0
        self.random = random.Random(seed)

    def add(self, line):
        self.lines.append(line)
        return len(self.lines) - 1

    def descriptor(self, flow, length=64, flags=0, arg=0):
        self.sequence += 1
        handle = (self.random.getrandbits(11) << 12) | (self.sequence & 0xFFF)
        return self.add(Line(OP_SEND, flags, arg, 0, descriptor(flow, handle, length)))

    def write(self, address, data):
        return self.add(Line(OP_SEND, 0, 0, 0, config_write(address, data)))

    def read(self, address, mask=MASK_ALL, flags=0, arg=None):
        self.tag = (self.tag + 1) & 0xFF
        return self.add(Line(OP_SEND, flags, mask if arg is None else arg, 0, config_read(address, self.tag)))

    def reserved(self):
        return self.add(Line(OP_SEND, 0, 0, 0, reserved_word(self.random.getrandbits(62))))

    def idle(self, cycles):
        self.add(Line(OP_IDLE, arg=cycles))

    def credit(self, mode, percent=0):
        self.add(Line(OP_CREDIT, arg=mode, aux=percent))

    def out_ready(self, mode, percent=0):
        self.add(Line(OP_OUT_READY, arg=mode, aux=percent))

    def out_ready_later(self, delay, mode):
        self.add(Line(OP_OUT_READY_LATER, arg=delay, aux=mode))

    def pulse(self, delay, count):
        self.add(Line(OP_PULSE, arg=delay, aux=count))

    def quiet(self, extra=QUIET_CYCLES):
        self.add(Line(OP_QUIET, arg=extra))

    def wait_flow(self, flow):
        self.add(Line(OP_WAIT_FLOW, arg=flow))

    def reset(self, low_cycles, credits_after=0, credit_in_reset=False, transfer_word=None):
        """Credit is driven from the first cycle with rst_n high, which the block ignores, so
        credits_after + 1 pulses leave the counter at credits_after."""
        if credits_after:
            credits_after += 1
        flags = FLAG_TRANSFER if transfer_word is not None else 0
        aux = (credits_after & 0xFF) | (0x100 if credit_in_reset else 0)
        self.add(Line(OP_RESET, flags, low_cycles, aux, transfer_word or 0))

    def mark(self, code, aux=0):
        self.add(Line(OP_MARK, arg=code, aux=aux))

    def label(self, text):
        packed = 0
        for character in text[:8].ljust(8):
            packed = packed << 8 | ord(character)
        self.add(Line(OP_LABEL, word=packed, note=text))

    def end(self):
        self.quiet()
        self.add(Line(OP_END))

    # common steps
    def set_flow(self, flow, kind, cost=0, param=0):
        self.write(FLOW_PARAM + flow, flow_param(kind, cost, param))

    def timed_write(self, address, data):
        """CYCLE and VTIME writes are followed by a gap, so that no descriptor is
        accepted while the old or the new value may apply."""
        self.write(address, data)
        self.idle(8)

    def power_up(self):
        self.reset(4)
        self.quiet()

    def probe_depth(self, first_flow=400):
        """Strictly falling ranks with one-unit buckets each displace the array's tail, so
        SPILLS read at rest is the number sent less DEPTH."""
        self.label("probe")
        self.write(BUCKET_SHIFT, 0)
        for index in range(100):
            self.set_flow(first_flow + index, KIND_PRIORITY, 0, 2000 - index)
        self.credit(MODE_LOW)
        self.out_ready(MODE_HIGH)
        for index in range(100):
            self.descriptor(first_flow + index)
        self.idle(24)
        self.read(SPILLS, flags=FLAG_PROBE, arg=100)
        self.credit(MODE_DEMAND)
        self.quiet()
        self.write(BUCKET_SHIFT, SHIFT_RESET)
        self.credit(MODE_LOW)
        self.quiet()


class Driver:
    """Runs a program against an IdealBlock with the testbench's semantics."""

    def __init__(self, program, block, seed=1):
        self.lines = program.lines
        self.block = block
        self.random = random.Random(seed)
        self.pc = 0
        self.in_valid = False
        self.in_data = 0
        self.credit_mode = MODE_LOW
        self.credit_percent = 0
        self.ready_mode = MODE_HIGH
        self.ready_percent = 0
        self.pulse_delay = 0
        self.pulse_left = 0
        self.ready_delay = 0
        self.ready_later = MODE_HIGH
        self.toggle = False
        self.idle_left = 0
        self.quiet_run = 0
        self.low_run = 0
        self.full_stopped = False
        self.reset_left = 0
        self.reset_credit = False
        self.reset_after_credits = 0
        self.active = None
        self.done = False

    def mode_value(self, mode, percent):
        if mode == MODE_LOW:
            return False
        if mode == MODE_HIGH:
            return True
        if mode == MODE_TOGGLE:
            return self.toggle
        if mode == MODE_DEMAND:
            # credit only for descriptors without one, so that no credit is banked
            block = self.block
            dequeued = len(block.output_queue) + int(block.out_word is not None and block.out_word[1] == "desc")
            return block.credit_counter + dequeued < min(block.waiting, 252)
        return self.random.randrange(100) < percent

    def fetch(self):
        while True:
            line = self.lines[self.pc]
            op = line.op
            if op == OP_END:
                self.done = True
                self.in_valid = False
                return
            if op == OP_SEND:
                skip = (line.flags & FLAG_BELOW_DEPTH and line.arg >= self.block.depth) or \
                       (line.flags & FLAG_UNTIL_FULL and self.full_stopped)
                if skip:
                    self.pc += 1
                    continue
                self.active = line
                self.in_valid = True
                self.in_data = line.word
                self.low_run = 0
                return
            if op == OP_IDLE:
                if line.arg == 0:
                    self.pc += 1
                    continue
                self.active = line
                self.idle_left = line.arg
                self.in_valid = False
                return
            if op == OP_CREDIT:
                self.credit_mode, self.credit_percent = line.arg, line.aux
            elif op == OP_OUT_READY:
                self.ready_mode, self.ready_percent = line.arg, line.aux
            elif op == OP_PULSE:
                self.pulse_delay, self.pulse_left = line.arg, line.aux
            elif op == OP_OUT_READY_LATER:
                self.ready_delay, self.ready_later = line.arg, line.aux
            elif op == OP_QUIET:
                self.active = line
                self.quiet_run = 0
                self.in_valid = False
                return
            elif op == OP_WAIT_FLOW:
                self.active = line
                self.in_valid = False
                return
            elif op == OP_RESET:
                self.active = line
                self.in_valid = False
                self.reset_left = line.arg
                self.reset_credit = bool(line.aux & 0x100)
                self.reset_after_credits = line.aux & 0xFF
                return
            elif op == OP_MARK:
                if line.arg == MARK_ROOM_CHECK:
                    self.full_stopped = False
            self.pc += 1

    def run(self, max_cycles=400000):
        self.fetch()
        while not self.done and self.block.cycle < max_cycles:
            line = self.active
            in_ready, _, _ = self.block.outputs()

            # drive the current cycle
            rst_n = True
            credit = self.mode_value(self.credit_mode, self.credit_percent)
            if self.pulse_delay > 0:
                self.pulse_delay -= 1
            elif self.pulse_left > 0:
                self.pulse_left -= 1
                credit = True
            if self.ready_delay > 0:
                self.ready_delay -= 1
                if self.ready_delay == 0:
                    self.ready_mode, self.ready_percent = self.ready_later, 50
            out_ready = self.mode_value(self.ready_mode, self.ready_percent)
            if line is not None and line.op == OP_RESET:
                rst_n = False
                credit = self.reset_credit
                if line.flags & FLAG_TRANSFER and self.reset_left == line.arg:
                    self.in_valid = True
                    self.in_data = line.word
            accepted = self.in_valid and in_ready and rst_n is not False
            self.block.edge(rst_n, self.in_valid, self.in_data, out_ready, credit,
                            self.pc if (line is not None and line.op == OP_SEND) else None)
            self.toggle = not self.toggle

            # advance the program
            if line is None:
                continue
            advance = False
            if line.op == OP_SEND:
                if accepted:
                    advance = True
                elif line.flags & FLAG_UNTIL_FULL:
                    self.low_run = self.low_run + 1 if not in_ready else 0
                    if self.low_run >= 32:
                        self.full_stopped = True
                        advance = True
            elif line.op == OP_IDLE:
                self.idle_left -= 1
                advance = self.idle_left == 0
            elif line.op == OP_QUIET:
                self.quiet_run = self.quiet_run + 1 if self.block.idle() else 0
                advance = self.quiet_run > line.arg
            elif line.op == OP_WAIT_FLOW:
                advance = not self.block.flow_waiting(line.arg)
            elif line.op == OP_RESET:
                self.in_valid = False
                self.reset_left -= 1
                if self.reset_left == 0:
                    advance = True
                    self.credit_mode = MODE_LOW
                    self.pulse_delay, self.pulse_left = 0, self.reset_after_credits
            if advance:
                self.in_valid = False
                self.active = None
                self.pc += 1
                self.fetch()
        return self.block.cycle


# Cases

# workload (R3)
def case_workload(program):
    p = program
    p.power_up()
    p.probe_depth()
    p.label("setup")
    fair = list(range(0, 128))
    priority = list(range(128, 192))
    deadline = list(range(192, 256))
    late = list(range(256, 320))
    for flow in fair:
        p.set_flow(flow, KIND_FAIR if flow % 5 else 3, 0x100 + 0x20 * (flow % 16), 0)
    for flow in priority:
        p.set_flow(flow, KIND_PRIORITY, 0x080 + 0x10 * (flow % 8), 40 * (flow % 50))
    for flow in deadline:
        p.set_flow(flow, KIND_DEADLINE, 0x040, 500 + 40 * (flow % 64))
    # Ranks of the last phase must lie behind everything waiting, so the late flows are fair
    # queuing with tags far ahead of virtual time (class 2 is the last class).
    for flow in late:
        p.set_flow(flow, KIND_FAIR, 0x010, 0)
        p.write(FLOW_FINISH + flow, make_rank(CLASS_FAIR, 0x00100000 + 16 * flow))
    mixed = fair + priority + deadline

    def mixed_stream(count, start):
        # consecutive words never share a flow, and each bank is read one cycle in four
        for index in range(count):
            flow = mixed[(start + index * 37) % len(mixed)]
            p.descriptor(flow, 64 + p.random.randrange(1437))

    p.label("backlog")
    p.credit(MODE_LOW)
    p.out_ready(MODE_HIGH)
    mixed_stream(450, 0)
    p.label("steady")
    p.credit(MODE_HIGH)
    mixed_stream(100, 450)
    p.mark(MARK_WINDOW_START)
    mixed_stream(1500, 550)
    p.mark(MARK_WINDOW_SPLIT)
    p.label("overflow")
    for index in range(1500):
        p.descriptor(late[index % len(late)], 64 + p.random.randrange(1437))
    p.mark(MARK_WINDOW_END)
    p.label("drain")
    p.quiet()
    for address in (ACCEPTED, DEPARTED, RESERVED_WORDS, STATUS, SPILLS, CREDITS_LOST):
        p.read(address, MASK_STATUS if address == STATUS else MASK_ALL)
    p.quiet()
    p.end()


# single_flow
def case_single_flow(program):
    p = program
    p.power_up()
    p.probe_depth()
    p.set_flow(7, KIND_FAIR, 0x300, 0)
    p.set_flow(9, KIND_DEADLINE, 0x100, 900)
    p.set_flow(11, KIND_PRIORITY, 0x200, 300)
    p.set_flow(13, 3, 0x000, 0)
    p.credit(MODE_HIGH)
    p.out_ready(MODE_HIGH)
    p.label("fair")
    for index in range(40):
        p.descriptor(7, 100 + index)
    p.mark(MARK_SINGLE_START)
    for index in range(200):
        p.descriptor(7, 64 + (index * 97) % 1400)
    p.mark(MARK_SINGLE_END)
    for index in range(20):
        p.descriptor(7, 64)
    p.quiet()
    for flow in (9, 11, 13):
        p.label("flow%d" % flow)
        for index in range(120):
            p.descriptor(flow, 64 + (index * 53) % 1400)
        p.quiet()
    p.read(FLOW_FINISH + 7)
    p.read(FLOW_FINISH + 13)
    p.read(ACCEPTED)

    # Two banks in turn for more than 512 cycles leave no bank busy in every cycle, so in_ready
    # must stay high. The flows charge a cost, so finish tags run ahead of virtual time and every
    # rank depends on the tag read from the flow's own bank.
    p.label("banks")
    for flow in range(256, 320):
        p.set_flow(flow, KIND_FAIR if flow % 3 else 3, 0x0400 + 0x0100 * (flow % 7), 0)
    for first, second in ((2, 3), (0, 1), (0, 2), (1, 3), (0, 3), (1, 2)):
        p.quiet()
        for index in range(540):
            bank = first if index % 2 == 0 else second
            flow = 256 + bank + 4 * ((index // 2) % 16)
            p.descriptor(flow, 64 + (index * 89) % 1400)
            if index % 45 == 21:
                p.read(FLOW_FINISH + 256 + first + 4 * (index % 16))
            if index % 45 == 43:
                p.read(FLOW_PARAM + 256 + second + 4 * (index % 16))
    p.quiet()
    for flow in range(256, 272):
        p.read(FLOW_FINISH + flow)
    p.end()


# latency (R13)
def case_latency(program):
    p = program
    p.power_up()
    p.probe_depth()
    p.set_flow(20, KIND_FAIR, 0x200, 0)
    p.set_flow(21, KIND_DEADLINE, 0x100, 50)
    p.set_flow(22, KIND_PRIORITY, 0x100, 10)
    p.set_flow(23, KIND_FAIR, 0x000, 0)
    p.out_ready(MODE_HIGH)
    p.credit(MODE_HIGH)
    p.idle(300)
    p.label("single")
    for round_index in range(4):
        for flow in (20, 21, 22, 23):
            p.descriptor(flow, 200 + round_index, FLAG_LATENCY)
            p.idle(16)
    p.label("pair")
    for flow in (20, 21, 22, 23, 20):
        p.descriptor(flow, 300, FLAG_LATENCY)
        p.descriptor(flow, 301, FLAG_LATENCY)
        p.idle(16)
    p.label("reads")
    for address in (FLOW_PARAM + 20, VT_WINDOW, ACCEPTED, FLOW_FINISH + 22):
        p.read(address, flags=FLAG_LATENCY)
        p.idle(16)
    p.label("limits")
    p.credit(MODE_LOW)
    p.quiet()
    p.idle(64)
    p.descriptor(23, 64)
    p.idle(30)
    p.pulse(0, 1)
    p.quiet()
    p.mark(MARK_LATENCY_REPORT)
    p.end()


# config (R8)
def case_config(program):
    p = program
    p.power_up()
    p.probe_depth()
    p.credit(MODE_HIGH)
    p.out_ready(MODE_HIGH)

    p.label("regs")
    for address in (VT_WINDOW, BUCKET_SHIFT, CYCLE, VTIME, ACCEPTED, DEPARTED, RESERVED_WORDS,
                    CREDITS_LOST, STATUS):
        p.read(address, MASK_STATUS if address == STATUS else MASK_ALL)
    p.quiet()
    p.write(VT_WINDOW, 0xFFFFFFFF)
    p.read(VT_WINDOW)
    p.write(VT_WINDOW, 0x01000000)
    p.read(VT_WINDOW)
    p.write(BUCKET_SHIFT, 5)
    p.read(BUCKET_SHIFT, MASK_SHIFT)
    p.write(BUCKET_SHIFT, 0xFFFFFFE8)
    p.read(BUCKET_SHIFT, MASK_SHIFT)
    p.write(BUCKET_SHIFT, SHIFT_RESET)
    p.read(BUCKET_SHIFT, MASK_SHIFT)

    p.label("readonly")
    p.quiet()
    for address in (ACCEPTED, DEPARTED, RESERVED_WORDS, CREDITS_LOST, SPILLS, STATUS):
        p.write(address, 0x5A5A5A5A)
    p.quiet()
    for address in (ACCEPTED, DEPARTED, RESERVED_WORDS, CREDITS_LOST, SPILLS, STATUS):
        p.read(address, MASK_STATUS if address == STATUS else MASK_ALL)

    p.label("unmapped")
    for address in (0x0400, 0x0401, 0x0800, 0x0FFF, 0x1004, 0x100F, 0x1016, 0x1100, 0x1FFF,
                    0x2000, 0x2A5A, 0x3FFF):
        p.write(address, 0xDEADBEEF)
        p.read(address)
    for address in (FLOW_PARAM + 0, FLOW_PARAM + 511, FLOW_FINISH + 0, FLOW_FINISH + 511,
                    VT_WINDOW, BUCKET_SHIFT):
        p.read(address, MASK_SHIFT if address == BUCKET_SHIFT else MASK_ALL)

    p.label("reserved")
    for _ in range(5):
        p.reserved()
    p.quiet()
    p.read(RESERVED_WORDS)
    for index in range(70):
        p.reserved()
        if index % 9 == 4:
            p.read(RESERVED_WORDS)
    p.quiet()
    p.read(RESERVED_WORDS)

    p.label("fields")
    for flow, kind, cost, param in ((0, 0, 0xFFFF, 0x3FFF), (511, 2, 0x1234, 0x2345),
                                    (100, 1, 0x0800, 0x0123), (101, 3, 0x0001, 0x0001),
                                    (255, 0, 0x0400, 0)):
        p.set_flow(flow, kind, cost, param)
        p.read(FLOW_PARAM + flow)
    p.write(FLOW_FINISH + 100, 0x00001000)
    p.read(FLOW_FINISH + 100)
    p.write(FLOW_FINISH + 511, 0x00000500)
    p.read(FLOW_FINISH + 511)
    p.write(FLOW_FINISH + 0, 0)
    p.set_flow(0, KIND_FAIR, 0x0100, 0)

    p.label("kinds")
    kinds = {30: (KIND_FAIR, 0x0180, 0), 31: (KIND_DEADLINE, 0x0100, 700),
             32: (KIND_PRIORITY, 0x0200, 200), 33: (3, 0x0300, 0),
             34: (KIND_FAIR, 0x1000, 0), 35: (KIND_PRIORITY, 0x0040, 5000)}
    for flow, (kind, cost, param) in kinds.items():
        p.set_flow(flow, kind, cost, param)
    background = list(kinds)
    for index in range(240):
        flow = background[index % len(background)]
        p.descriptor(flow, 64 + (index * 131) % 1400)
        if index % 17 == 5:
            p.read(FLOW_FINISH + background[(index + 3) % len(background)])
        if index % 29 == 11:
            p.reserved()
        if index % 41 == 7:
            p.read(STATUS, MASK_STATUS)
        if index % 23 == 3:
            p.read(CYCLE)
            p.read(VTIME)
    p.quiet()
    for flow in kinds:
        p.read(FLOW_FINISH + flow)
        p.read(FLOW_PARAM + flow)

    # R8: descriptor, write, descriptor, read of one flow offered on consecutive cycles
    p.label("R8")
    sequences = [
        (40, (KIND_FAIR, 0x0200, 0), (FLOW_PARAM, flow_param(KIND_FAIR, 0x0800, 0)), FLOW_FINISH),
        (41, (KIND_FAIR, 0x0200, 0), (FLOW_PARAM, flow_param(KIND_FAIR, 0x0000, 0)), FLOW_FINISH),
        (42, (KIND_PRIORITY, 0x0100, 100), (FLOW_PARAM, flow_param(KIND_PRIORITY, 0x0100, 900)), FLOW_PARAM),
        (43, (KIND_DEADLINE, 0x0100, 300), (FLOW_PARAM, flow_param(KIND_DEADLINE, 0x0400, 300)), FLOW_FINISH),
        (44, (KIND_FAIR, 0x0200, 0), (FLOW_FINISH, 0x00020000), FLOW_FINISH),
        (45, (KIND_FAIR, 0x0200, 0), (FLOW_PARAM, flow_param(KIND_PRIORITY, 0x0200, 50)), FLOW_FINISH),
        (46, (KIND_PRIORITY, 0x0300, 10), (FLOW_PARAM, flow_param(3, 0x0300, 0)), FLOW_PARAM),
        (47, (KIND_DEADLINE, 0x0100, 60), (FLOW_PARAM, flow_param(KIND_DEADLINE, 0x0100, 2000)), FLOW_FINISH),
    ]
    for flow, (kind, cost, param), (address, data), read_base in sequences:
        p.set_flow(flow, kind, cost, param)
        p.write(FLOW_FINISH + flow, 0)
    for repeat in range(3):
        for flow, (kind, cost, param), (address, data), read_base in sequences:
            if address == FLOW_FINISH:
                data = data * (repeat + 1)
            p.wait_flow(flow)
            p.set_flow(flow, kind, cost, param)
            p.descriptor(flow, 1000)
            p.write(address + flow, data)
            p.descriptor(flow, 1000)
            p.read(read_base + flow)
            p.read(FLOW_FINISH + flow)
            p.descriptor(30 + repeat, 64)
            p.descriptor(flow, 500)
            p.read(FLOW_FINISH + flow)
            if repeat == 1:
                p.idle(3)
        p.credit(MODE_TOGGLE if repeat == 0 else MODE_HIGH)
    p.quiet()

    # deadline to fair and fair to deadline after an idle spell, so a scrubbed tag carries over
    p.label("switch")
    p.set_flow(36, KIND_DEADLINE, 0x0100, 400)
    p.set_flow(37, KIND_FAIR, 0x0100, 0)
    for _ in range(4):
        p.descriptor(36, 200)
        p.descriptor(37, 200)
    p.quiet()
    p.idle(600)
    p.set_flow(36, KIND_FAIR, 0x0100, 0)
    p.set_flow(37, KIND_DEADLINE, 0x0100, 400)
    for _ in range(4):
        p.descriptor(36, 200)
        p.descriptor(37, 200)
    p.quiet()
    p.read(FLOW_FINISH + 36)
    p.read(FLOW_FINISH + 37)

    # a finish tag written behind the flow's waiting ranks
    p.label("backward")
    p.set_flow(38, KIND_FAIR, 0x1000, 0)
    p.write(FLOW_FINISH + 38, 0)
    p.quiet()
    p.out_ready(MODE_LOW)
    for _ in range(6):
        p.descriptor(38, 1000)
    p.idle(8)
    p.write(FLOW_FINISH + 38, 0)
    for _ in range(4):
        p.descriptor(38, 1000)
    p.idle(8)
    p.out_ready(MODE_HIGH)
    p.quiet()
    p.read(FLOW_FINISH + 38)

    p.label("replies")
    p.out_ready(MODE_LOW)
    p.out_ready_later(40, MODE_HIGH)
    for index in range(8):
        p.read(FLOW_PARAM + 30 + (index % 6))
    p.quiet()

    p.label("window")
    p.write(VT_WINDOW, 100)
    p.idle(20)
    for index in range(60):
        p.descriptor(30 + index % 4, 64)
    p.quiet()
    p.read(VTIME)
    p.write(VT_WINDOW, 0x01000000)
    p.label("times")
    p.timed_write(VTIME, 0x00400000)
    p.timed_write(CYCLE, 0x00500000)
    p.read(CYCLE)
    p.read(VTIME)
    for index in range(60):
        p.descriptor(30 + index % 6, 64)
    p.quiet()
    p.read(ACCEPTED)
    p.read(DEPARTED)
    p.read(RESERVED_WORDS)
    p.end()


# full (R1, R4)
def case_full(program):
    p = program
    p.power_up()
    p.probe_depth()
    p.out_ready(MODE_HIGH)

    # R1: inserts into block 0 then block 1 of a full array, with a credit placed around them
    p.label("R1")
    for flow in range(96):
        p.set_flow(flow, KIND_PRIORITY, 0, 64 * flow + 32)
    for variant in range(10):
        fill_extra = 0 if variant < 9 else 2
        p.credit(MODE_LOW)
        p.quiet()
        for flow in range(96):
            p.write(FLOW_FINISH + flow, 0)
        for index in range(96):
            p.descriptor(index, 64, FLAG_BELOW_DEPTH, index + 2 - fill_extra)
        p.idle(10)
        p.set_flow(96, KIND_PRIORITY, 0, 64 * 0 + 48)
        p.set_flow(97, KIND_PRIORITY, 0, 64 * 8 + 48)
        p.set_flow(98, KIND_PRIORITY, 0, 64 * 3 + 40)
        p.idle(4)
        if variant < 8:
            p.pulse(variant, 1 + variant % 3)
        p.descriptor(96)
        p.descriptor(97)
        if variant == 8:
            p.pulse(0, 1)
            p.descriptor(98)
        p.idle(12)
        p.credit(MODE_DEMAND)
        p.quiet()

    # R4: 1000 descriptors with ranks in one bucket, credit stopped
    p.label("R4")
    for flow in range(200, 400):
        p.set_flow(flow, KIND_PRIORITY, 0, 100)
        p.write(FLOW_FINISH + flow, 0)
    p.credit(MODE_LOW)
    for repeat in range(5):
        for flow in range(200, 400):
            p.descriptor(flow, 64, FLAG_UNTIL_FULL)
    p.idle(40)
    p.mark(MARK_ROOM_CHECK, ROOM_ONE_BUCKET)
    p.credit(MODE_DEMAND)
    p.read(STATUS, MASK_STATUS)
    p.read(SPILLS)
    p.quiet()

    # spread ranks until in_ready falls
    p.label("fill")
    for flow in range(0, 200):
        p.set_flow(flow, KIND_PRIORITY, 0x0100, p.random.randrange(16384))
    p.credit(MODE_LOW)
    for repeat in range(8):
        for flow in range(0, 200):
            p.descriptor(flow, 64 + p.random.randrange(1000), FLAG_UNTIL_FULL)
    p.idle(40)
    p.mark(MARK_ROOM_CHECK, ROOM_SPREAD)
    p.credit(MODE_RANDOM, 70)
    p.read(STATUS, MASK_STATUS)
    p.read(SPILLS)
    p.idle(400)
    p.credit(MODE_DEMAND)
    p.quiet()
    p.read(ACCEPTED)
    p.read(DEPARTED)
    p.end()


# overflow (R2, R5, R6)
def case_overflow(program):
    p = program
    p.power_up()
    p.probe_depth()
    p.out_ready(MODE_HIGH)

    # R2: equal ranks after a spill, one flow's packets through overflow
    p.label("R2")
    p.write(BUCKET_SHIFT, 4)
    for flow in range(0, 120):
        p.set_flow(flow, KIND_PRIORITY, 0, 100)
        p.write(FLOW_FINISH + flow, 0)
    p.set_flow(130, KIND_PRIORITY, 0, 100)
    p.write(FLOW_FINISH + 130, 0)
    p.credit(MODE_LOW)
    p.quiet()
    for flow in range(0, 96):
        p.descriptor(flow, 64, FLAG_BELOW_DEPTH, flow)
    p.idle(8)
    p.descriptor(130)
    p.idle(8)
    p.descriptor(130)
    for index in range(200):
        if index == 30:
            p.credit(MODE_DEMAND)
        p.descriptor(96 + index % 24 if index % 3 else 130, 64)
    p.quiet()

    # R5: an overflow-bound stream while refills skip empty buckets
    p.label("R5")
    p.write(BUCKET_SHIFT, 6)
    for variant, offset in enumerate((0, 16, 40, 64)):
        p.credit(MODE_LOW)
        p.quiet()
        for flow in range(0, 100):
            p.set_flow(flow, KIND_PRIORITY, 0, 1 + flow % 60)
            p.write(FLOW_FINISH + flow, 0)
        for flow in range(100, 400):
            p.set_flow(flow, KIND_PRIORITY, 0, 170 + flow % 22)
            p.write(FLOW_FINISH + flow, 0)
        for flow in range(400, 500):
            p.set_flow(flow, KIND_PRIORITY, 0, 70 + flow % 50)
            p.write(FLOW_FINISH + flow, 0)
        p.idle(4)
        for flow in range(0, 96):
            p.descriptor(flow, 64, FLAG_BELOW_DEPTH, flow)
        p.descriptor(99)
        for flow in range(100, 400):
            p.descriptor(flow)
        p.idle(8)
        p.credit(MODE_DEMAND)
        p.idle(offset + 1)
        for flow in range(400, 500):
            p.descriptor(flow)
        p.quiet()

    # R6: no overflow for more than 16 buckets of rank, then a burst far above the old base
    p.label("R6")
    p.write(BUCKET_SHIFT, 6)
    for flow in range(0, 32):
        p.set_flow(flow, KIND_DEADLINE, 0x0100, 20 + flow)
    for flow in range(32, 200):
        p.set_flow(flow, KIND_DEADLINE, 0, (flow * 37) % 700)
    p.credit(MODE_DEMAND)
    p.quiet()
    for index in range(700):
        p.descriptor(index % 32, 64)
        p.idle(1)
    p.quiet()
    p.credit(MODE_LOW)
    for flow in range(32, 200):
        p.descriptor(flow)
    p.idle(8)
    p.credit(MODE_DEMAND)
    p.quiet()

    # the same after a jump of virtual time, with fair-queuing ranks spread by their tags
    for flow in range(32, 200):
        p.set_flow(flow, KIND_FAIR, 0, 0)
        p.write(FLOW_FINISH + flow, make_rank(CLASS_FAIR, 0x00100000 + (flow * 7) % 700))
    p.timed_write(VTIME, 0x00100000)
    p.timed_write(CYCLE, 0x00100100)
    p.credit(MODE_LOW)
    for flow in range(32, 200):
        p.descriptor(flow)
    p.idle(8)
    p.credit(MODE_DEMAND)
    p.quiet()

    # strict-priority ranks, a class below everything filed before
    for flow in range(32, 200):
        p.set_flow(flow, KIND_PRIORITY, 0, (flow * 7) % 700)
    p.credit(MODE_LOW)
    for flow in range(32, 200):
        p.descriptor(flow)
    p.idle(8)
    p.credit(MODE_DEMAND)
    p.quiet()

    # a width written while overflow holds entries reaches the calendar only once it is empty
    p.label("width")
    p.write(BUCKET_SHIFT, 6)
    for flow in range(0, 200):
        p.set_flow(flow, KIND_PRIORITY, 0, 5 * flow)
        p.write(FLOW_FINISH + flow, 0)
    p.credit(MODE_LOW)
    p.quiet()
    for flow in range(0, 150):
        p.descriptor(flow)
    p.write(BUCKET_SHIFT, 2)
    p.read(BUCKET_SHIFT, MASK_SHIFT)
    for flow in range(150, 200):
        p.descriptor(flow)
    p.idle(8)
    p.credit(MODE_RANDOM, 50)
    for flow in range(0, 100):
        p.descriptor(flow)
    p.credit(MODE_DEMAND)
    p.quiet()
    p.credit(MODE_LOW)
    for flow in range(0, 200):
        p.descriptor(flow)
    p.idle(8)
    p.credit(MODE_DEMAND)
    p.quiet()

    # Spills below base. The array is refilled from one bucket until the pointer moves up to the
    # next occupied one, and a low rank then pushes out the array's tail, which lies below the
    # new base. Entries at the far end of the calendar, or a descriptor filed in the same cycle,
    # must not end up ahead of the entries between them.
    p.label("back")
    p.credit(MODE_LOW)
    p.quiet()
    p.write(BUCKET_SHIFT, 3)
    for back, far, beside, below in ((9, None, 10, False), (9, 12, None, False), (8, None, 8, False),
                                     (3, None, None, False), (12, None, 3, False), (5, 11, None, False),
                                     (10, None, 5, False), (14, None, 1, False), (6, 9, 9, False),
                                     (11, 4, None, False), (9, 12, None, True), (12, 3, None, True)):
        p.credit(MODE_LOW)
        p.quiet()
        params = [96 + index % 4 for index in range(96)] + [100 + index % 4 for index in range(40)]
        params += [96 + 8 * back + index % 8 for index in range(30)]
        if far is not None:
            params += [96 + 8 * (back + far) + index % 8 for index in range(70)]
        for flow, param in enumerate(params):
            p.set_flow(flow, KIND_PRIORITY, 0, param)
            p.write(FLOW_FINISH + flow, 0)
        for flow in (250, 251):
            p.set_flow(flow, KIND_PRIORITY, 0, 8 if flow == 250 else 96 + 8 * (back + (beside or 0)))
            p.write(FLOW_FINISH + flow, 0)
        if below:
            for index in range(91):
                p.set_flow(260 + index, KIND_PRIORITY, 0, 88 + 8 * back - (index % 24 if index else 0))
                p.write(FLOW_FINISH + 260 + index, 0)
        for flow in range(96):
            p.descriptor(flow, 64, FLAG_BELOW_DEPTH, flow)
        for flow in range(96, 166):
            p.descriptor(flow)
        p.idle(8)
        p.pulse(0, 40)
        p.idle(90)
        for flow in range(166, len(params)):
            p.descriptor(flow)
        p.idle(8)
        p.descriptor(250)
        if beside is not None:
            p.descriptor(251)
        if below:
            # Filed below base with the spill. A stream above the spill's rank must then go to
            # overflow, or it takes every insert and leaves ahead of the spill.
            p.descriptor(260)
            p.idle(12)
            p.credit(MODE_HIGH)
            for flow in range(261, 351):
                p.descriptor(flow)
        p.idle(12)
        p.credit(MODE_DEMAND)
        p.quiet()

    # Ranks beyond the calendar's reach wait in its last bucket until the pointer moves there and
    # re-anchors base to their lowest rank. Later descriptors, some of them of flows that already
    # wait, and spills are then filed from the new base.
    p.label("reach")
    for variant in range(4):
        p.credit(MODE_LOW)
        p.quiet()
        params = [96 + index % 4 for index in range(96)] + [100 + index % 4 for index in range(20)]
        params += [96 + 8 * (30 + 4 * variant) + p.random.randrange(160) for index in range(60)]
        params += [96 + 8 * (30 + 4 * variant) + p.random.randrange(320) for index in range(40)]
        for flow, param in enumerate(params):
            p.set_flow(flow, KIND_PRIORITY, 0x0400 if flow >= 176 else 0, param)
            p.write(FLOW_FINISH + flow, 0)
        for flow in range(96):
            p.descriptor(flow, 64, FLAG_BELOW_DEPTH, flow)
        for flow in range(96, 176):
            p.descriptor(flow, 64)
        p.idle(8)
        p.pulse(0, 24 + 6 * variant)
        p.idle(60)
        for flow in range(176, 216):
            p.descriptor(flow, 64 + p.random.randrange(1400))
            if flow % 4 == variant:
                p.descriptor(250 + flow % 5, 64)
        for flow in range(176, 216):
            p.descriptor(flow, 64 + p.random.randrange(1400))
        p.idle(12)
        p.credit(MODE_RANDOM, 60)
        p.idle(200)
        p.credit(MODE_DEMAND)
        p.quiet()

    # Mixed traffic through narrow buckets: spills, moves, steps back and re-anchors in turn
    p.label("churn")
    p.credit(MODE_LOW)
    p.quiet()
    p.write(BUCKET_SHIFT, 2)
    for flow in range(300):
        if flow % 3 == 0:
            p.set_flow(flow, KIND_FAIR, 0x0020 + 0x0010 * (flow % 11), 0)
        elif flow % 3 == 1:
            p.set_flow(flow, KIND_PRIORITY, 0x0008 * (flow % 5), 3 * (flow % 97))
        else:
            p.set_flow(flow, KIND_DEADLINE, 0x0010, 20 + 2 * (flow % 89))
    for burst in range(12):
        p.credit(MODE_RANDOM, (50, 80, 100, 30)[burst % 4])
        for index in range(120):
            flow = p.random.randrange(300)
            if burst % 3 == 1 and index % 4 == 0:
                flow = 1 + 3 * p.random.randrange(5)
            p.descriptor(flow, 64 + p.random.randrange(1400))
        p.idle(p.random.randrange(40))
    p.credit(MODE_DEMAND)
    p.quiet()

    p.write(BUCKET_SHIFT, SHIFT_RESET)
    p.read(BUCKET_SHIFT, MASK_SHIFT)
    p.read(ACCEPTED)
    p.read(DEPARTED)
    p.read(SPILLS)
    p.end()


# wrap (R7)
def case_wrap(program):
    p = program
    p.power_up()
    p.probe_depth()
    p.credit(MODE_HIGH)
    p.out_ready(MODE_HIGH)
    p.set_flow(50, KIND_FAIR, 0x0400, 0)
    p.set_flow(51, KIND_DEADLINE, 0x0400, 100)
    p.set_flow(52, KIND_PRIORITY, 0x0400, 40)
    for flow in range(60, 72):
        p.set_flow(flow, [KIND_FAIR, KIND_DEADLINE, KIND_PRIORITY][flow % 3], 0x0200, 3000 + 1000 * (flow % 12))
    p.label("early")
    for index in range(9):
        p.descriptor(50 + index % 3, 800)
    p.quiet()

    # Forward jumps of 2^28, each followed by an idle spell long enough for a scrub pass, up to
    # just short of the 30-bit wrap of the class time (and of 2^32, should the counter be that
    # wide). The contract bounds no scrub period, so the spell is generous.
    p.label("jumps")
    for step in [0x10000000 * index for index in range(1, 4)] + [0xFFFFF000]:
        p.timed_write(CYCLE, step)
        p.timed_write(VTIME, (step - 0x800) & MASK30)
        p.idle(2048)
        p.read(CYCLE)
        p.read(VTIME)
        p.read(FLOW_FINISH + 50)
        p.read(FLOW_FINISH + 51)
    p.label("wrap")
    for index in range(1200):
        flow = 60 + index % 12 if index % 4 else 52
        p.descriptor(flow, 64 + (index * 31) % 900)
        if index % 200 == 100:
            p.read(CYCLE)
            p.read(VTIME)
    p.quiet()

    # R7: flows 50 and 51, idle since before the jumps, come back after the wrap
    p.label("R7")
    p.idle(500)
    p.read(FLOW_FINISH + 50)
    p.read(FLOW_FINISH + 51)
    for index in range(6):
        p.descriptor(50 + index % 3, 900)
    p.quiet()
    p.read(CYCLE)
    p.read(VTIME)

    # Class times on both sides of 2^29 and of 2^30 in the array and in overflow, with ties. A
    # place compares times whose top bits differ only across such a boundary. Fair-queuing
    # ranks take their time from a written tag, deadline ranks from the counter and an offset,
    # and a few strict-priority ranks sit ahead of both.
    # The credit counter is still full from the first phases, so a reset empties it first, or the
    # descriptors would leave as they come and never fill the array.
    p.reset(4)
    flows = list(range(200, 360))
    for boundary in (0x20000000, 0x00000000):
        p.label("rank2^%d" % (29 if boundary else 30))
        start = (boundary - 0x800) & MASK30
        p.timed_write(CYCLE, (start + 0x40) & MASK30)
        p.timed_write(VTIME, start)
        for count, low, step, choices in ((40, 0x700, 1, 0x200), (44, 0x7C0, 0x20, 5), (150, 0, 1, 0x1000)):
            p.credit(MODE_LOW)
            p.quiet()
            for index in range(count):
                flow = flows[index]
                param = low + step * p.random.randrange(choices)
                if index % 8 == 5:
                    p.set_flow(flow, KIND_DEADLINE, 0, param)
                elif index % 8 == 7:
                    p.set_flow(flow, KIND_PRIORITY, 0, param)
                else:
                    p.set_flow(flow, KIND_FAIR, 0, 0)
                    p.write(FLOW_FINISH + flow, make_rank(CLASS_FAIR, start + param))
                p.descriptor(flow, 64)
            p.idle(12)
            p.credit(MODE_DEMAND)
            p.quiet()
    p.read(CYCLE)
    p.read(VTIME)
    p.end()


# egress (R11)
def case_egress(program):
    p = program
    p.power_up()
    p.probe_depth()
    p.out_ready(MODE_HIGH)
    p.set_flow(60, KIND_FAIR, 0x0100, 0)
    for flow in range(100, 164):
        p.set_flow(flow, [KIND_FAIR, KIND_DEADLINE, KIND_PRIORITY][flow % 3], 0x0100, 10 * (flow % 40))

    # the credit counter at its limit
    p.label("limit")
    p.credit(MODE_LOW)
    p.quiet()
    p.pulse(0, 300)
    p.idle(310)
    p.quiet()
    p.read(STATUS, MASK_STATUS)
    p.read(CREDITS_LOST)
    for index in range(300):
        p.descriptor(100 + index % 64, 64)
    p.idle(60)
    p.read(STATUS, MASK_STATUS)
    p.read(DEPARTED)
    p.credit(MODE_DEMAND)
    p.quiet()
    p.read(CREDITS_LOST)

    # credit held high at a full counter while descriptors leave
    p.label("full255")
    p.credit(MODE_LOW)
    p.quiet()
    p.pulse(0, 270)
    p.idle(280)
    p.pulse(0, 400)
    for index in range(200):
        p.descriptor(100 + index % 64, 64)
    p.idle(240)
    p.quiet()
    p.read(STATUS, MASK_STATUS)
    p.read(CREDITS_LOST)
    p.quiet()

    # R11: out_ready low, then toggling, then random
    p.label("R11")
    p.credit(MODE_DEMAND)
    p.out_ready(MODE_LOW)
    for index in range(80):
        p.descriptor(100 + index % 64, 64)
    p.idle(60)
    p.out_ready(MODE_TOGGLE)
    p.mark(MARK_FULL_RATE_ON)
    for index in range(300):
        p.descriptor(100 + index % 64, 64)
    p.mark(MARK_FULL_RATE_OFF)
    p.out_ready(MODE_RANDOM, 50)
    for index in range(300):
        p.descriptor(100 + index % 64, 64)
        if index % 50 == 25:
            p.read(STATUS, MASK_STATUS)
    p.out_ready(MODE_HIGH)
    p.quiet()

    # replies overtake waiting descriptors, and need no credit
    p.label("replies")
    p.out_ready(MODE_LOW)
    for index in range(20):
        p.descriptor(100 + index, 64)
    p.idle(20)
    p.out_ready_later(60, MODE_HIGH)
    p.read(FLOW_PARAM + 100)
    p.read(ACCEPTED)
    for index in range(1, 8):
        p.read(FLOW_PARAM + 100 + index)
    p.idle(20)
    p.out_ready(MODE_HIGH)
    p.quiet()
    p.credit(MODE_LOW)
    p.quiet()
    p.pulse(0, 3)
    for index in range(12):
        p.descriptor(100 + index, 64)
    p.idle(30)
    p.read(STATUS, MASK_STATUS)
    p.read(FLOW_PARAM + 60)
    p.idle(30)
    p.credit(MODE_DEMAND)
    p.quiet()
    p.end()


# reset (R12)
def case_reset(program):
    p = program
    p.power_up()
    p.probe_depth()
    p.out_ready(MODE_HIGH)
    for flow in range(80, 144):
        p.set_flow(flow, [KIND_FAIR, KIND_DEADLINE, KIND_PRIORITY][flow % 3], 0x0180, 7 * (flow % 50))
    p.write(VT_WINDOW, 0x00123456)
    p.write(BUCKET_SHIFT, 3)
    p.write(FLOW_FINISH + 81, 0x00345678)

    for round_index in range(3):
        p.label("traffic%d" % round_index)
        p.credit(MODE_RANDOM, 60)
        p.out_ready(MODE_RANDOM, 70)
        for index in range(150 + 100 * round_index):
            p.descriptor(80 + (index * 5) % 64, 64 + index % 700)
            if index % 37 == 0:
                p.read(FLOW_PARAM + 80 + index % 64)
        p.out_ready(MODE_HIGH)
        # R12: reset in mid-traffic, with a word on each side in its first cycle
        p.reset(3 + round_index, credits_after=3, credit_in_reset=True,
                transfer_word=descriptor(80, 0x7FF000 + round_index, 64))
        p.read(FLOW_PARAM + 81)
        p.read(FLOW_FINISH + 81)
        p.descriptor(81, 100)
        p.read(FLOW_FINISH + 81)
        p.read(STATUS, MASK_STATUS)
        for address in (VT_WINDOW, BUCKET_SHIFT, ACCEPTED, DEPARTED, RESERVED_WORDS, CREDITS_LOST,
                        SPILLS, VTIME, CYCLE):
            p.read(address, MASK_SHIFT if address == BUCKET_SHIFT else MASK_ALL)
        p.credit(MODE_HIGH)
        p.quiet()
        for flow in range(80, 144):
            p.set_flow(flow, [KIND_FAIR, KIND_DEADLINE, KIND_PRIORITY][flow % 3], 0x0180, 7 * (flow % 50))
        p.write(FLOW_FINISH + 81, 0x00345678)

    # reset again at rest, then the first access right after the clear
    p.label("idle")
    p.quiet()
    p.reset(2)
    p.descriptor(90, 64)
    p.read(FLOW_FINISH + 90)
    p.credit(MODE_DEMAND)
    p.quiet()
    p.read(ACCEPTED)
    p.end()


# order_below_base (review case 1): a flow's ranks below the calendar's base, each above the
# array's tail, with one far rank in overflow
def case_order_below_base(program):
    p = program
    p.power_up()
    p.probe_depth()
    p.out_ready(MODE_HIGH)
    p.write(BUCKET_SHIFT, 8)

    # With deadline ranks both rule sets give the same times, so a failure here is the order.
    p.label("deadline")
    for flow in range(96):
        p.set_flow(flow, KIND_DEADLINE, 0, min(16 * flow, 800 - flow))
    p.set_flow(200, KIND_DEADLINE, 0, 16000)
    p.set_flow(201, KIND_DEADLINE, 0x0280, 930)
    p.credit(MODE_LOW)
    p.quiet()
    for flow in range(96):
        p.descriptor(flow, 64, FLAG_BELOW_DEPTH, flow)
    p.idle(8)
    p.descriptor(200)
    p.idle(8)
    for index in range(200):
        p.descriptor(201)
    p.idle(12)
    p.credit(MODE_DEMAND)
    p.quiet()

    # the same in class 2, with ranks set by tags and costs: array up to 800, B at 20,000 and
    # A from 1,000 in steps of 10
    p.label("fair")
    for flow in range(96):
        p.set_flow(flow, KIND_FAIR, 0, 0)
        p.write(FLOW_FINISH + flow, make_rank(CLASS_FAIR, min(17 * flow, 800)))
    p.set_flow(200, KIND_FAIR, 0, 0)
    p.write(FLOW_FINISH + 200, make_rank(CLASS_FAIR, 20000))
    p.set_flow(201, KIND_FAIR, 0x0280, 0)
    p.write(FLOW_FINISH + 201, make_rank(CLASS_FAIR, 1000))
    p.credit(MODE_LOW)
    p.quiet()
    for flow in range(96):
        p.descriptor(flow, 64, FLAG_BELOW_DEPTH, flow)
    p.idle(8)
    p.descriptor(200)
    p.idle(8)
    for index in range(200):
        p.descriptor(201)
    p.idle(12)
    p.credit(MODE_DEMAND)
    p.quiet()
    p.write(BUCKET_SHIFT, SHIFT_RESET)
    p.read(ACCEPTED)
    p.read(DEPARTED)
    p.end()


# pause_hold (review case 2): the counter stops while a held deadline rank is 2^28 behind it
def case_pause_hold(program):
    p = program
    p.power_up()
    p.probe_depth()
    p.out_ready(MODE_HIGH)
    p.set_flow(210, KIND_DEADLINE, 0, 0)
    p.set_flow(211, KIND_DEADLINE, 0, 300)
    p.set_flow(212, KIND_FAIR, 0x0100, 0)

    # The counter is preset 1,000 cycles short of the limit and then runs 3,000 more. A read of
    # CYCLE must find it stopped, and a descriptor of the same flow sent then must leave after
    # the held one.
    p.label("limit")
    p.credit(MODE_LOW)
    p.quiet()
    p.timed_write(CYCLE, 0x01000000)
    p.descriptor(210)
    p.idle(8)
    p.timed_write(CYCLE, 0x01000000 + HOLD_DISTANCE - 1000)
    p.idle(1500)
    p.read(CYCLE)
    p.idle(1500)
    p.read(CYCLE)
    p.descriptor(212)
    p.descriptor(211)
    p.descriptor(210)
    p.idle(300)
    p.read(CYCLE)
    p.idle(12)
    p.credit(MODE_DEMAND)
    p.quiet()
    p.read(CYCLE)

    # Strict-priority entries ahead of the deadlines, so that the earliest deadline sits at one
    # array place after another, ten places deep last. Each of the deadlines (offsets 0 to 1,400)
    # could stop the counter, and only the earliest must. The counter goes back for every round,
    # so the deadline tags, which the scrub raised near the stop, are cleared first.
    p.label("behind")
    for flow in range(262, 272):
        p.set_flow(flow, KIND_PRIORITY, 0, 5 + flow - 262)
    for flow in range(272, 287):
        p.set_flow(flow, KIND_DEADLINE, 0, 100 * (flow - 272))
    for ahead in (0, 3, 7, 10):
        p.credit(MODE_LOW)
        p.quiet()
        start = 0x03000000 + 0x00100000 * ahead
        p.timed_write(CYCLE, start)
        p.idle(8)
        for flow in range(272, 287):
            p.write(FLOW_FINISH + flow, 0)
        for flow in range(262, 262 + ahead):
            p.descriptor(flow)
        for flow in range(272, 287):
            p.descriptor(flow)
        p.idle(8)
        p.timed_write(CYCLE, start + HOLD_DISTANCE - 1000)
        p.idle(1200)
        p.read(CYCLE)
        p.idle(12)
        p.credit(MODE_DEMAND)
        p.quiet()
        p.read(CYCLE)

    # Preset just inside 2^29, where the counter must stop at once. Running on would carry a
    # new rank past 2^29 from the held one, so that it compares earlier and leaves first.
    p.label("half")
    p.timed_write(CYCLE, 0x02000000)
    p.descriptor(210)
    p.idle(8)
    p.timed_write(CYCLE, 0x02000000 + HALF30 - 300)
    p.idle(1000)
    p.read(CYCLE)
    p.descriptor(210)
    p.descriptor(211)
    p.idle(12)
    p.credit(MODE_DEMAND)
    p.quiet()
    p.read(CYCLE)
    for index in range(20):
        p.descriptor(210 + index % 3)
    p.quiet()
    p.end()


# vtime_lead (review case 3): fair queuing far ahead of the counter, then deadline ranks
def case_vtime_lead(program):
    p = program
    p.power_up()
    p.probe_depth()
    p.out_ready(MODE_HIGH)
    p.set_flow(220, KIND_FAIR, 0x4000, 0)
    p.set_flow(221, KIND_DEADLINE, 0, 100)
    p.set_flow(222, KIND_DEADLINE, 0x0100, 2000)
    p.set_flow(223, 3, 0x0100, 0)

    # one fair-queuing flow alone, 4 cycles a byte: virtual time gains about 128 a cycle
    p.label("alone")
    p.credit(MODE_DEMAND)
    for index in range(300):
        p.descriptor(220)
    p.quiet()
    p.read(VTIME)

    # Virtual time preset ahead of the counter by just under 2^29, by more (a lag in 30-bit
    # serial terms) and behind it. Deadline ranks must leave first in every case. The tags are
    # cleared once the new values are in use (class 0 counts as not later), because a jump
    # beyond 2^29 leaves a tag near the old value, or a scrub of it, looking ahead.
    # The last writes all 32 bits: more than 2^31 ahead, where a 32-bit order reads the lead as
    # a lag; the block keeps bits [29:0].
    for label, lead in (("near", HALF30 - 4096), ("beyond", HALF30 + 0x08000000), ("behind", -5000),
                        ("far", 0x9FFF0000)):
        p.label(label)
        p.credit(MODE_LOW)
        p.quiet()
        p.timed_write(CYCLE, 0x00400000)
        p.timed_write(VTIME, (0x00400000 + lead) & MASK32)
        p.idle(16)
        for flow in range(220, 224):
            p.write(FLOW_FINISH + flow, 0)
        for index in range(3):
            p.descriptor(220)
            p.descriptor(223)
        p.descriptor(221)
        p.descriptor(222)
        p.descriptor(220)
        p.descriptor(221)
        p.idle(12)
        p.credit(MODE_DEMAND)
        p.quiet()
        p.read(VTIME)
    p.end()


# strict_priority (review case 4): an older, less urgent rank must not leave ahead
def case_strict_priority(program):
    p = program
    p.power_up()
    p.probe_depth()
    p.out_ready(MODE_HIGH)
    p.set_flow(230, KIND_FAIR, 0x1000, 0)
    p.set_flow(231, KIND_PRIORITY, 0x0400, 10)
    p.set_flow(232, KIND_PRIORITY, 0x0400, 20)
    p.set_flow(233, KIND_DEADLINE, 0, 50)
    p.write(FLOW_FINISH + 231, 0x00012345)
    p.credit(MODE_LOW)
    p.quiet()

    # L waits in the array while three fair-queuing descriptors, already in the output queue,
    # leave and move virtual time; then H comes
    p.label("moved")
    p.out_ready(MODE_LOW)
    p.pulse(0, 3)
    for index in range(3):
        p.descriptor(230)
    p.idle(20)
    p.descriptor(232)
    p.idle(10)
    p.out_ready(MODE_HIGH)
    p.idle(10)
    p.descriptor(231)
    p.idle(12)
    p.pulse(0, 1)
    p.idle(20)
    p.credit(MODE_DEMAND)
    p.quiet()
    p.read(VTIME)
    p.read(FLOW_FINISH + 231)
    p.read(FLOW_FINISH + 232)

    # virtual time written forward while L waits, as a long pause used to raise it
    p.label("written")
    p.credit(MODE_LOW)
    p.descriptor(232)
    p.descriptor(233)
    p.descriptor(230)
    p.idle(8)
    p.timed_write(VTIME, 0x00200000)
    p.descriptor(231)
    p.descriptor(230)
    p.idle(12)
    p.credit(MODE_DEMAND)
    p.quiet()

    # Equal ranks of one flow through overflow, with a second flow of the same priority and
    # later classes in between: each flow in accepted order, every priority rank first.
    p.label("equal")
    for flow in range(100):
        p.set_flow(flow, [KIND_FAIR, KIND_DEADLINE, KIND_PRIORITY][flow % 3], 0x0100, 30 + flow)
    p.credit(MODE_LOW)
    p.quiet()
    for flow in range(100):
        p.descriptor(flow)
    for index in range(120):
        p.descriptor(231 if index % 3 else 232)
        if index % 10 == 4:
            p.descriptor(index // 10)
    p.idle(12)
    p.credit(MODE_RANDOM, 60)
    p.idle(100)
    p.credit(MODE_DEMAND)
    p.quiet()
    p.read(FLOW_FINISH + 231)
    p.end()


# reset_idle (review case 5): reset with a full, idle array and no credit
def case_reset_idle(program):
    p = program
    p.power_up()
    p.probe_depth()
    p.out_ready(MODE_HIGH)
    # Each fill starts from a reset, with the credit counter at zero, and uses flows of its own,
    # so that its ranks do not depend on tags left by earlier traffic.
    for first, count in ((100, 40), (200, 200)):
        p.label("fill%d" % count)
        p.reset(4)
        p.quiet()
        for flow in range(first, first + count):
            p.set_flow(flow, [KIND_FAIR, KIND_DEADLINE, KIND_PRIORITY][flow % 3], 0x0100, 5 * (flow % 64))
        p.credit(MODE_LOW)
        p.quiet()
        for flow in range(first, first + count):
            p.descriptor(flow)
        p.idle(40)
        p.reset(10)
        p.label("after")
        p.pulse(0, 250)
        p.idle(400)
        p.read(STATUS, MASK_STATUS)
        p.read(DEPARTED)
        p.credit(MODE_LOW)
        p.quiet()
        for flow in range(480, 500):
            p.set_flow(flow, KIND_DEADLINE, 0, 10 * (flow % 7))
        p.credit(MODE_DEMAND)
        for flow in range(480, 500):
            p.descriptor(flow)
        p.quiet()
        p.read(ACCEPTED)
        p.read(DEPARTED)
    p.end()


# vtime_class (review case 6): only class-2 departures move virtual time
def case_vtime_class(program):
    p = program
    p.power_up()
    p.probe_depth()
    p.out_ready(MODE_HIGH)
    p.set_flow(250, KIND_DEADLINE, 0, 16000)
    p.set_flow(251, KIND_FAIR, 0x0400, 0)
    p.set_flow(252, KIND_FAIR, 0, 0)
    p.set_flow(253, KIND_DEADLINE, 0, 16000)
    p.set_flow(254, KIND_FAIR, 0, 0)
    p.set_flow(255, KIND_FAIR, 0x4000, 0)
    p.set_flow(256, KIND_FAIR, 0, 0)

    p.label("deadline")
    p.credit(MODE_DEMAND)
    for index in range(4):
        p.descriptor(251)
    p.quiet()
    p.read(VTIME)
    p.descriptor(250)
    p.quiet()
    p.read(VTIME)
    p.descriptor(252)
    p.quiet()
    p.read(VTIME)

    # ranked as deadline, switched to fair queuing while it waits
    p.label("switched")
    p.credit(MODE_LOW)
    p.descriptor(253)
    p.idle(10)
    p.set_flow(253, KIND_FAIR, 0, 0)
    p.idle(10)
    p.credit(MODE_DEMAND)
    p.quiet()
    p.read(VTIME)
    p.descriptor(254)
    p.quiet()
    p.read(VTIME)

    # ranked as fair queuing, switched to deadline while they wait: they still move V
    p.label("reverse")
    p.credit(MODE_LOW)
    for index in range(3):
        p.descriptor(255)
    p.idle(10)
    p.set_flow(255, KIND_DEADLINE, 0, 100)
    p.idle(10)
    p.credit(MODE_DEMAND)
    p.quiet()
    p.read(VTIME)
    p.descriptor(256)
    p.quiet()
    p.read(VTIME)
    p.end()


# Strict-priority bursts into a full array: a fixed set of flows, each with its own priority,
# sends equal ranks while the credit comes at random, so the calendar steps back and the low
# list fills and drains with one flow's descriptors on both sides of base.
def priority_bursts(p, seed, shift, flows, levels, bursts=4):
    choose = random.Random(seed)
    p.power_up()
    p.probe_depth()
    p.out_ready(MODE_HIGH)
    p.write(BUCKET_SHIFT, shift)
    for flow in range(96):
        p.set_flow(flow, KIND_PRIORITY, 0, 0)
    for flow in range(100, 100 + flows):
        p.set_flow(flow, KIND_PRIORITY, 0, choose.randrange(1, levels))

    for burst in range(bursts):
        p.credit(MODE_LOW)
        p.quiet()
        for flow in range(96):
            p.descriptor(flow, 64, FLAG_BELOW_DEPTH, flow)
        p.idle(8)
        for index in range(choose.randrange(20, 200)):
            p.descriptor(100 + choose.randrange(flows))
            if choose.random() < 0.1:
                p.idle(choose.randrange(1, 4))
            if index == 10:
                p.credit(MODE_RANDOM, choose.choice((30, 50, 70, 90)))
        p.idle(12)
        p.credit(MODE_DEMAND)
        p.quiet()
    p.write(BUCKET_SHIFT, SHIFT_RESET)
    p.end()


# one-unit buckets, 24 flows on 23 levels
def case_priority_low_list(program):
    priority_bursts(program, 22, 0, 24, 24)


# Two-unit buckets, six flows. This one sends a flow's descriptors out of order on the RTL as it
# stands, so it is kept out of the bench's runs until the calendar is fixed.
def case_priority_order(program):
    priority_bursts(program, 1, 1, 6, 24)


# Spill below the threshold in a hold cycle. A descriptor of flow 110 spills out of the full array
# while another flow's descriptor goes to overflow below the floor, and the threshold must drop to
# the spill. Left a few units high, it lets the flow's next descriptor into the array, which then
# spills too and is written at the front of the list, ahead of the flow's first one.
def case_spill_hold(program):
    p = program
    p.power_up()
    p.probe_depth()
    p.out_ready(MODE_HIGH)
    p.write(BUCKET_SHIFT, 0)
    for tail, spill, other, waiting in ((0x100, 0x101, 0x103, 0x104), (0x101, 0x102, 0x103, 0x105),
                                        (0x108, 0x10A, 0x10B, 0x10C), (0x10C, 0x10C, 0x10D, 0x10E)):
        p.label("hold%x" % spill)
        for flow in range(96):
            p.set_flow(flow, KIND_PRIORITY, 0, tail)
        for flow in range(100, 108):
            p.set_flow(flow, KIND_PRIORITY, 0, waiting)
        p.set_flow(110, KIND_PRIORITY, 0, spill)
        p.set_flow(111, KIND_PRIORITY, 0, other)
        p.credit(MODE_LOW)
        p.quiet()
        for flow in range(96):
            p.descriptor(flow, 64, FLAG_BELOW_DEPTH, flow)
        p.idle(8)
        for flow in range(100, 108):
            p.descriptor(flow)
        p.idle(16)
        p.descriptor(110)
        p.descriptor(111)
        p.descriptor(110)
        p.idle(12)
        p.credit(MODE_DEMAND)
        p.quiet()
    p.write(BUCKET_SHIFT, SHIFT_RESET)
    p.end()


# Spills below base that the calendar must not answer with a step back. In the first phase flow
# 110 has one descriptor in bucket 13 and more than DEPTH in bucket 15, with bucket 14 free, when a
# spill lands one bucket below base. A step back would make bucket 15 the current one, so the
# flow's later descriptors would be refilled first and leave ahead of its earlier one.
# In the second, six credits move the pointer on to bucket 9 and leave flow 110's first descriptor
# beyond the reach in bucket 15, now bucket 6. A spill eight buckets below base then meets an equal
# rank of the same flow filed into the last bucket, which a step back of eight would carry round to
# bucket 7, ahead of the first. Both spills must join the low list.
def case_step_back(program):
    p = program
    p.power_up()
    p.probe_depth()
    p.out_ready(MODE_HIGH)
    p.write(BUCKET_SHIFT, 4)
    for flow in range(96):
        p.set_flow(flow, KIND_PRIORITY, 0, 0x100)
    for flow in range(100, 106):
        p.set_flow(flow, KIND_PRIORITY, 0, 0x400)
    p.set_flow(110, KIND_PRIORITY, 0, 0x4D0)
    p.set_flow(111, KIND_PRIORITY, 0, 0x3F0)
    p.credit(MODE_LOW)
    p.quiet()
    for flow in range(96):
        p.descriptor(flow, 64, FLAG_BELOW_DEPTH, flow)
    p.idle(8)
    for flow in range(100, 106):
        p.descriptor(flow)
    p.idle(8)
    p.descriptor(110)
    p.set_flow(110, KIND_PRIORITY, 0, 0x4F0)
    for index in range(110):
        p.descriptor(110)
    p.idle(16)
    p.descriptor(111)
    p.idle(12)
    p.credit(MODE_DEMAND)
    p.quiet()

    p.label("reach")
    for flow in range(100, 106):
        p.set_flow(flow, KIND_PRIORITY, 0, 0x3F0)
    for flow in range(112, 117):
        p.set_flow(flow, KIND_PRIORITY, 0, 0x480)
    p.set_flow(110, KIND_PRIORITY, 0, 0x600)
    p.set_flow(111, KIND_PRIORITY, 0, 0x400)
    p.credit(MODE_LOW)
    p.quiet()
    for flow in range(96):
        p.descriptor(flow, 64, FLAG_BELOW_DEPTH, flow)
    p.idle(8)
    for flow in range(100, 106):
        p.descriptor(flow)
    p.idle(8)
    for flow in range(112, 117):
        p.descriptor(flow)
    p.idle(4)
    p.descriptor(110)
    p.idle(16)
    p.pulse(0, 6)
    p.idle(40)
    p.descriptor(111)
    p.descriptor(110)
    p.idle(12)
    p.credit(MODE_DEMAND)
    p.quiet()
    p.write(BUCKET_SHIFT, SHIFT_RESET)
    p.end()

# A pointer move into the clamped last bucket re-anchors base at the lowest rank filed there. The
# first phase ends with a step back, which leaves the last bucket's minimum at 0x3000. In the next
# two, flow 114 (and then 115 below it) is filed beyond the reach, into an empty last bucket and
# below an entry already there. Two credits refill the current bucket and move the pointer into
# the last one, and the flow's next descriptor must queue behind its own waiting ones. A minimum
# left at 0x3000 or 0x220 would lift base above them and let it into the array first.
def case_last_bucket(program):
    p = program
    p.power_up()
    p.probe_depth()
    p.out_ready(MODE_HIGH)
    p.write(BUCKET_SHIFT, 4)

    p.label("back")
    for flow in range(96):
        p.set_flow(flow, KIND_PRIORITY, 0, 0x3000)
    p.set_flow(110, KIND_PRIORITY, 0, 0x3000)
    p.set_flow(111, KIND_PRIORITY, 0, 0x3010)
    p.set_flow(112, KIND_PRIORITY, 0, 0x2000)
    p.credit(MODE_LOW)
    p.quiet()
    for flow in range(96):
        p.descriptor(flow, 64, FLAG_BELOW_DEPTH, flow)
    p.idle(8)
    p.descriptor(110)
    p.idle(4)
    p.descriptor(111)
    p.idle(8)
    p.pulse(0, 1)
    p.idle(16)
    p.descriptor(112)
    p.idle(12)
    p.credit(MODE_DEMAND)
    p.quiet()

    for label, ranks in (("first", (0x200,)), ("lower", (0x220, 0x200))):
        p.label(label)
        for flow in range(96):
            p.set_flow(flow, KIND_PRIORITY, 0, 0x100)
        p.set_flow(113, KIND_PRIORITY, 0, 0x100)
        for index, rank in enumerate(ranks):
            p.set_flow(114 + index, KIND_PRIORITY, 0, rank)
        p.credit(MODE_LOW)
        p.quiet()
        for flow in range(96):
            p.descriptor(flow, 64, FLAG_BELOW_DEPTH, flow)
        p.idle(8)
        p.descriptor(113)
        p.idle(4)
        for index in range(len(ranks)):
            for count in range(6):
                p.descriptor(114 + index)
        p.idle(12)
        p.pulse(0, 2)
        p.idle(24)
        p.descriptor(113 + len(ranks))
        p.idle(12)
        p.credit(MODE_DEMAND)
        p.quiet()
    p.write(BUCKET_SHIFT, SHIFT_RESET)
    p.end()


# Entries filed beyond the reach come back into the array far above base, so a later spill can map
# well above the pointer. Flows 111 and 112 (0x240, 0x380) go beyond the reach and are refilled
# after the pointer reaches them, one move of 15 and one of 8 later. Flow 115 then pushes 0x380 out
# of the full array while flows 116 and 117 (0x360, 0x340) are filed, so that the spill lands in
# the cycle that the pointer moves up to 0x340. It belongs in its own bucket four above the new
# base. In the low list it would lift the floor over flow 117's waiting entry and let the flow's
# next descriptor into the array ahead of it. The credit that frees the pointer is swept over eight
# cycles, since the spill and the move meet in only some of them.
def case_beyond_reach(program):
    p = program
    p.power_up()
    p.probe_depth()
    p.out_ready(MODE_HIGH)
    p.write(BUCKET_SHIFT, 4)
    for flow in range(96):
        p.set_flow(flow, KIND_PRIORITY, 0, 0x100)
    for flow, rank in ((110, 0x100), (111, 0x240), (112, 0x380), (113, 0x2C0), (114, 0x370),
                       (115, 0x0F0), (116, 0x360), (117, 0x340)):
        p.set_flow(flow, KIND_PRIORITY, 0, rank)
    for delay in range(8):
        p.label("pulse%d" % delay)
        p.credit(MODE_LOW)
        p.quiet()
        for flow in range(96):
            p.descriptor(flow, 64, FLAG_BELOW_DEPTH, flow)
        p.idle(8)
        p.descriptor(110)
        p.idle(4)
        p.descriptor(111)
        p.descriptor(112)
        p.idle(8)
        p.pulse(0, 1)
        p.idle(16)
        p.descriptor(113)
        p.idle(8)
        p.pulse(0, 2)
        p.idle(16)
        for index in range(3):
            p.descriptor(114)
        p.idle(8)
        p.pulse(delay, 1)
        p.descriptor(116)
        p.descriptor(117)
        p.descriptor(115)
        p.idle(16)
        p.descriptor(117)
        p.idle(8)
        p.credit(MODE_DEMAND)
        p.quiet()
    p.write(BUCKET_SHIFT, SHIFT_RESET)
    p.end()

# A word held after a descriptor of its flow rereads its own flow-state bank, and every other bank
# must go on reading the scrub's row. The pairs are timed from reset so that flow 147's second word
# is held while the scrub visits flow 261. The held row 36 is flow 145 in flow 261's bank, and flow
# 145 is the only deadline flow, so a scrub that took the held row there would write a deadline tag
# into fair-queuing flow 261. Every flow of that bank is read back. Each phase sends another access
# to the flow as the second word of every pair.
def case_scrub_held(program):
    p = program
    second_words = (
        ("desc", lambda flow: p.descriptor(flow)),
        ("rdparam", lambda flow: p.read(FLOW_PARAM + flow)),
        ("wrparam", lambda flow: p.set_flow(flow, KIND_FAIR)),
        ("rdfinish", lambda flow: p.read(FLOW_FINISH + flow)),
        ("wrfinish", lambda flow: p.write(FLOW_FINISH + flow, make_rank(CLASS_FAIR, 0))),
    )
    for label, second_word in second_words:
        p.reset(4)
        p.label(label)
        p.credit(MODE_HIGH)
        p.out_ready(MODE_HIGH)

        # cycles counted from the first one with rst_n high
        p.idle(275)
        p.set_flow(145, KIND_DEADLINE, 0xC000, 0)
        cycle = 276
        for first, flow in ((1151, 72), (1166, 47), (1169, 71), (1178, 147)):
            p.idle(first - cycle)
            p.descriptor(flow)
            second_word(flow)
            cycle = first + 2
        p.quiet()
        for flow in range(1, FLOWS, 4):
            p.read(FLOW_FINISH + flow)
        p.quiet()
    p.end()


# deadline_lead: a deadline flow that sends faster than its cost. Flow 1 charges 262,124 a
# descriptor and gains two cycles of T, so its tag runs ahead of its base until it leads by 2^27,
# and then stays there. In "far" the tag is written 3 x 2^27 ahead and must not grow. In "limit"
# it is written 32 descriptors short of the limit, reaches it about 100 ahead, and steps once more
# when T catches up. Unbounded, the tag would pass 2^29 ahead during the last 20 descriptors, which
# queue while credit stops, and the flow's next rank would fall back to T and leave first.
def case_deadline_lead(program):
    p = program
    p.power_up()
    p.probe_depth()
    p.out_ready(MODE_HIGH)
    length = 16383
    increment = (length * 0xFFFF) >> 12
    p.set_flow(1, KIND_DEADLINE, 0xFFFF, 0)
    p.set_flow(2, KIND_DEADLINE, 0x0040, 200)

    def pairs(count):
        for index in range(count):
            p.descriptor(1, length)
            p.descriptor(2, 64)

    p.label("far")
    p.credit(MODE_DEMAND)
    p.quiet()
    p.timed_write(CYCLE, 0x01000000)
    p.write(FLOW_FINISH + 1, make_rank(CLASS_DEADLINE, 0x01000000 + 3 * LEAD_LIMIT))
    pairs(8)
    p.quiet()
    p.read(FLOW_FINISH + 1)

    p.label("limit")
    p.timed_write(CYCLE, 0x02000000)
    p.write(FLOW_FINISH + 1, make_rank(CLASS_DEADLINE, 0x02000000 + LEAD_LIMIT + 100 - 32 * (increment - 2)))
    pairs(1555)
    p.credit(MODE_LOW)
    pairs(20)
    p.idle(12)
    p.credit(MODE_DEMAND)
    p.quiet()
    p.read(FLOW_FINISH + 1)
    p.end()

# A step back while the low list's last entry is on its way to the refill buffer. With base 8
# and four-unit buckets, the full array holds priority 4, and flows 100 (9) and 101 (12) wait in
# the refill buffer, read from the current bucket and the next. One credit lets 9 into the array,
# so the pointer moves on to base 12 just as flow 102 (11) is filed. That puts 11 in the low list,
# from which it is read for the buffer. Flow 103 (8) follows three cycles behind and steps the
# calendar back to base 8. The floor must drop to 8 with base, or the flow's next descriptor goes
# to the array and leaves first. The credit is swept over eight cycles, since only some of them
# meet the filing.
def case_floor_step_back(program):
    p = program
    p.power_up()
    p.probe_depth()
    p.out_ready(MODE_HIGH)
    p.write(BUCKET_SHIFT, 2)
    for flow in range(96):
        p.set_flow(flow, KIND_PRIORITY, 0, 4)
    for flow, rank in ((100, 9), (101, 12), (102, 11), (103, 8)):
        p.set_flow(flow, KIND_PRIORITY, 0, rank)
    for delay in range(8):
        p.label("pulse%d" % delay)
        p.credit(MODE_LOW)
        p.quiet()
        for flow in range(96):
            p.descriptor(flow, 64, FLAG_BELOW_DEPTH, flow)
        p.idle(8)
        p.descriptor(100)
        p.idle(8)
        p.descriptor(101)
        p.idle(16)
        p.pulse(delay, 1)
        p.descriptor(102)
        p.idle(2)
        p.descriptor(103)
        p.idle(24)
        p.descriptor(103)
        p.idle(12)
        p.credit(MODE_DEMAND)
        p.quiet()
    p.write(BUCKET_SHIFT, SHIFT_RESET)
    p.end()


# A spill below base with the low list empty steps the calendar back. Flow 110's two equal ranks
# (0x400) are refilled from the current bucket, and the pointer moves up five buckets to flow
# 100's entries (0x450), which fill the refill buffer. Flow 111 then pushes the flow's later
# descriptor out of the full array below base, and its earlier one a few cycles after. The first
# spill takes base back to 0x400, so the second is written ahead of it at the front of the current
# bucket. Had the first joined the low list, the second would step back behind it and the flow's
# later descriptor would leave first.
def case_low_list_step(program):
    p = program
    p.power_up()
    p.probe_depth()
    p.out_ready(MODE_HIGH)
    p.write(BUCKET_SHIFT, 4)
    for flow in range(96):
        p.set_flow(flow, KIND_PRIORITY, 0, 0x100)
    p.set_flow(100, KIND_PRIORITY, 0, 0x450)
    p.set_flow(110, KIND_PRIORITY, 0, 0x400)
    p.set_flow(111, KIND_PRIORITY, 0, 0x0F0)
    p.credit(MODE_LOW)
    p.quiet()
    for flow in range(96):
        p.descriptor(flow, 64, FLAG_BELOW_DEPTH, flow)
    p.idle(8)
    p.descriptor(110)
    p.idle(4)
    p.descriptor(110)
    p.idle(8)
    for index in range(6):
        p.descriptor(100)
    p.idle(12)
    p.pulse(0, 2)
    p.idle(24)
    p.descriptor(111)
    p.idle(8)
    p.descriptor(111)
    p.idle(12)
    p.credit(MODE_DEMAND)
    p.quiet()
    p.write(BUCKET_SHIFT, SHIFT_RESET)
    p.end()

# A step back of 15 buckets followed by a move into the last bucket. With one-unit buckets, flow 1
# (0x3fff) fills the array and overflow's current bucket, and flow 5 (0x100) spills flow 1's
# entries to that bucket's front and puts one entry in the low list. The credit that starts that
# entry toward the refill lets flow 3 (0x3ff0) reach overflow 15 below base, so the calendar steps
# back and flow 1's bucket becomes the last one. When flow 3's bucket is empty, the pointer moves
# into flow 1's bucket, and base must come back to 0x3fff. A flow-5 descriptor then spills flow
# 1's youngest array entry, which must go to the front of that bucket, ahead of the flow's later
# descriptors. The cycles count from the first one with rst_n high, and the credit and flow 3's
# descriptor are swept from three cycles apart in one order to three in the other.
def case_step_back_last(program):
    p = program
    for offset in range(-3, 4):
        p.reset(4)
        p.label("offset%+d" % offset)
        p.credit(MODE_LOW)
        p.out_ready(MODE_HIGH)
        p.idle(130)
        p.set_flow(1, KIND_PRIORITY, 0, 0x3FFF)
        p.set_flow(3, KIND_PRIORITY, 0, 0x3FF0)
        p.set_flow(5, KIND_PRIORITY, 0, 0x100)
        p.write(BUCKET_SHIFT, 0)
        p.idle(10)
        for index in range(68):
            p.descriptor(1)
        p.idle(30)
        for index in range(49):
            p.descriptor(5)
        if offset < 0:
            p.idle(40 + offset)
            p.pulse(-offset, 1)
            p.descriptor(3)
            p.idle(40)
        else:
            p.idle(40)
            p.pulse(0, 1)
            p.idle(offset)
            p.descriptor(3)
            p.idle(40 - offset)
        p.pulse(0, 56)
        p.idle(108)
        p.descriptor(5)
        p.idle(30)
        p.credit(MODE_DEMAND)
        p.quiet()
    p.write(BUCKET_SHIFT, SHIFT_RESET)
    p.end()

CASES = [
    ("workload", case_workload, "sustained rates, overflow in use, every arrival bound for overflow (R3)"),
    ("single_flow", case_single_flow, "one flow offered every cycle, two flow-state banks in turn"),
    ("latency", case_latency, "idle latency and the same-flow pair (R13)"),
    ("config", case_config, "registers, flow fields, reserved words, R8 sequences"),
    ("full", case_full, "full array inserts (R1), one-bucket burst (R4), back-pressure"),
    ("overflow", case_overflow, "R2, R5, R6, spills below base, the last bucket, mixed traffic"),
    ("wrap", case_wrap, "rank and counter wrap, idle flow across it (R7), ranks across 2^31 and 2^32"),
    ("egress", case_egress, "credit limit, out_ready low and toggling (R11), replies first"),
    ("reset", case_reset, "reset in mid-traffic and at rest, first accesses after it (R12)"),
    ("order_below_base", case_order_below_base, "a flow's ranks below the calendar's base (review case 1)"),
    ("pause_hold", case_pause_hold, "counter stopped by a held deadline rank (review case 2)"),
    ("vtime_lead", case_vtime_lead, "virtual time far from the counter, class order (review case 3)"),
    ("strict_priority", case_strict_priority, "priority ranks unmoved by virtual time (review case 4)"),
    ("reset_idle", case_reset_idle, "reset of a full, idle array and overflow (review case 5)"),
    ("vtime_class", case_vtime_class, "only class-2 departures move virtual time (review case 6)"),
    ("priority_low_list", case_priority_low_list, "equal strict-priority ranks through the low list, one-unit buckets"),
    ("priority_order", case_priority_order, "a strict-priority flow's order through overflow past the refill buffer"),
    ("spill_hold", case_spill_hold, "a spill below the threshold while a descriptor is held out of it"),
    ("step_back", case_step_back, "spills below base while the top bucket is taken or the step would carry an entry past the last"),
    ("last_bucket", case_last_bucket, "a pointer move into the last bucket re-anchors base at its lowest rank"),
    ("beyond_reach", case_beyond_reach, "a spill mapped far above base, filed while the pointer moves up"),
    ("scrub_held", case_scrub_held, "the scrub's bank reads while a word is held after its flow's descriptor"),
    ("deadline_lead", case_deadline_lead, "a deadline tag held at 2^27 ahead of its base, ranks that never fall back"),
    ("floor_step_back", case_floor_step_back, "a step back below the low list's entry on its way to the refill buffer"),
    ("low_list_step", case_low_list_step, "a spill below base with the low list empty steps the calendar back"),
    ("step_back_last", case_step_back_last, "a move into the last bucket after a step back of 15 buckets re-anchors base at its edge"),
]

VARIANTS = [
    dict(depth=48, seed=0, in_jitter=0.0, dequeue_jitter=0.0),
    dict(depth=64, seed=1, in_jitter=0.05, dequeue_jitter=0.10),
    dict(depth=96, seed=2, in_jitter=0.10, dequeue_jitter=0.05),
    dict(depth=64, seed=3, in_jitter=0.02, dequeue_jitter=0.20),
]


def expected_results(build, name, seed):
    """Run the program on the ideal block with several depths and timings, and keep the
    results that agree in all of them."""
    agreed = None
    for variant in VARIANTS:
        program = Program(name, seed)
        build(program)
        block = IdealBlock(**variant)
        driver = Driver(program, block, seed=variant["seed"] + 17)
        cycles = driver.run()
        if not driver.done:
            raise RuntimeError("%s: program did not finish in %d cycles" % (name, cycles))
        results = {line: value for line, value in block.results.items() if value is not None}
        if agreed is None:
            agreed = results
            first_cycles = cycles
        else:
            agreed = {line: value for line, value in agreed.items() if results.get(line) == value}
    return program, agreed, first_cycles


def write_case(directory, name, build, seed):
    program, agreed, cycles = expected_results(build, name, seed)
    mask_for = {MASK_ALL: MASK32, MASK_STATUS: 0xFFFFFF, MASK_SHIFT: 0x1F}
    path = os.path.join(directory, name + ".hex")
    with open(path, "w") as output:
        output.write("// generated by python3 model/pifo_model.py gen, do not edit\n")
        output.write("// case %s: %d lines, about %d cycles on the reference timing\n"
                     % (name, len(program.lines), cycles))
        for index, line in enumerate(program.lines):
            if index in agreed and line.op == OP_SEND:
                value = agreed[index]
                if word_kind(line.word) == READ:
                    value &= mask_for.get(line.arg, MASK32) if not (line.flags & FLAG_PROBE) else MASK32
                line.flags |= FLAG_EXPECT
                line.aux = value
            text = line.hex()
            if line.op == OP_LABEL:
                text += "  // " + line.note
            output.write(text + "\n")
    return len(program.lines), len(agreed), cycles


def main(arguments):
    if not arguments or arguments[0] not in ("gen", "list"):
        print("usage: pifo_model.py gen [directory] | list")
        return 2
    if arguments[0] == "list":
        for name, _, summary in CASES:
            print("%-18s %s" % (name, summary))
        return 0
    root = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
    directory = arguments[1] if len(arguments) > 1 else os.path.join(root, "tests", "cases")
    os.makedirs(directory, exist_ok=True)
    for seed, (name, build, _) in enumerate(CASES):
        lines, expected, cycles = write_case(directory, name, build, 1000 + seed)
        print("%-18s %6d lines %5d expected results %7d cycles" % (name, lines, expected, cycles))
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
