import contextlib
import dataclasses
import io
import os
import random
import shutil
import sys
import tempfile

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from pms import case as case_cli
from pms.asm import AsmError, assemble, make_word, parity_ok
from pms.expander import (DRIVE, STROBE, Event, ModelError, check_guarantees, run_expander,
                          serial_actions)
from pms.formatter import FailLogger
from pms.resolver import resolve_pin
from pms.sim import simulate
from pms.tree import build_tree, merge_incremental, merge_runs

CASES = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "tests", "cases")


def program(text):
    return simulate(assemble(text, "selftest"))


def words_of(text):
    return assemble(text, "selftest").words


# ASSEMBLER

def test_parity():
    assert make_word(0) == 0xF00000000
    assert not parity_ok(0)
    assert make_word(0x01010101) == 0x001010101
    assert parity_ok(make_word(0xDEADBEEF))
    assert not parity_ok(make_word(0xDEADBEEF) ^ (1 << 7))


def test_encodings():
    words = words_of("""
        .org 0x10
        VEC g1 01Z.HLM. hold
        EDGE 31 H 0xFFFFF
        WAIT 400
        SET SOFF 3
        SET SPINS 16 17 18
        LOOP 2
        END
        ENDLOOP
        SER I2C 0xA6 expect 0x5A start stop
    """)
    # pin codes 2,2... written out field by field from the command table
    vec = (1 << 28) | (1 << 26) | (1 << 25) | (1 << 0) | (2 << 3) | (3 << 6) | (5 << 12) | (4 << 15) | (6 << 18)
    expected = {
        0x10: vec,
        0x11: (2 << 28) | (31 << 23) | (1 << 22) | (2 << 20) | 0xFFFFF,
        0x12: (3 << 28) | 400,
        0x13: (4 << 28) | (1 << 24) | 3,
        0x14: (4 << 28) | (3 << 24) | (18 << 10) | (17 << 5) | 16,
        0x15: (5 << 28) | (1 << 16) | 2,
        0x16: 7 << 28,
        0x17: (6 << 28) | (1 << 26) | (1 << 25) | (1 << 24) | (1 << 23) | (0x5A << 8) | 0xA6,
    }
    for address, data in expected.items():
        assert words[address] == make_word(data), hex(address)


def test_assembler_errors():
    bad_sources = [
        ("VEC g0 01Z", 1, "eight pin codes"),
        ("\nVECC g0 ........", 2, "unknown mnemonic"),
        ("LOOP 3\nEDGE 1 1", 1, "no ENDLOOP"),
        ("EDGE 1 1\n.org 0\nEND", 3, "already written"),
        (".dut 5 3 q", 1, "DUT level"),
        ("EDGE 40 1", 1, "pin 40"),
        (".parity_error nowhere", 1, "not defined"),
        ("LOOP 2\n.org 0x100\nENDLOOP", 2, "loop body"),
    ]
    for source, line, words in bad_sources:
        try:
            assemble(source, "bad")
        except AsmError as error:
            assert error.line == line and words in str(error), str(error)
        else:
            raise AssertionError(f"no error for {source!r}")


def test_idle_expanders_and_registers():
    image = assemble(".expander 4 0x20\nEND\n.priority 9 3\n.priority 10 2 off")
    writes = dict(image.register_writes())
    assert writes[0x050] == 0x20
    assert writes[0x040] == image.idle_address == 0x20 + 0x400
    assert writes[0x0A4] == 0x13 and writes[0x0A8] == 0x02


# EXPANDER

def test_serial_spi_bit_order():
    actions, cursor = serial_actions(0, 1, 0, 0, 0x80, 0x01, 100, 10, 16 | (17 << 5) | (18 << 10))
    assert cursor == 180
    assert actions[:4] == [(100, 17, DRIVE, 1), (100, 16, DRIVE, 1), (105, 16, DRIVE, 2), (105, 18, STROBE, 2)]
    assert actions[-5:] == [(170, 17, DRIVE, 2), (170, 16, DRIVE, 1), (175, 16, DRIVE, 2),
                            (175, 18, STROBE, 1), (180, 16, DRIVE, 1)]


