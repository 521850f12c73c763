# ----------------------------------------------------------------------------
# test_model.py : checks of the reference model and its code
# ----------------------------------------------------------------------------

import importlib.util
import itertools
import random
import sys
from dataclasses import dataclass, field
from pathlib import Path

import pytest

MODEL_DIR = Path(__file__).resolve().parent
VARIANT_DIR = MODEL_DIR.parent / "tests" / "cases" / "model"
sys.path[:0] = [str(MODEL_DIR), str(VARIANT_DIR)]

import gen_secded_table  # noqa: E402
import secded  # noqa: E402
from fst_model import (  # noqa: E402
    ADD, CAS, METER, NOP, GREEN, YELLOW, RED, START_BIT, DONE_BIT, ENABLE_BIT,
    ADDR_ID, ADDR_ACTION, ADDR_PARAMS, ADDR_ERST_RANGE, ADDR_ERST_CTRL, ADDR_ERD_CTRL,
    ADDR_ERD_DATA, ADDR_ERD_STATUS, ADDR_LOG_STATUS, ADDR_LOG_DATA, ADDR_LOG_LOST,
    ADDR_LOG_FIRST, ADDR_REPORT_DROPPED, ADDR_TIME_LO, ADDR_TIME_HI,
    CycleInputs, Event, FstModel, Injection, MeterWord, RegisterAccess, Request, ResultPorts,
    errors_address, inject_address, profile_address, rstval_address,
)

CORRECTED, UNCORRECTABLE, POISON_HIT = secded.CORRECTED, secded.UNCORRECTABLE, secded.POISON_HIT
BYTES_MASK = (1 << 64) - 1


# ----------------------------------------------------------------------------
# Builds: the real model or a wrong variant
# ----------------------------------------------------------------------------

@dataclass
class Build:
    codec: object = secded
    model_class: type = FstModel
    parts: dict = field(default_factory=dict)

    def model(self, lanes=2):
        return self.model_class(lanes=lanes, codec=self.codec, **self.parts)

    def bench(self, lanes=2):
        return Bench(self.model(lanes))


def load_variant(name):
    spec = importlib.util.spec_from_file_location(name, VARIANT_DIR / f"{name}.py")
    module = importlib.util.module_from_spec(spec)
    spec.loader.exec_module(module)
    variant = dict(module.VARIANT)
    return Build(codec=variant.pop("codec", secded),
                 model_class=variant.pop("model_class", FstModel),
                 parts=variant)


# ----------------------------------------------------------------------------
# Bench: drives the model one cycle at a time
# ----------------------------------------------------------------------------

def request(su=None, lanes=None):
    """su: {unit: (op, index, operand)}, lanes: {lane: (index, length)}"""
    made = Request(lane_enable=[False] * 3, lane_index=[0] * 3, lane_length=[0] * 3)
    for unit, (op, index, operand) in (su or {}).items():
        made.su_op[unit], made.su_index[unit], made.su_operand[unit] = op, index, operand
    for lane, (index, length) in (lanes or {}).items():
        made.lane_enable[lane], made.lane_index[lane], made.lane_length[lane] = True, index, length
    return made


class Bench:
    def __init__(self, model):
        self.model = model
        self.results = {}
        self.reports = {}
        self.idle_outputs_clean = True

    @property
    def cycle(self):
        return self.model.cycle

    def step(self, req=None, access=None, injections=(), rst_n=True, presetn=True):
        cycle = self.model.cycle
        outputs = self.model.step(CycleInputs(req is not None, req, rst_n, presetn, access,
                                              tuple(injections)))
        if outputs.result.res_valid:
            self.results[cycle] = outputs.result
        elif outputs.result != ResultPorts():
            self.idle_outputs_clean = False
        if outputs.qm_report:
            self.reports[cycle] = outputs.qm_report
        return outputs

    def idle(self, cycles=1):
        for _ in range(cycles):
            self.step()

    def write(self, addr, value, req=None):
        response = self.step(req, RegisterAccess(True, addr, value)).response
        assert response is not None and not response.pslverr, hex(addr)

    def read(self, addr):
        response = self.step(None, RegisterAccess(False, addr)).response
        assert response is not None and not response.pslverr, hex(addr)
        return response.prdata

    def set_rstval(self, table, data):
        for word in range(4):
            self.write(rstval_address(table, word), data >> (32 * word) & 0xFFFF_FFFF)

    def entry_reset(self, values, first, last=None):
        """values: {table: data}; returns once every write is done."""
        for table, data in values.items():
            self.set_rstval(table, data)
        self.write(ADDR_ERST_RANGE, (first if last is None else last) << 16 | first)
        self.write(ADDR_ERST_CTRL, START_BIT | sum(1 << t for t in values))
        for _ in range(2000):
            if not self.read(ADDR_ERST_CTRL) & START_BIT:
                return
        raise AssertionError("entry reset never finished")

    def entry_read(self, table, index):
        self.write(ADDR_ERD_CTRL, START_BIT | table << 16 | index)
        for _ in range(100):
            if self.read(ADDR_ERD_CTRL) & DONE_BIT:
                break
        else:
            raise AssertionError("entry read never finished")
        data = sum(self.read(ADDR_ERD_DATA + 4 * word) << (32 * word) for word in range(4))
        return data, self.read(ADDR_ERD_STATUS)

    def set_time(self, value):
        """Loads the count; returns the cycle whose count is value."""
        self.write(ADDR_TIME_HI, value >> 32)
        self.write(ADDR_TIME_LO, value & 0xFFFF_FFFF)
        return self.cycle

    def set_profile(self, su, profile, cir, pir, cbs, pbs):
        for name, value in (("cir", cir), ("pir", pir), ("cbs", cbs), ("pbs", pbs)):
            self.write(profile_address(su, profile, name), value)

    def error_counts(self, table):
        return tuple(self.read(errors_address(table, kind))
                     for kind in (CORRECTED, UNCORRECTABLE, POISON_HIT))

    def drain_log(self):
        entries = []
        while self.read(ADDR_LOG_STATUS) & 0xF:
            entries.append(self.read(ADDR_LOG_DATA))
        return entries

    def flip(self, table, index, mask, on_write=False):
        self.step(injections=[Injection(table, index, mask, on_write)])


def report_fields(word):
    return {"kind": word >> 13 & 3, "table": word >> 10 & 7, "index": word >> 1 & 0x1FF,
            "dropped": word & 1}


def log_word(kind, table, index):
    return 1 << 31 | kind << 28 | table << 24 | index


def meter_word(stamp, tc, tp, profile):
    return MeterWord(stamp, tc, tp, profile).pack_into(0)


def credit(rate, now, stamp):
    return now * rate // 1024 - stamp * rate // 1024


