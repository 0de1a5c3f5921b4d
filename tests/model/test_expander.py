import pytest

from pms.asm import AsmError
from pms.expander import ModelError

from conftest import TIME_MAX, odd_parity, run_program, simulate_text, timeline


def program(body, start=0):
    return f".expander 0 {start}\n{body}\nEND\n"


def events_of(body):
    run = run_program(program(body))
    assert run.state == "done", run.reason
    return timeline(run)


# VEC, EDGE AND WAIT

def test_vec_drives_then_strobes_and_period():
    assert events_of("""
        SET PERIOD 10
        SET SOFF 3
        VEC g1 01Z.HLM.
        VEC g0 1.......
        VEC g2 .......H hold
        VEC g3 0.......
        EDGE 2 Z
    """) == [
        (0, 8, "D0"), (0, 9, "D1"), (0, 10, "Z"), (3, 12, "H"), (3, 13, "L"), (3, 14, "M"),
        (10, 0, "D1"),
        (23, 23, "H"),
        (20, 24, "D0"),
        (30, 2, "Z"),
    ]


def test_vec_pin_order_with_zero_strobe_offset():
    assert events_of("WAIT 7\nVEC g0 HL01MZ10") == [
        (7, 2, "D0"), (7, 3, "D1"), (7, 5, "Z"), (7, 6, "D1"), (7, 7, "D0"),
        (7, 0, "H"), (7, 1, "L"), (7, 4, "M"),
    ]


def test_registers_start_at_zero():
    assert events_of("VEC g0 1.......\nVEC g0 0.......\nEDGE 1 H") == [(0, 0, "D1"), (0, 0, "D0"), (0, 1, "H")]


def test_hold_keeps_cursor():
    assert events_of("SET PERIOD 4\nVEC g0 1....... hold\nVEC g0 0....... hold\nVEC g0 Z.......\nEDGE 1 1") == [
        (0, 0, "D1"), (0, 0, "D0"), (0, 0, "Z"), (4, 1, "D1"),
    ]


def test_edge_advance_and_wait():
    assert events_of("EDGE 5 1 7\nEDGE 5 L 0xFFFFF\nWAIT 13\nEDGE 30 M\nEDGE 30 0") == [
        (0, 5, "D1"), (7, 5, "L"), (7 + 0xFFFFF + 13, 30, "M"), (7 + 0xFFFFF + 13, 30, "D0"),
    ]


def test_cursor_is_48_bits_wide():
    assert events_of("LOOP 20\nWAIT 0xFFFFFFF\nENDLOOP\nEDGE 0 1") == [(20 * 0xFFFFFFF, 0, "D1")]


# SERIAL

def test_spi_with_check():
    assert events_of("""
        SET SPINS 0 1 2
        SET BITP 8
        WAIT 100
        SER SPI 0xA5 expect 0x3C
        EDGE 31 1
    """) == [
        (100, 1, "D1"), (100, 0, "D0"), (104, 0, "D1"), (104, 2, "L"),
        (108, 1, "D0"), (108, 0, "D0"), (112, 0, "D1"), (112, 2, "L"),
        (116, 1, "D1"), (116, 0, "D0"), (120, 0, "D1"), (120, 2, "H"),
        (124, 1, "D0"), (124, 0, "D0"), (128, 0, "D1"), (128, 2, "H"),
        (132, 1, "D0"), (132, 0, "D0"), (136, 0, "D1"), (136, 2, "H"),
        (140, 1, "D1"), (140, 0, "D0"), (144, 0, "D1"), (144, 2, "H"),
        (148, 1, "D0"), (148, 0, "D0"), (152, 0, "D1"), (152, 2, "L"),
        (156, 1, "D1"), (156, 0, "D0"), (160, 0, "D1"), (160, 2, "L"),
        (164, 0, "D0"),
        (164, 31, "D1"),
    ]


def test_spi_without_check_has_no_strobes():
    events = events_of("SET SPINS 0 1 2\nSET BITP 8\nWAIT 100\nSER SPI 0xA5\nEDGE 31 1")
    assert len(events) == 8 * 3 + 2
    assert all(name != "L" and name != "H" for _, _, name in events)
    assert events[-1] == (164, 31, "D1")


def test_spi_ignores_start_and_stop():
    plain = events_of("SET SPINS 0 1 2\nSET BITP 8\nSER SPI 0x3C expect 0x5A\nEDGE 31 1")
    flagged = events_of("SET SPINS 0 1 2\nSET BITP 8\nSER SPI 0x3C expect 0x5A start stop\nEDGE 31 1")
    assert flagged == plain


