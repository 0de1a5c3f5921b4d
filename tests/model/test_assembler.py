import pytest

from pms.asm import AsmError, assemble, make_word, parity_ok

from conftest import data_at, odd_parity, words

VEC_CODES = {".": 0, "0": 1, "1": 2, "Z": 3, "L": 4, "H": 5, "M": 6, "X": 7}
EDGE_ACTIONS = {"0": (0, 1), "1": (0, 2), "Z": (0, 3), "L": (1, 1), "H": (1, 2), "M": (1, 3)}


def one_word(line):
    return data_at(".expander 0 0\n" + line + "\n", 0)


def assembly_error(text):
    with pytest.raises(AsmError) as caught:
        assemble(text, "unit.pms")
    return caught.value


# PARITY

def test_parity_of_zero_data_sets_every_parity_bit():
    assert make_word(0) == 0xF_0000_0000


def test_parity_bits_per_byte():
    assert make_word(0x0101_0101) == 0x0_0101_0101
    assert make_word(0x0300_FF07) == 0xE_0300_FF07
    assert make_word(0xDEAD_BEEF) == odd_parity(0xDEAD_BEEF)


def test_all_zero_word_fails_every_byte():
    assert not parity_ok(0)
    for byte in range(4):
        assert not parity_ok(0xF_0000_0000 ^ (1 << (32 + byte))), byte
    assert parity_ok(0xF_0000_0000)


@pytest.mark.parametrize("bit", list(range(36)))
def test_any_single_bit_flip_fails(bit):
    word = odd_parity(0x6200_C35A)
    assert parity_ok(word)
    assert not parity_ok(word ^ (1 << bit))


def test_every_assembled_word_has_odd_byte_parity():
    image = words("""
        .expander 0 0
        SET PERIOD 0x123456
        VEC g2 01ZLHM.X
        EDGE 17 M 99
        WAIT 0xFFFFFFF
        SER I2C 0xA6 check start stop
        END
    """)
    assert len(image) == 7
    for address, word in image.items():
        assert word == odd_parity(word & 0xFFFF_FFFF), hex(address)


def test_parity_error_directive_inverts_one_parity_bit():
    text = ".expander 0 0\nWAIT 5\nbad: WAIT 6\nEND\n"
    clean = words(text)
    planted = words(text + ".parity_error bad 2\n.parity_error 0\n")
    assert planted[1] == clean[1] ^ (1 << 34)
    assert planted[0] == clean[0] ^ (1 << 32)
    assert planted[2] == clean[2]


def test_raw_word_is_placed_as_given():
    image = words(".expander 0 0\nEND\n.word after 000000000\n.word after+3 8fffffff0\nafter:\n")
    assert image[1] == 0
    assert image[4] == 0x8_FFFF_FFF0


# VEC

def test_vec_fields():
    expected = (0x1 << 28) | (1 << 26) | (1 << 25) | (1 | 2 << 3 | 3 << 6 | 0 << 9 | 5 << 12 | 4 << 15 | 6 << 18)
    assert one_word("VEC g1 01Z.HLM. hold") == expected
    assert expected == 0x161A_50D1


def test_vec_numeric_group_and_all_x():
    assert one_word("VEC 3 XXXXXXXX") == 0x1CFF_FFFF


def test_vec_case_and_underscore():
    codes = 3 | 3 << 3 | 5 << 6 | 5 << 9 | 4 << 18 | 6 << 21
    assert one_word("vec G2 zz_hh_.._lm HOLD") == (0x1 << 28) | (2 << 26) | (1 << 25) | codes


@pytest.mark.parametrize("position", range(8))
@pytest.mark.parametrize("code", sorted(VEC_CODES))
def test_vec_pin_code_position(code, position):
    codes = ["."] * 8
    codes[position] = code
    assert one_word("VEC g0 " + "".join(codes)) == (0x1 << 28) | (VEC_CODES[code] << 3 * position)


# EDGE

@pytest.mark.parametrize("action", sorted(EDGE_ACTIONS))
def test_edge_kind_and_value(action):
    kind, value = EDGE_ACTIONS[action]
    expected = (0x2 << 28) | (9 << 23) | (kind << 22) | (value << 20) | 20000
    assert one_word(f"EDGE 9 {action} 20_000") == expected


def test_edge_fields_at_limits():
    assert one_word("EDGE 31 H 0xFFFFF") == (0x2 << 28) | (31 << 23) | (1 << 22) | (2 << 20) | 0xFFFFF


def test_edge_advance_defaults_to_zero():
    assert one_word("EDGE 5 1") == (0x2 << 28) | (5 << 23) | (2 << 20)


def test_edge_none_gives_value_zero():
    assert one_word("EDGE 0 .") & (0x3 << 20) == 0
    assert one_word("EDGE 0 .") >> 28 == 0x2


# WAIT, SET, LOOP, END

def test_wait():
    assert one_word("WAIT 0") == 0x3000_0000
    assert one_word("WAIT 400") == 0x3000_0190
    assert one_word("WAIT 0x0FFFFFFF") == 0x3FFF_FFFF