def test_serial_i2c_start_stop():
    actions, cursor = serial_actions(1, 1, 1, 1, 0, 0x80, 0, 8, 6 | (7 << 5) | (7 << 10))
    assert cursor == 8 + 72 + 8
    assert actions[:3] == [(0, 7, DRIVE, 3), (0, 6, DRIVE, 3), (2, 7, DRIVE, 1)]
    assert actions[3:6] == [(8, 6, DRIVE, 1), (10, 7, DRIVE, 3), (12, 6, DRIVE, 3)]
    assert actions[27:31] == [(72, 6, DRIVE, 1), (74, 7, DRIVE, 3), (76, 6, DRIVE, 3), (78, 7, STROBE, 1)]
    assert actions[-4:] == [(80, 6, DRIVE, 1), (82, 7, DRIVE, 1), (84, 6, DRIVE, 3), (86, 7, DRIVE, 3)]


def test_serial_uart_frame():
    actions, cursor = serial_actions(2, 1, 0, 0, 0x01, 0x80, 0, 16, 8 << 5 | 9 << 10)
    drives = [action[3] for action in actions if action[2] == DRIVE]
    strobes = [action[3] for action in actions if action[2] == STROBE]
    assert cursor == 160
    assert drives == [1, 1, 1, 1, 1, 1, 1, 1, 2, 2]
    assert strobes == [1, 2, 1, 1, 1, 1, 1, 1, 1, 2]


def test_program_errors():
    cases = [
        ("EDGE 1 1\n.word 1 F00000000", "program", 1),
        ("VEC g0 .......X", "program", 0),
        ("EDGE 1 .", "program", 0),
        ("SET 4 1", "program", 0),
        ("SER 3 0", "program", 0),
        ("LOOP 0\nEND\nENDLOOP", "program", 0),
        ("LOOP 2\nLOOP 2\nEND\nENDLOOP\nENDLOOP", "program", 1),
        ("SET SOFF 5\nSET PERIOD 2\nVEC g2 1....H..\nVEC g2 0.......", "program", 3),
        ("SET SOFF 5\nSET PERIOD 2\nVEC g2 1....H..\nVEC g3 0.......\nEND", "done", None),
        ("EDGE 1 1", "parity", 1),
        ("EDGE 1 1\nEND\n.parity_error 1 3", "parity", 1),
    ]
    for source, state, address in cases:
        run = run_expander(0, words_of(".expander 0 0\n" + source), 0)
        assert (run.state, run.error_addr) == (state, address), (source, run.state, run.error_addr, run.reason)


def test_loop_passes():
    run = run_expander(0, words_of("""
        LOOP 3
        EDGE 1 1 1
        EDGE 1 0 1
        ENDLOOP
        EDGE 2 1
        END
    """), 0)
    assert run.state == "done"
    assert [(event.time, event.pin, event.value) for event in run.events] == [
        (0, 1, 2), (1, 1, 1), (2, 1, 2), (3, 1, 1), (4, 1, 2), (5, 1, 1), (6, 2, 2)]


# RESOLVER AND PIN PATH

def make_event(time, expander, kind, value, pin=3):
    return Event(time, expander, pin, kind, value, 0, time)


def test_resolver_rules():
    same_expander = [make_event(5, 3, DRIVE, 3), make_event(5, 3, DRIVE, 2)]
    entries, conflicts = resolve_pin(3, same_expander)
    assert (entries[0].drive, conflicts) == (2, 0)

    two_expanders = [make_event(5, 1, DRIVE, 1), make_event(5, 5, DRIVE, 2), make_event(5, 5, DRIVE, 3)]
    assert [resolve_pin(3, two_expanders, priority)[0][0].drive for priority in (0, 0x15, 0x05, 0x19)] == [1, 3, 1, 1]
    assert [resolve_pin(3, two_expanders, priority)[1] for priority in (0, 0x15)] == [2, 1]

    drive_and_strobe = [make_event(5, 1, DRIVE, 2), make_event(5, 2, STROBE, 1)]
    entries, conflicts = resolve_pin(3, drive_and_strobe)
    assert (len(entries), entries[0].drive, entries[0].strobe, conflicts) == (1, 2, 1, 0)


