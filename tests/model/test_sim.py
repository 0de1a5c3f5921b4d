import pytest

from pms.asm import AsmError
from pms.expander import ModelError

from conftest import simulate_text

REFUSED = (AsmError, ModelError)


def dense(vectors):
    return f".expander 0 0\nLOOP {vectors}\nVEC g0 11111111 hold\nENDLOOP\nEND\n"


# RUN LENGTH

def test_default_run_length():
    assert simulate_text(".expander 0 0\nWAIT 40\nEDGE 0 1\nEND\n").ticks == 57


def test_event_after_run_end_is_refused():
    with pytest.raises(REFUSED):
        simulate_text(".expander 0 0\nWAIT 40\nEDGE 0 1\nEND\n.run ticks 30\n")


# RATE

def test_no_rate_warning_below_one_pin_fifo():
    result = simulate_text(dense(50))
    assert result.warnings == []
    assert result.slack[1:] == [0, 0, 0]


def test_rate_warning_above_one_pin_fifo():
    result = simulate_text(dense(75))
    assert len(result.warnings) == 1
    assert "group 0" in result.warnings[0]


# ERROR CASES THAT DEPEND ON TIMING

def test_two_stopping_expanders_are_refused():
    with pytest.raises(REFUSED):
        simulate_text(".expander 0 0\nEDGE 0 1\nEDGE 1 .\nEND\n.expander 1 0x10\nEDGE 8 1\nSET 9 0\nEND\n")


def test_conflict_in_aborting_case_is_refused():
    with pytest.raises(REFUSED):
        simulate_text(".expander 0 0\nEDGE 0 1\nEDGE 1 .\nEND\n.expander 1 0x10\nEDGE 0 0\nEND\n")


def test_stopping_expander_limited_to_256_events_per_group():
    text = ".expander 0 0\nLOOP {}\nEDGE 0 1 1\nENDLOOP\nEDGE 1 .\nEND\n"
    assert simulate_text(text.format(256)).abort == "program"
    with pytest.raises(REFUSED):
        simulate_text(text.format(257))
