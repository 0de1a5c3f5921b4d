import time

import pytest

from pms.asm import AsmError, assemble
from pms.expander import ModelError
from pms.match_delay import MATCH_ROUND_TRIP, window_need
from pms.sim import simulate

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
    assert status(result) == ["abort none", "last_compare 64"]
    outcome, = result.runs[2].matches
    assert (outcome.hit, outcome.compare.tick) == (0, 100)


def test_match_after_retries():
    result = simulate_text(poll(5, dut=".dut 40 17 0\n.dut 299 17 1\n"))
    assert timeline(result.runs[2]) == [(400, 9, "D1")]
    assert result.runs[2].matches[0].hit == 2
    assert result.fails == [] and status(result) == ["abort none", "last_compare 12c"]


def test_level_set_at_the_compare_tick_is_seen_one_tick_later():
    result = simulate_text(poll(5, dut=".dut 300 17 1\n"))
    assert result.runs[2].matches[0].hit == 3


def test_never_with_timeout_record():
    result = simulate_text(poll(2, dut=".dut 40 17 0\n.dut 40 20 1\n"))
    assert timeline(result.runs[2]) == [(400, 9, "D1")]
    mask = 2 | (2 << 4) | (0b10 << 6)
    assert records(result) == [(TIMEOUT_FLAG | 300, mask, 1 << 20, 1 << 17)]
    assert status(result) == ["abort none", "last_compare 12c"]
    assert result.logger.counts == [0] * 32


def test_never_with_abort():
    result = simulate_text(poll(2, "abort", dut=".dut 40 17 0\n", extra=".expander 0 0x40\nEDGE 3 1 250\nEDGE 3 Z\nEND\n"))
    assert result.abort == "match_timeout"
    assert (result.error_addr, result.error_expander) == (2, 2)
    assert status(result) == ["abort match_timeout", "error_addr 2", "error_expander 2", "last_compare 12c",
                              "timeout_compare 12c"]
    assert result.edges == [(0, 3, 1, 1), (250, 3, 0, 1)]
    assert result.fails == []
    assert result.ticks == 300 + 100 + 17


def test_abort_refuses_events_inside_the_band():
    with pytest.raises(ModelError, match="within R"):
        simulate_text(poll(2, "abort", dut=".dut 40 17 0\n", extra=".expander 0 0x40\nEDGE 3 1 340\nEDGE 3 Z\nEND\n"))


def test_first_examined_timeout_aborts():
    # Expanders 2 and 3 both run out of retries at 300, which has low bits
    # 12. Expander 2 is examined at 306 and expander 3 at 307, so expander 2
    # is named. At 301 expander 3 is examined at 307 and expander 2 at 306
    # still comes first, and with expander 3 at 291, examined at 291, the
    # lower tick and the earlier answer name expander 3.
    second = ".expander 3 0x40\nWAIT {}\nSET MLIMIT 0\nMATCH g3 H....... abort\nEND\n.dut 0 24 0\n"
    for tick, named, compare in ((300, 2, 300), (301, 2, 300), (291, 3, 291)):
        result = simulate_text(poll(2, "abort", dut=".dut 40 17 0\n", extra=second.format(tick)))
        assert (result.abort, result.error_expander, result.abort_tick) == ("match_timeout", named, compare), tick


def test_first_examined_timeout_aborts_whatever_the_number():
    # At 293 expander 5 is examined at once and expander 2 at 306, so
    # expander 5 is named although its number is higher and its tick later.
    text = poll(2, "abort", dut=".dut 40 17 0\n.dut 0 24 0\n",
                extra=".expander 5 0x40\nWAIT 293\nMATCH g3 H....... abort\nEND\n")
    result = simulate_text(text)
    assert (result.error_expander, result.error_addr, result.abort_tick) == (5, 0x41, 293)


def test_default_run_length_covers_the_first_examined_timeout():
    # Expander 4 times out at 325, examined at 340, and expander 11 at 326,
    # examined at 331, so the band runs to 426.
    text = (".match_delay 100\n.expander 4 0\nWAIT 325\nMATCH g2 .H...... abort\nEND\n"
            ".expander 11 0x40\nWAIT 326\nMATCH g3 H....... abort\nEND\n.dut 0 17 0\n.dut 0 24 0\n")
    result = simulate_text(text)
    assert (result.error_expander, result.abort_tick, result.ticks) == (11, 326, 326 + 100 + 17)


