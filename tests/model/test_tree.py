import itertools
import random

from pms.tree import merge_group, merge_incremental, merge_runs

from conftest import TIME_MAX, event, simulate_text

DR01 = """
.expander 2 0x000
        WAIT 1000
        SET SOFF 3
        VEC g0 ....1HH. hold
        WAIT 400
        VEC g0 .....L.. hold
        WAIT 100
        EDGE 6 1
        END
.expander 7 0x100
        WAIT 1000
        EDGE 4 0 3
        EDGE 6 L 197
        EDGE 5 1 300
        EDGE 5 Z
        EDGE 4 Z
        END
.priority 4 7
.priority 6 2
.run ticks 1600
"""


def keys(events):
    return [(item.time, item.expander, item.pin, item.kind, item.value) for item in events]


def node_merge(left, right, schedule):
    # The schedule names the side that writes next, and a side's last step publishes its final
    # guarantee. The node passes whatever the rule allows after every step.
    sides = [{"events": left[0], "final": left[1]}, {"events": right[0], "final": right[1]}]
    for side in sides:
        side.update(written=0, read=0, guarantee=0)
    output = []

    def head(side):
        return side["events"][side["read"]] if side["read"] < side["written"] else None

    def drain():
        while True:
            left_head, right_head = head(sides[0]), head(sides[1])
            if left_head and right_head:
                chosen = 0 if left_head.time <= right_head.time else 1
            elif left_head:
                chosen = 0 if left_head.time <= sides[1]["guarantee"] else None
            elif right_head:
                chosen = 1 if right_head.time < sides[0]["guarantee"] else None
            else:
                chosen = None
            if chosen is None:
                return
            output.append(head(sides[chosen]))
            sides[chosen]["read"] += 1

    for index in schedule:
        side = sides[index]
        if side["written"] < len(side["events"]):
            side["guarantee"] = side["events"][side["written"]].guarantee
            side["written"] += 1
        else:
            side["guarantee"] = side["final"]
        drain()
    return output


# MERGE ORDER

def test_merge_by_time_then_expander():
    stream_zero = [event(10, 0, 7, "D1"), event(11, 0, 6, "D0")]
    stream_three = [event(10, 3, 1, "D1"), event(10, 3, 0, "H"), event(12, 3, 2, "Z")]
    stream_five = [event(9, 5, 3, "L"), event(10, 5, 4, "M")]
    merged = merge_group([stream_five, stream_three, stream_zero])
    assert [(item.time, item.expander, item.pin) for item in merged] == [
        (9, 5, 3), (10, 0, 7), (10, 3, 1), (10, 3, 0), (10, 5, 4), (11, 0, 6), (12, 3, 2),
    ]


def test_equal_keys_keep_emission_order():
    stream = [event(4, 6, pin, "D1") for pin in (5, 2, 7, 0)] + [event(4, 6, 5, "Z"), event(4, 6, 5, "D0")]
    merged = merge_group([[event(4, 2, 1, "H")], stream, [event(4, 9, 1, "L")]])
    assert [(item.expander, item.pin, item.value) for item in merged] == [
        (2, 1, 2), (6, 5, 2), (6, 2, 2), (6, 7, 2), (6, 0, 2), (6, 5, 3), (6, 5, 1), (9, 1, 1),
    ]


def test_case_merge_per_group():
    result = simulate_text("""
        .expander 4 0
                SET SOFF 0
                VEC g0 HL01....
                EDGE 9 1
                END
        .expander 1 0x40
                VEC g0 ....0Z1M
                EDGE 8 Z 5
                EDGE 0 1
                END
    """)
    assert [(item.time, item.expander, item.pin) for item in result.merged[0]] == [
        (0, 1, 4), (0, 1, 5), (0, 1, 6), (0, 1, 7),
        (0, 4, 2), (0, 4, 3), (0, 4, 0), (0, 4, 1),
        (5, 1, 0),
    ]
    assert [(item.time, item.expander, item.pin) for item in result.merged[1]] == [(0, 1, 8), (0, 4, 9)]
    assert result.merged[2] == result.merged[3] == []


# GUARANTEE AND NODE RULE

def dr01_sides():
    result = simulate_text(DR01)
    runs = {run.index: run for run in result.runs}
    return result, (runs[2].group_events(0), runs[2].final_guarantee), (runs[7].group_events(0), runs[7].final_guarantee)


def test_dr01_guarantees():
    result, left, right = dr01_sides()
    assert [(item.time, item.pin, item.guarantee) for item in left[0]] == [
        (1000, 4, 1000), (1003, 5, 1000), (1003, 6, 1000), (1403, 5, 1400), (1500, 6, 1500),
    ]
    assert [(item.time, item.pin, item.guarantee) for item in right[0]] == [
        (1000, 4, 1003), (1003, 6, 1200), (1200, 5, 1500), (1500, 5, 1500), (1500, 4, 1500),
    ]
    assert left[1] == right[1] == TIME_MAX


def test_dr01_pin5_order_in_case():
    result, _, _ = dr01_sides()
    pin5 = [(item.time, item.expander, item.kind, item.value) for item in result.merged[0] if item.pin == 5]
    assert pin5 == [(1003, 2, 1, 2), (1200, 7, 0, 2), (1403, 2, 1, 1), (1500, 7, 0, 3)]
    assert result.abort == "none"


def test_dr01_node_rule_over_every_write_order():
    _, left, right = dr01_sides()
    ideal = sorted(left[0] + right[0], key=lambda item: (item.time, item.expander))
    steps = len(left[0]) + 1
    for positions in itertools.combinations(range(2 * steps), steps):
        schedule = [0 if step in positions else 1 for step in range(2 * steps)]
        output = node_merge(left, right, schedule)
        assert keys(output) == keys(ideal), schedule


def test_model_node_rule_on_dr01():
    result, _, _ = dr01_sides()
    ideal = merge_runs(result.runs, 0)
    for seed in range(20):
        assert keys(merge_incremental(result.runs, 0, random.Random(seed))) == keys(ideal)


def test_model_node_rule_on_interleaved_expanders():
    result = simulate_text("""
        .expander 0 0
                SET SPINS 0 1 2
                SET BITP 6
                SER SPI 0x5A expect 0x5A
                END
        .expander 5 0x40
                WAIT 3
                LOOP 12
                EDGE 3 1 2
                EDGE 3 H 2
                ENDLOOP
                END
        .expander 11 0x80
                SET PERIOD 5
                SET SOFF 1
                LOOP 10
                VEC g0 ....0.L.
                ENDLOOP
                END
    """)
    ideal = merge_runs(result.runs, 0)
    assert len(ideal) == 8 * 4 + 1 + 24 + 20
    for seed in range(10):
        assert keys(merge_incremental(result.runs, 0, random.Random(seed))) == keys(ideal)


# EVENT FORMAT

def test_event_encoding():
    item = event(0x1234_5678_9ABC, 11, 29, "M")
    assert item.encode() == (3 << 56) | (1 << 55) | (5 << 52) | (11 << 48) | 0x1234_5678_9ABC
    assert event(7, 0, 8, "D0").encode() == (1 << 56) | 7
    assert event(0, 3, 3, "Z").encode() == (3 << 56) | (3 << 52) | (3 << 48)
    assert item.encode() >> 58 == 0
