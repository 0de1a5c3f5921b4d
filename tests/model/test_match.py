import pytest

from pms.asm import AsmError, assemble
from pms.expander import ModelError

from conftest import data_at, simulate_text, timeline

REFUSED = (AsmError, ModelError)
TIMEOUT_FLAG = 1 << 47


def one_word(line):
    return data_at(".expander 0 0\n" + line + "\nEND\n", 0)


def assembly_error(text):
    with pytest.raises(AsmError) as caught:
        assemble(text, "unit.pms")
    return caught.value


def register_writes(text):
    return assemble(text, "unit.pms").register_writes()


def records(result):
    return [(record.time, record.mask, record.high, record.low) for record in result.fails]


def status(result):
    return sorted(result.status_lines())


# ENCODING

def test_match_fields():
    expected = (0x8 << 28) | (2 << 26) | (1 << 25) | (5 << 0) | (4 << 6) | (6 << 12) | (5 << 21)
    assert one_word("MATCH g2 H.L.M..H abort") == expected
    assert one_word("match 3 l_.......") == (0x8 << 28) | (3 << 26) | 4


def test_match_takes_other_codes_as_given():
    assert one_word("MATCH g0 01ZX....") == (0x8 << 28) | 1 | (2 << 3) | (3 << 6) | (7 << 9)
    assert one_word("MATCH g1 ........") == (0x8 << 28) | (1 << 26)


def test_set_mlimit():
    assert one_word("SET MLIMIT 0xFFFFFF") == (0x4 << 28) | (4 << 24) | 0xFFFFFF
    assert one_word("SET MLIMIT 0") == (0x4 << 28) | (4 << 24)
    assert one_word("SET 4 9") == one_word("SET MLIMIT 9")


@pytest.mark.parametrize("line, words", [
    ("MATCH g0 H......", "eight pin codes"),
    ("MATCH g4 H.......", "group 4"),
    ("MATCH g0 H....... hold", "unknown MATCH flag"),
    ("MATCH g0 H.......Q", "eight pin codes"),
    ("MATCH g0 Q.......", "unknown pin code"),
    ("MATCH g0", "MATCH GROUP CODES"),
    ("SET MLIMIT 0x1000000", "outside"),
])
def test_match_and_mlimit_refusals(line, words):
    error = assembly_error(".expander 0 0\nWAIT 1\n" + line + "\nEND\n")
    assert error.line == 3 and words in str(error), str(error)


# MATCH_DELAY REGISTER

def test_match_delay_write_comes_with_a_match():
    writes = register_writes(".expander 0 0\nMATCH g0 H.......\nEND\n")
    assert writes[0] == (0x028, 112)
    assert [address for address, _ in writes[1:]] == [0x40 + 4 * e for e in range(12)] + [0x80 + 4 * p for p in range(32)]


def test_match_delay_directive():
    assert register_writes(".match_delay 0x80\n.expander 0 0\nMATCH g0 H.......\nEND\n")[0] == (0x028, 128)
    assert register_writes(".match_delay 65535\n.expander 0 0\nEND\n")[0] == (0x028, 65535)
    assert register_writes(".match_delay 64\n.expander 0 0\nEND\n")[0] == (0x028, 64)


def test_no_match_delay_write_without_match_loops():
    assert all(address != 0x028 for address, _ in register_writes(".expander 0 0\nEDGE 0 1\nEND\n"))


@pytest.mark.parametrize("text, words", [
    (".match_delay 63", "outside 64 to 65535"),
    (".match_delay 65536", "outside 64 to 65535"),
    (".match_delay 0", "outside 64 to 65535"),
    (".match_delay", ".match_delay R"),
    (".match_delay 100\n.match_delay 100", "already set (line 1)"),
])
def test_match_delay_refusals(text, words):
    error = assembly_error(text + "\n.expander 0 0\nEND\n")
    assert error.line == text.count("\n") + 1 and words in str(error), str(error)


