# ----------------------------------------------------------------------------
# fst_model.py : cycle reference model of fst_top
# ----------------------------------------------------------------------------

from collections import deque
from dataclasses import dataclass, field

import secded
from secded import CLEAN, CORRECTED, UNCORRECTABLE, POISON_HIT

# Sizes
SU_COUNT = 4
ENTRIES = 512
INDEX_MASK = ENTRIES - 1
ID_VALUE = 0x4654_0001
FORWARD_DEPTH = 4
LOG_DEPTH = 8
COUNTER_MAX = (1 << 32) - 1
COUNT_MASK = (1 << 61) - 1

# Ops
NOP = 0
ADD = 1
METER = 2
CAS = 3

# Slot kinds
UPDATE = 1
RESET_WRITE = 2
ENTRY_READ = 3

# Pipeline offsets from the request's cycle at the port
SU_READ_EDGE = 2
SU_WRITE_EDGE = 6
STU_READ_EDGE = 3
STU_WRITE_EDGE = 7
RESULT_EDGE = 9
REPORT_EDGE = 10
RESET_DELAY = 4

# METER limits
STAMP_LIMIT = 1 << 36
RATE_MASK = (1 << 17) - 1
BURST_MASK = (1 << 26) - 1


def bits(value, low, width):
    return value >> low & ((1 << width) - 1)


def place(value, low, width, field_value):
    mask = ((1 << width) - 1) << low
    return value & ~mask | (field_value << low) & mask


def unpack(vector, width, count):
    return [bits(vector, width * i, width) for i in range(count)]


# ----------------------------------------------------------------------------
# Port-level stimulus and response
# ----------------------------------------------------------------------------

@dataclass
class Request:
    su_op: list = field(default_factory=lambda: [NOP] * SU_COUNT)
    su_index: list = field(default_factory=lambda: [0] * SU_COUNT)
    su_operand: list = field(default_factory=lambda: [0] * SU_COUNT)
    lane_enable: list = field(default_factory=list)
    lane_index: list = field(default_factory=list)
    lane_length: list = field(default_factory=list)

    @classmethod
    def from_ports(cls, lanes, req_su_op, req_su_index, req_su_operand,
                   req_lane_enable, req_lane_index, req_lane_length):
        return cls(unpack(req_su_op, 2, SU_COUNT),
                   unpack(req_su_index, 9, SU_COUNT),
                   unpack(req_su_operand, 64, SU_COUNT),
                   [bool(b) for b in unpack(req_lane_enable, 1, lanes)],
                   unpack(req_lane_index, 9, lanes),
                   unpack(req_lane_length, 16, lanes))

    def lane(self, lane):
        if lane >= len(self.lane_enable):
            return False, 0, 0
        return bool(self.lane_enable[lane]), self.lane_index[lane], self.lane_length[lane]


@dataclass(frozen=True)
class Injection:
    """Bit flips in a stored word, or in the next write of that word."""
    table: int
    index: int
    mask: int
    on_write: bool = False


@dataclass(frozen=True)
class RegisterAccess:
    write: bool
    addr: int
    wdata: int = 0


@dataclass(frozen=True)
class RegisterResponse:
    prdata: int
    pslverr: bool


@dataclass
class CycleInputs:
    req_valid: bool = False
    request: Request = None
    rst_n: bool = True
    presetn: bool = True
    access: RegisterAccess = None
    injections: tuple = ()


@dataclass
class ResultPorts:
    res_valid: int = 0
    res_su_value: int = 0
    res_su_status: int = 0
    res_lane_status: int = 0
    res_action: int = 0

    def su_value(self, su):
        return bits(self.res_su_value, 64 * su, 64)

    def su_kind(self, su):
        return bits(self.res_su_status, 3 * su, 2)

    def su_flag(self, su):
        return bits(self.res_su_status, 3 * su + 2, 1)

    def lane_kind(self, lane):
        return bits(self.res_lane_status, 2 * lane, 2)


@dataclass
class CycleOutputs:
    result: ResultPorts
    qm_report: int
    response: RegisterResponse = None


