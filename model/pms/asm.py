import re
from dataclasses import dataclass, field

from .match_delay import MATCH_DELAY_DEFAULT, MATCH_DELAY_MAX, MATCH_DELAY_MIN

ADDRESS_BITS = 21
ADDRESS_MASK = (1 << ADDRESS_BITS) - 1
DATA_MASK = 0xFFFFFFFF
WORD_MASK = (1 << 36) - 1
EXPANDERS = 12
PINS = 32

OPCODES = {"VEC": 0x1, "EDGE": 0x2, "WAIT": 0x3, "SET": 0x4, "LOOP": 0x5, "SER": 0x6, "END": 0x7, "MATCH": 0x8}
PIN_CODES = {".": 0, "0": 1, "1": 2, "Z": 3, "L": 4, "H": 5, "M": 6, "X": 7}
EDGE_ACTIONS = {".": (0, 0), "0": (0, 1), "1": (0, 2), "Z": (0, 3), "L": (1, 1), "H": (1, 2), "M": (1, 3)}
SET_SELECTS = {"PERIOD": 0, "SOFF": 1, "BITP": 2, "SPINS": 3, "MLIMIT": 4}
PROTOCOLS = {"SPI": 0, "I2C": 1, "UART": 2}
RUN_KEYS = ("ticks", "trigger_ns", "stall")

REG_MATCH_DELAY = 0x028
REG_START_ADDR = 0x040
REG_PRIORITY = 0x080
PRIORITY_ENABLE = 0x10

IDLE_DISTANCE = 0x400   # idle END placed this far above the highest used word


class AsmError(Exception):
    def __init__(self, source, line, message):
        super().__init__(f"{source}:{line}: {message}" if line else f"{source}: {message}")
        self.line = line


# PARITY

def parity_bits(data):
    bits = 0
    for byte in range(4):
        if bin((data >> (8 * byte)) & 0xFF).count("1") % 2 == 0:
            bits |= 1 << byte
    return bits


def make_word(data):
    return (parity_bits(data) << 32) | (data & DATA_MASK)


def parity_ok(word):
    return make_word(word & DATA_MASK) == word


# IMAGE

@dataclass
class Image:
    source: str
    words: dict = field(default_factory=dict)
    lines: dict = field(default_factory=dict)
    start: list = field(default_factory=lambda: [None] * EXPANDERS)
    start_lines: list = field(default_factory=lambda: [None] * EXPANDERS)
    priority: list = field(default_factory=lambda: [0] * PINS)
    dut: list = field(default_factory=list)
    run: dict = field(default_factory=lambda: {"ticks": None, "trigger_ns": 0, "stall": 0})
    idle_address: int = None
    match_delay: int = MATCH_DELAY_DEFAULT
    match_delay_line: int = None
    uses_match: bool = False

    def register_writes(self):
        writes = []
        if self.uses_match or self.match_delay_line is not None:
            writes.append((REG_MATCH_DELAY, self.match_delay))
        writes += [(REG_START_ADDR + 4 * index, address) for index, address in enumerate(self.start)]
        writes += [(REG_PRIORITY + 4 * pin, value) for pin, value in enumerate(self.priority)]
        return writes

    def line_of(self, address):
        return self.lines.get(address)


@dataclass
class Statement:
    line: int
    address: int
    mnemonic: str
    operands: list
    body_length: int = None


@dataclass
class OpenLoop:
    statement: Statement
    segment: int
    line: int


# NUMBERS AND EXPRESSIONS

LABEL_PATTERN = re.compile(r"^\s*([A-Za-z_][A-Za-z0-9_.]*)\s*:")
NAME_PATTERN = re.compile(r"^[A-Za-z_][A-Za-z0-9_.]*$")
EXPRESSION_PATTERN = re.compile(r"^([A-Za-z_][A-Za-z0-9_.]*)([+-].+)?$")


def parse_number(text):
    sign = 1
    if text.startswith("-"):
        sign, text = -1, text[1:]
    elif text.startswith("+"):
        text = text[1:]
    lowered = text.lower()
    if lowered.startswith(("0x", "0b", "0o")):
        return sign * int(lowered, 0)
    if not re.fullmatch(r"[0-9][0-9_]*", text):
        raise ValueError(text)
    return sign * int(text, 10)


