from pms.resolver import Entry, resolve_pin

from conftest import event, simulate_text

DRIVE_CODES = {None: 0, "D0": 1, "D1": 2, "Z": 3}
STROBE_CODES = {None: 0, "L": 1, "H": 2, "M": 3}


def entries_of(events, priority=0, pin=3):
    entries, conflicts = resolve_pin(pin, events, priority)
    return [(entry.time, entry.drive, entry.strobe) for entry in entries], conflicts


def entry(time, drive=None, strobe=None):
    return (time, DRIVE_CODES[drive], STROBE_CODES[strobe])


# HOLDING REGISTER

def test_drive_and_strobe_share_one_entry():
    assert entries_of([event(5, 2, 3, "D1"), event(5, 2, 3, "H"), event(9, 2, 3, "L")]) == (
        [entry(5, "D1", "H"), entry(9, strobe="L")], 0)


def test_drive_and_strobe_of_two_expanders_do_not_conflict():
    assert entries_of([event(5, 2, 3, "H"), event(5, 8, 3, "Z")]) == ([entry(5, "Z", "H")], 0)


def test_entries_follow_tick_order():
    events = [event(1, 0, 3, "D0"), event(4, 1, 3, "D1"), event(4, 1, 3, "M"), event(70, 0, 3, "Z")]
    assert entries_of(events) == ([entry(1, "D0"), entry(4, "D1", "M"), entry(70, "Z")], 0)


# SAME EXPANDER

def test_same_expander_last_wins_without_count():
    assert entries_of([event(8, 3, 3, "Z"), event(8, 3, 3, "D1")]) == ([entry(8, "D1")], 0)
    assert entries_of([event(8, 3, 3, "H"), event(8, 3, 3, "L"), event(8, 3, 3, "M")]) == ([entry(8, strobe="M")], 0)


def test_priority_applies_to_same_expander_survivor():
    events = [event(8, 3, 3, "Z"), event(8, 3, 3, "D1"), event(8, 5, 3, "D0")]
    assert entries_of(events, priority=0x13) == ([entry(8, "D1")], 1)
    assert entries_of(events, priority=0x15) == ([entry(8, "D0")], 1)


# CROSS EXPANDER

def test_conflict_without_priority_keeps_lower_index():
    assert entries_of([event(6, 2, 3, "D1"), event(6, 5, 3, "D0")]) == ([entry(6, "D1")], 1)
    assert entries_of([event(6, 2, 3, "L"), event(6, 5, 3, "H")]) == ([entry(6, strobe="L")], 1)


def test_conflict_with_priority_on_arriving_expander():
    assert entries_of([event(6, 2, 3, "D1"), event(6, 5, 3, "D0")], priority=0x15) == ([entry(6, "D0")], 1)
    assert entries_of([event(6, 2, 3, "L"), event(6, 5, 3, "H")], priority=0x15) == ([entry(6, strobe="H")], 1)


def test_priority_disabled_or_naming_another_expander():
    events = [event(6, 2, 3, "D1"), event(6, 5, 3, "D0")]
    assert entries_of(events, priority=0x05) == ([entry(6, "D1")], 1)
    assert entries_of(events, priority=0x19) == ([entry(6, "D1")], 1)
    assert entries_of(events, priority=0x12) == ([entry(6, "D1")], 1)


def test_count_per_arriving_event_on_slot_of_another_expander():
    events = [event(6, 2, 3, "D1"), event(6, 5, 3, "D0"), event(6, 5, 3, "Z")]
    assert entries_of(events) == ([entry(6, "D1")], 2)
    assert entries_of(events, priority=0x15) == ([entry(6, "Z")], 1)


def test_three_expanders_on_one_slot():
    events = [event(6, 1, 3, "D0"), event(6, 3, 3, "D1"), event(6, 9, 3, "Z")]
    assert entries_of(events) == ([entry(6, "D0")], 2)
    assert entries_of(events, priority=0x13) == ([entry(6, "D1")], 2)
    assert entries_of(events, priority=0x19) == ([entry(6, "Z")], 2)


def test_conflicts_accumulate_over_ticks_and_kinds():
    events = [event(1, 0, 3, "D1"), event(1, 4, 3, "D0"), event(1, 0, 3, "H"), event(1, 4, 3, "L"),
              event(2, 4, 3, "D1"), event(3, 4, 3, "D1"), event(3, 7, 3, "D0")]
    events.sort(key=lambda item: (item.time, item.expander))
    assert entries_of(events) == ([entry(1, "D1", "H"), entry(2, "D1"), entry(3, "D1")], 3)


def test_counter_saturates():
    events = []
    for tick in range(32770):
        events += [event(tick, 0, 3, "D1"), event(tick, 1, 3, "D0"), event(tick, 2, 3, "Z")]
    entries, conflicts = resolve_pin(3, events)
    assert len(entries) == 32770
    assert conflicts == 65535


def test_counter_just_below_limit():
    events = [event(0, 0, 3, "D1")] + [event(0, 1, 3, "D0")] * 65535
    assert resolve_pin(3, events)[1] == 65535
    assert resolve_pin(3, events[:-1])[1] == 65534


# FIFO ENTRY

def test_entry_encoding():
    assert Entry(0x1_2345_6789, drive=3, strobe=2).encode() == (2 << 34) | (3 << 32) | 0x2345_6789
    assert Entry(0xFFFF_FFFF, drive=1).encode() == 0x1_FFFF_FFFF
    assert Entry(5, strobe=3).encode() == 0xC_0000_0005


# CASE

def test_conflicts_in_case():
    result = simulate_text("""
        .expander 2 0
                EDGE 4 1
                EDGE 5 H
                EDGE 6 0
                EDGE 7 1 10
                END
        .expander 7 0x100
                EDGE 4 0
                EDGE 5 L
                EDGE 6 1
                EDGE 7 L 10
                END
        .priority 4 7
        .priority 6 7 off
        .priority 5 2
    """)
    assert result.abort == "none"
    pins = {pin: [(item.time, item.drive, item.strobe) for item in result.entries[pin]] for pin in (4, 5, 6, 7)}
    assert pins == {4: [entry(0, "D0")], 5: [entry(0, strobe="H")], 6: [entry(0, "D0")], 7: [entry(0, "D1", "L")]}
    assert result.conflicts == [0] * 4 + [1, 1, 1] + [0] * 25
    assert {"conflicts 4 1", "conflicts 5 1", "conflicts 6 1"} <= set(result.status_lines())