def test_conflict_counter_saturates():
    events = [make_event(7, 0, DRIVE, 1)] + [make_event(7, 1, DRIVE, 2)] * 70000
    assert resolve_pin(3, events)[1] == 65535


def test_strobe_sees_levels_from_before_its_tick():
    result = program("""
        .expander 0 0
        EDGE 0 L
        EDGE 1 1 1
        EDGE 1 H
        EDGE 0 L 1
        EDGE 1 L
        EDGE 1 Z 1
        EDGE 1 M
        END
        .dut 0 0 0
        .dut 1 1 0
    """)
    records = [(record.time, record.mask, record.high, record.low) for record in result.fails]
    assert records == [(0, 0b01, 0, 0), (2, 0b10, 0b10, 0b01), (3, 0b10, 0, 0b11)]
    assert result.edges == [(0, 1, 1, 1), (2, 1, 0, 1)]


def test_unwritten_word_is_refused():
    try:
        program(".expander 0 0x10\nEDGE 1 1\nEDGE 1 0")
    except ModelError as error:
        assert "unwritten" in str(error)
    else:
        raise AssertionError("a case that runs into unwritten memory was accepted")


def test_fail_buffer_overflow():
    logger = FailLogger()
    for tick in range(600):
        logger.log(tick, 1, 0, 0)
    assert (len(logger.records), logger.overflow, logger.dropped, logger.counts[0]) == (512, True, 88, 600)
    logger = FailLogger()
    for tick in range(512):
        logger.log(tick, 1, 0, 0)
    assert not logger.overflow


# TREE AND GUARANTEE

def random_runs(rng, expanders=5, commands=12):
    runs = []
    for index in range(expanders):
        lines = [f".expander {index} {index * 0x40}"]
        for _ in range(commands):
            choice = rng.randrange(4)
            if choice == 0:
                offset = rng.randrange(4)
                codes = "".join(rng.choice(".01ZLH") for _ in range(8))
                lines.append(f"SET SOFF {offset}\nVEC g0 {codes} hold\nWAIT {offset}")
            elif choice == 1:
                lines.append(f"EDGE {rng.randrange(8)} {rng.choice('01ZLH')} {rng.randrange(4)}")
            elif choice == 2:
                lines.append(f"WAIT {rng.randrange(6)}")
            else:
                lines.append("SET BITP 4\nSET SPINS 1 2 3\nSER SPI 0x5A check")
        lines.append("END")
        image = assemble("\n".join(lines))
        runs.append(run_expander(index, image.words, image.start[index]))
    return runs


def decode_cursor_guarantees(run):
    # Give each event the cursor after the next command, as a guarantee taken
    # from a decode stage one command ahead of the write stage would be.
    events = []
    position = 0
    for number, (_, _, _, count) in enumerate(run.commands):
        ahead = run.commands[number + 1][2] if number + 1 < len(run.commands) else run.final_guarantee
        for event in run.events[position:position + count]:
            events.append(dataclasses.replace(event, guarantee=max(event.guarantee, ahead)))
        position += count
    return dataclasses.replace(run, events=events)


def test_tree_shape():
    _, nodes = build_tree(list(range(12)))
    assert nodes == 11


def test_node_rule_with_guarantees():
    rng = random.Random(1)
    for _ in range(30):
        runs = random_runs(rng)
        assert all(run.state == "done" for run in runs)
        ideal = merge_runs(runs, 0)
        for run in runs:
            assert check_guarantees(run) is None
        for _ in range(5):
            assert merge_incremental(runs, 0, rng) == ideal


