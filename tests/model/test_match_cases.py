import os
import re

import pytest

from conftest import REPO, cli

CASES = os.path.join(REPO, "tests", "cases")
TIMEOUT_FLAG = 1 << 47

# Cases whose R must be the assembler's smallest for the program
AT_MINIMUM = ["fu3_vector32", "fu3_burst", "fu3_later_compare"]

MATCH_CASES = [
    "dr05_match_clock", "dr05_retry_guarantee", "match_retries", "fu1_failing_compares", "fu1_long_poll", "fu2_timeout_record",
    "fu2_timeout_abort", "fu2_abort_late_slot", "fu2_abort_together", "sr3_match_ready", "match_all_waiting", "match_full_rate", "match_wait_disrupt",
] + AT_MINIMUM


def lines(path):
    with open(path) as handle:
        return [line.split() for line in handle.read().splitlines() if line.strip()]


def timeout_mask(expander, group, pins):
    return expander | group << 4 | pins << 6


@pytest.fixture(scope="module")
def built(tmp_path_factory):
    root = tmp_path_factory.mktemp("match")
    results = {}
    for name in MATCH_CASES:
        outdir = root / name
        completed = cli("build", os.path.join(CASES, name), "-o", str(outdir))
        results[name] = (outdir, completed)
    return results


def output(built, name):
    outdir, completed = built[name]
    assert completed.returncode == 0, completed.stderr
    return outdir


def edges(built, name):
    return [tuple(int(field) for field in line) for line in lines(output(built, name) / "expect_edges.txt")]


def pin_edges(built, name, pin):
    return [edge for edge in edges(built, name) if edge[1] == pin]


def fails(built, name):
    return [tuple(int(field, 16) for field in line) for line in lines(output(built, name) / "expect_fails.txt")]


def status(built, name):
    return sorted(" ".join(line) for line in lines(output(built, name) / "expect_status.txt"))


def with_delay(name, delay, folder):
    with open(os.path.join(CASES, name, "case.pms")) as handle:
        text = handle.read()
    changed, count = re.subn(r"^\.match_delay \d+$", f".match_delay {delay}", text, flags=re.M)
    assert count == 1
    os.makedirs(folder, exist_ok=True)
    with open(os.path.join(folder, "case.pms"), "w") as handle:
        handle.write(changed)
    return folder


def match_delay(name):
    with open(os.path.join(CASES, name, "case.pms")) as handle:
        return int(re.search(r"^\.match_delay (\d+)$", handle.read(), flags=re.M).group(1))


# BUILD

@pytest.mark.parametrize("name", MATCH_CASES)
def test_case_builds(built, name):
    assert (output(built, name) / "expect_edges.txt").exists()


@pytest.mark.parametrize("name", AT_MINIMUM)
def test_match_delay_register(built, name):
    writes = {int(address, 16): int(data, 16) for address, data in lines(output(built, name) / "regs.txt")}
    assert writes.get(0x028) == match_delay(name)


def test_default_match_delay(built):
    writes = {int(address, 16): int(data, 16) for address, data in lines(output(built, "match_retries") / "regs.txt")}
    assert writes.get(0x028, 112) == 112


@pytest.mark.parametrize("name", AT_MINIMUM)
def test_one_below_minimum_refused(tmp_path, name):
    delay = match_delay(name)
    accepted = cli("build", with_delay(name, delay, str(tmp_path / "at")), "-o", str(tmp_path / "at_out"))
    assert accepted.returncode == 0, accepted.stderr
    refused = cli("build", with_delay(name, delay - 1, str(tmp_path / "below")), "-o", str(tmp_path / "below_out"))
    assert refused.returncode == 2
    assert "case.pms:" in refused.stderr


# OUTCOMES

def test_first_compare_with_clock_through(built):
    assert status(built, "dr05_match_clock") == ["abort none", "last_compare 3e8"]
    assert pin_edges(built, "dr05_match_clock", 16) == [(0, 16, 1, 1), (1112, 16, 1, 0), (1122, 16, 0, 0)]
    assert len(pin_edges(built, "dr05_match_clock", 22)) == 201
    assert fails(built, "dr05_match_clock") == []