def su_legal(rng):
    return rng.getrandbits(117)


TWO_BITS = 0b11 << 20


# ----------------------------------------------------------------------------
# Code checks
# ----------------------------------------------------------------------------

def check_single_bit_errors_corrected(build):
    codec, rng = build.codec, random.Random(11)
    for data in [0, secded.DATA_MASK] + [rng.getrandbits(120) for _ in range(150)]:
        word = codec.encode(data)
        for bit in range(128):
            decoded = codec.decode(word ^ 1 << bit)
            assert (decoded.kind, decoded.data) == (CORRECTED, data), (hex(data), bit)


def check_double_bit_errors_uncorrectable(build):
    codec, rng = build.codec, random.Random(12)
    pairs = list(itertools.combinations(range(128), 2))
    for data in [0] + [su_legal(rng) for _ in range(12)]:
        word = codec.encode(data)
        for low, high in pairs:
            assert codec.decode(word ^ 1 << low ^ 1 << high).kind == UNCORRECTABLE, (low, high)
    for _ in range(5000):
        low, high = rng.sample(range(128), 2)
        word = codec.encode(rng.getrandbits(120)) ^ 1 << low ^ 1 << high
        assert codec.decode(word).kind == UNCORRECTABLE


def check_poison_and_its_flips_decode_as_poison(build):
    codec = build.codec
    assert codec.decode(codec.POISON_WORD).kind == POISON_HIT
    for bit in range(128):
        assert codec.decode(codec.POISON_WORD ^ 1 << bit).kind == POISON_HIT, bit


def check_poison_word_figures(build):
    codec = build.codec
    word = codec.POISON_WORD
    assert word == 0xBBE0_0000_0000_0000_E000_0000_0000_0000
    assert word >> 120 == 0xBB
    assert (codec.syndrome(word), codec.parity(word)) == (3, 0)
    assert codec.DATA_POSITIONS[:5] == (3, 5, 6, 7, 9)

    text = gen_secded_table.report(codec)
    assert "0xBBE0_0000_0000_0000_E000_0000_0000_0000" in text
    assert "check byte  0xBB" in text
    assert "0:  3    1:  5    2:  6    3:  7    4:  9" in text


def check_legal_su_words_far_from_poison(build):
    codec, rng = build.codec, random.Random(13)
    poison = codec.POISON_WORD
    reserved = secded.RESERVED_SU_MASK

    # Construction: three reserved bits apart, and both sides of even parity
    assert poison & reserved == reserved
    assert codec.parity(poison) == 0
    for data in [0, (1 << 117) - 1] + [su_legal(rng) for _ in range(2000)]:
        word = codec.encode(data)
        assert word & reserved == 0 and codec.parity(word) == 0
        assert (word ^ poison).bit_count() >= 4

    # The nearest legal words: the difference holds the reserved bits plus an
    # odd set X with syndrome 3 ^ s(reserved); a single bit never fits.
    target = 3 ^ codec.syndrome(reserved)
    free_bits = [b for b in range(128) if not reserved >> b & 1]
    assert not [b for b in free_bits if codec.syndrome(1 << b) == target]
    nearest = None
    for triple in itertools.combinations(free_bits, 3):
        extra = sum(1 << b for b in triple)
        if codec.syndrome(extra) == target:
            nearest = poison ^ reserved ^ extra
            break
    assert nearest is not None
    assert codec.syndrome(nearest) == 0 and codec.parity(nearest) == 0
    assert nearest & reserved == 0
    assert (nearest ^ poison).bit_count() == 6

    # One error on the nearest legal word is corrected back, never poisoned
    for bit in range(128):
        decoded = codec.decode(nearest ^ 1 << bit)
        assert (decoded.kind, decoded.data) == (CORRECTED, nearest & secded.DATA_MASK)


def check_counter_words_never_poison(build):
    codec, rng = build.codec, random.Random(14)
    su_counts = list(range(4096)) + [su_legal(rng) for _ in range(3000)]
    su_counts += [1 << n for n in range(117)] + [(1 << n) - 1 for n in range(118)]
    lane_words = [packets << 64 | count for packets in range(16) for count in range(256)]
    lane_words += [rng.getrandbits(53) << 64 | rng.getrandbits(61) for _ in range(3000)]
    words = [codec.encode(data) for data in su_counts + lane_words]
    for word in words:
        assert codec.decode(word).kind == secded.CLEAN
    for word in words[:300] + words[-300:]:
        for bit in range(128):
            assert codec.decode(word ^ 1 << bit).kind == CORRECTED, (hex(word), bit)


def check_cleared_entry_check_bit_0(build):
    codec = build.codec
    cleared = codec.encode(0)
    assert cleared == 0
    decoded = codec.decode(cleared ^ 1 << 120)
    assert (decoded.kind, decoded.data) == (CORRECTED, 0)


def check_lane_residual_case(build):
    codec = build.codec
    poison = codec.POISON_WORD

    # No codeword at distance 1: one bit cannot give syndrome 3 with even parity
    assert all(codec.syndrome(poison ^ 1 << b) or codec.parity(poison ^ 1 << b)
               for b in range(128))

    near = []
    for low, high in itertools.combinations(range(128), 2):
        word = poison ^ 1 << low ^ 1 << high
        if codec.syndrome(word) == 0 and codec.parity(word) == 0:
            near.append((word, low, high))
    assert near

    # Every lane word at distance 2 needs bytes >= 2^61 and packets >= 2^53
    for word, _, _ in near:
        assert word & BYTES_MASK >= 1 << 61
        assert word >> 64 & ((1 << 56) - 1) >= 1 << 53

    # One such word: the poison data with its own check bits
    legal = codec.encode(poison & secded.DATA_MASK)
    assert any(word == legal for word, _, _ in near)
    assert codec.decode(legal).kind == secded.CLEAN
    assert codec.decode(legal ^ 1 << 120).kind == POISON_HIT


# ----------------------------------------------------------------------------
# Model checks: operations, latency and lanes
# ----------------------------------------------------------------------------