# ----------------------------------------------------------------------------
# Word fields
# ----------------------------------------------------------------------------

@dataclass
class MeterWord:
    stamp: int
    tc: int
    tp: int
    profile: int

    @classmethod
    def unpack(cls, data):
        return cls(bits(data, 0, 61), bits(data, 61, 26), bits(data, 87, 26), bits(data, 113, 4))

    def pack_into(self, data):
        data = place(data, 0, 61, self.stamp)
        data = place(data, 61, 26, self.tc)
        data = place(data, 87, 26, self.tp)
        return place(data, 113, 4, self.profile)


@dataclass
class MeterProfile:
    cir: int = 0
    pir: int = 0
    cbs: int = 0
    pbs: int = 0


# ----------------------------------------------------------------------------
# Two-rate three-color meter
# ----------------------------------------------------------------------------

GREEN = 0
YELLOW = 1
RED = 2


class Meter:
    """Color-blind trTCM with credit on an absolute time base."""

    @staticmethod
    def credit(rate, now, stamp):
        return (now * rate >> 10) - (stamp * rate >> 10)

    def reference(self, word, now, older, reset_value):
        """Stamp and profile that the refill starts from."""
        if older is not None and older.slot_kind == RESET_WRITE:
            base = MeterWord.unpack(reset_value)
            return base.stamp, base.profile
        if older is not None and older.slot_kind == UPDATE:
            return now - 1, MeterWord.unpack(older.before).profile
        return word.stamp, word.profile

    def update(self, data, length, now, profiles, older=None, reset_value=0):
        word = MeterWord.unpack(data)
        stamp, profile_number = self.reference(word, now, older, reset_value)
        profile = profiles[profile_number]

        # Refill
        if stamp > now or now - stamp >= STAMP_LIMIT:
            tc, tp = profile.cbs, profile.pbs
        else:
            tc = min(word.tc + self.credit(profile.cir, now, stamp), profile.cbs)
            tp = min(word.tp + self.credit(profile.pir, now, stamp), profile.pbs)

        # Color
        if tp < length:
            color = RED
        elif tc < length:
            color = YELLOW
            tp -= length
        else:
            color = GREEN
            tc -= length
            tp -= length

        word.stamp, word.tc, word.tp = now & COUNT_MASK, tc, tp
        return word.pack_into(data), color


# ----------------------------------------------------------------------------
# Error injection register of one table
# ----------------------------------------------------------------------------

FLIP_MASK = 0xFF
ENABLE_BIT = 1 << 31


class InjectRegister:
    """ERR_INJECT: FLIP over the stored check bits and a one-shot ENABLE."""

    def __init__(self):
        self.reset()

    def reset(self):
        self.flip = 0
        self.enable = False
        self.written = None

    def read(self):
        return self.enable << 31 | self.flip

    def write(self, value):
        self.written = value

    def take(self):
        """Flip for a reset write landing now; ENABLE clears with it."""
        if not self.enable:
            return 0
        self.enable = False
        return self.flip

    def edge(self):
        # A write in the cycle of a take wins, and that take used the old value
        if self.written is not None:
            self.flip, self.enable = self.written & FLIP_MASK, bool(self.written & ENABLE_BIT)
            self.written = None


# ----------------------------------------------------------------------------
# Table storage and forwarding
# ----------------------------------------------------------------------------

@dataclass(frozen=True)
class Touch:
    """One slot's access to a word, as held for forwarding."""
    index: int
    slot_kind: int
    before: int
    after: int
    poisoned: bool


@dataclass(frozen=True)
class Fetched:
    data: int
    kind: int
    forwarded: bool
    older: Touch = None

    @property
    def poisoned(self):
        return self.kind in (UNCORRECTABLE, POISON_HIT)


