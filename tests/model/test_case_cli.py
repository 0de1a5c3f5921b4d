import os
import shutil

import pytest

from conftest import cli, odd_parity

CASE = """
; small case for the command line
.expander 0 0x10
        SET PERIOD 4
        SET SOFF 2
        VEC g0 1H......
        VEC g0 Z.......
        END
.expander 9 0x20
        WAIT 3
        EDGE 12 L
        END
.priority 12 9
.dut 1 1 0
.dut 4 12 1
.run ticks 30
.run trigger_ns -5
.run stall 7
"""

SEVEN_FILES = ["sram.hex", "regs.txt", "dut.txt", "run.txt", "expect_edges.txt", "expect_fails.txt",
               "expect_status.txt"]
OBSERVED = {"expect_edges.txt": "observed_edges.txt", "expect_fails.txt": "observed_fails.txt",
            "expect_status.txt": "observed_status.txt"}


def lines(path):
    with open(path) as handle:
        return [line.split() for line in handle.read().splitlines() if line.strip()]


def write_case(folder, text):
    os.makedirs(folder, exist_ok=True)
    with open(os.path.join(folder, "case.pms"), "w") as handle:
        handle.write(text)


@pytest.fixture(scope="module")
def built(tmp_path_factory):
    root = tmp_path_factory.mktemp("cli")
    write_case(root / "small", CASE)
    outdir = root / "out"
    completed = cli("build", str(root / "small"), "-o", str(outdir))
    assert completed.returncode == 0, completed.stderr
    return outdir, completed


@pytest.fixture
def observed(built, tmp_path):
    outdir = tmp_path / "run"
    shutil.copytree(built[0], outdir)
    for expected, seen in OBSERVED.items():
        shutil.copy(outdir / expected, outdir / seen)
    return outdir


def edit(path, change):
    with open(path) as handle:
        text = handle.read()
    with open(path, "w") as handle:
        handle.write(change(text))


# BUILD

def test_build_writes_seven_files(built):
    outdir, completed = built
    assert sorted(name for name in os.listdir(outdir) if name in SEVEN_FILES) == sorted(SEVEN_FILES)
    assert len(completed.stdout.strip().splitlines()) == 1


def test_sram_image(built):
    image = {int(address, 16): int(word, 16) for address, word in lines(built[0] / "sram.hex")}
    program = {
        0x10: 0x4000_0004, 0x11: 0x4100_0002, 0x12: 0x1000_002A, 0x13: 0x1000_0003, 0x14: 0x7000_0000,
        0x20: 0x3000_0003, 0x21: 0x2650_0000, 0x22: 0x7000_0000,
    }
    for address, data in program.items():
        assert image.pop(address) == odd_parity(data), hex(address)
    assert len(image) == 1
    (idle, word), = image.items()
    assert idle >= 0x22 + 512 and word == odd_parity(0x7000_0000)
    assert all(address < 1 << 21 and word < 1 << 36 for address, word in image.items())


def test_register_writes(built):
    writes = [(int(address, 16), int(data, 16)) for address, data in lines(built[0] / "regs.txt")]
    assert [address for address, _ in writes] == [0x40 + 4 * e for e in range(12)] + [0x80 + 4 * p for p in range(32)]
    values = dict(writes)
    assert values[0x40] == 0x10 and values[0x64] == 0x20
    idle = {values[0x40 + 4 * e] for e in range(12) if e not in (0, 9)}
    assert len(idle) == 1 and idle.pop() > 0x22 + 512
    assert values[0x80 + 4 * 12] == 0x19
    assert [values[0x80 + 4 * p] for p in range(32) if p != 12] == [0] * 31


def test_dut_and_run_files(built):
    assert lines(built[0] / "dut.txt") == [["1", "1", "0"], ["4", "12", "1"]]
    assert dict(lines(built[0] / "run.txt")) == {"ticks": "30", "trigger_ns": "-5", "stall": "7"}


def test_expected_edges_fails_and_status(built):
    assert lines(built[0] / "expect_edges.txt") == [["0", "0", "1", "1"], ["4", "0", "0", "1"]]
    records = [tuple(int(field, 16) for field in record) for record in lines(built[0] / "expect_fails.txt")]
    assert records == [(2, 0x2, 0x1, 0x2), (3, 0x1000, 0x1, 0x2)]
    assert sorted(map(tuple, lines(built[0] / "expect_status.txt"))) == [
        ("abort", "none"), ("fail_count", "1", "1"), ("fail_count", "c", "1"),
    ]


def test_default_run_settings(tmp_path):
    write_case(tmp_path / "plain", ".expander 0 0\nWAIT 40\nEDGE 0 1\nEND\n")
    assert cli("build", str(tmp_path / "plain"), "-o", str(tmp_path / "out")).returncode == 0
    assert dict(lines(tmp_path / "out" / "run.txt")) == {"ticks": "57", "trigger_ns": "0", "stall": "0"}
    assert lines(tmp_path / "out" / "dut.txt") == []