def check_add_cas_results(build):
    bench = build.bench()
    bench.idle(3)
    first = bench.cycle
    bench.step(request({0: (ADD, 5, 3), 1: (CAS, 7, 0 << 32 | 9), 3: (ADD, 2, BYTES_MASK)}))
    bench.step(request({0: (ADD, 5, 4), 1: (CAS, 7, 9 << 32 | 1), 3: (ADD, 2, BYTES_MASK)}))
    bench.step(request({1: (CAS, 7, 9 << 32 | 2), 2: (NOP, 7, 5)}))
    bench.idle(15)

    assert sorted(bench.results) == [first + 10, first + 11, first + 12]
    assert bench.idle_outputs_clean
    one, two, three = (bench.results[first + n] for n in (10, 11, 12))
    assert [one.su_value(u) for u in range(4)] == [3, 0, 0, BYTES_MASK]
    assert [one.su_flag(u) for u in range(4)] == [0, 1, 0, 0]
    assert [two.su_value(u) for u in range(4)] == [7, 9, 0, BYTES_MASK - 1]
    assert [two.su_flag(u) for u in range(4)] == [0, 1, 0, 0]
    assert [three.su_value(u) for u in range(4)] == [0, 1, 0, 0]
    assert three.res_su_status == 0 and three.res_action == 0

    assert bench.entry_read(3, 2) == ((1 << 65) - 2, 0)
    bench.entry_reset({0: (1 << 117) - 1}, 9)
    start = bench.cycle
    bench.step(request({0: (ADD, 9, 2)}))
    bench.idle(12)
    assert bench.results[start + 10].su_value(0) == 1


def check_lane_counts(build):
    bench = build.bench()
    bench.entry_reset({4: ((1 << 56) - 1) << 64 | (1 << 64) - 50}, 3)
    bench.step(Request.from_ports(2, 0, 0, 0, req_lane_enable=0b11, req_lane_index=3 << 9 | 3,
                                  req_lane_length=7 << 16 | 100))
    bench.step(request(lanes={0: (3, 100)}))
    bench.step(request(lanes={0: (4, 65535)}))
    bench.idle(12)
    assert bench.entry_read(4, 3) == (1 << 64 | 150, 0)
    assert bench.entry_read(4, 4) == (1 << 64 | 65535, 0)
    assert bench.entry_read(5, 3) == (1 << 64 | 7, 0)
    assert bench.entry_read(5, 4) == (0, 0)


def check_slot_order_random_traffic(build):
    bench, rng = build.bench(), random.Random(15)
    words = {}
    expected = {}
    for _ in range(3000):
        if rng.random() < 0.2:
            bench.step()
            continue
        su, lanes = {}, {}
        for unit in range(4):
            op, index, operand = rng.choice((NOP, ADD, CAS)), rng.randrange(4), rng.getrandbits(8)
            state = words.get((unit, index), 0)
            if op == ADD:
                words[(unit, index)] = state + operand
                expected[(bench.cycle, unit)] = state + operand
            elif op == CAS:
                operand = (state if rng.random() < 0.5 else state + 1) << 32 | operand
                if operand >> 32 == state:
                    words[(unit, index)] = operand & 0xFF
                expected[(bench.cycle, unit)] = state
            su[unit] = (op, index, operand)
        for lane in range(2):
            if rng.random() < 0.7:
                index, length = rng.randrange(4), rng.randrange(1 << 16)
                lanes[lane] = (index, length)
                words[(4 + lane, index)] = words.get((4 + lane, index), 0) + (1 << 64 | length)
        bench.step(request(su, lanes))
    bench.idle(12)

    for (cycle, unit), value in expected.items():
        assert bench.results[cycle + 10].su_value(unit) == value, (cycle, unit)
    for (table, index), value in words.items():
        assert bench.entry_read(table, index) == (value, 0), (table, index)


# ----------------------------------------------------------------------------
# Model checks: METER
# ----------------------------------------------------------------------------

CIR, PIR, CBS, PBS = 1024, 2048, 10_000, 20_000


STAMP_EDGE = 1 << 36


def check_meter_stamps_far_from_now(build):
    bench = build.bench()
    base = (1 << 50) + 12_345
    loaded = bench.set_time(base)
    bench.set_profile(0, 1, CIR, PIR, CBS, PBS)
    stamps = {10: base - (1 << 40), 11: base + (1 << 40), 12: base - 1000,
              13: base - STAMP_EDGE, 14: base - STAMP_EDGE + 1000}
    for index, stamp in stamps.items():
        bench.entry_reset({0: meter_word(stamp, 0, 0, 1)}, index)

    start = bench.cycle
    now = base + start - loaded
    for index in stamps:
        bench.step(request({0: (METER, index, 1500)}))
    bench.idle(12)
    colors = [bench.results[start + 10 + n].su_value(0) for n in range(len(stamps))]

    # 13 is past the full-refill limit; 14 refills by rate and is capped
    assert colors == [GREEN, GREEN, YELLOW, GREEN, GREEN]
    recent = now + 2
    expected = meter_word(recent, credit(CIR, recent, base - 1000),
                          credit(PIR, recent, base - 1000) - 1500, 1)
    assert bench.entry_read(0, 12) == (expected, 0)
    assert bench.entry_read(0, 10) == (meter_word(now, CBS - 1500, PBS - 1500, 1), 0)


def check_meter_fractional_rates(build):
    bench = build.bench()
    bench.set_profile(0, 2, 1, 1537, (1 << 26) - 1, (1 << 26) - 1)
    bench.entry_reset({0: meter_word(0, 0, 0, 2)}, 20)
    start = bench.cycle
    for _ in range(10_000):
        bench.step(request({0: (METER, 20, 0)}))
    bench.idle(12)
    last = start + 9_999
    assert all(bench.results[start + 10 + n].su_value(0) == GREEN for n in range(10_000))
    expected = meter_word(last, credit(1, last, 0), credit(1537, last, 0), 2)
    assert bench.entry_read(0, 20) == (expected, 0)


def check_meter_k1_after_update(build):
    bench = build.bench()
    bench.set_profile(0, 1, CIR, PIR, CBS, PBS)
    bench.entry_reset({0: meter_word(0, 0, 0, 1)}, 30, 31)
    bench.idle(3000)

    start = bench.cycle
    bench.step(request({0: (ADD, 30, 0)}))
    bench.step(request({0: (METER, 30, 1500)}))
    bench.step(request({0: (ADD, 31, 0)}))
    bench.step()
    bench.step(request({0: (METER, 31, 1500)}))
    bench.idle(12)

    # k = 1 behind the ADD: one cycle of credit only
    assert bench.results[start + 11].su_value(0) == RED
    assert bench.entry_read(0, 30) == (meter_word(start + 1, 1, 2, 1), 0)
    # k = 2: refill from the stored stamp
    assert bench.results[start + 14].su_value(0) == GREEN


def meter_behind_reset_write(bench, index, value, length):
    """Entry-resets one SU 0 word and meters it in the next slot."""
    bench.set_rstval(0, value)
    bench.write(ADDR_ERST_RANGE, index << 16 | index)
    bench.write(ADDR_ERST_CTRL, START_BIT | 1)
    bench.step()
    bench.step(request({0: (METER, index, length)}))
    bench.idle(12)
    return bench.results[bench.cycle - 3].su_value(0)


