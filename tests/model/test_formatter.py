from pms.formatter import FailLogger

from conftest import simulate_text


def fails(result):
    return [(record.time, record.mask, record.high, record.low) for record in result.fails]


# EDGES

def test_only_changes_are_edges_and_release_keeps_data():
    result = simulate_text("""
        .expander 0 0
                EDGE 0 1 2
                EDGE 0 1 2
                EDGE 0 Z 2
                EDGE 0 Z 2
                EDGE 0 1 2
                EDGE 0 0 2
                EDGE 0 Z 2
                EDGE 0 0 2
                EDGE 1 Z 2
                EDGE 2 0
                END
    """)
    assert sorted(result.edges) == [
        (0, 0, 1, 1), (4, 0, 0, 1), (8, 0, 1, 1), (10, 0, 1, 0), (12, 0, 0, 0), (14, 0, 1, 0), (18, 2, 1, 0),
    ]


def test_same_tick_release_then_drive():
    result = simulate_text(".expander 3 0\nEDGE 7 0 4\nEDGE 7 Z\nEDGE 7 1\nEND\n")
    assert sorted(result.edges) == [(0, 7, 1, 0), (4, 7, 1, 1)]


def test_edges_of_vectors_on_two_groups():
    result = simulate_text("""
        .expander 0 0
                SET PERIOD 5
                VEC g2 1Z0.....
                VEC g2 1Z1.....
                VEC g2 Z.Z.....
                END
        .expander 6 0x30
                WAIT 2
                VEC g0 .......1
                END
    """)
    assert sorted(result.edges) == [
        (0, 16, 1, 1), (0, 18, 1, 0), (2, 7, 1, 1), (5, 18, 1, 1), (10, 16, 0, 1), (10, 18, 0, 1),
    ]


# STROBES

def test_strobe_sees_only_earlier_ticks():
    result = simulate_text(".expander 0 0\nEDGE 0 1\nEDGE 0 H 1\nEDGE 0 Z\nEDGE 0 H 1\nEDGE 0 M 1\nEDGE 0 H\nEND\n")
    assert fails(result) == [(0, 1, 0, 0), (3, 1, 0, 0)]
    assert result.logger.counts[0] == 2


def test_dut_level_seen_from_next_tick():
    result = simulate_text(".expander 1 0\nWAIT 5\nEDGE 3 H 1\nEDGE 3 H\nEND\n.dut 5 3 1\n")
    assert fails(result) == [(5, 0x8, 0, 0)]


def test_expect_against_comparator_levels():
    result = simulate_text("""
        .expander 0 0
                SET PERIOD 1
                SET SOFF 1
                VEC g1 ..LLL...
                VEC g1 ..HHH...
                VEC g1 ..MMM...
                END
        .dut 0 10 0
        .dut 0 11 1
    """)
    high, low = 1 << 11, 1 << 10
    assert fails(result) == [
        (1, (1 << 11) | (1 << 12), high, low),
        (2, (1 << 10) | (1 << 12), high, low),
        (3, (1 << 10) | (1 << 11), high, low),
    ]
    assert result.logger.counts[10:13] == [2, 2, 2]


def test_tester_drive_wins_over_dut():
    result = simulate_text("""
        .expander 0 0
                WAIT 10
                EDGE 4 1 1
                EDGE 4 H 9
                EDGE 4 Z 1
                EDGE 4 L 1
                EDGE 4 H
                END
        .dut 0 4 0
    """)
    assert fails(result) == [(22, 0x10, 0, 0x10)]


def test_fail_record_carries_all_pins():
    result = simulate_text("""
        .expander 3 0
                EDGE 30 1
                EDGE 31 0
                WAIT 5
                EDGE 3 H
                EDGE 9 L
                EDGE 5 1
                EDGE 12 M
                END
        .dut 0 20 1
        .dut 0 21 0
    """)
    assert fails(result) == [(5, (1 << 3) | (1 << 9), (1 << 20) | (1 << 30), (1 << 21) | (1 << 31))]
    assert "fail_count 3 1" in result.status_lines()
    assert "fail_count 9 1" in result.status_lines()


def test_passing_strobes_make_no_record():
    result = simulate_text(".expander 0 0\nEDGE 0 0 1\nEDGE 0 L\nEDGE 1 M\nEND\n")
    assert fails(result) == []
    assert result.status_lines() == ["abort none"]


# FAIL BUFFER

def test_logger_holds_512_records():
    logger = FailLogger()
    for tick in range(512):
        logger.log(tick, 1, 0, 0)
    assert len(logger.records) == 512
    assert (logger.overflow, logger.dropped) == (False, 0)
    logger.log(512, 3, 0, 0)
    assert len(logger.records) == 512
    assert (logger.overflow, logger.dropped) == (True, 1)
    assert logger.records[-1].time == 511
    assert logger.counts[:2] == [513, 1]


def test_logger_counts_saturate():
    logger = FailLogger()
    for tick in range(65537):
        logger.log(tick, 1 << 31, 0, 0)
    assert logger.counts[31] == 65535
    assert logger.dropped == 65537 - 512


def test_overflow_in_case():
    result = simulate_text(".expander 0 0\nLOOP 600\nEDGE 0 H 3\nENDLOOP\nEND\n")
    assert len(result.fails) == 512
    assert [record.time for record in result.fails] == list(range(0, 3 * 512, 3))
    assert (result.logger.overflow, result.logger.dropped) == (True, 88)
    assert result.status_lines() == ["abort none", "fail_count 0 258", "fail_overflow 1", "fail_dropped 58"]


def test_exactly_512_failing_ticks_do_not_overflow():
    result = simulate_text(".expander 0 0\nLOOP 512\nEDGE 0 H 3\nENDLOOP\nEND\n")
    assert len(result.fails) == 512
    assert result.logger.overflow is False
    assert result.status_lines() == ["abort none", "fail_count 0 200"]