def test_spi_odd_period_uses_floor_half():
    events = events_of("SET SPINS 3 4 5\nSET BITP 7\nSER SPI 0x80\nEDGE 31 1")
    assert events[:6] == [(0, 4, "D1"), (0, 3, "D0"), (3, 3, "D1"), (7, 4, "D0"), (7, 3, "D0"), (10, 3, "D1")]
    assert events[-2:] == [(56, 3, "D0"), (56, 31, "D1")]


def test_i2c_with_start_check_and_stop():
    assert events_of("""
        SET SPINS 8 9 9
        SET BITP 8
        WAIT 50
        SER I2C 0xA6 check start stop
        EDGE 31 1
    """) == [
        (50, 9, "Z"), (50, 8, "Z"), (52, 9, "D0"),
        (58, 8, "D0"), (60, 9, "Z"), (62, 8, "Z"),
        (66, 8, "D0"), (68, 9, "D0"), (70, 8, "Z"),
        (74, 8, "D0"), (76, 9, "Z"), (78, 8, "Z"),
        (82, 8, "D0"), (84, 9, "D0"), (86, 8, "Z"),
        (90, 8, "D0"), (92, 9, "D0"), (94, 8, "Z"),
        (98, 8, "D0"), (100, 9, "Z"), (102, 8, "Z"),
        (106, 8, "D0"), (108, 9, "Z"), (110, 8, "Z"),
        (114, 8, "D0"), (116, 9, "D0"), (118, 8, "Z"),
        (122, 8, "D0"), (124, 9, "Z"), (126, 8, "Z"), (128, 9, "L"),
        (130, 8, "D0"), (132, 9, "D0"), (134, 8, "Z"), (136, 9, "Z"),
        (138, 31, "D1"),
    ]


def test_i2c_plain_byte_and_odd_period():
    events = events_of("SET SPINS 1 2 3\nSET BITP 7\nSER I2C 0x00\nEDGE 31 1")
    assert len(events) == 9 * 3 + 1
    assert events[:3] == [(0, 1, "D0"), (1, 2, "D0"), (2, 1, "Z")]
    assert events[-4:] == [(56, 1, "D0"), (57, 2, "Z"), (58, 1, "Z"), (63, 31, "D1")]


def test_i2c_start_and_stop_each_take_one_period():
    start = events_of("SET SPINS 1 2 3\nSET BITP 8\nSER I2C 0xFF start\nEDGE 31 1")
    stop = events_of("SET SPINS 1 2 3\nSET BITP 8\nSER I2C 0xFF stop\nEDGE 31 1")
    assert start[:3] == [(0, 2, "Z"), (0, 1, "Z"), (2, 2, "D0")]
    assert start[-1] == (80, 31, "D1")
    assert stop[-5:] == [(72, 1, "D0"), (74, 2, "D0"), (76, 1, "Z"), (78, 2, "Z"), (80, 31, "D1")]


def test_i2c_ignores_expected_byte():
    low = events_of("SET SPINS 1 2 2\nSET BITP 8\nSER I2C 0x5A expect 0x00")
    high = events_of("SET SPINS 1 2 2\nSET BITP 8\nSER I2C 0x5A expect 0xFF")
    assert low == high
    assert low[-1] == (70, 2, "L")


def test_uart_with_check():
    assert events_of("""
        SET SPINS 0 16 17
        SET BITP 8
        WAIT 200
        SER UART 0x41 expect 0xC3
        EDGE 31 1
    """) == [
        (200, 16, "D0"), (204, 17, "L"),
        (208, 16, "D1"), (212, 17, "H"),
        (216, 16, "D0"), (220, 17, "H"),
        (224, 16, "D0"), (228, 17, "L"),
        (232, 16, "D0"), (236, 17, "L"),
        (240, 16, "D0"), (244, 17, "L"),
        (248, 16, "D0"), (252, 17, "L"),
        (256, 16, "D1"), (260, 17, "H"),
        (264, 16, "D0"), (268, 17, "H"),
        (272, 16, "D1"), (276, 17, "H"),
        (280, 31, "D1"),
    ]