# PROGRAM ERRORS

def stopped(text):
    result = simulate_text(text)
    return result.abort, result.error_addr, result.error_expander


@pytest.mark.parametrize("code", ["0", "1", "Z", "X"])
def test_match_code_outside_low_high_mid(code):
    assert stopped(f".expander 3 0x20\nEDGE 0 1 5\nMATCH g1 H.{code}.....\nEND\n") == ("program", 0x21, 3)


def test_match_with_no_compared_pin():
    assert stopped(".expander 3 0x20\nEDGE 0 1 5\nMATCH g1 ........\nEND\n") == ("program", 0x21, 3)


def test_set_select_five_is_still_an_error():
    assert stopped(".expander 0 0\nEDGE 0 1\nSET 5 1\nEND\n") == ("program", 1, 0)


# OUTCOMES

def poll(limit, abort="", dut="", body="EDGE 9 1\n", extra=""):
    # Expander 2 polls pin 17 for high from tick 100 with R = 100.
    return (f".match_delay 100\n.expander 2 0\nWAIT 100\nSET MLIMIT {limit}\nMATCH g2 .H...... {abort}\n"
            f"{body}END\n{dut}{extra}")


def test_match_on_first_compare():
    result = simulate_text(poll(5, dut=".dut 40 17 1\n"))
    assert timeline(result.runs[2]) == [(200, 9, "D1")]
    assert result.fails == [] and result.logger.counts == [0] * 32
    assert status(result) == ["abort none"]
    outcome, = result.runs[2].matches
    assert (outcome.hit, outcome.compare.tick) == (0, 100)


def test_match_after_retries():
    result = simulate_text(poll(5, dut=".dut 40 17 0\n.dut 299 17 1\n"))
    assert timeline(result.runs[2]) == [(400, 9, "D1")]
    assert result.runs[2].matches[0].hit == 2
    assert result.fails == [] and status(result) == ["abort none"]


def test_level_set_at_the_compare_tick_is_seen_one_tick_later():
    result = simulate_text(poll(5, dut=".dut 300 17 1\n"))
    assert result.runs[2].matches[0].hit == 3


def test_never_with_timeout_record():
    result = simulate_text(poll(2, dut=".dut 40 17 0\n.dut 40 20 1\n"))
    assert timeline(result.runs[2]) == [(400, 9, "D1")]
    mask = 2 | (2 << 4) | (0b10 << 6)
    assert records(result) == [(TIMEOUT_FLAG | 300, mask, 1 << 20, 1 << 17)]
    assert status(result) == ["abort none"]
    assert result.logger.counts == [0] * 32


def test_never_with_abort():
    result = simulate_text(poll(2, "abort", dut=".dut 40 17 0\n", extra=".expander 0 0x40\nEDGE 3 1 250\nEDGE 3 Z\nEND\n"))
    assert result.abort == "match_timeout"
    assert (result.error_addr, result.error_expander) == (2, 2)
    assert status(result) == ["abort match_timeout", "error_addr 2", "error_expander 2"]
    assert result.edges == [(0, 3, 1, 1), (250, 3, 0, 1)]
    assert result.fails == []
    assert result.ticks == 300 + 100 + 17


def test_abort_refuses_events_inside_the_band():
    with pytest.raises(ModelError, match="within R"):
        simulate_text(poll(2, "abort", dut=".dut 40 17 0\n", extra=".expander 0 0x40\nEDGE 3 1 340\nEDGE 3 Z\nEND\n"))


def test_abort_refuses_a_driven_pin():
    with pytest.raises(ModelError, match="driven at the match timeout"):
        simulate_text(poll(2, "abort", dut=".dut 40 17 0\n", extra=".expander 0 0x40\nEDGE 3 1\nEND\n"))