class Table:
    """Macro contents, writes in flight and the forwarding window of one table."""

    def __init__(self, number, codec, write_edge):
        self.number = number
        self.codec = codec
        self.write_edge = write_edge
        self.reserved_mask = 0
        self.injection = InjectRegister()
        self.macro = [0] * ENTRIES
        self.pending = {}
        self.armed = {}
        self.history = deque([None] * FORWARD_DEPTH, maxlen=FORWARD_DEPTH)

    def clear_pipeline(self):
        self.pending.clear()
        self.history = deque([None] * FORWARD_DEPTH, maxlen=FORWARD_DEPTH)

    def inject(self, injection):
        if injection.on_write:
            self.armed[injection.index] = self.armed.get(injection.index, 0) ^ injection.mask
        else:
            self.macro[injection.index] ^= injection.mask

    def fetch(self, index):
        for touch in self.history:
            if touch is not None and touch.index == index:
                kind = POISON_HIT if touch.poisoned else CLEAN
                return Fetched(touch.after, kind, True, touch if touch is self.history[0] else None)
        decoded = self.codec.decode(self.macro[index])
        data = decoded.data
        if decoded.kind == CORRECTED:
            data &= ~self.reserved_mask
        return Fetched(data, decoded.kind, False)

    def commit(self, cycle, touch):
        """Record one slot on this table; touch is None if the slot missed it."""
        self.history.appendleft(touch)
        if touch is None:
            return
        if touch.poisoned:
            word = self.codec.POISON_WORD
        else:
            word = self.codec.encode(touch.after)
        write = (touch.index, word, touch.slot_kind)
        self.pending.setdefault(cycle + self.write_edge, []).append(write)

    def read(self, cycle, index):
        fetched = self.fetch(index)
        self.commit(cycle, Touch(index, ENTRY_READ, fetched.data, fetched.data, fetched.poisoned))
        return Outcome(fetched.kind, data=fetched.data, index=index)

    def reset_write(self, cycle, index, value):
        self.commit(cycle, Touch(index, RESET_WRITE, value, value, False))

    def land_writes(self, edge):
        for index, word, slot_kind in self.pending.pop(edge, []):
            if slot_kind == RESET_WRITE:
                word = self.flip_check_bits(word, self.injection.take())
            self.macro[index] = word ^ self.armed.pop(index, 0)

    def flip_check_bits(self, word, flip):
        return word ^ flip << self.codec.DATA_BITS


# ----------------------------------------------------------------------------
# Units
# ----------------------------------------------------------------------------

@dataclass
class Outcome:
    kind: int = CLEAN
    value: int = 0
    flag: int = 0
    data: int = 0
    index: int = 0


class StatefulUnit:
    """One SU: its table, meter profiles and reset value."""

    def __init__(self, table, meter):
        self.table = table
        table.reserved_mask = table.codec.RESERVED_SU_MASK
        self.meter = meter
        self.profiles = [MeterProfile() for _ in range(16)]
        self.reset_value = 0

    def reset(self):
        self.table.clear_pipeline()
        self.table.injection.reset()
        self.profiles = [MeterProfile() for _ in range(16)]
        self.reset_value = 0

    def execute(self, op, data, operand, now, older):
        if op == ADD:
            count = (bits(data, 0, 117) + operand) % (1 << 117)
            return place(data, 0, 117, count), bits(count, 0, 64), 0
        if op == CAS:
            state = bits(data, 0, 32)
            if state == bits(operand, 32, 32):
                return place(data, 0, 32, bits(operand, 0, 32)), state, 1
            return data, state, 0
        new, color = self.meter.update(data, bits(operand, 0, 16), now, self.profiles,
                                       older, self.reset_value)
        return new, color, 0

    def update(self, cycle, op, index, operand, now):
        fetched = self.table.fetch(index)
        if fetched.poisoned:
            self.table.commit(cycle, Touch(index, UPDATE, fetched.data, fetched.data, True))
            return Outcome(fetched.kind, index=index)
        new, value, flag = self.execute(op, fetched.data, operand, now, fetched.older)
        self.table.commit(cycle, Touch(index, UPDATE, fetched.data, new, False))
        return Outcome(fetched.kind, value, flag, index=index)