def check_meter_k1_after_reset_write(build):
    bench = build.bench()
    base = 1 << 40
    loaded = bench.set_time(base)
    bench.set_profile(0, 3, CIR, PIR, CBS, PBS)
    bench.entry_reset({0: meter_word(base, 0, 0, 3)}, 40, 41)
    bench.idle(20)

    # Reset value far in the past: both buckets full
    now = base + bench.cycle + 7 - loaded
    assert meter_behind_reset_write(bench, 40, meter_word(0, 0, 0, 3), 1500) == GREEN
    assert bench.entry_read(0, 40) == (meter_word(now, CBS - 1500, PBS - 1500, 3), 0)

    # Reset value 100 cycles old: refill from its stamp onto its buckets
    now = base + bench.cycle + 7 - loaded
    assert meter_behind_reset_write(bench, 41, meter_word(now - 100, 5, 7, 3), 100) == GREEN
    assert bench.entry_read(0, 41) == (meter_word(now, 5, 107, 3), 0)


# ----------------------------------------------------------------------------
# Model checks: stored errors and forwarding
# ----------------------------------------------------------------------------

def run_updates(bench, su, index, offsets, op=ADD, operand=1):
    start = bench.cycle
    for offset in range(offsets[-1] + 1):
        bench.step(request({su: (op, index, operand)}) if offset in offsets else None)
    bench.idle(14)
    return [bench.results[start + offset + 10] for offset in offsets]


def check_hot_word_single_error_counted_once(build):
    bench = build.bench()
    bench.entry_reset({0: 1000}, 50, 53)
    bench.flip(0, 50, 1 << 7)

    # Stored error, then slots at k = 1 to 5
    start = bench.cycle
    results = run_updates(bench, 0, 50, [0, 1, 3, 6, 10, 15])
    assert [r.su_kind(0) for r in results] == [CORRECTED, 0, 0, 0, 0, 0]
    assert [r.su_value(0) for r in results] == [1001, 1002, 1003, 1004, 1005, 1006]
    assert bench.error_counts(0) == (1, 0, 0)
    assert bench.reports == {start + 11: 1 << 15 | CORRECTED << 13 | 50 << 1}
    assert bench.drain_log() == [log_word(CORRECTED, 0, 50)]

    # Error in the write of a hot word, overwritten inside the window
    bench.flip(0, 51, 1 << 9, on_write=True)
    results = run_updates(bench, 0, 51, [0, 1, 2, 3, 4, 5, 12])
    assert [r.su_kind(0) for r in results] == [0] * 7
    assert results[-1].su_value(0) == 1007

    # Error in a write read back at k = 4 (forwarded) and at k = 5 (decoded)
    bench.flip(0, 52, 1 << 9, on_write=True)
    results = run_updates(bench, 0, 52, [0, 4, 13])
    assert [r.su_kind(0) for r in results] == [0, 0, 0]
    bench.flip(0, 53, 1 << 9, on_write=True)
    results = run_updates(bench, 0, 53, [0, 5, 6])
    assert [r.su_kind(0) for r in results] == [0, CORRECTED, 0]
    assert bench.error_counts(0) == (2, 0, 0)


def check_hot_word_double_error(build):
    bench = build.bench()
    bench.entry_reset({1: 500}, 60)
    bench.flip(1, 60, TWO_BITS)
    start = bench.cycle
    results = run_updates(bench, 1, 60, [0, 1, 2, 3, 4, 5, 9])
    assert [r.su_kind(1) for r in results] == [UNCORRECTABLE] + [POISON_HIT] * 6
    assert all(r.su_value(1) == 0 and r.res_action == 2 for r in results)
    assert bench.error_counts(1) == (0, 1, 6)
    assert bench.reports[start + 11] == 1 << 15 | UNCORRECTABLE << 13 | 1 << 10 | 60 << 1
    assert bench.drain_log() == [log_word(UNCORRECTABLE, 1, 60)]
    assert bench.model.table(1).macro[60] == secded.POISON_WORD

    # The slot right after an entry reset uses the reset value
    bench.set_rstval(1, 800)
    bench.write(ADDR_ERST_RANGE, 60 << 16 | 60)
    bench.write(ADDR_ERST_CTRL, START_BIT | 1 << 1, request({0: (ADD, 0, 1)}))
    bench.step()
    start = bench.cycle
    bench.step(request({1: (ADD, 60, 1)}))
    bench.idle(12)
    assert bench.results[start + 10].su_kind(1) == 0
    assert bench.results[start + 10].su_value(1) == 801
    assert bench.error_counts(1) == (0, 1, 6)


# ----------------------------------------------------------------------------
# Model checks: report and log
# ----------------------------------------------------------------------------

def poison_words(bench, words):
    """Poisons each (table, index) through a decoded double-bit error."""
    for table, index in words:
        bench.entry_reset({table: 0}, index)
        bench.flip(table, index, TWO_BITS)
    for table, index in words:
        assert bench.entry_read(table, index)[1] == UNCORRECTABLE
    bench.write(ADDR_LOG_LOST, 0)
    bench.write(ADDR_LOG_FIRST, 0)
    bench.write(ADDR_REPORT_DROPPED, 0)
    bench.drain_log()
    for table, _ in words:
        for kind in (CORRECTED, UNCORRECTABLE, POISON_HIT):
            bench.write(errors_address(table, kind), 0)
    bench.reports.clear()


def check_poisoned_hot_word_log(build):
    bench = build.bench()
    poison_words(bench, [(0, 70)])
    bench.entry_reset({2: 0}, 80)
    bench.entry_reset({1: 0}, 81)
    bench.flip(2, 80, TWO_BITS)
    bench.flip(1, 81, 1 << 3)

    start = bench.cycle
    for offset in range(100):
        ops = {0: (ADD, 70, 1)}
        if offset == 50:
            ops[2] = (ADD, 80, 1)
        if offset == 60:
            ops[1] = (ADD, 81, 1)
        bench.step(request(ops))
    bench.idle(14)

    reports = [report_fields(bench.reports.get(start + 11 + n, 0)) for n in range(100)]
    assert reports[50] == {"kind": UNCORRECTABLE, "table": 2, "index": 80, "dropped": 1}
    assert reports[60] == {"kind": CORRECTED, "table": 1, "index": 81, "dropped": 1}
    others = [r for n, r in enumerate(reports) if n not in (50, 60)]
    assert all(r == {"kind": POISON_HIT, "table": 0, "index": 70, "dropped": 0} for r in others)

    assert bench.read(ADDR_LOG_STATUS) == 1 << 9 | 2
    assert bench.read(ADDR_LOG_FIRST) == log_word(UNCORRECTABLE, 2, 80)
    assert bench.drain_log() == [log_word(UNCORRECTABLE, 2, 80), log_word(CORRECTED, 1, 81)]
    assert bench.read(ADDR_LOG_LOST) == 0
    assert bench.read(ADDR_REPORT_DROPPED) == 2
    assert bench.error_counts(0) == (0, 0, 100)
    assert bench.error_counts(1) == (1, 0, 0)
    assert bench.error_counts(2) == (0, 1, 0)