class Assembler:
    def __init__(self, text, source="<case>", check_delay=True):
        self.text = text
        self.source = source
        self.check_delay = check_delay
        self.image = Image(source)
        self.labels = {}
        self.statements = []
        self.deferred = []
        self.location = 0
        self.segment = 0
        self.open_loops = []
        self.dut_lines = {}
        self.line = 0

    def fail(self, message, line=None):
        raise AsmError(self.source, self.line if line is None else line, message)

    def number(self, token, low, high, what):
        try:
            value = parse_number(token)
        except ValueError:
            self.fail(f"{what} '{token}' is not a number")
        if not low <= value <= high:
            self.fail(f"{what} {value} is outside {low} to {high}")
        return value

    def address(self, token, defined_only):
        match = EXPRESSION_PATTERN.match(token)
        if match and not token.lower().startswith(("0x", "0b", "0o")):
            name, offset = match.group(1), match.group(2)
            if name not in self.labels:
                if defined_only:
                    self.fail(f"label '{name}' must be defined before it is used here")
                self.fail(f"label '{name}' is not defined")
            value = self.labels[name]
            if offset:
                value += self.number(offset, -ADDRESS_MASK, ADDRESS_MASK, "address offset")
        else:
            value = self.number(token, 0, ADDRESS_MASK, "address")
        if not 0 <= value <= ADDRESS_MASK:
            self.fail(f"address {value:#x} is outside the pattern memory")
        return value

    def pin(self, token):
        return self.number(token, 0, PINS - 1, "pin")

    def expect_count(self, operands, low, high, usage):
        if not low <= len(operands) <= high:
            self.fail(f"expected {usage}")

    # PASSES

    def run(self):
        for self.line, raw in enumerate(self.text.splitlines(), start=1):
            self.first_pass_line(raw)
        if self.open_loops:
            self.fail("LOOP has no ENDLOOP", self.open_loops[-1].line)
        self.line = 0

        for statement in self.statements:
            self.line = statement.line
            self.place(statement.address, self.encode(statement), statement.line)
        for line, handler, operands in self.deferred:
            self.line = line
            handler(operands)
        self.place_idle()
        self.image.uses_match = any(statement.mnemonic == "MATCH" for statement in self.statements)
        if self.image.uses_match and self.check_delay:
            self.check_match_delay()
        return self.image

    def check_match_delay(self):
        # The rule needs the other expanders' events, so the model runs the
        # case here. A case that the model refuses for another reason is left
        # to the model to report.
        from .expander import ModelError
        from .match_delay import delay_violations
        from .sim import schedule

        try:
            expanders = schedule(self.image)
            violations = delay_violations([expander.result for expander in expanders])
        except ModelError:
            return
        if violations:
            violation = violations[0]
            self.fail(violation.text(), self.image.line_of(violation.address))

    def first_pass_line(self, raw):
        text = re.split(r"[;#]", raw, maxsplit=1)[0]
        match = LABEL_PATTERN.match(text)
        if match:
            name = match.group(1)
            if name in self.labels:
                self.fail(f"label '{name}' is defined twice")
            self.labels[name] = self.location
            text = text[match.end():]
        tokens = text.split()
        if not tokens:
            return

        head, operands = tokens[0], tokens[1:]
        if head.startswith("."):
            handler = getattr(self, "directive_" + head[1:].lower(), None)
            if handler is None:
                self.fail(f"unknown directive '{head}'")
            handler(operands)
            return

        mnemonic = head.upper()
        if mnemonic == "ENDLOOP":
            if operands:
                self.fail("ENDLOOP takes no operands")
            if not self.open_loops:
                self.fail("ENDLOOP without LOOP")
            loop = self.open_loops.pop()
            if loop.segment != self.segment:
                self.fail("a loop body must not cross .org or .expander")
            loop.statement.body_length = self.location - loop.statement.address - 1
            return
        if mnemonic not in OPCODES:
            self.fail(f"unknown mnemonic '{head}'")

        statement = Statement(self.line, self.location, mnemonic, operands)
        self.statements.append(statement)
        if mnemonic == "LOOP":
            self.open_loops.append(OpenLoop(statement, self.segment, self.line))
        self.location = (self.location + 1) & ADDRESS_MASK

    def move_to(self, address):
        if self.open_loops:
            self.fail("a loop body must not cross .org or .expander")
        self.location = address
        self.segment += 1

    # DIRECTIVES

    def directive_org(self, operands):
        self.expect_count(operands, 1, 1, ".org ADDR")
        self.move_to(self.address(operands[0], defined_only=True))

    def directive_expander(self, operands):
        self.expect_count(operands, 1, 2, ".expander E [ADDR]")
        index = self.number(operands[0], 0, EXPANDERS - 1, "expander")
        if self.image.start[index] is not None:
            self.fail(f"expander {index} already has a start address (line {self.image.start_lines[index]})")
        if len(operands) == 2:
            self.move_to(self.address(operands[1], defined_only=True))
        self.image.start[index] = self.location
        self.image.start_lines[index] = self.line

    def directive_idle(self, operands):
        self.expect_count(operands, 1, 1, ".idle ADDR")
        self.image.idle_address = self.address(operands[0], defined_only=True)

    def directive_priority(self, operands):
        self.expect_count(operands, 2, 3, ".priority PIN EXP [off]")
        pin = self.pin(operands[0])
        expander = self.number(operands[1], 0, 15, "priority expander")
        enable = PRIORITY_ENABLE
        if len(operands) == 3:
            if operands[2].lower() != "off":
                self.fail(f"unknown priority flag '{operands[2]}'")
            enable = 0
        self.image.priority[pin] = enable | expander

    def directive_dut(self, operands):
        self.expect_count(operands, 3, 3, ".dut TICK PIN LEVEL")
        tick = self.number(operands[0], 0, (1 << 48) - 1, "tick")
        pin = self.pin(operands[1])
        level = operands[2].lower()
        if level not in ("0", "1", "z"):
            self.fail(f"DUT level '{operands[2]}' is not 0, 1 or z")
        if (tick, pin) in self.dut_lines:
            self.fail(f"pin {pin} already has a DUT level at tick {tick} (line {self.dut_lines[tick, pin]})")
        self.dut_lines[tick, pin] = self.line
        self.image.dut.append((tick, pin, level, self.line))

    def directive_run(self, operands):
        self.expect_count(operands, 2, 2, ".run KEY VALUE")
        key = operands[0].lower()
        if key not in RUN_KEYS:
            self.fail(f"unknown run key '{operands[0]}' (ticks, trigger_ns or stall)")
        if key == "ticks":
            value = self.number(operands[1], 1, (1 << 48) - 1, "run length")
        elif key == "trigger_ns":
            value = self.number(operands[1], -1000, 1000, "trigger time")
        else:
            value = self.number(operands[1], 0, (1 << 32) - 1, "stall seed")
        self.image.run[key] = value

    def directive_match_delay(self, operands):
        self.expect_count(operands, 1, 1, ".match_delay R")
        if self.image.match_delay_line is not None:
            self.fail(f"the match delay is already set (line {self.image.match_delay_line})")
        self.image.match_delay = self.number(operands[0], MATCH_DELAY_MIN, MATCH_DELAY_MAX, "match delay")
        self.image.match_delay_line = self.line

    def directive_parity_error(self, operands):
        self.expect_count(operands, 1, 2, ".parity_error ADDR [BYTE]")
        self.deferred.append((self.line, self.plant_parity_error, operands))

    def directive_word(self, operands):
        self.expect_count(operands, 2, 2, ".word ADDR HEX")
        self.deferred.append((self.line, self.place_raw_word, operands))

    def plant_parity_error(self, operands):
        address = self.address(operands[0], defined_only=False)
        byte = self.number(operands[1], 0, 3, "byte") if len(operands) == 2 else 0
        if address not in self.image.words:
            self.fail(f"no word at {address:#x} to plant a parity error in")
        self.image.words[address] ^= 1 << (32 + byte)

    def place_raw_word(self, operands):
        address = self.address(operands[0], defined_only=False)
        text = operands[1].lower()
        if text.startswith("0x"):
            text = text[2:]
        if not re.fullmatch(r"[0-9a-f_]+", text):
            self.fail(f"raw word '{operands[1]}' is not hexadecimal")
        value = int(text.replace("_", ""), 16)
        if value > WORD_MASK:
            self.fail(f"raw word {operands[1]} is wider than 36 bits")
        self.place(address, value, self.line)

    def place(self, address, word, line):
        if address in self.image.words:
            self.fail(f"address {address:#x} is already written (line {self.image.lines[address]})", line)
        self.image.words[address] = word
        self.image.lines[address] = line

    def place_idle(self):
        unnamed = [index for index, address in enumerate(self.image.start) if address is None]
        if not unnamed:
            return
        address = self.image.idle_address
        if address is None:
            highest = max(self.image.words, default=-1)
            address = highest + IDLE_DISTANCE
            if address > ADDRESS_MASK:
                self.fail("no room above the program for the idle END word, give .idle ADDR")
        self.image.idle_address = address
        self.place(address, make_word(OPCODES["END"] << 28), 0)
        for index in unnamed:
            self.image.start[index] = address

    # ENCODING

    def encode(self, statement):
        operands = statement.operands
        encoder = getattr(self, "encode_" + statement.mnemonic.lower())
        data = (OPCODES[statement.mnemonic] << 28) | encoder(operands, statement)
        return make_word(data)

    def encode_vec(self, operands, statement):
        self.expect_count(operands, 2, 3, "VEC GROUP CODES [hold]")
        group, field_bits = self.group_and_codes(operands, "VEC")
        hold = 0
        if len(operands) == 3:
            if operands[2].lower() != "hold":
                self.fail(f"unknown VEC flag '{operands[2]}'")
            hold = 1
        return (group << 26) | (hold << 25) | field_bits

    def group_and_codes(self, operands, mnemonic):
        group_text = operands[0].lower()
        if group_text.startswith("g"):
            group_text = group_text[1:]
        group = self.number(group_text, 0, 3, "group")
        codes = operands[1].upper().replace("_", "")
        if len(codes) != 8:
            self.fail(f"{mnemonic} needs eight pin codes, '{operands[1]}' has {len(codes)}")
        field_bits = 0
        for position, character in enumerate(codes):
            if character not in PIN_CODES:
                self.fail(f"unknown pin code '{character}' (use . 0 1 Z L H M X)")
            field_bits |= PIN_CODES[character] << (3 * position)
        return group, field_bits

    def encode_edge(self, operands, statement):
        self.expect_count(operands, 2, 3, "EDGE PIN ACTION [ADVANCE]")
        pin = self.pin(operands[0])
        action = operands[1].upper()
        if action not in EDGE_ACTIONS:
            self.fail(f"unknown EDGE action '{operands[1]}' (use 0 1 Z L H M or .)")
        kind, value = EDGE_ACTIONS[action]
        advance = self.number(operands[2], 0, (1 << 20) - 1, "advance") if len(operands) == 3 else 0
        return (pin << 23) | (kind << 22) | (value << 20) | advance

    def encode_wait(self, operands, statement):
        self.expect_count(operands, 1, 1, "WAIT TICKS")
        return self.number(operands[0], 0, (1 << 28) - 1, "wait")

    def encode_match(self, operands, statement):
        self.expect_count(operands, 2, 3, "MATCH GROUP CODES [abort]")
        group, field_bits = self.group_and_codes(operands, "MATCH")
        abort = 0
        if len(operands) == 3:
            if operands[2].lower() != "abort":
                self.fail(f"unknown MATCH flag '{operands[2]}'")
            abort = 1
        return (group << 26) | (abort << 25) | field_bits

    def encode_set(self, operands, statement):
        if not operands:
            self.fail("expected SET REGISTER VALUE")
        name = operands[0].upper()
        if name == "SPINS":
            self.expect_count(operands, 4, 4, "SET SPINS CLOCK OUT IN")
            clock, out, data_in = (self.pin(token) for token in operands[1:])
            return (SET_SELECTS["SPINS"] << 24) | (data_in << 10) | (out << 5) | clock
        self.expect_count(operands, 2, 2, "SET REGISTER VALUE")
        if name in SET_SELECTS:
            select = SET_SELECTS[name]
        else:
            select = self.number(operands[0], 0, 15, "register select")
        return (select << 24) | self.number(operands[1], 0, (1 << 24) - 1, "register value")

    def encode_loop(self, operands, statement):
        self.expect_count(operands, 1, 1, "LOOP COUNT")
        count = self.number(operands[0], 0, 0xFFFF, "loop count")
        if statement.body_length > 0xFFF:
            self.fail(f"loop body of {statement.body_length} words is longer than 4095")
        return (statement.body_length << 16) | count

    def encode_ser(self, operands, statement):
        if len(operands) < 2:
            self.fail("expected SER PROTOCOL DATA [expect BYTE] [check] [start] [stop]")
        protocol_text = operands[0].upper()
        if protocol_text in PROTOCOLS:
            protocol = PROTOCOLS[protocol_text]
        else:
            protocol = self.number(operands[0], 0, 3, "protocol")
        data = self.number(operands[1], 0, 0xFF, "data byte")
        expected = check = start = stop = 0
        rest = operands[2:]
        while rest:
            flag = rest.pop(0).lower()
            if flag == "expect":
                if not rest:
                    self.fail("expect needs a byte")
                expected = self.number(rest.pop(0), 0, 0xFF, "expected byte")
                check = 1
            elif flag == "check":
                check = 1
            elif flag == "start":
                start = 1
            elif flag == "stop":
                stop = 1
            else:
                self.fail(f"unknown SER flag '{flag}'")
        return (protocol << 26) | (check << 25) | (start << 24) | (stop << 23) | (expected << 8) | data

    def encode_end(self, operands, statement):
        self.expect_count(operands, 0, 0, "END without operands")
        return 0


def assemble(text, source="<case>", check_delay=True):
    return Assembler(text, source, check_delay).run()


def assemble_file(path, check_delay=True):
    with open(path) as handle:
        return assemble(handle.read(), str(path), check_delay)