@pytest.mark.parametrize("line, expected", [
    ("SET PERIOD 0xFFFFFF", 0x40FF_FFFF),
    ("set soff 3", 0x4100_0003),
    ("SET BITP 0b1000", 0x4200_0008),
    ("SET SPINS 16 17 18", (0x4 << 28) | (3 << 24) | 16 | 17 << 5 | 18 << 10),
    ("SET SPINS 31 31 31", 0x4300_7FFF),
    ("SET 7 1", 0x4700_0001),
    ("SET 15 0", 0x4F00_0000),
    ("SET 2 9", 0x4200_0009),
])
def test_set(line, expected):
    assert one_word(line) == expected


def test_loop_length_and_count():
    image = words(".expander 0 0\nLOOP 3\nWAIT 1\nWAIT 2\nENDLOOP\nEND\n")
    assert image[0] & 0xFFFF_FFFF == (0x5 << 28) | (2 << 16) | 3
    assert image[3] & 0xFFFF_FFFF == 0x7000_0000


def test_loop_limits():
    assert data_at(".expander 0 0\nLOOP 65535\nWAIT 1\nENDLOOP\n", 0) == 0x5001_FFFF
    assert data_at(".expander 0 0\nLOOP 0\nENDLOOP\n", 0) == 0x5000_0000
    body = "WAIT 1\n" * 4095
    assert data_at(".expander 0 0\nLOOP 2\n" + body + "ENDLOOP\n", 0) == 0x5FFF_0002


def test_endloop_takes_no_word():
    image = words(".expander 0 0\nLOOP 2\nWAIT 1\nENDLOOP\nEND\n")
    assert sorted(address for address in image if address < 0x100) == [0, 1, 2]


@pytest.mark.parametrize("line, expected", [
    ("SER SPI 0x5A expect 0xC3", 0x6200_C35A),
    ("SER SPI 0x5A", 0x6000_005A),
    ("SER I2C 0xA6 check start stop", 0x6780_00A6),
    ("SER i2c 0xA6 start", 0x6500_00A6),
    ("SER I2C 0xA6 stop", 0x6480_00A6),
    ("SER I2C 0xA6 check", 0x6600_00A6),
    ("SER uart 0x41", 0x6800_0041),
    ("SER UART 0x41 expect 0xFF", 0x6A00_FF41),
    ("SER 2 0x41 start", 0x6900_0041),
    ("SER 3 0xFF", 0x6C00_00FF),
    ("ser spi 0x5A EXPECT 0xC3 CHECK START STOP", 0x6380_C35A),
])
def test_ser(line, expected):
    assert one_word(line) == expected


def test_end():
    assert one_word("END") == 0x7000_0000
    assert one_word("end") == 0x7000_0000


# ADDRESSES AND LABELS

def test_labels_org_and_comments():
    image = words("""
        .expander 4 0x200       ; start here
        first:  WAIT 1          # hash comment
        .org first+0x10
        second: EDGE 3 1
                WAIT 0x210
        .org 0b1_0000_0000_00
                WAIT 1_000
        .org second-0x11
                END
    """)
    assert image[0x200] & 0xFFFF_FFFF == 0x3000_0001
    assert image[0x210] & 0xFFFF_FFFF == (0x2 << 28) | (3 << 23) | (2 << 20)
    assert image[0x211] & 0xFFFF_FFFF == 0x3000_0210
    assert image[0x400] & 0xFFFF_FFFF == 0x3000_03E8
    assert image[0x1FF] & 0xFFFF_FFFF == 0x7000_0000


def test_expander_start_addresses():
    image = assemble(".expander 4 0x200\nEND\n.expander 5\nEND\n.expander 11 0x1FFFFF\nEND\n.idle 0x1000\n", "unit.pms")
    assert image.start[4] == 0x200
    assert image.start[5] == 0x201
    assert image.start[11] == 0x1FFFFF


def test_register_writes_in_address_order():
    image = assemble(".expander 3 0x80\nEND\n.priority 7 8\n.priority 9 3 off\n.priority 31 11\n", "unit.pms")
    writes = image.register_writes()
    assert [address for address, _ in writes] == [0x40 + 4 * e for e in range(12)] + [0x80 + 4 * p for p in range(32)]
    assert writes[3] == (0x4C, 0x80)
    priority = dict(writes[12:])
    assert priority[0x80 + 4 * 7] == 0x18
    assert priority[0x80 + 4 * 9] == 0x03
    assert priority[0x80 + 4 * 31] == 0x1B
    assert priority[0x80] == 0


def test_idle_end_placed_1024_above_highest_word():
    image = assemble(".expander 0 0\nWAIT 1\nEND\n", "unit.pms")
    assert image.start[1] == 1 + 1024
    assert image.words[1 + 1024] == odd_parity(0x7000_0000)


def test_idle_end_shared_by_unnamed_expanders():
    image = assemble(".expander 2 0x10\nEND\n", "unit.pms")
    idle = [image.start[e] for e in range(12) if e != 2]
    assert len(set(idle)) == 1
    assert idle[0] > 0x10 + 512
    assert image.words[idle[0]] == odd_parity(0x7000_0000)