def check_report_round_robin(build):
    bench = build.bench()
    poison_words(bench, [(0, 90), (1, 90), (3, 90)])
    start = bench.cycle
    for _ in range(12):
        bench.step(request({0: (ADD, 90, 1), 1: (ADD, 90, 1), 3: (ADD, 90, 1)}))
    bench.idle(14)
    reports = [report_fields(bench.reports[start + 11 + n]) for n in range(12)]
    assert [r["table"] for r in reports] == [0, 1, 3] * 4
    assert all(r["kind"] == POISON_HIT and r["dropped"] == 1 for r in reports)
    assert bench.read(ADDR_REPORT_DROPPED) == 24
    assert bench.read(ADDR_LOG_STATUS) == 0


def check_error_counters_saturate(build):
    model = build.model()
    reporter = model.reporter
    reporter.counts[4][CORRECTED] = (1 << 32) - 2
    for _ in range(3):
        reporter.report([Event(4, 9, CORRECTED)])
    assert reporter.counts[4][CORRECTED] == (1 << 32) - 1
    assert reporter.log_lost == 0 and len(reporter.log) == 3


# ----------------------------------------------------------------------------
# Model checks: entry read, entry reset, registers
# ----------------------------------------------------------------------------

def check_entry_read(build):
    bench = build.bench()
    value = 0x12_3456_789A_BCDE_F012_3456_789A_BCDE
    bench.entry_reset({3: value}, 100)
    bench.flip(3, 100, 1 << 40)
    assert bench.entry_read(3, 100) == (value, CORRECTED)
    assert [report_fields(word) for word in bench.reports.values()] == [
        {"kind": CORRECTED, "table": 3, "index": 100, "dropped": 0}]
    assert bench.entry_read(3, 100) == (value, 0)
    assert bench.error_counts(3) == (1, 0, 0)

    bench.entry_reset({5: value}, 101)
    bench.flip(5, 101, TWO_BITS)
    assert bench.entry_read(5, 101) == (secded.POISON_DATA, UNCORRECTABLE)
    assert bench.entry_read(5, 101) == (secded.POISON_DATA, POISON_HIT)
    assert bench.read(ADDR_ERD_DATA + 4) == 0xE000_0000
    assert bench.read(ADDR_ERD_DATA + 12) == 0xE0_0000

    bench.write(ADDR_ERD_CTRL, START_BIT | 7 << 16 | 3)
    assert bench.read(ADDR_ERD_CTRL) == DONE_BIT | 7 << 16 | 3
    assert bench.read(ADDR_ERD_STATUS) == 0
    assert [bench.read(ADDR_ERD_DATA + 4 * w) for w in range(4)] == [0] * 4


def check_entry_reset_sequencer(build):
    bench = build.bench()
    bench.step(request({0: (ADD, 4, 1), 1: (ADD, 7, 1)}, {0: (10, 1)}))
    bench.idle(12)
    bench.set_rstval(0, 0x1111)
    bench.set_rstval(4, 0x2222)
    bench.write(rstval_address(0, 3), 0xFF_FFFF)
    assert bench.read(rstval_address(0, 3)) == 0x1F_FFFF
    bench.set_rstval(0, 0x1111)
    bench.write(ADDR_ERST_RANGE, 9 << 16 | 5)

    # Requests every cycle hold the sequence back
    bench.write(ADDR_ERST_CTRL, START_BIT | 1 << 4 | 1, request({0: (ADD, 9, 1)}))
    start = bench.cycle
    for _ in range(20):
        bench.step(request({0: (ADD, 9, 1)}))
    assert bench.read(ADDR_ERST_CTRL) == START_BIT | 1 << 4 | 1
    for _ in range(40):
        if not bench.read(ADDR_ERST_CTRL) & START_BIT:
            break
    assert [bench.results[start + 10 + n].su_value(0) for n in range(20)] == list(range(2, 22))

    counted = 1 << 64 | 1
    for index in range(4, 11):
        inside = 5 <= index <= 9
        assert bench.entry_read(0, index)[0] == (0x1111 if inside else int(index == 4))
        assert bench.entry_read(4, index)[0] == (0x2222 if inside else counted * (index == 10))
    assert bench.entry_read(1, 7)[0] == 1

    # FIRST above LAST writes nothing
    bench.write(ADDR_ERST_RANGE, 3 << 16 | 4)
    bench.write(ADDR_ERST_CTRL, START_BIT | 1)
    assert not bench.read(ADDR_ERST_CTRL) & START_BIT
    assert bench.entry_read(0, 4)[0] == 1

    # With three lanes, mask bit 6 selects the third lane
    bench = build.bench(lanes=3)
    bench.entry_reset({6: 0x3333}, 0, 511)
    assert bench.entry_read(6, 511) == (0x3333, 0)
    assert bench.entry_read(5, 511) == (0, 0)


def check_registers(build):
    for lanes in (1, 2, 3):
        bench = build.bench(lanes)
        assert bench.read(ADDR_ID) == 0x4654_0001
        assert bench.read(ADDR_ID | 3) == 0x4654_0001
        assert bench.read(ADDR_PARAMS) == lanes
        assert bench.read(ADDR_ACTION) == sum(2 << (2 * t) for t in range(4 + lanes))
        bench.write(ADDR_ID, 0)
        assert bench.read(ADDR_ID) == 0x4654_0001

        unmapped = [0x008, 0x01C, 0x034, 0x054, 0x068, 0x10C, 0x100 + 0x20 * (4 + lanes),
                    0x200 + 0x10 * (4 + lanes), 0x800, 0xFFC]
        for addr in unmapped:
            for access in (RegisterAccess(False, addr), RegisterAccess(True, addr, 1)):
                response = bench.step(access=access).response
                assert (response.prdata, response.pslverr) == (0, True), hex(addr)

        bench.write(profile_address(3, 15, "pbs"), 0xFFFF_FFFF)
        assert bench.read(profile_address(3, 15, "pbs")) == (1 << 26) - 1
        bench.write(profile_address(2, 4, "cir"), 0xFFFF_FFFF)
        assert bench.read(profile_address(2, 4, "cir")) == (1 << 17) - 1


