OP_VEC, OP_EDGE, OP_WAIT, OP_SET, OP_LOOP, OP_SER, OP_END, OP_MATCH = 1, 2, 3, 4, 5, 6, 7, 8
SPI, I2C, UART = 0, 1, 2
DRIVE, STROBE = 0, 1
DRIVE_0, DRIVE_1, RELEASE = 1, 2, 3
EXPECT_LOW, EXPECT_HIGH, EXPECT_MID = 1, 2, 3
MARK_LIMIT = 256


# ENCODING

def with_parity(data):
    word = data & 0xFFFFFFFF
    for i in range(4):
        ones = bin((word >> (8 * i)) & 0xFF).count("1")
        if ones % 2 == 0:
            word |= 1 << (32 + i)
    return word


def vec(group, codes, hold=0):
    data = OP_VEC << 28 | group << 26 | hold << 25
    for k, code in enumerate(codes):
        data |= code << (3 * k)
    return with_parity(data)


def edge(pin, kind, value, advance):
    return with_parity(OP_EDGE << 28 | pin << 23 | kind << 22 | value << 20 | advance)


def wait(ticks):
    return with_parity(OP_WAIT << 28 | ticks)


def set_register(select, value):
    return with_parity(OP_SET << 28 | select << 24 | value)


def loop(length, count):
    return with_parity(OP_LOOP << 28 | length << 16 | count)


def serial(protocol, data, expect=0, check=0, start=0, stop=0):
    return with_parity(OP_SER << 28 | protocol << 26 | check << 25 | start << 24 |
                       stop << 23 | expect << 8 | data)


def end():
    return with_parity(OP_END << 28)


def match(group, codes, abort=0):
    data = OP_MATCH << 28 | group << 26 | abort << 25
    for k, code in enumerate(codes):
        data |= code << (3 * k)
    return with_parity(data)


def pins(clock, data_out, data_in):
    return clock | data_out << 5 | data_in << 10


def parity_ok(word):
    for i in range(4):
        nine = (word >> (8 * i)) & 0xFF | ((word >> (32 + i)) & 1) << 8
        if bin(nine).count("1") % 2 == 0:
            return False
    return True


# EXPANSION

class ProgramError(Exception):
    def __init__(self, kind):
        super().__init__(kind)
        self.kind = kind


class Result:
    def __init__(self):
        self.events = []          # (time, pin, kind, value) in emission order
        self.status = "done"      # done, parity, program, limit
        self.error_addr = 0
        self.marks = 0
        self.rewinds = 0
        self.unmarks = 0
        self.redirects = 1        # the redirect of arm
        self.final_time = 0
        self.requests = []        # (S_j, group, codes, record, hit) per compare