class StatisticsLane:
    """One STU lane: byte and packet counters."""

    def __init__(self, table):
        self.table = table
        self.reset_value = 0

    def reset(self):
        self.table.clear_pipeline()
        self.table.injection.reset()
        self.reset_value = 0

    def update(self, cycle, index, length):
        fetched = self.table.fetch(index)
        if fetched.poisoned:
            self.table.commit(cycle, Touch(index, UPDATE, fetched.data, fetched.data, True))
            return Outcome(fetched.kind, index=index)
        data = fetched.data
        data = place(data, 0, 64, bits(data, 0, 64) + length)
        data = place(data, 64, 56, bits(data, 64, 56) + 1)
        self.table.commit(cycle, Touch(index, UPDATE, fetched.data, data, False))
        return Outcome(fetched.kind, index=index)


# ----------------------------------------------------------------------------
# Idle-cycle users: entry reset and entry read
# ----------------------------------------------------------------------------

class EntryResetSequencer:
    def __init__(self):
        self.reset()

    def reset(self):
        self.tables = ()
        self.next_index = 0
        self.last = -1
        self.start_cycle = 0
        self.last_write_edge = -1

    def busy(self, cycle):
        return self.next_index <= self.last or cycle <= self.last_write_edge

    def start(self, cycle, tables, first, last):
        if self.busy(cycle):
            return
        if not tables or first > last:
            return
        self.tables, self.next_index, self.last = tuple(tables), first, last
        self.start_cycle = cycle

    def take(self, cycle, write_edge):
        if cycle <= self.start_cycle or self.next_index > self.last:
            return None
        index = self.next_index
        self.next_index += 1
        self.last_write_edge = cycle + write_edge
        return index, self.tables


class EntryReader:
    def __init__(self):
        self.reset()

    def reset(self):
        self.pending = False
        self.in_flight = False
        self.done = False
        self.table = 0
        self.index = 0
        self.start_cycle = 0
        self.data = 0
        self.kind = 0

    @property
    def busy(self):
        return self.pending or self.in_flight

    def start(self, cycle, table, index, exists):
        if self.busy:
            return
        self.done = False
        if not exists:
            self.data, self.kind, self.done = 0, 0, True
            return
        self.pending, self.table, self.index, self.start_cycle = True, table, index, cycle

    def take(self, cycle):
        if not self.pending or cycle <= self.start_cycle:
            return None
        self.pending, self.in_flight = False, True
        return self.table, self.index

    def complete(self, outcome):
        self.in_flight, self.done = False, True
        self.data = outcome.data
        self.kind = outcome.kind


# ----------------------------------------------------------------------------
# Error counts, east report and log
# ----------------------------------------------------------------------------

@dataclass(frozen=True)
class Event:
    table: int
    index: int
    kind: int


REPORT_ORDER = (UNCORRECTABLE, CORRECTED, POISON_HIT)


def saturating_add(value, amount=1):
    return min(value + amount, COUNTER_MAX)


def log_entry(event):
    return 1 << 31 | event.kind << 28 | event.table << 24 | event.index


class ErrorReporter:
    def __init__(self, tables):
        self.tables = tables
        self.reset()

    def reset(self):
        self.counts = [[0, 0, 0, 0] for _ in range(self.tables)]
        self.last_reported = {kind: self.tables - 1 for kind in REPORT_ORDER}
        self.log = deque()
        self.log_lost = 0
        self.overflow = False
        self.log_first = 0
        self.report_dropped = 0

    def count(self, event):
        self.counts[event.table][event.kind] = saturating_add(self.counts[event.table][event.kind])

    def choose(self, events):
        for kind in REPORT_ORDER:
            tables = {event.table: event for event in events if event.kind == kind}
            if not tables:
                continue
            start = self.last_reported[kind] + 1
            for step in range(self.tables):
                table = (start + step) % self.tables
                if table in tables:
                    self.last_reported[kind] = table
                    return tables[table]
        return None

    def offer_to_log(self, event):
        if not self.log_first:
            self.log_first = log_entry(event)
        if len(self.log) < LOG_DEPTH:
            self.log.append(log_entry(event))
            return True
        self.overflow = True
        return False

    def report(self, events):
        """Counts, reports and logs the events of one slot; returns qm_report."""
        for event in events:
            self.count(event)
        chosen = self.choose(events)
        if chosen is None:
            return 0

        dropped = len(events) - 1
        self.report_dropped = saturating_add(self.report_dropped, dropped)

        loggable = sum(1 for event in events if event.kind in (CORRECTED, UNCORRECTABLE))
        if chosen.kind in (CORRECTED, UNCORRECTABLE) and self.offer_to_log(chosen):
            loggable -= 1
        self.log_lost = saturating_add(self.log_lost, loggable)

        return 1 << 15 | chosen.kind << 13 | chosen.table << 10 | chosen.index << 1 | (dropped > 0)