def test_compare_sees_the_tester_drive_then_the_dut():
    # Pin 17 is driven high up to tick 250 and released, and the DUT holds it low.
    text = poll(5, dut=".dut 0 17 0\n", extra=".expander 0 0x40\nEDGE 17 1 250\nEDGE 17 Z\nEND\n")
    assert simulate_text(text).runs[2].matches[0].hit == 0
    text = poll(5, dut=".dut 0 17 0\n", extra=".expander 0 0x40\nEDGE 17 1 99\nEDGE 17 Z\nEND\n")
    result = simulate_text(text)
    outcome = result.runs[2].matches[0]
    assert (outcome.hit, outcome.compare.tick) == (None, 600)


def test_drive_at_the_compare_tick_is_not_seen():
    text = poll(5, dut=".dut 0 17 0\n", extra=".expander 0 0x40\nWAIT 100\nEDGE 17 1\nEND\n")
    assert simulate_text(text).runs[2].matches[0].hit == 1


def test_floating_pin_matches_mid():
    result = simulate_text(".match_delay 100\n.expander 0 0\nMATCH g0 M.......\nEDGE 1 1\nEND\n")
    assert result.runs[0].matches[0].hit == 0


def test_strobe_on_the_compare_tick_is_logged_alone():
    text = poll(0, dut=".dut 40 17 0\n", extra=".expander 0 0x40\nWAIT 100\nEDGE 17 H\nEND\n")
    result = simulate_text(text)
    assert records(result) == [(100, 1 << 17, 0, 1 << 17), (TIMEOUT_FLAG | 100, 2 | (2 << 4) | (2 << 6), 0, 1 << 17)]
    assert result.logger.counts[17] == 1


# RECORD PLACEMENT

def test_timeout_record_takes_the_first_free_tick():
    # Strobe records at 300 and 301 push the record of compare 300 to 302, after the strobe record of 301.
    extra = ".expander 0 0x40\nWAIT 300\nEDGE 8 H 1\nEDGE 8 H 2\nEDGE 8 H\nEND\n"
    result = simulate_text(poll(2, dut=".dut 40 17 0\n", extra=extra))
    assert [record[0] for record in records(result)] == [300, 301, TIMEOUT_FLAG | 300, 303]
    assert result.logger.slots == [300, 301, 302, 303]


def test_timeout_records_of_one_tick_in_expander_order():
    text = (".match_delay 100\n.expander 7 0\nMATCH g1 L.......\nEND\n"
            ".expander 3 0x10\nMATCH g0 ...H....\nEND\n.expander 0 0x20\nEDGE 0 H\nEND\n")
    result = simulate_text(text)
    assert [(record[0], record[1] & 0xF) for record in records(result)] == [
        (0, 1), (TIMEOUT_FLAG, 3), (TIMEOUT_FLAG, 7)]
    assert result.logger.slots == [0, 1, 2]


def test_timeout_record_takes_its_place_in_a_full_buffer():
    # 512 failing strobes every third tick and the record of compare 100,
    # which lands at 100 between the strobes of 99 and 102. The last strobe
    # record is the one dropped.
    extra = ".expander 0 0x40\nLOOP 512\nEDGE 8 H 3\nENDLOOP\nEND\n"
    result = simulate_text(poll(0, dut=".dut 40 17 0\n", extra=extra))
    times = [record.time for record in result.fails]
    assert len(times) == 512 and times[33:36] == [99, TIMEOUT_FLAG | 100, 102] and times[-1] == 3 * 510
    assert (result.logger.overflow, result.logger.dropped) == (True, 1)
    assert result.logger.counts[8] == 512


def test_timeout_record_dropped_behind_a_full_buffer():
    extra = ".expander 0 0x40\nLOOP 512\nEDGE 8 H 3\nENDLOOP\nEND\n"
    result = simulate_text(poll(0, dut=".dut 40 17 0\n", extra=extra).replace("WAIT 100", "WAIT 1600"))
    assert all(record.time >> 47 == 0 for record in result.fails)
    assert (len(result.fails), result.logger.dropped) == (512, 1)
