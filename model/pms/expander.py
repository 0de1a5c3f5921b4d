import copy
from dataclasses import dataclass, field

from .asm import ADDRESS_MASK, DATA_MASK, parity_ok

TIME_BITS = 48
TIME_MASK = (1 << TIME_BITS) - 1
TIME_MAX = TIME_MASK

DRIVE = 0
STROBE = 1

DRIVE_0 = 1
DRIVE_1 = 2
RELEASE = 3
EXPECT_LOW = 1
EXPECT_HIGH = 2
EXPECT_MID = 3

SPI = 0
I2C = 1
UART = 2

EVENT_LIMIT = 4_000_000
WORD_LIMIT = 40_000_000


class ModelError(Exception):
    pass


@dataclass(frozen=True)
class Event:
    time: int
    expander: int
    pin: int
    kind: int
    value: int
    address: int
    guarantee: int      # G sampled with this write

    @property
    def group(self):
        return self.pin >> 3

    def encode(self):
        return (self.value << 56) | (self.kind << 55) | ((self.pin & 7) << 52) | (self.expander << 48) | self.time


@dataclass
class ExpanderRun:
    index: int
    start: int
    events: list = field(default_factory=list)
    state: str = "running"      # done, program, parity or match_timeout
    error_addr: int = None
    reason: str = ""
    words: int = 0
    final_guarantee: int = 0
    commands: list = field(default_factory=list)    # (address, start time, cursor after, event count)
    matches: list = field(default_factory=list)     # MatchOutcome of every MATCH finished

    def group_events(self, group):
        return [event for event in self.events if event.group == group]

    @property
    def stopped(self):
        return self.state in ("program", "parity")


class _Stop(Exception):
    def __init__(self, state, reason):
        super().__init__(reason)
        self.state = state
        self.reason = reason


# SERIAL TRANSACTIONS

def serial_actions(protocol, check, start, stop, expected, data, cursor, period, pins):
    clock = pins & 31
    out = (pins >> 5) & 31
    data_in = (pins >> 10) & 31
    half = period // 2
    quarter = period // 4
    actions = []

    def drive(time, pin, level):
        actions.append((time, pin, DRIVE, DRIVE_1 if level else DRIVE_0))

    def release(time, pin):
        actions.append((time, pin, DRIVE, RELEASE))

    def strobe(time, pin, level):
        actions.append((time, pin, STROBE, EXPECT_HIGH if level else EXPECT_LOW))

    if protocol == SPI:
        for bit in range(8):
            time = cursor + bit * period
            drive(time, out, (data >> (7 - bit)) & 1)
            drive(time, clock, 0)
            drive(time + half, clock, 1)
            if check:
                strobe(time + half, data_in, (expected >> (7 - bit)) & 1)
        drive(cursor + 8 * period, clock, 0)
        cursor += 8 * period

    elif protocol == I2C:
        if start:
            release(cursor, out)
            release(cursor, clock)
            drive(cursor + quarter, out, 0)
            cursor += period
        for slot in range(9):
            time = cursor + slot * period
            bit = (data >> (7 - slot)) & 1 if slot < 8 else 1
            drive(time, clock, 0)
            if bit:
                release(time + quarter, out)
            else:
                drive(time + quarter, out, 0)
            release(time + 2 * quarter, clock)
            if slot == 8 and check:
                strobe(time + 3 * quarter, data_in, 0)
        cursor += 9 * period
        if stop:
            drive(cursor, clock, 0)
            drive(cursor + quarter, out, 0)
            release(cursor + 2 * quarter, clock)
            release(cursor + 3 * quarter, out)
            cursor += period

    elif protocol == UART:
        frame = [0] + [(data >> bit) & 1 for bit in range(8)] + [1]
        expected_frame = [0] + [(expected >> bit) & 1 for bit in range(8)] + [1]
        for slot in range(10):
            time = cursor + slot * period
            drive(time, out, frame[slot])
            if check:
                strobe(time + half, data_in, expected_frame[slot])
        cursor += 10 * period

    return actions, cursor


# EXPANDER

MATCH_CODES = (0, 4, 5, 6)