def test_abort_refuses_another_outcome_inside_the_band():
    # A match, or a match-timeout record, within R of the timeout
    for extra in (".expander 5 0x40\nWAIT 350\nMATCH g3 L.......\nEND\n",
                  ".expander 5 0x40\nWAIT 350\nMATCH g3 H.......\nEND\n"):
        with pytest.raises(ModelError, match="does not end in a match timeout"):
            simulate_text(poll(2, "abort", dut=".dut 40 17 0\n.dut 0 24 0\n", extra=extra))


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
    # Compare 300 of expander 2 is examined at 306, so its record is
    # available at 309. Strobe records at 309 and 310 push it to 311, after
    # the strobe record of 310.
    extra = ".expander 0 0x40\nWAIT 309\nEDGE 8 H 1\nEDGE 8 H 2\nEDGE 8 H\nEND\n"
    result = simulate_text(poll(2, dut=".dut 40 17 0\n", extra=extra))
    assert [record[0] for record in records(result)] == [309, 310, TIMEOUT_FLAG | 300, 312]
    assert result.logger.slots == [309, 310, 311, 312]


def test_timeout_record_waits_for_its_examination():
    # Strobe records at 300 and 301 leave the ticks free from 302, and the
    # record of compare 300 still waits for 309.
    extra = ".expander 0 0x40\nWAIT 300\nLOOP 2\nEDGE 8 H 1\nENDLOOP\nEND\n"
    result = simulate_text(poll(2, dut=".dut 40 17 0\n", extra=extra))
    assert [record[0] for record in records(result)] == [300, 301, TIMEOUT_FLAG | 300]
    assert result.logger.slots[-1] == 309


def test_timeout_records_in_examination_order():
    # Expander 3's compare at 2 is examined at 3 and expander 9's at 0 is
    # examined at 9, so the record of the later tick comes first.
    text = (".match_delay 100\n.expander 9 0\nMATCH g1 L.......\nEND\n"
            ".expander 3 0x10\nWAIT 2\nMATCH g0 ...H....\nEND\n.expander 0 0x20\nEDGE 0 H\nEND\n")
    result = simulate_text(text)
    assert [(record[0], record[1] & 0xF) for record in records(result)] == [
        (0, 1), (TIMEOUT_FLAG | 2, 3), (TIMEOUT_FLAG, 9)]
    assert result.logger.slots == [0, 6, 12]


def test_timeout_record_takes_its_place_in_a_full_buffer():
    # 512 failing strobes every third tick and the record of compare 100,
    # examined at 114, which lands at 118 between the strobes of 117 and
    # 120. The last strobe record is the one dropped.
    extra = ".expander 0 0x40\nLOOP 512\nEDGE 8 H 3\nENDLOOP\nEND\n"
    result = simulate_text(poll(0, dut=".dut 40 17 0\n", extra=extra))
    times = [record.time for record in result.fails]
    assert len(times) == 512 and times[39:42] == [117, TIMEOUT_FLAG | 100, 120] and times[-1] == 3 * 510
    assert (result.logger.overflow, result.logger.dropped) == (True, 1)
    assert result.logger.counts[8] == 512


def test_timeout_record_dropped_behind_a_full_buffer():
    extra = ".expander 0 0x40\nLOOP 512\nEDGE 8 H 3\nENDLOOP\nEND\n"
    result = simulate_text(poll(0, dut=".dut 40 17 0\n", extra=extra).replace("WAIT 100", "WAIT 1600"))
    assert all(record.time >> 47 == 0 for record in result.fails)
    assert (len(result.fails), result.logger.dropped) == (512, 1)


def lost_case(strobes):
    # Expander 2 times out at 100 (examined at 114) and at 250 (examined at
    # 258), and expander 0 strobes pin 8 on every tick from 117.
    return (".match_delay 150\n.expander 2 0\nWAIT 100\nMATCH g2 .H......\nMATCH g2 .H......\nEDGE 9 1\nEND\n"
            f".dut 40 17 0\n.expander 0 0x40\nWAIT 117\nLOOP {strobes}\nEDGE 8 H 1\nENDLOOP\nEND\n")


def test_timeout_record_with_its_slot_before_the_next_examination():
    # The first record has the slot of 257, one tick before the second
    # examination, so the second one is queued and takes 261.
    result = simulate_text(lost_case(140))
    assert [record.time for record in result.fails][-2:] == [TIMEOUT_FLAG | 100, TIMEOUT_FLAG | 250]
    assert result.logger.slots[-2:] == [257, 261]
    assert not result.logger.overflow