def check_action_of_poisoned_result(build):
    bench = build.bench()
    poison_words(bench, [(2, 5)])
    start = bench.cycle
    bench.step(request({2: (ADD, 5, 1)}))
    bench.idle(12)
    assert bench.results[start + 10].res_action == 2

    bench.write(ADDR_ACTION, 1 << 10 | 3 << 2 | 1)
    poison_words(bench, [(1, 6), (5, 6)])
    start = bench.cycle
    bench.step(request({0: (ADD, 6, 1), 1: (ADD, 6, 1)}, {1: (6, 64)}))
    bench.step(request(lanes={1: (6, 64)}))
    bench.step(request({0: (ADD, 6, 1)}, {0: (6, 64)}))
    bench.idle(12)
    assert [bench.results[start + 10 + n].res_action for n in range(3)] == [3, 1, 0]
    assert bench.results[start + 10].lane_kind(1) == POISON_HIT


# ----------------------------------------------------------------------------
# Model checks: resets and time
# ----------------------------------------------------------------------------

def check_core_reset(build):
    bench = build.bench()
    bench.write(ADDR_ACTION, 0)
    bench.idle(2)
    origin = bench.cycle
    assert origin == 3
    reads = {12: ADDR_ID, 15: ADDR_ID, 17: ADDR_TIME_LO}
    responses = {}
    for u in range(18):
        access = RegisterAccess(False, reads[u]) if u in reads else None
        outputs = bench.step(request({0: (ADD, 200 + u, 1)}, {0: (200 + u, 1)}), access,
                             rst_n=u not in (10, 11, 12))
        responses[u] = outputs.response
    bench.idle(14)

    # Reset sampled low at edge a = origin + 10
    assert responses[12].pslverr is False and responses[12].prdata == 0x4654_0001
    assert responses[15].pslverr is True
    assert (responses[17].pslverr, responses[17].prdata) == (False, 0)
    returned = sorted(cycle - 10 - origin for cycle in bench.results)
    assert returned == [0, 1, 2, 3, 4, 17]
    assert bench.results[origin + 27].su_value(0) == 1
    for u in range(18):
        assert bench.entry_read(0, 200 + u)[0] == int(u <= 8 or u == 17), u
        assert bench.entry_read(4, 200 + u)[0] == int(u <= 7 or u == 17) * (1 << 64 | 1), u
    assert bench.read(ADDR_ACTION) == 0xAAA


def check_apb_reset(build):
    bench = build.bench()
    bench.write(ADDR_ACTION, 0x123)
    outputs = bench.step(access=RegisterAccess(True, ADDR_ACTION, 0x3F), presetn=False)
    assert outputs.response is None
    outputs = bench.step(access=RegisterAccess(False, ADDR_ACTION), presetn=False)
    assert outputs.response is None
    assert bench.read(ADDR_ACTION) == 0x123


def check_time_registers(build):
    bench = build.bench()
    loaded = bench.set_time(0x1234 << 32 | 0xFFFF_FFF0)
    bench.idle(0x20)
    low = bench.read(ADDR_TIME_LO)
    assert low == (0xFFFF_FFF0 + bench.cycle - 1 - loaded) & 0xFFFF_FFFF
    assert bench.read(ADDR_TIME_HI) == 0x1235
    bench.write(ADDR_TIME_HI, 0x7)
    assert bench.read(ADDR_TIME_HI) == 0x1235


# ----------------------------------------------------------------------------
# Model checks: error injection
# ----------------------------------------------------------------------------

SU_VALUE = 0x1A_2B3C_4D5E_6F70_8192_A3B4_C5D6_E7F8
LANE_VALUE = 0xC3_5A69_0F1E_2D3C_4B5A_6978_8796_A5B4
POISON_NEAR_FLIPS = (0x03, 0x01, 0x02, 0x07, 0x0B, 0x13, 0x23, 0x43, 0x83)


def injected_outcome(flip, data, reserved=0):
    """Data and kind of the first decode of an injected word, by FLIP's class."""
    weight = flip.bit_count()
    if weight == 0:
        return data, 0
    if weight == 1:
        return data, CORRECTED
    if weight % 2 == 0:
        return secded.POISON_DATA, UNCORRECTABLE
    bit = secded.DATA_POSITIONS.index(flip & 0x7F)
    return (data ^ 1 << bit) & ~reserved, CORRECTED


def arm(bench, table, flip):
    bench.write(inject_address(table), ENABLE_BIT | flip)


def lane_counted(data, length):
    packets = ((data >> 64) + 1) & ((1 << 56) - 1)
    return packets << 64 | (data + length) & BYTES_MASK


def check_inject_flip_classes(build):
    codec, rng = build.codec, random.Random(21)
    for data in (0, su_legal(rng), rng.getrandbits(120)):
        word = codec.encode(data)
        clean, check_bits, uncorrectable, data_bits = [], [], [], {}
        for flip in range(256):
            stored = word ^ flip << codec.DATA_BITS
            assert codec.syndrome(stored) == flip & 0x7F
            assert codec.parity(stored) == flip.bit_count() & 1
            decoded = codec.decode(stored)
            changed = decoded.data ^ data
            if decoded.kind == secded.CLEAN:
                assert changed == 0
                clean.append(flip)
            elif decoded.kind == CORRECTED and not changed:
                check_bits.append(flip)
            elif decoded.kind == CORRECTED:
                assert changed.bit_count() == 1, hex(flip)
                data_bits[changed.bit_length() - 1] = flip
            else:
                assert decoded.kind == UNCORRECTABLE, hex(flip)
                uncorrectable.append(flip)

        # 1 zero, 8 check-bit, 120 data-bit and 127 even patterns
        assert clean == [0]
        assert check_bits == [1 << j for j in range(8)]
        assert sorted(data_bits) == list(range(120))
        assert len(uncorrectable) == 127
        assert all(flip.bit_count() % 2 == 0 for flip in uncorrectable)

        # A data bit's pattern is its position, made odd by FLIP[7]
        for bit, flip in data_bits.items():
            position = codec.DATA_POSITIONS[bit]
            assert flip & 0x7F == position
            assert flip >> 7 == 1 - position.bit_count() % 2
        assert [data_bits[bit] for bit in (0, 117, 118, 119)] == [0x83, 0xFD, 0xFE, 0x7F]