@dataclass
class Compare:
    expander: int
    address: int
    start: int          # cursor T when the MATCH started
    delay: int          # R
    limit: int          # M
    group: int
    codes: tuple        # expectation per pin of the group, strobe value or 0
    abort: bool
    attempt: int = 0    # j
    continuation: tuple = None     # events after a match on compare 0, and the guarantee after them

    @property
    def tick(self):
        return self.start + self.attempt * self.delay

    def resume_point(self, attempt):
        return self.start + (attempt + 1) * self.delay


@dataclass
class MatchOutcome:
    compare: Compare
    hit: int            # attempt that matched, None for a timeout
    events_before: int  # events written before the MATCH
    missed: int = 0     # pins of the group that missed the last compare


class Expander:
    def __init__(self, index, words, start, event_limit=EVENT_LIMIT, match_delay=None):
        self.index = index
        self.words = words
        self.start = start
        self.event_limit = event_limit
        self.match_delay = match_delay
        self.result = ExpanderRun(index, start)
        self.address = start
        self.cursor = 0
        self.period = self.offset = self.bit_period = self.serial_pins = self.retries = 0
        self.last_time = [None] * 4
        self.loop_start = self.loop_end = None
        self.passes_left = 0
        self.pending = None

    def run(self, answer=None):
        # Answers every compare through answer(compare), which gives match or not.
        self.advance()
        while self.pending is not None:
            if answer is None:
                raise ModelError(f"expander {self.index} waits on a MATCH at {self.pending.address:#x} "
                                 "and nothing answers it")
            self.answer(answer(self.pending))
            self.advance()
        return self.result

    def advance(self):
        # Runs words until the expander waits on a compare, finishes or stops.
        if self.pending is not None or self.result.state != "running":
            return self.pending
        try:
            while self.pending is None and self.result.state == "running":
                self.step()
        except _Stop as stop:
            self.result.state = stop.state
            self.result.reason = stop.reason
            self.result.error_addr = self.address
        return self.pending

    def answer(self, hit, missed=0):
        compare = self.pending
        if hit:
            self.finish_match(compare, compare.attempt, 0)
        elif compare.attempt < compare.limit:
            compare.attempt += 1
        elif compare.abort:
            self.pending = None
            self.result.matches.append(MatchOutcome(compare, None, self.match_events, missed))
            self.result.state = "match_timeout"
            self.result.reason = f"MATCH at {compare.address:#x} ran out of retries"
            self.result.error_addr = compare.address
        else:
            self.finish_match(compare, None, missed)

    def finish_match(self, compare, hit, missed):
        attempt = compare.limit if hit is None else hit
        self.cursor = compare.resume_point(attempt) & TIME_MASK
        self.result.final_guarantee = self.cursor
        self.result.matches.append(MatchOutcome(compare, hit, self.match_events, missed))
        self.pending = None
        self.next_word(compare.address)

    def continuation(self):
        # The events a waiting expander writes after a match on its first
        # compare, up to its next MATCH or its end, with times from the resume.
        compare = self.pending
        clone = copy.copy(self)
        clone.result = ExpanderRun(self.index, self.start)
        clone.last_time = list(self.last_time)
        clone.pending = None
        clone.cursor = compare.resume_point(0) & TIME_MASK
        clone.next_word(compare.address)
        clone.advance()
        return clone.result.events, clone.result.final_guarantee

    def next_word(self, address):
        self.address = (address + 1) & ADDRESS_MASK
        if self.loop_end is not None and self.address == self.loop_end:
            self.passes_left -= 1
            if self.passes_left:
                self.address = self.loop_start
            else:
                self.loop_end = None

    def step(self):
        result = self.result
        address = self.address
        result.words += 1
        if result.words > WORD_LIMIT:
            raise ModelError(f"expander {self.index} ran more than {WORD_LIMIT} words")

        # Fetch and check
        word = self.words.get(address)
        if word is None:
            raise _Stop("parity", f"unwritten word at {address:#x}")
        if not parity_ok(word):
            raise _Stop("parity", f"parity error at {address:#x}")
        data = word & DATA_MASK
        opcode = data >> 28
        cursor = start_time = self.cursor
        actions = []

        # Decode
        if opcode == 0x1:
            group = (data >> 26) & 3
            hold = (data >> 25) & 1
            codes = [(data >> (3 * pin)) & 7 for pin in range(8)]
            if 7 in codes:
                raise _Stop("program", f"VEC pin code 7 at {address:#x}")
            for pin, code in enumerate(codes):
                if 1 <= code <= 3:
                    actions.append((cursor, 8 * group + pin, DRIVE, code))
            for pin, code in enumerate(codes):
                if 4 <= code <= 6:
                    actions.append((cursor + self.offset, 8 * group + pin, STROBE, code - 3))
            if not hold:
                cursor += self.period

        elif opcode == 0x2:
            pin = (data >> 23) & 31
            kind = (data >> 22) & 1
            value = (data >> 20) & 3
            if value == 0:
                raise _Stop("program", f"EDGE value 0 at {address:#x}")
            actions.append((cursor, pin, kind, value))
            cursor += data & 0xFFFFF

        elif opcode == 0x3:
            cursor += data & 0xFFFFFFF

        elif opcode == 0x4:
            select = (data >> 24) & 15
            value = data & 0xFFFFFF
            if select == 0:
                self.period = value
            elif select == 1:
                self.offset = value
            elif select == 2:
                self.bit_period = value
            elif select == 3:
                self.serial_pins = value
            elif select == 4:
                self.retries = value
            else:
                raise _Stop("program", f"SET select {select} at {address:#x}")

        elif opcode == 0x5:
            length = (data >> 16) & 0xFFF
            count = data & 0xFFFF
            if self.loop_end is not None:
                raise _Stop("program", f"LOOP inside a loop body at {address:#x}")
            if length == 0 or count == 0:
                raise _Stop("program", f"LOOP with a zero length or count at {address:#x}")
            self.loop_start = (address + 1) & ADDRESS_MASK
            self.loop_end = (address + 1 + length) & ADDRESS_MASK
            self.passes_left = count

        elif opcode == 0x6:
            protocol = (data >> 26) & 3
            if protocol == 3:
                raise _Stop("program", f"SER protocol 3 at {address:#x}")
            actions, cursor = serial_actions(
                protocol, (data >> 25) & 1, (data >> 24) & 1, (data >> 23) & 1,
                (data >> 8) & 0xFF, data & 0xFF, cursor, self.bit_period, self.serial_pins)

        elif opcode == 0x7:
            result.state = "done"
            result.final_guarantee = TIME_MAX
            return

        elif opcode == 0x8:
            codes = tuple((data >> (3 * pin)) & 7 for pin in range(8))
            if any(code not in MATCH_CODES for code in codes):
                raise _Stop("program", f"MATCH code other than 0, 4, 5 and 6 at {address:#x}")
            if not any(codes):
                raise _Stop("program", f"MATCH without a compared pin at {address:#x}")
            if self.match_delay is None:
                raise ModelError(f"expander {self.index} runs a MATCH at {address:#x} without a match delay")
            self.pending = Compare(self.index, address, cursor, self.match_delay, self.retries,
                                   (data >> 26) & 3, tuple(code and code - 3 for code in codes),
                                   bool((data >> 25) & 1))
            self.match_events = len(result.events)
            result.commands.append((address, start_time, self.pending.resume_point(0), 0))
            result.final_guarantee = self.pending.resume_point(0)
            return

        else:
            raise _Stop("program", f"undefined opcode {opcode:#x} at {address:#x}")

        cursor &= TIME_MASK

        # Write events
        for position, (time, pin, kind, value) in enumerate(actions):
            time &= TIME_MASK
            group = pin >> 3
            if self.last_time[group] is not None and time < self.last_time[group]:
                raise _Stop("program", f"event at {time} on pin {pin} is earlier than "
                                       f"{self.last_time[group]} in group {group} at {address:#x}")
            self.last_time[group] = time
            guarantee = start_time if position < len(actions) - 1 else cursor
            result.events.append(Event(time, self.index, pin, kind, value, address, guarantee))
        result.commands.append((address, start_time, cursor, len(actions)))
        if len(result.events) > self.event_limit:
            raise ModelError(f"expander {self.index} emitted more than {self.event_limit} events")
        result.final_guarantee = cursor
        self.cursor = cursor
        self.next_word(address)


def run_expander(index, words, start):
    return Expander(index, words, start).run()


def check_guarantees(run):
    floor = TIME_MAX
    for event in reversed(run.events):
        if event.guarantee > floor:
            return event
        floor = min(floor, event.time)
    return None