def test_idle_directive_moves_the_end_word():
    image = assemble(".expander 2 0x10\nEND\n.idle 0x1FFFF0\n", "unit.pms")
    assert image.start[0] == 0x1FFFF0
    assert image.words[0x1FFFF0] == odd_parity(0x7000_0000)


# ERRORS

ERROR_CASES = {
    "unknown pin code": (".expander 0 0\nWAIT 1\nVEC g0 0101Q101\nEND\n", 3),
    "seven pin codes": (".expander 0 0\nVEC g0 0101101\nEND\n", 2),
    "group out of range": (".expander 0 0\n\nVEC g4 01010101\n", 3),
    "unknown mnemonic": (".expander 0 0\nWAIT 1\nJUMP 4\n", 3),
    "edge with x": (".expander 0 0\nEDGE 3 X 1\n", 2),
    "edge pin out of range": (".expander 0 0\nEDGE 32 1\n", 2),
    "edge advance too long": (".expander 0 0\nWAIT 1\nEDGE 1 1 0x100000\n", 3),
    "wait too long": (".expander 0 0\nWAIT 0x10000000\n", 2),
    "set value too wide": (".expander 0 0\nSET PERIOD 0x1000000\n", 2),
    "set select too high": (".expander 0 0\nSET 16 0\n", 2),
    "spins pin out of range": (".expander 0 0\nSET SPINS 1 32 3\n", 2),
    "loop count too high": (".expander 0 0\nLOOP 65536\nWAIT 1\nENDLOOP\n", 2),
    "loop without endloop": (".expander 0 0\nWAIT 1\nLOOP 2\nWAIT 1\nEND\n", 3),
    "endloop without loop": (".expander 0 0\nWAIT 1\nENDLOOP\n", 3),
    "body of 4096 words": (".expander 0 0\nLOOP 2\n" + "WAIT 1\n" * 4096 + "ENDLOOP\n", 2),
    "ser protocol too high": (".expander 0 0\nSER 4 0\n", 2),
    "ser data too wide": (".expander 0 0\nSER SPI 0x100\n", 2),
    "ser expect too wide": (".expander 0 0\nSER UART 1 expect 0x100\n", 2),
    "undefined label": (".expander 0 0\nWAIT 1\nWAIT nowhere\n", 3),
    "labels are case sensitive": (".expander 0 0\nTop: WAIT 1\nWAIT top\n", 3),
    "org before its label": (".expander 0 0\n.org later\nlater: END\n", 2),
    "expander index too high": ("END\n.expander 12 0x10\nEND\n", 2),
    "priority pin too high": (".priority 32 1\n", 1),
    "priority expander too high": ("\n.priority 3 16\n", 2),
    "bad dut level": (".expander 0 0\nEND\n.dut 5 3 x\n", 3),
    "dut level twice": (".expander 0 0\nEND\n.dut 5 3 1\n.dut 6 3 0\n.dut 5 3 z\n", 5),
    "unknown run key": (".expander 0 0\nEND\n.run speed 3\n", 3),
    "parity error on empty address": (".expander 0 0\nEND\n.parity_error 7\n", 3),
    "raw word too wide": (".expander 0 0\nEND\n.word 8 1000000000\n", 3),
    "loop body across org": (".expander 0 0\nLOOP 2\nWAIT 1\n.org 0x40\nWAIT 2\nENDLOOP\n", 4),
    "loop body across expander": (".expander 0 0\nLOOP 2\nWAIT 1\n.expander 1 0x40\nWAIT 1\nENDLOOP\n", 4),
    "label defined twice": (".expander 0 0\nfoo: WAIT 1\nfoo: END\n", 3),
    "extra operand": (".expander 0 0\nWAIT 1 2\n", 2),
    "org above memory": ("\n.org 0x200000\nEND\n", 2),
    "start above memory": (".expander 0 0x200000\nEND\n", 1),
    "raw word above memory": (".expander 0 0\nEND\n.word 0x200000 0\n", 3),
    "parity byte out of range": (".expander 0 0\nEND\n.parity_error 0 4\n", 3),
    "dut pin out of range": (".expander 0 0\nEND\n.dut 5 32 1\n", 3),
    "negative dut tick": (".expander 0 0\nEND\n.dut -1 3 1\n", 3),
}


@pytest.mark.parametrize("name", sorted(ERROR_CASES))
def test_error_names_file_and_line(name):
    text, line = ERROR_CASES[name]
    error = assembly_error(text)
    assert error.line == line
    assert str(error).startswith(f"unit.pms:{line}: ")


def test_address_written_twice_names_both_lines():
    error = assembly_error(".expander 0 0\nWAIT 1\nWAIT 2\n.org 1\n\nEND\n")
    assert error.line in (3, 6)
    other = 6 if error.line == 3 else 3
    assert str(other) in str(error).split(":", 2)[2]


def test_accepted_encodings_that_the_expander_rejects():
    image = words(".expander 0 0\nLOOP 0\nENDLOOP\nLOOP 2\nENDLOOP\nSER 3 0\nSET 7 1\nVEC g0 X.......\nEDGE 1 .\n")
    assert len([address for address in image if address < 0x100]) == 6