def test_node_rule_catches_decode_cursor_guarantee():
    runs = simulate(assemble(open(os.path.join(CASES, "dr01_guarantee", "case.pms")).read())).runs
    ideal = merge_runs(runs, 0)
    faulty = [decode_cursor_guarantees(run) for run in runs]
    assert check_guarantees(faulty[2]) is not None
    rng = random.Random(7)
    assert any(merge_incremental(faulty, 0, rng) != ideal for _ in range(50))
    assert all(merge_incremental(runs, 0, rng) == ideal for _ in range(50))


# CASES AND COMPARE

def case_names():
    return sorted(name for name in os.listdir(CASES) if os.path.isfile(os.path.join(CASES, name, "case.pms")))


CASE_FIGURES = {
    "smoke": (16, 10, 2),
    "dr01_guarantee": (10, 5, 2),
    "dr02_busy_group": (1203, 1203, 0),
    "dr02_prefill": (1209, 1209, 0),
    "dr07_unwritten": (12, 8, 0),
    "dr07_parity": (4, 0, 0),
    "program_error": (2, 0, 0),
    "dr10_loop256": (800, 800, 0),
    "dr10_loop300": (932, 892, 0),
    "conflicts_priority": (85, 36, 0),
    "serial_spi": (98, 71, 1),
    "serial_i2c": (91, 76, 1),
    "serial_uart": (52, 22, 1),
    "fails_overflow": (1801, 601, 512),
    "full_rate": (28896, 25664, 0),
    "long_program": (1800, 1800, 0),
    "overflow_tail": (2001, 1001, 512),
    "core_reset_release": (1432, 1400, 0),
}


def test_cases_build_without_warnings():
    assert sorted(CASE_FIGURES) == case_names()
    with tempfile.TemporaryDirectory() as folder:
        for name in case_names():
            result = case_cli.build(os.path.join(CASES, name), os.path.join(folder, name))
            assert not result.warnings, (name, result.warnings)
            assert (result.event_count, len(result.edges), len(result.fails)) == CASE_FIGURES[name], name
            for run in result.runs:
                assert check_guarantees(run) is None, name
            if name != "full_rate":
                assert result.ticks <= 8000, name


def compare_quietly(outdir):
    with contextlib.redirect_stdout(io.StringIO()), contextlib.redirect_stderr(io.StringIO()):
        return case_cli.main(["compare", outdir])


def test_compare_detects_each_fault():
    with tempfile.TemporaryDirectory() as folder:
        outdir = os.path.join(folder, "dr01")
        case_cli.build(os.path.join(CASES, "dr01_guarantee"), outdir)

        def observe(edit=None):
            for kind in ("edges", "fails", "status"):
                shutil.copy(os.path.join(outdir, f"expect_{kind}.txt"), os.path.join(outdir, f"observed_{kind}.txt"))
            if edit:
                name, old, new = edit
                path = os.path.join(outdir, name)
                text = open(path).read()
                assert old in text
                open(path, "w").write(text.replace(old, new, 1))
            return compare_quietly(outdir)

        assert observe() == 0
        assert observe(("observed_edges.txt", "1200 5 1 1", "1201 5 1 1")) == 1
        assert observe(("observed_fails.txt", "00000040", "00000060")) == 1
        assert observe(("observed_status.txt", "conflicts 4 1", "conflicts 4 2")) == 1
        assert observe(("observed_status.txt", "conflicts 6 1\n", "")) == 1
        assert observe(("observed_edges.txt", "1500 4 0 0", "1500 4 0 zero")) == 2
        assert observe(("observed_status.txt", "abort none", "abort maybe")) == 2
        os.remove(os.path.join(outdir, "observed_fails.txt"))
        assert compare_quietly(outdir) == 2


def main():
    tests = [(name, function) for name, function in sorted(globals().items())
             if name.startswith("test_") and callable(function)]
    failed = 0
    for name, function in tests:
        try:
            function()
        except Exception as error:
            failed += 1
            print(f"FAIL {name}: {type(error).__name__}: {error}")
        else:
            print(f"ok   {name}")
    print(f"{len(tests) - failed} of {len(tests)} passed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