def test_uart_without_check_and_with_flags():
    plain = events_of("SET SPINS 0 16 17\nSET BITP 5\nSER UART 0xF0\nEDGE 31 1")
    assert plain == [(5 * j, 16, bit) for j, bit in enumerate(
        ["D0", "D0", "D0", "D0", "D0", "D1", "D1", "D1", "D1", "D1"])] + [(50, 31, "D1")]
    flagged = events_of("SET SPINS 0 16 17\nSET BITP 5\nSER UART 0xF0 start stop\nEDGE 31 1")
    assert flagged == plain


def test_serial_with_zero_bit_period_stays_on_one_tick():
    events = events_of("SET SPINS 0 1 2\nWAIT 9\nSER SPI 0xFF\nEDGE 3 1")
    assert {time for time, _, _ in events} == {9}
    assert events[-2:] == [(9, 0, "D0"), (9, 3, "D1")]


def test_fields_marked_zero_are_not_checked():
    raw = [(0x1 << 28) | (1 << 24) | 2, (0x6 << 28) | (0x7F << 16), (0x2 << 28) | (3 << 23) | (1 << 20) | 1, 0x7FFF_FFFF]
    text = ".expander 0 0\n" + "".join(f".word {index} {odd_parity(data):09x}\n" for index, data in enumerate(raw))
    run = run_program(text)
    assert run.state == "done"
    assert run.final_guarantee == TIME_MAX
    assert timeline(run)[0] == (0, 0, "D1")
    assert timeline(run)[-1] == (0, 3, "D0")
    assert len(run.events) == 1 + 8 * 3 + 1 + 1


# LOOPS

def test_loop_repeats_body():
    assert events_of("WAIT 5\nLOOP 3\nEDGE 0 1 2\nEDGE 0 0 3\nENDLOOP\nEDGE 1 Z") == [
        (5, 0, "D1"), (7, 0, "D0"), (10, 0, "D1"), (12, 0, "D0"), (15, 0, "D1"), (17, 0, "D0"), (20, 1, "Z"),
    ]


def test_loop_count_one_runs_once():
    assert events_of("LOOP 1\nEDGE 0 1 2\nENDLOOP\nEDGE 1 Z") == [(0, 0, "D1"), (2, 1, "Z")]


def test_loop_length_field_sets_body():
    text = ".expander 0 0\nEDGE 0 1 1\nEDGE 1 1 1\nEND\n"
    text += f".word 0x10 {odd_parity(0x5001_0003):09x}\n"
    run = run_program(text.replace("0 0\n", "0 0x10\n.org 0x11\n", 1))
    assert timeline(run) == [(0, 0, "D1"), (1, 0, "D1"), (2, 0, "D1"), (3, 1, "D1")]


def test_consecutive_loops():
    assert events_of("LOOP 2\nEDGE 0 1 1\nENDLOOP\nLOOP 3\nEDGE 1 0 2\nENDLOOP") == [
        (0, 0, "D1"), (1, 0, "D1"), (2, 1, "D0"), (4, 1, "D0"), (6, 1, "D0"),
    ]


def test_loop_count_limit():
    assert events_of("LOOP 65535\nWAIT 1\nENDLOOP\nEDGE 3 1") == [(65535, 3, "D1")]


def loop_body(length):
    return "\n".join(f"EDGE {index % 8} {'01'[index // 8 % 2]} {1 + index % 3}" for index in range(length))


@pytest.mark.parametrize("length", [1, 255, 256, 257, 300, 4095])
def test_loop_matches_unrolled_body(length):
    looped = run_program(program(f"WAIT 11\nLOOP 3\n{loop_body(length)}\nENDLOOP\nEDGE 31 H"))
    unrolled = run_program(program("WAIT 11\n" + "\n".join([loop_body(length)] * 3) + "\nEDGE 31 H"))
    assert looped.state == unrolled.state == "done"
    assert timeline(looped) == timeline(unrolled)
    advance = sum(1 + index % 3 for index in range(length))
    assert len(looped.events) == 3 * length + 1
    assert looped.events[-1].time == 11 + 3 * advance


@pytest.mark.parametrize("length", [256, 300])
def test_every_pass_executes_the_body_words(length):
    run = run_program(program(f"LOOP 3\n{loop_body(length)}\nENDLOOP"))
    addresses = [event.address for event in run.events]
    assert addresses == list(range(1, length + 1)) * 3


# PROGRAM ERRORS

