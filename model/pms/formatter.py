import bisect
from dataclasses import dataclass

from .expander import DRIVE_0, DRIVE_1, RELEASE, EXPECT_LOW, EXPECT_HIGH, EXPECT_MID
from .resolver import COUNTER_LIMIT

FAIL_BUFFER_DEPTH = 512
DROPPED_LIMIT = 0xFFFFFFFF
EXAMINATION_TURNS = 16      # ticks in one rotation of the shared compare
RECORD_LAG = 3              # ticks from the examination to the first slot


# PIN WAVEFORM

class PinWaveform:
    def __init__(self, pin, entries):
        self.pin = pin
        self.edges = []
        enable = data = 0
        for entry in entries:
            if entry.drive == DRIVE_0:
                state = (1, 0)
            elif entry.drive == DRIVE_1:
                state = (1, 1)
            elif entry.drive == RELEASE:
                state = (0, data)
            else:
                continue
            if state != (enable, data):
                enable, data = state
                self.edges.append((entry.time, enable, data))
        self.ticks = [edge[0] for edge in self.edges]

    def state_before(self, tick):
        position = bisect.bisect_left(self.ticks, tick)
        if position == 0:
            return 0, 0
        return self.edges[position - 1][1:]


# DUT LEVELS

class DutLevels:
    def __init__(self, lines, pins=32):
        self.ticks = [[] for _ in range(pins)]
        self.levels = [[] for _ in range(pins)]
        for tick, pin, level in sorted((line[0], line[1], line[2]) for line in lines):
            self.ticks[pin].append(tick)
            self.levels[pin].append(level)

    def level_seen(self, pin, tick):
        # A level set at TICK reaches the comparators for the strobe at TICK + 1.
        position = bisect.bisect_left(self.ticks[pin], tick)
        if position == 0:
            return "z"
        return self.levels[pin][position - 1]


def pin_level(waveform, dut, tick):
    enable, data = waveform.state_before(tick)
    if enable:
        return str(data)
    return dut.level_seen(waveform.pin, tick)


def comparators(level):
    if level == "1":
        return 1, 0
    if level == "0":
        return 0, 1
    return 0, 0


def strobe_passes(expect, high, low):
    if expect == EXPECT_LOW:
        return low == 1
    if expect == EXPECT_HIGH:
        return high == 1
    if expect == EXPECT_MID:
        return high == 0 and low == 0
    raise ValueError(f"strobe code {expect}")


# FAIL LOGGER

@dataclass(frozen=True)
class FailRecord:
    time: int
    mask: int
    high: int
    low: int

    def text(self):
        return f"{self.time:012x} {self.mask:08x} {self.high:08x} {self.low:08x}"


TIMEOUT_FLAG = 1 << 47
RECORD_TIME_MASK = TIMEOUT_FLAG - 1


def timeout_record(tick, expander, group, missed, high, low):
    mask = expander | (group << 4) | (missed << 6)
    return FailRecord(TIMEOUT_FLAG | (tick & RECORD_TIME_MASK), mask, high, low)


class FailLogger:
    def __init__(self, pins=32, depth=FAIL_BUFFER_DEPTH):
        self.depth = depth
        self.records = []
        self.slots = []
        self.last_slot = None
        self.overflow = False
        self.dropped = 0
        self.counts = [0] * pins
        self.failing_ticks = 0

    def log(self, time, mask, high, low):
        self.failing_ticks += 1
        for pin in range(len(self.counts)):
            if mask >> pin & 1:
                self.counts[pin] = min(self.counts[pin] + 1, COUNTER_LIMIT)
        self.store(FailRecord(time & RECORD_TIME_MASK, mask, high, low), time)

    def store(self, record, slot):
        self.last_slot = slot
        if not self.overflow and len(self.records) < self.depth:
            self.records.append(record)
            self.slots.append(slot)
        else:
            self.drop()

    def drop(self):
        self.overflow = True
        self.dropped = min(self.dropped + 1, DROPPED_LIMIT)


def examination_tick(tick, expander):
    # The shared compare takes slot e at the ticks X with X mod 16 = e.
    return tick + (expander - tick) % EXAMINATION_TURNS


def record_slots(strobe_ticks, timeouts):
    # Records become available in examination order, at X + 3, and each takes
    # the first tick from there that neither a strobe record nor an earlier
    # match-timeout record holds. A record is lost when its expander's last
    # queued record has had no slot before X, since the pin side queues one
    # record per expander. Lost records come back with no slot.
    taken = set(strobe_ticks)
    queued = {}
    slots = []
    last = None
    for tick, expander, record in sorted(timeouts, key=lambda timeout: examination_tick(timeout[0], timeout[1])):
        examined = examination_tick(tick, expander)
        if expander in queued and queued[expander] >= examined:
            slots.append((examined + RECORD_LAG, None, record))
            continue
        slot = examined + RECORD_LAG
        if last is not None:
            slot = max(slot, last + 1)
        while slot in taken:
            slot += 1
        taken.add(slot)
        queued[expander] = last = slot
        slots.append((slot, slot, record))
    return slots


def strobe_records(waveforms, entries_by_pin, dut, last_tick=None):
    strobes = {}
    for pin, entries in enumerate(entries_by_pin):
        for entry in entries:
            if entry.strobe and (last_tick is None or entry.time <= last_tick):
                strobes.setdefault(entry.time, []).append((pin, entry.strobe))

    records = []
    for tick in sorted(strobes):
        high, low = levels_at(waveforms, dut, tick)
        mask = 0
        for pin, expect in strobes[tick]:
            if not strobe_passes(expect, high >> pin & 1, low >> pin & 1):
                mask |= 1 << pin
        if mask:
            records.append((tick, mask, high, low))
    return records, len(strobes)


def levels_at(waveforms, dut, tick):
    high = low = 0
    for waveform in waveforms:
        pin_high, pin_low = comparators(pin_level(waveform, dut, tick))
        high |= pin_high << waveform.pin
        low |= pin_low << waveform.pin
    return high, low


def log_records(logger, records, timeouts):
    # Records reach the buffer in slot order, one per tick. A lost record
    # stops logging as it becomes available, after the record of that tick.
    timed = record_slots([record[0] for record in records], timeouts)
    merged = [(record[0], 0, record) for record in records]
    merged += [(tick, 1 if slot is not None else 2, record) for tick, slot, record in timed]
    for tick, kind, record in sorted(merged, key=lambda item: item[:2]):
        if kind == 0:
            logger.log(*record)
        elif kind == 1:
            logger.store(record, tick)
        else:
            logger.last_slot = tick
            logger.drop()


def evaluate_strobes(waveforms, entries_by_pin, dut, logger, timeouts=(), last_tick=None):
    records, strobe_ticks = strobe_records(waveforms, entries_by_pin, dut, last_tick)
    log_records(logger, records, list(timeouts))
    return strobe_ticks