def test_events_through_retries(built):
    assert status(built, "dr05_retry_guarantee") == ["abort none", "last_compare 270"]
    assert pin_edges(built, "dr05_retry_guarantee", 16) == [(736, 16, 1, 1), (746, 16, 0, 1)]
    assert pin_edges(built, "dr05_retry_guarantee", 3) == [(512, 3, 1, 1), (520, 3, 0, 1), (624, 3, 1, 0),
                                                           (632, 3, 0, 0)]
    toggles = pin_edges(built, "dr05_retry_guarantee", 22)
    assert len(toggles) == 55 and toggles[0][0] == 514 and toggles[-1][0] == 730
    assert fails(built, "dr05_retry_guarantee") == []


def test_retries(built):
    assert pin_edges(built, "match_retries", 16) == [(648, 16, 1, 1), (872, 16, 1, 0), (882, 16, 0, 0)]
    assert fails(built, "match_retries") == []
    assert status(built, "match_retries") == ["abort none", "last_compare 2f8"]


def test_failing_compares_not_logged(built):
    records = fails(built, "fu1_failing_compares")
    assert [(time, mask) for time, mask, _, _ in records] == [(1000, 1 << 20), (1112, 1 << 20)]
    assert all(low >> 20 & 1 and not high >> 20 & 1 for _, _, high, low in records)
    assert status(built, "fu1_failing_compares") == ["abort none", "fail_count 14 2", "last_compare 4c8"]
    assert pin_edges(built, "fu1_failing_compares", 21) == [(1336, 21, 1, 1), (1346, 21, 0, 1)]


def test_long_poll_leaves_fail_buffer(built):
    assert [(time, mask) for time, mask, _, _ in fails(built, "fu1_long_poll")] == [(57800, 1 << 21)]
    assert status(built, "fu1_long_poll") == ["abort none", "fail_count 15 1", "last_compare e144"]
    assert pin_edges(built, "fu1_long_poll", 16) == [(57780, 16, 1, 1), (57800, 16, 0, 1)]


def test_timeout_record_slots(built):
    records = fails(built, "fu2_timeout_record")
    assert [(time, mask) for time, mask, _, _ in records] == [
        (436, 1 << 3),
        (437, 1 << 3),
        (TIMEOUT_FLAG | 436, timeout_mask(4, 2, 1 << 4)),
        (440, 1 << 3),
        (TIMEOUT_FLAG | 436, timeout_mask(9, 0, 1 << 0)),
    ]
    # Comparator fields of the records for 436: pin 0 high, pin 20 low
    for _, _, high, low in (records[2], records[4]):
        assert high & 1 and low >> 20 & 1
    assert pin_edges(built, "fu2_timeout_record", 16) == [(548, 16, 1, 1), (558, 16, 0, 1)]
    assert pin_edges(built, "fu2_timeout_record", 1) == [(548, 1, 1, 1), (558, 1, 0, 1)]
    assert status(built, "fu2_timeout_record") == ["abort none", "fail_count 3 3", "last_compare 1b4"]


def test_timeout_abort(built):
    assert status(built, "fu2_timeout_abort") == ["abort match_timeout", "error_addr 2", "error_expander 4",
                                             "last_compare 144", "timeout_compare 144"]
    assert sorted(edges(built, "fu2_timeout_abort")) == [(0, 3, 1, 1), (274, 9, 1, 1), (284, 9, 0, 1),
                                                         (300, 3, 0, 1)]
    assert fails(built, "fu2_timeout_abort") == []


def test_timeout_abort_in_the_late_slot(built):
    # Compare 1 at 220 has low bits 12, so expander 11 is examined at 235
    assert status(built, "fu2_abort_late_slot") == ["abort match_timeout", "error_addr 2", "error_expander b",
                                                "last_compare dc", "timeout_compare dc"]
    assert edges(built, "fu2_abort_late_slot") == [(0, 2, 1, 1), (200, 2, 0, 1)]
    assert fails(built, "fu2_abort_late_slot") == []