def stopped_at(body, expected_address, state="program"):
    run = run_program(".expander 6 0x40\nEDGE 0 1 5\n" + body, index=6)
    assert run.state == state
    assert run.error_addr == expected_address
    assert timeline(run)[0] == (0, 0, "D1")
    return run


@pytest.mark.parametrize("opcode", [0x0, 0x9, 0xA, 0xB, 0xC, 0xD, 0xE, 0xF])
def test_undefined_opcode(opcode):
    stopped_at(f".org 0x42\nEND\n.word 0x41 {odd_parity(opcode << 28 | 0x12345):09x}\n", 0x41)


@pytest.mark.parametrize("position", [0, 3, 7])
def test_vec_code_seven(position):
    codes = ["."] * 8
    codes[position] = "X"
    stopped_at("VEC g0 " + "".join(codes) + "\nEND\n", 0x41)


def test_edge_value_zero():
    stopped_at("EDGE 3 .\nEND\n", 0x41)


@pytest.mark.parametrize("select", [5, 7, 15])
def test_set_select_above_four(select):
    stopped_at(f"SET {select} 1\nEND\n", 0x41)


def test_ser_protocol_three():
    stopped_at("SER 3 0x55\nEND\n", 0x41)


def test_loop_count_zero():
    stopped_at("LOOP 0\nWAIT 1\nENDLOOP\nEND\n", 0x41)


def test_loop_empty_body():
    stopped_at("LOOP 2\nENDLOOP\nEND\n", 0x41)


def test_loop_inside_loop_body():
    stopped_at("LOOP 2\nWAIT 1\nLOOP 2\nWAIT 1\nENDLOOP\nENDLOOP\nEND\n", 0x43)


def test_event_earlier_than_last_in_group():
    run = stopped_at("SET SOFF 4\nVEC g0 ....H... hold\nEDGE 0 1\nEND\n", 0x43)
    assert timeline(run) == [(0, 0, "D1"), (9, 4, "H")]


def test_order_is_checked_per_group():
    run = run_program(".expander 6 0x40\nEDGE 0 1 5\nSET SOFF 4\nVEC g0 ....H... hold\n"
                      "EDGE 8 1\nEDGE 16 0\nWAIT 4\nEDGE 4 L\nEDGE 4 H\nEND\n", index=6)
    assert run.state == "done"
    assert timeline(run) == [(0, 0, "D1"), (9, 4, "H"), (5, 8, "D1"), (5, 16, "D0"), (9, 4, "L"), (9, 4, "H")]


def test_order_error_inside_serial_transaction():
    run = stopped_at("SET SPINS 8 9 2\nSET BITP 8\nSET SOFF 100\nWAIT 20\nVEC g0 .L...... hold\n"
                     "SER SPI 0x80 expect 0x80\nEND\n", 0x46)
    assert timeline(run) == [(0, 0, "D1"), (125, 1, "L"), (25, 9, "D1"), (25, 8, "D0"), (29, 8, "D1")]


def test_equal_time_is_not_an_error():
    run = run_program(program("SET SOFF 2\nVEC g0 1.H..... hold\nWAIT 2\nEDGE 1 0\nEDGE 2 L"))
    assert run.state == "done"


def test_executing_unwritten_word_is_refused():
    with pytest.raises((ModelError, AsmError)):
        simulate_text(".expander 0 0\nEDGE 0 1\n")


def test_program_error_aborts_case():
    result = simulate_text(".expander 6 0x40\nEDGE 0 1 5\nEDGE 3 .\nEND\n.run ticks 50\n")
    assert result.abort == "program"
    assert (result.error_addr, result.error_expander) == (0x41, 6)
    assert result.edges == [] and result.fails == []
    assert "error_addr 41" in result.status_lines()
    assert "error_expander 6" in result.status_lines()


# PARITY ON EXECUTION

def test_parity_error_in_executed_word():
    run = run_program(".expander 4 0x300\nEDGE 0 1 5\nEDGE 1 1 5\nbad: EDGE 2 1\nEND\n.parity_error bad 2\n", 4)
    assert run.state == "parity"
    assert run.error_addr == 0x302
    assert timeline(run) == [(0, 0, "D1"), (5, 1, "D1")]


@pytest.mark.parametrize("byte", range(4))
def test_parity_error_in_each_byte(byte):
    run = run_program(f".expander 0 0\nWAIT 1\nEND\n.parity_error 1 {byte}\n")
    assert (run.state, run.error_addr) == ("parity", 1)


