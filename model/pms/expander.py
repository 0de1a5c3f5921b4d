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
    state: str = "running"      # done, program or parity
    error_addr: int = None
    reason: str = ""
    words: int = 0
    final_guarantee: int = 0
    commands: list = field(default_factory=list)    # (address, start time, cursor after, event count)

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

class Expander:
    def __init__(self, index, words, start, event_limit=EVENT_LIMIT):
        self.index = index
        self.words = words
        self.start = start
        self.event_limit = event_limit

    def run(self):
        result = ExpanderRun(self.index, self.start)
        try:
            self.execute(result)
        except _Stop as stop:
            result.state = stop.state
            result.reason = stop.reason
            result.error_addr = self.address
        return result

    def execute(self, result):
        cursor = 0
        period = offset = bit_period = serial_pins = 0
        last_time = [None] * 4
        loop_start = loop_end = None
        passes_left = 0
        self.address = self.start

        while True:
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
            start_time = cursor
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
                        actions.append((cursor + offset, 8 * group + pin, STROBE, code - 3))
                if not hold:
                    cursor += period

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
                    period = value
                elif select == 1:
                    offset = value
                elif select == 2:
                    bit_period = value
                elif select == 3:
                    serial_pins = value
                else:
                    raise _Stop("program", f"SET select {select} at {address:#x}")

            elif opcode == 0x5:
                length = (data >> 16) & 0xFFF
                count = data & 0xFFFF
                if loop_end is not None:
                    raise _Stop("program", f"LOOP inside a loop body at {address:#x}")
                if length == 0 or count == 0:
                    raise _Stop("program", f"LOOP with a zero length or count at {address:#x}")
                loop_start = (address + 1) & ADDRESS_MASK
                loop_end = (address + 1 + length) & ADDRESS_MASK
                passes_left = count

            elif opcode == 0x6:
                protocol = (data >> 26) & 3
                if protocol == 3:
                    raise _Stop("program", f"SER protocol 3 at {address:#x}")
                actions, cursor = serial_actions(
                    protocol, (data >> 25) & 1, (data >> 24) & 1, (data >> 23) & 1,
                    (data >> 8) & 0xFF, data & 0xFF, cursor, bit_period, serial_pins)

            elif opcode == 0x7:
                result.state = "done"
                result.final_guarantee = TIME_MAX
                return

            else:
                raise _Stop("program", f"undefined opcode {opcode:#x} at {address:#x}")

            cursor &= TIME_MASK

            # Write events
            for position, (time, pin, kind, value) in enumerate(actions):
                time &= TIME_MASK
                group = pin >> 3
                if last_time[group] is not None and time < last_time[group]:
                    raise _Stop("program", f"event at {time} on pin {pin} is earlier than "
                                           f"{last_time[group]} in group {group} at {address:#x}")
                last_time[group] = time
                guarantee = start_time if position < len(actions) - 1 else cursor
                result.events.append(Event(time, self.index, pin, kind, value, address, guarantee))
            result.commands.append((address, start_time, cursor, len(actions)))
            if len(result.events) > self.event_limit:
                raise ModelError(f"expander {self.index} emitted more than {self.event_limit} events")
            result.final_guarantee = cursor

            # Next word
            self.address = (address + 1) & ADDRESS_MASK
            if loop_end is not None and self.address == loop_end:
                passes_left -= 1
                if passes_left:
                    self.address = loop_start
                else:
                    loop_end = None


def run_expander(index, words, start):
    return Expander(index, words, start).run()


def check_guarantees(run):
    floor = TIME_MAX
    for event in reversed(run.events):
        if event.guarantee > floor:
            return event
        floor = min(floor, event.time)
    return None