def test_build_error_names_line(tmp_path):
    write_case(tmp_path / "bad", ".expander 0 0\nVEC g0 0101Q101\nEND\n")
    completed = cli("build", str(tmp_path / "bad"), "-o", str(tmp_path / "out"))
    assert completed.returncode == 2
    assert "case.pms:2:" in completed.stderr


def test_match_timeout_case_files(tmp_path):
    write_case(tmp_path / "poll", ".match_delay 100\n.expander 2 0\nWAIT 100\nSET MLIMIT 1\nMATCH g2 .H...... abort\n"
               "EDGE 9 1\nEND\n.dut 40 17 0\n")
    completed = cli("build", str(tmp_path / "poll"), "-o", str(tmp_path / "out"))
    assert completed.returncode == 0, completed.stderr
    assert lines(tmp_path / "out" / "regs.txt")[0] == ["028", "00000064"]
    assert sorted(map(tuple, lines(tmp_path / "out" / "expect_status.txt"))) == [
        ("abort", "match_timeout"), ("error_addr", "2"), ("error_expander", "2"), ("last_compare", "c8"),
        ("timeout_compare", "c8")]
    assert lines(tmp_path / "out" / "expect_edges.txt") == lines(tmp_path / "out" / "expect_fails.txt") == []
    assert dict(lines(tmp_path / "out" / "run.txt"))["ticks"] == "317"
    dumped = cli("dump", str(tmp_path / "poll"))
    assert "MATCH @000002 from 100, R 100, M 1, last compare at 200: timeout, abort" in dumped.stdout
    for expected, seen in OBSERVED.items():
        shutil.copy(tmp_path / "out" / expected, tmp_path / "out" / seen)
    compared = cli("compare", str(tmp_path / "out"))
    assert compared.returncode == 0, compared.stdout + compared.stderr

    # The testbench writes no line for the compare ticks
    status_path = tmp_path / "out" / "observed_status.txt"
    status_path.write_text("".join(line for line in status_path.read_text().splitlines(keepends=True)
                                   if not line.endswith("_compare c8\n")))
    assert "compare" not in status_path.read_text()
    compared = cli("compare", str(tmp_path / "out"))
    assert compared.returncode == 0, compared.stdout + compared.stderr


def test_match_timeout_record_line(tmp_path):
    write_case(tmp_path / "poll", ".match_delay 100\n.expander 2 0\nWAIT 100\nMATCH g2 .H......\nEND\n.dut 40 17 0\n")
    assert cli("build", str(tmp_path / "poll"), "-o", str(tmp_path / "out")).returncode == 0
    assert lines(tmp_path / "out" / "expect_fails.txt") == [["800000000064", "000000a2", "00000000", "00020000"]]


def test_strict_build_fails_on_rate_warning(tmp_path):
    write_case(tmp_path / "dense", ".expander 0 0\nLOOP 600\nVEC g0 11111111 hold\nENDLOOP\nEND\n")
    relaxed = cli("build", str(tmp_path / "dense"), "-o", str(tmp_path / "relaxed"))
    assert relaxed.returncode == 0 and "warning" in relaxed.stderr
    assert cli("build", str(tmp_path / "dense"), "-o", str(tmp_path / "strict"), "--strict").returncode != 0


# COMPARE

def test_compare_matching(observed):
    completed = cli("compare", str(observed))
    assert completed.returncode == 0, completed.stdout + completed.stderr


def test_compare_free_order_of_pins_and_status(observed):
    edit(observed / "observed_edges.txt", lambda text: "\n".join(reversed(text.splitlines())) + "\n")
    edit(observed / "observed_status.txt", lambda text: "\n".join(reversed(text.splitlines())) + "\n")
    assert cli("compare", str(observed)).returncode == 0


@pytest.mark.parametrize("name, change", [
    ("observed_edges.txt", lambda text: text.replace("4 0 0 1", "5 0 0 1")),
    ("observed_edges.txt", lambda text: text + "9 3 1 0\n"),
    ("observed_edges.txt", lambda text: text.split("\n", 1)[1]),
    ("observed_fails.txt", lambda text: "\n".join(reversed(text.splitlines())) + "\n"),
    ("observed_fails.txt", lambda text: text.replace("1000", "3000")),
    ("observed_status.txt", lambda text: text.replace("abort none", "abort late")),
    ("observed_status.txt", lambda text: text + "conflicts 5 1\n"),
])
def test_compare_reports_difference(observed, name, change):
    edit(observed / name, change)
    assert cli("compare", str(observed)).returncode == 1


@pytest.mark.parametrize("name", sorted(OBSERVED.values()))
def test_compare_missing_file(observed, name):
    os.remove(observed / name)
    assert cli("compare", str(observed)).returncode == 2


@pytest.mark.parametrize("name, garbage", [
    ("observed_edges.txt", "0 0 one 1\n"),
    ("observed_edges.txt", "0 0 1\n"),
    ("observed_fails.txt", "zz 1 0 0\n"),
    ("observed_status.txt", "abort sometimes\n"),
    ("observed_status.txt", "timeout_compare\n"),
])
def test_compare_unparsable_line(observed, name, garbage):
    edit(observed / name, lambda text: text + garbage)
    assert cli("compare", str(observed)).returncode == 2