def test_parity_error_past_the_end_is_not_executed():
    run = run_program(".expander 0 0\nEDGE 0 1\nEND\n.word 2 000000000\n.word 9 8fffffff0\n"
                      ".org 20\njunk: WAIT 3\n.parity_error junk\n")
    assert run.state == "done"
    assert timeline(run) == [(0, 0, "D1")]


def test_executed_all_zero_word_fails_parity():
    run = run_program(".expander 0 0\nEDGE 0 1\n.org 2\nEND\n.word 1 000000000\n")
    assert (run.state, run.error_addr) == ("parity", 1)


def test_parity_checked_before_opcode():
    bad = odd_parity(0xF000_0000) ^ (1 << 35)
    run = run_program(f".expander 0 0\nWAIT 1\n.org 2\nEND\n.word 1 {bad:09x}\n")
    assert (run.state, run.error_addr) == ("parity", 1)


def test_parity_error_in_loop_body():
    run = run_program(".expander 0 0\nLOOP 2\nEDGE 0 1 1\nbad: EDGE 0 0 1\nENDLOOP\nEND\n.parity_error bad 1\n")
    assert (run.state, run.error_addr) == ("parity", 2)


def test_parity_abort_in_case():
    result = simulate_text(".expander 4 0x300\nEDGE 0 1 5\nbad: EDGE 1 1\nEND\n.parity_error bad 3\n"
                           ".expander 1 0x10\nEDGE 9 0 3\nEND\n")
    assert result.abort == "parity"
    assert (result.error_addr, result.error_expander) == (0x301, 4)
    assert result.edges == []


# GUARANTEE

def guarantees(run):
    return [(event.time, event.pin, event.guarantee) for event in run.events]


def test_guarantee_is_oldest_command_start():
    run = run_program(".expander 2 0\nWAIT 1000\nSET SOFF 3\nVEC g0 ....1HH. hold\nWAIT 400\n"
                      "VEC g0 .....L.. hold\nWAIT 100\nEDGE 6 1\nEND\n", 2)
    assert guarantees(run) == [(1000, 4, 1000), (1003, 5, 1000), (1003, 6, 1000), (1403, 5, 1400), (1500, 6, 1500)]
    assert run.final_guarantee == TIME_MAX


def test_guarantee_after_last_event_is_cursor():
    run = run_program(program("SET PERIOD 10\nSET SOFF 6\nVEC g0 1...H...\nEDGE 8 0 25\nVEC g1 L......."))
    assert guarantees(run) == [(0, 0, 0), (6, 4, 10), (10, 8, 35), (41, 8, 45)]


def test_serial_guarantee_holds_start_until_last_event():
    run = run_program(program("SET SPINS 0 1 2\nSET BITP 8\nWAIT 100\nSER SPI 0xA5 expect 0x3C"))
    assert [event.guarantee for event in run.events] == [100] * 32 + [164]


def test_guarantee_inside_loop():
    run = run_program(program("WAIT 5\nLOOP 2\nEDGE 0 1 2\nEDGE 0 0 3\nENDLOOP"))
    assert guarantees(run) == [(5, 0, 7), (7, 0, 10), (10, 0, 12), (12, 0, 15)]


def test_guarantee_bounds_every_later_event():
    run = run_program(program("""
        SET PERIOD 6
        SET SOFF 5
        SET SPINS 8 9 17
        SET BITP 4
        VEC g0 1..H....
        VEC g0 0...L... hold
        SER I2C 0x3C check start stop
        LOOP 3
        EDGE 20 1 2
        VEC g3 H.......
        ENDLOOP
        SER UART 0x55 expect 0x55
    """))
    assert run.state == "done"
    times = [event.time for event in run.events]
    for index, event in enumerate(run.events):
        assert event.guarantee <= min(times[index + 1:], default=TIME_MAX), index
    assert [event.guarantee for event in run.events] == sorted(event.guarantee for event in run.events)


def test_stopped_expander_keeps_last_guarantee():
    run = run_program(program("EDGE 0 1 9\nEDGE 1 1 4\nEDGE 2 ."))
    assert run.state == "program"
    assert run.final_guarantee == run.events[-1].guarantee == 13


def test_idle_expander_publishes_maximum():
    result = simulate_text(".expander 3 0\nEDGE 0 1\nEND\n")
    assert [run.final_guarantee for run in result.runs] == [TIME_MAX] * 12
    assert [run.events for run in result.runs if run.index != 3] == [[]] * 11