def check_inject_outcome_by_flip(build):
    bench = build.bench()
    values = {1: SU_VALUE, 5: LANE_VALUE}
    for flip in range(256):
        for table in values:
            arm(bench, table, flip)
        bench.entry_reset(values, flip)
        for table, value in values.items():
            reserved = secded.RESERVED_SU_MASK if table < 4 else 0
            data, kind = injected_outcome(flip, value, reserved)
            assert bench.entry_read(table, flip) == (data, kind), (table, hex(flip))
            assert bench.read(inject_address(table)) == flip
            stored = secded.POISON_WORD if kind == UNCORRECTABLE else secded.encode(data)
            assert bench.model.table(table).macro[flip] == stored
    assert bench.error_counts(1) == (128, 127, 0)
    assert bench.error_counts(5) == (128, 127, 0)

    # Clean, check bit 4, data bit 0 and uncorrectable through updates
    bench = build.bench()
    for offset, flip in enumerate((0x00, 0x10, 0x83, 0x03)):
        arm(bench, 0, flip)
        arm(bench, 4, flip)
        bench.entry_reset({0: SU_VALUE, 4: LANE_VALUE}, 40 + offset)
    start = bench.cycle
    for offset in range(4):
        bench.step(request({0: (ADD, 40 + offset, 1)}))
        bench.step(request(lanes={0: (40 + offset, 64)}))
    bench.idle(14)

    su_results = [bench.results[start + 10 + 2 * n] for n in range(4)]
    lane_results = [bench.results[start + 11 + 2 * n] for n in range(4)]
    kinds = [0, CORRECTED, CORRECTED, UNCORRECTABLE]
    assert [r.su_kind(0) for r in su_results] == kinds
    assert [r.lane_kind(0) for r in lane_results] == kinds
    assert [r.su_value(0) for r in su_results] == [SU_VALUE + 1 & BYTES_MASK] * 2 + [
        (SU_VALUE ^ 1) + 1 & BYTES_MASK, 0]
    assert [r.res_action for r in su_results + lane_results] == [0, 0, 0, 2] * 2

    expected = {}
    for n, kind in enumerate(kinds):
        if kind:
            fields = {"kind": kind, "index": 40 + n, "dropped": 0}
            expected[start + 11 + 2 * n] = {**fields, "table": 0}
            expected[start + 12 + 2 * n] = {**fields, "table": 4}
    assert {cycle: report_fields(word) for cycle, word in bench.reports.items()} == expected
    assert bench.drain_log() == [log_word(kind, table, 40 + n)
                                 for n, kind in enumerate(kinds) if kind for table in (0, 4)]
    assert bench.error_counts(0) == (2, 1, 0)
    assert bench.error_counts(4) == (2, 1, 0)
    assert bench.read(inject_address(0)) == 0x03

    assert bench.entry_read(0, 41) == (SU_VALUE + 1, 0)
    assert bench.entry_read(0, 42) == ((SU_VALUE ^ 1) + 1, 0)
    assert bench.entry_read(0, 43) == (secded.POISON_DATA, POISON_HIT)
    assert bench.entry_read(4, 41) == (lane_counted(LANE_VALUE, 64), 0)
    assert bench.entry_read(4, 42) == (lane_counted(LANE_VALUE ^ 1, 64), 0)
    assert bench.entry_read(4, 43) == (secded.POISON_DATA, POISON_HIT)


def check_inject_su_reserved_bits(build):
    bench = build.bench()
    patterns = {117: 0xFD, 118: 0xFE, 119: 0x7F}
    for offset, flip in enumerate(patterns.values()):
        arm(bench, 2, flip)
        arm(bench, 4, flip)
        bench.entry_reset({2: SU_VALUE, 4: LANE_VALUE}, 50 + offset)
    start = bench.cycle
    for offset in range(3):
        bench.step(request({2: (ADD, 50 + offset, 0)}))
    bench.idle(14)

    # Corrected at an SU with its data unchanged; a lane takes the flip
    for offset, bit in enumerate(patterns):
        result = bench.results[start + 10 + offset]
        assert (result.su_kind(2), result.su_value(2)) == (CORRECTED, SU_VALUE & BYTES_MASK)
        assert bench.entry_read(2, 50 + offset) == (SU_VALUE, 0)
        assert bench.model.table(2).macro[50 + offset] == secded.encode(SU_VALUE)
        assert bench.entry_read(4, 50 + offset) == (LANE_VALUE ^ 1 << bit, CORRECTED)
    assert bench.error_counts(2) == (3, 0, 0)


def check_inject_distance(build):
    bench = build.bench()

    # Updates and entry reads leave an armed register alone
    arm(bench, 0, 0x03)
    results = run_updates(bench, 0, 70, [0, 6, 12])
    assert [r.su_kind(0) for r in results] == [0, 0, 0]
    assert bench.entry_read(0, 70) == (3, 0)
    assert bench.read(inject_address(0)) == ENABLE_BIT | 0x03

    # First access at k = 1 to 5 from the injecting write
    bench.set_rstval(0, 1000)
    bench.set_rstval(4, 5 << 64 | 700)
    first, later = [], []
    for k in range(1, 6):
        index = 60 + k
        arm(bench, 0, 0x03)
        arm(bench, 4, 0x03)
        bench.write(ADDR_ERST_RANGE, index << 16 | index)
        bench.write(ADDR_ERST_CTRL, START_BIT | 1 << 4 | 1)
        bench.idle(k)
        start = bench.cycle
        bench.step(request({0: (ADD, index, 1)}, {0: (index, 64)}))
        bench.idle(14)
        first.append(bench.results[start + 10])
        assert bench.read(inject_address(0)) == 0x03
        assert bench.read(inject_address(4)) == 0x03
        start = bench.cycle
        bench.step(request({0: (ADD, index, 1)}, {0: (index, 64)}))
        bench.idle(14)
        later.append(bench.results[start + 10])

    assert [(r.su_kind(0), r.lane_kind(0)) for r in first] == [(0, 0)] * 4 + [(UNCORRECTABLE,) * 2]
    assert [r.su_value(0) for r in first] == [1001] * 4 + [0]
    assert [(r.su_kind(0), r.lane_kind(0)) for r in later] == [(0, 0)] * 4 + [(POISON_HIT,) * 2]
    assert [r.su_value(0) for r in later] == [1002] * 4 + [0]
    assert bench.error_counts(0) == (0, 1, 1)
    assert bench.error_counts(4) == (0, 1, 1)
    twice = lane_counted(lane_counted(5 << 64 | 700, 64), 64)
    assert [bench.entry_read(4, 60 + k) for k in range(1, 5)] == [(twice, 0)] * 4


def check_inject_lane_poison_data(build):
    codec = build.codec
    poison = secded.POISON_DATA

    # The nine FLIPs within one bit of the poison word, and none for an SU
    stored = codec.encode(poison) ^ codec.POISON_WORD
    near = [flip for flip in range(256) if (stored ^ flip << codec.DATA_BITS).bit_count() <= 1]
    assert sorted(near) == sorted(POISON_NEAR_FLIPS)
    su_data = poison & ~secded.RESERVED_SU_MASK
    stored = codec.encode(su_data) ^ codec.POISON_WORD
    assert min((stored ^ flip << codec.DATA_BITS).bit_count() for flip in range(256)) == 3

    bench = build.bench()
    for flip in range(256):
        values = {4: poison, 3: poison} if flip in POISON_NEAR_FLIPS else {4: poison}
        for table in values:
            arm(bench, table, flip)
        bench.entry_reset(values, flip)
        if flip in POISON_NEAR_FLIPS:
            assert bench.entry_read(4, flip) == (poison, POISON_HIT), hex(flip)
            expected = injected_outcome(flip, su_data, secded.RESERVED_SU_MASK)
            assert bench.entry_read(3, flip) == expected, hex(flip)
        else:
            assert bench.entry_read(4, flip) == injected_outcome(flip, poison), hex(flip)
    assert bench.error_counts(4)[POISON_HIT - 1] == 9
    assert bench.error_counts(3)[POISON_HIT - 1] == 0


