import os

from pms.asm import assemble_file
from pms.sim import simulate

from conftest import REPO


def case(name):
    return simulate(assemble_file(os.path.join(REPO, "tests", "cases", name, "case.pms")))


def fails(result):
    return [(record.time, record.mask, record.high, record.low) for record in result.fails]


def test_dr01_guarantee():
    result = case("dr01_guarantee")
    assert result.abort == "none"
    assert sorted(result.edges) == [(1000, 4, 1, 0), (1200, 5, 1, 1), (1500, 4, 0, 0), (1500, 5, 0, 1), (1500, 6, 1, 1)]
    low = (1 << 4) | (1 << 6)
    assert fails(result) == [(1003, 1 << 6, 1 << 5, low), (1403, 1 << 5, 1 << 5, low)]
    assert sorted(result.status_lines()) == [
        "abort none", "conflicts 4 1", "conflicts 6 1", "fail_count 5 1", "fail_count 6 1",
    ]


def test_dr07_unwritten():
    result = case("dr07_unwritten")
    assert result.abort == "none"
    assert sorted(result.edges) == [
        (0, 8, 1, 0), (0, 9, 1, 1), (7, 8, 1, 1), (7, 9, 1, 0), (14, 8, 1, 0), (14, 9, 1, 1), (21, 8, 0, 0), (21, 9, 0, 1),
    ]
    assert fails(result) == []
    assert result.event_count == 12


def test_dr07_parity():
    result = case("dr07_parity")
    assert (result.abort, result.error_addr, result.error_expander) == ("parity", 0x302, 4)
    assert result.edges == [] and fails(result) == []
    assert result.status_lines() == ["abort parity", "error_addr 302", "error_expander 4"]


def test_program_error():
    result = case("program_error")
    assert (result.abort, result.error_addr, result.error_expander) == ("program", 0x43, 6)
    assert result.edges == [] and fails(result) == []