def test_timeout_abort_of_three(built):
    # Expander 5's compare at 325 is examined first, at 325
    assert status(built, "fu2_abort_together") == ["abort match_timeout", "error_addr 102", "error_expander 5",
                                               "last_compare 146", "timeout_compare 145"]
    assert edges(built, "fu2_abort_together") == [(0, 2, 1, 1), (200, 2, 0, 1)]
    assert fails(built, "fu2_abort_together") == []


def test_vector_on_resume(built):
    resumed = [edge for edge in edges(built, "fu3_vector32") if edge[0] == 345]
    assert sorted(edge[1] for edge in resumed) == list(range(32))
    released = [edge for edge in edges(built, "fu3_vector32") if edge[0] == 545]
    assert len(released) == 32 and all(edge[2] == 0 for edge in released)


def test_burst_after_resume(built):
    assert sorted({edge[0] for edge in edges(built, "fu3_burst")}) == [377, 423, 523]
    assert fails(built, "fu3_burst") == []


def test_later_compare(built):
    assert pin_edges(built, "fu3_later_compare", 21) == [(734, 21, 1, 0), (737, 21, 1, 1), (777, 21, 1, 0),
                                                         (787, 21, 0, 0)]
    assert fails(built, "fu3_later_compare") == []


def test_pending_at_ready(built):
    assert pin_edges(built, "sr3_match_ready", 5) == [(112, 5, 1, 1), (122, 5, 0, 1)]
    assert pin_edges(built, "sr3_match_ready", 13) == [(224, 13, 1, 1), (234, 13, 0, 1)]
    assert pin_edges(built, "sr3_match_ready", 4)[0] == (0, 4, 1, 1)


def test_all_waiting(built):
    resumed = {3: 312, 4: 536, 5: 312, 6: 312, 7: 312, 11: 424, 12: 424, 13: 536, 14: 312, 15: 312, 19: 312,
               20: 424}
    for pin, tick in resumed.items():
        assert pin_edges(built, "match_all_waiting", pin) == [(tick, pin, 1, 1), (tick + 20, pin, 0, 1)], pin
    assert [(time, mask) for time, mask, _, _ in fails(built, "match_all_waiting")] == [
        (TIMEOUT_FLAG | 200, timeout_mask(9, 3, 1 << 0)),
        (TIMEOUT_FLAG | 312, timeout_mask(5, 0, 1 << 1)),
        (TIMEOUT_FLAG | 424, timeout_mask(1, 0, 1 << 0)),
    ]


def test_full_rate_around_polls(built):
    group3 = [edge for edge in edges(built, "match_full_rate") if edge[1] >= 24]
    assert not [edge for edge in group3 if edge[1] == 31]
    own = {59, 126, 193}
    for start, end in ((2000, 2859), (4259, 6859)):
        assert not [edge for edge in group3 if start < edge[0] < end and edge[0] % 200 in own]
    assert {2859, 6859} <= {edge[0] for edge in group3}
    assert [(time, mask) for time, mask, _, _ in fails(built, "match_full_rate")] == [
        (TIMEOUT_FLAG | 6679, timeout_mask(11, 3, 1 << 7)),
    ]
    assert status(built, "match_full_rate") == ["abort none", "last_compare 1a17"]
    assert dict(lines(output(built, "match_full_rate") / "run.txt"))["stall"] == "11"


def test_wait_for_disruptions(built):
    assert [(time, mask) for time, mask, _, _ in fails(built, "match_wait_disrupt")] == [
        (TIMEOUT_FLAG | 4580, timeout_mask(4, 2, 1 << 4)),
    ]
    for pin in (0, 8, 16, 24):
        assert pin_edges(built, "match_wait_disrupt", pin) == [(0, pin, 1, 1), (4692, pin, 0, 1)]
    assert dict(lines(output(built, "match_wait_disrupt") / "run.txt"))["ticks"] == "4710"


@pytest.mark.parametrize("name, tick", [
    ("fu3_vector32", 200), ("fu3_burst", 200), ("fu3_later_compare", 558), ("sr3_match_ready", 112),
    ("match_all_waiting", 424), ("match_wait_disrupt", 4580),
])
def test_last_compare(built, name, tick):
    assert f"last_compare {tick:x}" in status(built, name)