def test_timeout_record_lost_behind_its_own_expander():
    # With strobes up to 262 the first record is still queued at the
    # examination of 258. The second is lost and stops logging at 261, so
    # the strobe record of 262 and the first record, in the slot of 263,
    # are dropped as well.
    result = simulate_text(lost_case(146))
    times = [record.time for record in result.fails]
    assert times == list(range(117, 262))
    assert (result.logger.overflow, result.logger.dropped) == (True, 3)
    assert result.logger.counts[8] == 146


# MINIMUM OF R

def fu3_case(delay, strobe_offset=0):
    groups = "".join(f"VEC g{group} 01010101 hold\nVEC g{group} HLHLHLHL hold\n" for group in range(4))
    return (f".match_delay {delay}\n.expander 5 0\nSET SOFF {strobe_offset}\nWAIT 100\nSET MLIMIT 3\n"
            f"MATCH g2 H.......\n{groups}WAIT 10\nEND\n.dut 50 16 1\n")


def test_fu3_vector_at_the_minimum():
    result = simulate_text(fu3_case(201))
    assert len(result.runs[5].events) == 64 and result.runs[5].events[0].time == 301


def test_fu3_vector_one_below_the_minimum():
    error = assembly_error(fu3_case(200))
    assert error.line == 6
    assert "at least 201 ticks, not 200" in str(error) and "group 3" in str(error)


def test_fu3_strobes_four_ticks_later():
    simulate_text(fu3_case(197, 4))
    assert "at least 197" in str(assembly_error(fu3_case(196, 4)))


def test_model_refuses_what_the_assembler_refuses():
    image = assemble(fu3_case(200), "unit.pms", check_delay=False)
    with pytest.raises(ModelError, match="at least 201"):
        simulate(image)


def burst_case(delay, burst_tick):
    # Expander 5 matches on its first compare, expander 1 writes 32 events in
    # group 0 at one tick.
    burst = "VEC g0 11111111 hold\n" * 4
    return (f".match_delay {delay}\n.expander 5 0\nWAIT 100\nSET MLIMIT 3\nMATCH g2 H.......\n"
            f"VEC g0 00000000\nEND\n.dut 50 16 1\n.expander 1 0x40\nWAIT {burst_tick}\n{burst}END\n")