def check_inject_range_first_only(build):
    bench = build.bench()
    arm(bench, 2, 0x10)
    arm(bench, 5, 0x03)
    bench.entry_reset({2: SU_VALUE, 5: LANE_VALUE}, 20, 27)
    assert bench.read(inject_address(2)) == 0x10
    assert bench.read(inject_address(5)) == 0x03
    assert bench.entry_read(2, 20) == (SU_VALUE, CORRECTED)
    assert bench.entry_read(5, 20) == (secded.POISON_DATA, UNCORRECTABLE)
    for index in range(21, 28):
        assert bench.entry_read(2, index) == (SU_VALUE, 0), index
        assert bench.entry_read(5, index) == (LANE_VALUE, 0), index

    # A register write in the cycle in which index 30 lands is taken by index 31
    bench.set_rstval(3, SU_VALUE)
    arm(bench, 3, 0x01)
    bench.write(ADDR_ERST_RANGE, 37 << 16 | 30)
    bench.write(ADDR_ERST_CTRL, START_BIT | 1 << 3)
    bench.idle(6)
    arm(bench, 3, 0x02)
    bench.idle(10)
    assert bench.read(inject_address(3)) == 0x02
    clean = secded.encode(SU_VALUE)
    stored = [clean ^ 0x01 << 120, clean ^ 0x02 << 120] + [clean] * 6
    assert bench.model.table(3).macro[30:38] == stored


def check_inject_register(build):
    for lanes in (1, 2, 3):
        bench = build.bench(lanes)
        tables = 4 + lanes
        for table in range(tables):
            assert bench.read(inject_address(table)) == 0
            bench.write(inject_address(table), 0xFFFF_FFFF)
            assert bench.read(inject_address(table)) == ENABLE_BIT | 0xFF
        for addr in (0x10C, 0x114, 0x11C, inject_address(tables)):
            response = bench.step(access=RegisterAccess(False, addr)).response
            assert (response.prdata, response.pslverr) == (0, True), hex(addr)

    # FLIP without ENABLE injects nothing
    bench = build.bench()
    bench.entry_reset({1: 55}, 81)
    bench.write(inject_address(1), 0x03)
    bench.entry_reset({1: 77}, 80)
    assert bench.entry_read(1, 80) == (77, 0)
    assert bench.read(inject_address(1)) == 0x03

    # An APB reset alone keeps the register, and the write it abandons is lost
    arm(bench, 1, 0x03)
    outputs = bench.step(access=RegisterAccess(True, inject_address(1), 0), presetn=False)
    assert outputs.response is None
    assert bench.read(inject_address(1)) == ENABLE_BIT | 0x03

    # A core reset clears it and cuts the injecting write in flight
    bench.write(ADDR_ERST_RANGE, 81 << 16 | 81)
    bench.write(ADDR_ERST_CTRL, START_BIT | 1 << 1)
    for _ in range(3):
        bench.step(rst_n=False)
    bench.idle(8)
    assert bench.read(inject_address(1)) == 0
    assert bench.entry_read(1, 81) == (55, 0)
    bench.entry_reset({1: 77}, 82)
    assert bench.entry_read(1, 82) == (77, 0)
    assert bench.error_counts(1) == (0, 0, 0)


# ----------------------------------------------------------------------------
# Each check on the model, and on the wrong variant it must reject
# ----------------------------------------------------------------------------

CHECKS = {
    check_single_bit_errors_corrected: "decode_data_index",
    check_double_bit_errors_uncorrectable: "decode_parity_blind",
    check_poison_and_its_flips_decode_as_poison: "decode_correct_first",
    check_poison_word_figures: "poison_low_bits",
    check_legal_su_words_far_from_poison: "poison_low_bits",
    check_counter_words_never_poison: "poison_check_byte",
    check_cleared_entry_check_bit_0: "poison_check_byte",
    check_lane_residual_case: "poison_low_bits",
    check_add_cas_results: "result_late",
    check_lane_counts: "lane_carry",
    check_slot_order_random_traffic: "table_window_three",
    check_meter_stamps_far_from_now: "meter_wrapping_stamp",
    check_meter_fractional_rates: "meter_relative_credit",
    check_meter_k1_after_update: "meter_no_k1_rule",
    check_meter_k1_after_reset_write: "meter_k1_reset_as_update",
    check_hot_word_single_error_counted_once: "table_decode_on_forward",
    check_hot_word_double_error: "table_decode_on_forward",
    check_poisoned_hot_word_log: "reporter_logs_poison",
    check_report_round_robin: "reporter_fixed_priority",
    check_error_counters_saturate: "reporter_counts_wrap",
    check_entry_read: "table_read_no_writeback",
    check_entry_reset_sequencer: "sequencer_drops_last",
    check_registers: "registers_unmapped_ok",
    check_action_of_poisoned_result: "registers_action_reset_zero",
    check_core_reset: "reset_one_edge_early",
    check_apb_reset: "apb_reset_ignored",
    check_time_registers: "registers_time_high_staged",
    check_inject_flip_classes: "decode_data_index",
    check_inject_outcome_by_flip: "inject_data_bits",
    check_inject_su_reserved_bits: "decode_su_reserved_kept",
    check_inject_distance: "inject_any_write",
    check_inject_lane_poison_data: "decode_correct_first",
    check_inject_range_first_only: "inject_clears_flip",
    check_inject_register: "inject_kept_on_core_reset",
}


def name_of(check):
    return check.__name__.removeprefix("check_")


@pytest.mark.parametrize("check", CHECKS, ids=name_of)
def test_model(check):
    check(Build())


@pytest.mark.parametrize("check", CHECKS, ids=name_of)
def test_wrong_variant_rejected(check):
    with pytest.raises(AssertionError):
        check(load_variant(CHECKS[check]))


def test_every_check_has_a_variant():
    defined = {value for name, value in globals().items() if name.startswith("check_")}
    assert defined == set(CHECKS)
    present = {path.stem for path in VARIANT_DIR.glob("*.py")} - {"variant"}
    assert set(CHECKS.values()) == present