# ----------------------------------------------------------------------------
# Cycle count
# ----------------------------------------------------------------------------

class CycleCounter:
    def __init__(self):
        self.reset()

    def reset(self):
        self.count = 0
        self.load = None
        self.staged_high = 0
        self.kept_high = 0

    def advance(self):
        if self.load is not None:
            self.count, self.load = self.load, None
        else:
            self.count = (self.count + 1) & COUNT_MASK


# ----------------------------------------------------------------------------
# Register map
# ----------------------------------------------------------------------------

ADDR_ID = 0x000
ADDR_ACTION = 0x004
ADDR_PARAMS = 0x00C
ADDR_ERST_RANGE = 0x010
ADDR_ERST_CTRL = 0x014
ADDR_ERD_CTRL = 0x018
ADDR_ERD_DATA = 0x020
ADDR_ERD_STATUS = 0x030
ADDR_LOG_STATUS = 0x040
ADDR_LOG_DATA = 0x044
ADDR_LOG_LOST = 0x048
ADDR_LOG_FIRST = 0x04C
ADDR_REPORT_DROPPED = 0x050
ADDR_TIME_LO = 0x060
ADDR_TIME_HI = 0x064
ADDR_ERRORS = 0x100
ADDR_ERR_INJECT = 0x110
ADDR_RSTVAL = 0x200
ADDR_PROFILES = 0x400

START_BIT = 1 << 31
DONE_BIT = 1 << 30
ERROR_KINDS = (CORRECTED, UNCORRECTABLE, POISON_HIT)
PROFILE_FIELDS = (("cir", RATE_MASK), ("pir", RATE_MASK), ("cbs", BURST_MASK), ("pbs", BURST_MASK))


def errors_address(table, kind):
    return ADDR_ERRORS + 0x20 * table + 4 * (kind - 1)


def inject_address(table):
    return ADDR_ERR_INJECT + 0x20 * table


def rstval_address(table, word):
    return ADDR_RSTVAL + 0x10 * table + 4 * word


def profile_address(su, profile, name):
    offset = [f for f, _ in PROFILE_FIELDS].index(name)
    return ADDR_PROFILES + 0x100 * su + 0x10 * profile + 4 * offset