class Expander:
    def __init__(self, memory, start, match_delay=0, answers=()):
        self.memory = memory
        self.start = start
        self.time = 0
        self.period = self.strobe_offset = self.bit_period = self.serial_pins = 0
        self.match_limit = 0
        self.match_delay = match_delay
        self.answers = list(answers)   # per MATCH run, the compare that matches, None for never
        self.matches_run = 0
        self.last = [None] * 4
        self.result = Result()

    def emit(self, time, pin, kind, value):
        group = pin >> 3
        if self.last[group] is not None and time < self.last[group]:
            raise ProgramError("program")
        self.last[group] = time
        self.result.events.append((time, pin, kind, value))

    def run(self, word_limit=1_000_000):
        result = self.result
        address = self.start
        body = None               # [start, length, passes left, position]
        for _ in range(word_limit):
            word = self.memory.get(address, 0)
            try:
                if not parity_ok(word):
                    raise ProgramError("parity")
                opcode = word >> 28 & 0xF
                if opcode == OP_LOOP:
                    length, count = word >> 16 & 0xFFF, word & 0xFFFF
                    if body is not None or length == 0 or count == 0:
                        raise ProgramError("program")
                    body = [(address + 1) & 0x1FFFFF, length, count, 0]
                    if count > 1 and length <= MARK_LIMIT:
                        result.marks += 1
                    address = (address + 1) & 0x1FFFFF
                    continue
                if self.execute(word):
                    result.final_time = self.time
                    return result
            except ProgramError as error:
                result.status = error.kind
                result.error_addr = address
                return result

            if body is None:
                address = (address + 1) & 0x1FFFFF
                continue
            body[3] += 1
            if body[3] < body[1]:
                address = (address + 1) & 0x1FFFFF
                continue
            body[2] -= 1
            body[3] = 0
            if body[2] == 0:
                address = (body[0] + body[1]) & 0x1FFFFF
                body = None
            elif body[1] <= MARK_LIMIT:
                result.rewinds += 1
                if body[2] == 1:
                    result.unmarks += 1
                address = body[0]
            else:
                result.redirects += 1
                address = body[0]
        result.status = "limit"
        return result

    def execute(self, word):
        opcode = word >> 28 & 0xF
        field = word & 0xFFFFFFF
        if opcode == OP_VEC:
            group, hold = field >> 26 & 3, field >> 25 & 1
            codes = [field >> (3 * k) & 7 for k in range(8)]
            if 7 in codes:
                raise ProgramError("program")
            for k, code in enumerate(codes):
                if 1 <= code <= 3:
                    self.emit(self.time, 8 * group + k, DRIVE, code)
            for k, code in enumerate(codes):
                if 4 <= code <= 6:
                    self.emit(self.time + self.strobe_offset, 8 * group + k, STROBE, code - 3)
            if not hold:
                self.time += self.period
        elif opcode == OP_EDGE:
            value = field >> 20 & 3
            if value == 0:
                raise ProgramError("program")
            self.emit(self.time, field >> 23 & 31, field >> 22 & 1, value)
            self.time += field & 0xFFFFF
        elif opcode == OP_WAIT:
            self.time += field
        elif opcode == OP_SET:
            select, value = field >> 24 & 0xF, field & 0xFFFFFF
            if select > 4:
                raise ProgramError("program")
            if select == 0:
                self.period = value
            elif select == 1:
                self.strobe_offset = value
            elif select == 2:
                self.bit_period = value
            elif select == 3:
                self.serial_pins = value & 0x7FFF
            else:
                self.match_limit = value
        elif opcode == OP_SER:
            protocol = field >> 26 & 3
            if protocol == 3:
                raise ProgramError("program")
            self.serial(protocol, field >> 25 & 1, field >> 24 & 1, field >> 23 & 1,
                        field >> 8 & 0xFF, field & 0xFF)
        elif opcode == OP_END:
            return True
        elif opcode == OP_MATCH:
            self.match(field >> 26 & 3, field >> 25 & 1, [field >> (3 * k) & 7 for k in range(8)])
        else:
            raise ProgramError("program")
        return False

    def match(self, group, abort, codes):
        if any(code not in (0, 4, 5, 6) for code in codes) or not any(codes):
            raise ProgramError("program")
        found = self.answers[self.matches_run] if self.matches_run < len(self.answers) else None
        self.matches_run += 1
        packed = sum((code - 3 if code else 0) << (2 * k) for k, code in enumerate(codes))
        for j in range(self.match_limit + 1):
            tick = self.time + j * self.match_delay
            last = j == self.match_limit
            self.result.requests.append((tick, group, packed, int(last and not abort),
                                         int(found == j)))
            if found == j:
                self.time = tick + self.match_delay
                return
        if abort:
            raise ProgramError("match_timeout")
        self.time += (self.match_limit + 1) * self.match_delay

    def serial(self, protocol, check, start, stop, expect, data):
        p = self.bit_period
        h, q = p // 2, p // 4
        clock = self.serial_pins & 31
        data_out = self.serial_pins >> 5 & 31
        data_in = self.serial_pins >> 10 & 31

        def level(bit):
            return DRIVE_1 if bit else DRIVE_0

        def expect_level(bit):
            return EXPECT_HIGH if bit else EXPECT_LOW

        t0 = self.time
        if protocol == SPI:
            for i in range(8):
                t = t0 + i * p
                self.emit(t, data_out, DRIVE, level(data >> (7 - i) & 1))
                self.emit(t, clock, DRIVE, DRIVE_0)
                self.emit(t + h, clock, DRIVE, DRIVE_1)
                if check:
                    self.emit(t + h, data_in, STROBE, expect_level(expect >> (7 - i) & 1))
            self.emit(t0 + 8 * p, clock, DRIVE, DRIVE_0)
            self.time = t0 + 8 * p
        elif protocol == I2C:
            if start:
                self.emit(t0, data_out, DRIVE, RELEASE)
                self.emit(t0, clock, DRIVE, RELEASE)
                self.emit(t0 + q, data_out, DRIVE, DRIVE_0)
                t0 += p
            for j in range(9):
                t = t0 + j * p
                bit = data >> (7 - j) & 1 if j < 8 else 1
                self.emit(t, clock, DRIVE, DRIVE_0)
                self.emit(t + q, data_out, DRIVE, RELEASE if bit else DRIVE_0)
                self.emit(t + 2 * q, clock, DRIVE, RELEASE)
                if j == 8 and check:
                    self.emit(t + 3 * q, data_in, STROBE, EXPECT_LOW)
            t0 += 9 * p
            if stop:
                self.emit(t0, clock, DRIVE, DRIVE_0)
                self.emit(t0 + q, data_out, DRIVE, DRIVE_0)
                self.emit(t0 + 2 * q, clock, DRIVE, RELEASE)
                self.emit(t0 + 3 * q, data_out, DRIVE, RELEASE)
                t0 += p
            self.time = t0
        else:
            frame = [0] + [data >> i & 1 for i in range(8)] + [1]
            expected = [0] + [expect >> i & 1 for i in range(8)] + [1]
            for j in range(10):
                t = t0 + j * p
                self.emit(t, data_out, DRIVE, level(frame[j]))
                if check:
                    self.emit(t + h, data_in, STROBE, expect_level(expected[j]))
            self.time = t0 + 10 * p


def expand(memory, start, match_delay=0, answers=()):
    return Expander(memory, start, match_delay, answers).run()