def test_burst_at_a_later_resume_point():
    # At R = 120 the resume after compare 2 (tick 460) meets the burst, which
    # with the 8 resumed events must leave the root in 80 cycles.
    error = assembly_error(burst_case(120, 460))
    assert error.line == 5
    assert "after compare 2" in str(error) and "resuming at 460" in str(error)
    need = MATCH_ROUND_TRIP + -(-25 * 2 * 39 // 18)
    assert f"at least {need} ticks" in str(error)


def test_burst_between_resume_points():
    # 81 ticks after the resume at 340 the burst is in time, 80 ticks after it is not.
    simulate_text(burst_case(120, 421))
    simulate_text(burst_case(120, 2000))
    error = assembly_error(burst_case(120, 420))
    assert "after compare 1" in str(error) and "at least 121 ticks" in str(error)


def test_burst_on_every_resume_point_at_the_minimum():
    need = MATCH_ROUND_TRIP + -(-25 * 2 * 39 // 18)
    simulate_text(burst_case(need, 100 + 3 * need))
    assert f"at least {need} ticks" in str(assembly_error(burst_case(need - 1, 100 + 3 * (need - 1))))


def test_resume_without_events_needs_only_the_register_minimum():
    simulate_text(".match_delay 64\n.expander 0 0\nMATCH g0 M.......\nWAIT 100\nEDGE 1 1\nEND\n")
    assert "at least 92" in str(assembly_error(".match_delay 64\n.expander 0 0\nMATCH g0 M.......\nEDGE 1 1\nEND\n"))


def test_window_need_single_event_is_the_round_trip():
    assert window_need(1000, 64, [(1000, 0, 0, 0)]) == (MATCH_ROUND_TRIP, 1000)
    assert window_need(1000, 64, [(1010, 0, 0, 0)])[0] == MATCH_ROUND_TRIP - 10
    assert window_need(1000, 64, [(1030, 0, 0, 0)])[0] == 64


def test_window_search_stops_once_the_backlog_clears():
    # The root gains 0.16 cycles on every sparse event and is 1,024 cycles
    # ahead after about 5,800 of them. The burst after that is left to the
    # rate rule of release 1.0.
    sparse = [(2000 + 3 * step, 1, 0, 0) for step in range(20_000)]
    burst = [(70_000, 2, 0, 0)] * 10_000
    started = time.monotonic()
    needed, worst = window_need(1000, 200, [(1000, 0, 0, 0)] + sparse + burst)
    assert time.monotonic() - started < 5
    assert needed <= 200


def test_every_retry_of_a_long_limit_is_checked_quickly():
    text = (".match_delay 100\n.expander 5 0\nSET MLIMIT 0xFFFFFF\nMATCH g2 H.......\nEDGE 1 1\nEND\n"
            ".dut 0 16 1\n.expander 1 0x40\nLOOP 200\nEDGE 2 1 37\nENDLOOP\nEND\n")
    started = time.monotonic()
    simulate_text(text)
    assert time.monotonic() - started < 20


def test_resume_holds_back_groups_it_does_not_write():
    # The 40 drives of expander 1 at 225 wait until expander 5 has written its
    # eight events in group 2 and ended, then leave at cycles 8 to 86.
    text = (".match_delay 120\n.expander 5 0\nWAIT 100\nMATCH g2 H.......\nVEC g2 00000000\nEND\n.dut 0 16 1\n"
            ".expander 1 0x40\nWAIT {}\n" + "VEC g0 11111111 hold\n" * 5 + "END\n")
    error = assembly_error(text.format(225))
    assert "at least 207 ticks" in str(error) and "group 0" in str(error)
    simulate_text(text.format(370))


# LONG POLLS

def test_dead_dut_under_the_largest_limit():
    started = time.monotonic()
    result = simulate_text(poll(0xFFFFFF, dut=".dut 40 17 0\n"))
    assert time.monotonic() - started < 10
    last = 100 + 0xFFFFFF * 100
    assert timeline(result.runs[2]) == [(last + 100, 9, "D1")]
    assert [record.time for record in result.fails] == [TIMEOUT_FLAG | last]


def test_long_poll_still_sees_a_late_change():
    result = simulate_text(poll(0xFFFFFF, dut=".dut 40 17 0\n.dut 1_000_050 17 1\n"))
    assert result.runs[2].matches[0].hit == 10_000
    result = simulate_text(poll(0xFFFFFF, dut=".dut 40 17 0\n",
                                extra=".expander 0 0x40\nWAIT 2_000_000\nEDGE 17 1\nEND\n"))
    assert result.runs[2].matches[0].hit == 20_000


def test_skipped_compares_keep_the_order_of_a_timeout_abort():
    # Expander 2 aborts at 300, and expander 4's record of compare 250 still
    # comes first.
    text = poll(2, "abort", dut=".dut 40 17 0\n",
                extra=".expander 4 0x40\nWAIT 250\nMATCH g3 H.......\nEND\n")
    result = simulate_text(text)
    assert result.abort == "match_timeout" and result.error_expander == 2
    assert [(record.time, record.mask & 0xF) for record in result.fails] == [(TIMEOUT_FLAG | 250, 4)]


def test_two_resumes_in_one_group():
    # Expander 6 resumes 40 ticks after expander 5 with 16 drives, and
    # expander 5's next eight drives 10 ticks later wait behind them.
    text = (".match_delay {}\n.expander 5 0\nWAIT 100\nMATCH g2 H.......\nVEC g0 00000000\nWAIT 50\n"
            "VEC g0 11111111\nEND\n.expander 6 0x40\nWAIT 140\nMATCH g2 H.......\nVEC g0 11111111 hold\n"
            "VEC g0 00000000\nEND\n.dut 0 16 1\n")
    error = assembly_error(text.format(145))
    assert error.line == 11 and "at least 146 ticks" in str(error)
    simulate_text(text.format(146))


def test_abort_refuses_a_record_placed_after_it():
    # Expander 2's timed-out compare at 300 answers with the slot of 308 in
    # the buffer. Expander 4's record of compare 290, examined at 292, lands
    # at 295 and is kept, and its record of compare 299, examined at 308,
    # lands at 311 and is refused.
    extra = ".expander 4 0x40\nWAIT {}\nMATCH g3 H.......\nEND\n"
    result = simulate_text(poll(2, "abort", dut=".dut 40 17 0\n", extra=extra.format(290)))
    assert [(record.time, record.mask & 0xF) for record in result.fails] == [(TIMEOUT_FLAG | 290, 4)]
    assert result.logger.slots == [295]
    with pytest.raises(ModelError, match="lands at 311, after 308"):
        simulate_text(poll(2, "abort", dut=".dut 40 17 0\n", extra=extra.format(299)))