class RegisterBank:
    """Address decode of the core registers."""

    def __init__(self, model):
        self.model = model
        self.reset()

    def reset(self):
        tables = self.model.table_count
        self.action = sum(2 << (2 * t) for t in range(tables))
        self.erst_first = 0
        self.erst_last = 0
        self.erst_mask = 0
        self.erd_index = 0
        self.erd_table = 0

    def access(self, cycle, access):
        addr = access.addr & 0xFFC
        handler = self.decode(addr)
        if handler is None:
            return RegisterResponse(0, True)
        read, write = handler
        if access.write:
            write(access.wdata & 0xFFFF_FFFF)
            return RegisterResponse(0, False)
        return RegisterResponse(read(), False)

    def decode(self, addr):
        model = self.model
        fixed = {
            ADDR_ID: (lambda: ID_VALUE, None),
            ADDR_ACTION: (lambda: self.action, self.write_action),
            ADDR_PARAMS: (lambda: model.lanes, None),
            ADDR_ERST_RANGE: (self.read_erst_range, self.write_erst_range),
            ADDR_ERST_CTRL: (self.read_erst_ctrl, self.write_erst_ctrl),
            ADDR_ERD_CTRL: (self.read_erd_ctrl, self.write_erd_ctrl),
            ADDR_ERD_STATUS: (lambda: model.reader.kind, None),
            ADDR_LOG_STATUS: (self.read_log_status, None),
            ADDR_LOG_DATA: (self.read_log_data, None),
            ADDR_LOG_LOST: (lambda: model.reporter.log_lost, self.clear_log_lost),
            ADDR_LOG_FIRST: (lambda: model.reporter.log_first, self.clear_log_first),
            ADDR_REPORT_DROPPED: (lambda: model.reporter.report_dropped, self.clear_report_dropped),
            ADDR_TIME_LO: (self.read_time_low, self.write_time_low),
            ADDR_TIME_HI: (lambda: model.counter.kept_high, self.write_time_high),
        }
        if addr in fixed:
            read, write = fixed[addr]
            return read, write or (lambda value: None)

        if ADDR_ERD_DATA <= addr < ADDR_ERD_DATA + 16:
            word = (addr - ADDR_ERD_DATA) // 4
            return (lambda: self.word_of(model.reader.data, word)), (lambda value: None)

        if ADDR_ERRORS <= addr < ADDR_ERRORS + 0x20 * model.table_count:
            table, offset = divmod(addr - ADDR_ERRORS, 0x20)
            if offset < 12:
                kind = ERROR_KINDS[offset // 4]
                return (lambda: model.reporter.counts[table][kind],
                        lambda value: self.clear_errors(table, kind))
            if offset == ADDR_ERR_INJECT - ADDR_ERRORS:
                injection = model.table(table).injection
                return injection.read, injection.write

        if ADDR_RSTVAL <= addr < ADDR_RSTVAL + 0x10 * model.table_count:
            table, offset = divmod(addr - ADDR_RSTVAL, 0x10)
            word = offset // 4
            return (lambda: self.word_of(model.unit(table).reset_value, word),
                    lambda value: self.write_rstval(table, word, value))

        if ADDR_PROFILES <= addr < ADDR_PROFILES + 0x100 * SU_COUNT:
            su, offset = divmod(addr - ADDR_PROFILES, 0x100)
            profile = model.units[su].profiles[offset // 0x10]
            name, mask = PROFILE_FIELDS[offset % 0x10 // 4]
            return (lambda: getattr(profile, name),
                    lambda value: setattr(profile, name, value & mask))
        return None

    @staticmethod
    def word_of(data, word):
        return bits(data, 32 * word, 24 if word == 3 else 32)

    # Field writes
    def write_action(self, value):
        self.action = value & ((1 << (2 * self.model.table_count)) - 1)

    def read_erst_range(self):
        return self.erst_last << 16 | self.erst_first

    def write_erst_range(self, value):
        self.erst_first, self.erst_last = bits(value, 0, 9), bits(value, 16, 9)

    def mask_width(self):
        return max(6, self.model.table_count)

    def read_erst_ctrl(self):
        busy = self.model.sequencer.busy(self.model.cycle)
        return busy << 31 | self.erst_mask

    def write_erst_ctrl(self, value):
        self.erst_mask = bits(value, 0, self.mask_width())
        if value & START_BIT:
            tables = [t for t in range(self.model.table_count) if self.erst_mask >> t & 1]
            self.model.sequencer.start(self.model.cycle, tables, self.erst_first, self.erst_last)

    def read_erd_ctrl(self):
        reader = self.model.reader
        return reader.busy << 31 | reader.done << 30 | self.erd_table << 16 | self.erd_index

    def write_erd_ctrl(self, value):
        self.erd_index, self.erd_table = bits(value, 0, 9), bits(value, 16, 3)
        if value & START_BIT:
            exists = self.erd_table < self.model.table_count
            self.model.reader.start(self.model.cycle, self.erd_table, self.erd_index, exists)

    def read_log_status(self):
        reporter = self.model.reporter
        return bool(reporter.log_first) << 9 | reporter.overflow << 8 | len(reporter.log)

    def read_log_data(self):
        log = self.model.reporter.log
        return log.popleft() if log else 0

    def clear_log_lost(self, value):
        self.model.reporter.log_lost = 0
        self.model.reporter.overflow = False

    def clear_log_first(self, value):
        self.model.reporter.log_first = 0

    def clear_report_dropped(self, value):
        self.model.reporter.report_dropped = 0

    def clear_errors(self, table, kind):
        self.model.reporter.counts[table][kind] = 0

    def read_time_low(self):
        counter = self.model.counter
        counter.kept_high = bits(counter.count, 32, 29)
        return bits(counter.count, 0, 32)

    def write_time_low(self, value):
        counter = self.model.counter
        counter.load = counter.staged_high << 32 | value

    def write_time_high(self, value):
        self.model.counter.staged_high = bits(value, 0, 29)

    def write_rstval(self, table, word, value):
        unit = self.model.unit(table)
        width = 24 if word == 3 else 32
        data = place(unit.reset_value, 32 * word, width, value)
        if table < SU_COUNT:
            data &= ~secded.RESERVED_SU_MASK
        unit.reset_value = data


# ----------------------------------------------------------------------------
# Slots in flight
# ----------------------------------------------------------------------------

@dataclass
class Slot:
    cycle: int
    kind: int
    now: int = 0
    request: Request = None
    index: int = 0
    tables: tuple = ()
    outcomes: dict = field(default_factory=dict)
    events: list = field(default_factory=list)


# ----------------------------------------------------------------------------
# Top
# ----------------------------------------------------------------------------

class FstModel:
    """fst_top at its ports, one call of step() per clk cycle."""

    result_edge = RESULT_EDGE
    report_edge = REPORT_EDGE
    reset_delay = RESET_DELAY

    def __init__(self, lanes=2, codec=secded, meter=None, table_class=Table,
                 su_class=None, lane_class=None, reporter_class=ErrorReporter,
                 sequencer_class=EntryResetSequencer, registers_class=None):
        if not 1 <= lanes <= 3:
            raise ValueError("LANES must be 1 to 3")
        self.lanes = lanes
        self.table_count = SU_COUNT + lanes
        self.codec = codec
        meter = meter or Meter()
        su_class = su_class or StatefulUnit
        lane_class = lane_class or StatisticsLane
        self.units = [su_class(table_class(n, codec, SU_WRITE_EDGE), meter)
                      for n in range(SU_COUNT)]
        self.lane_units = [lane_class(table_class(SU_COUNT + n, codec, STU_WRITE_EDGE))
                           for n in range(lanes)]
        self.reporter = reporter_class(self.table_count)
        self.sequencer = sequencer_class()
        self.reader = EntryReader()
        self.counter = CycleCounter()
        self.registers = (registers_class or RegisterBank)(self)
        self.cycle = 0
        depth = self.reset_delay + 1
        self.reset_samples = deque([True] * depth, maxlen=depth)
        self.slots = {}
        self.result_register = ResultPorts()
        self.report_register = 0

    def unit(self, table):
        return self.units[table] if table < SU_COUNT else self.lane_units[table - SU_COUNT]

    def table(self, number):
        return self.unit(number).table

    # Reset
    def core_reset(self):
        for unit in self.units + self.lane_units:
            unit.reset()
        self.reporter.reset()
        self.sequencer.reset()
        self.reader.reset()
        self.counter.reset()
        self.registers.reset()
        self.slots.clear()
        self.result_register = ResultPorts()
        self.report_register = 0

    # Cycle
    def step(self, inputs=None):
        inputs = inputs or CycleInputs()
        cycle = self.cycle
        outputs = CycleOutputs(self.result_register, self.report_register)

        for injection in inputs.injections:
            self.table(injection.table).inject(injection)

        # The core takes the reset sampled four edges earlier
        self.reset_samples.append(bool(inputs.rst_n))
        in_reset = not self.reset_samples[0]

        # Register access, served on the state of this cycle
        if inputs.access is not None and inputs.presetn:
            if in_reset:
                outputs.response = RegisterResponse(0, True)
            else:
                outputs.response = self.registers.access(cycle, inputs.access)

        # Writes already at the macro edge still land
        if in_reset:
            for table_unit in self.units + self.lane_units:
                table_unit.table.land_writes(cycle)
            self.core_reset()
            self.cycle += 1
            return outputs

        self.issue(cycle, inputs)
        self.run_units(cycle - SU_READ_EDGE, self.units, 0)
        self.run_units(cycle - STU_READ_EDGE, self.lane_units, SU_COUNT)
        for table_unit in self.units + self.lane_units:
            table_unit.table.land_writes(cycle)
            table_unit.table.injection.edge()
        self.load_result(self.slots.get(cycle - self.result_edge))
        self.load_report(self.slots.pop(cycle - self.report_edge, None))
        self.counter.advance()
        self.cycle += 1
        return outputs

    def issue(self, cycle, inputs):
        now = self.counter.count
        if inputs.req_valid:
            request = inputs.request or Request()
            self.slots[cycle] = Slot(cycle, UPDATE, now, request)
            return

        read = self.reader.take(cycle)
        if read is not None:
            table, index = read
            self.slots[cycle] = Slot(cycle, ENTRY_READ, now, index=index, tables=(table,))
            return

        # Busy holds until the lanes' write edge, the later of the two
        reset = self.sequencer.take(cycle, STU_WRITE_EDGE)
        if reset is not None:
            index, tables = reset
            self.slots[cycle] = Slot(cycle, RESET_WRITE, now, index=index, tables=tables)

    def run_units(self, cycle, units, first_table):
        slot = self.slots.get(cycle)
        for offset, unit in enumerate(units):
            outcome = self.run_table(cycle, slot, first_table + offset, unit)
            if outcome is not None:
                slot.outcomes[first_table + offset] = outcome

    def run_table(self, cycle, slot, number, unit):
        """One slot on one table; returns the outcome if the slot touched it."""
        if slot is None:
            unit.table.commit(cycle, None)
            return None

        if slot.kind == RESET_WRITE:
            if number in slot.tables:
                unit.table.reset_write(cycle, slot.index, unit.reset_value)
            else:
                unit.table.commit(cycle, None)
            return None

        if slot.kind == ENTRY_READ:
            if number not in slot.tables:
                unit.table.commit(cycle, None)
                return None
            outcome = unit.table.read(cycle, slot.index)
        elif number < SU_COUNT:
            request = slot.request
            op = request.su_op[number]
            if op == NOP:
                unit.table.commit(cycle, None)
                return None
            index = request.su_index[number] & INDEX_MASK
            operand = request.su_operand[number]
            outcome = unit.update(cycle, op, index, operand, slot.now)
        else:
            enable, index, length = slot.request.lane(number - SU_COUNT)
            if not enable:
                unit.table.commit(cycle, None)
                return None
            outcome = unit.update(cycle, index & INDEX_MASK, length & 0xFFFF)

        if outcome.kind != CLEAN:
            slot.events.append(Event(number, outcome.index, outcome.kind))
        return outcome

    def load_result(self, slot):
        if slot is not None and slot.kind == ENTRY_READ:
            (table,) = slot.tables
            self.reader.complete(slot.outcomes[table])
        if slot is None or slot.kind != UPDATE:
            self.result_register = ResultPorts()
            return

        result = ResultPorts(res_valid=1)
        for number, outcome in sorted(slot.outcomes.items()):
            if number < SU_COUNT:
                result.res_su_value |= bits(outcome.value, 0, 64) << (64 * number)
                result.res_su_status |= (outcome.flag << 2 | outcome.kind) << (3 * number)
            else:
                result.res_lane_status |= outcome.kind << (2 * (number - SU_COUNT))
            if outcome.kind in (UNCORRECTABLE, POISON_HIT) and not result.res_action:
                result.res_action = bits(self.registers.action, 2 * number, 2)
        self.result_register = result

    def load_report(self, slot):
        events = slot.events if slot is not None else []
        events.sort(key=lambda event: event.table)
        self.report_register = self.reporter.report(events) if events else 0
