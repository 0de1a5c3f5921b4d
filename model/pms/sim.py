import heapq
from dataclasses import dataclass, field

from .asm import EXPANDERS, PINS
from .expander import DRIVE, Expander, ModelError
from .formatter import (RECORD_LAG, DutLevels, FailLogger, PinWaveform, comparators, evaluate_strobes,
                        examination_tick, levels_at, pin_level, strobe_passes, timeout_record)
from .match_delay import delay_violations
from .resolver import resolve_pin
from .tree import merge_runs

GROUPS = 4
FULL_RATE = (9, 25)         # events per pin tick per group, 45 M/s against 125 M ticks/s
START_LATENCY = 24
PIN_FIFO_DEPTH = 512
ABORT_EVENT_LIMIT = 256
HORIZON = 1 << 30
TICKS_MARGIN = 16
COMPARE_LIMIT = 100_000


@dataclass
class CaseResult:
    image: object
    runs: list
    ticks: int
    abort: str = "none"
    abort_tick: int = None
    error_addr: int = None
    error_expander: int = None
    merged: list = field(default_factory=lambda: [[] for _ in range(GROUPS)])
    entries: list = field(default_factory=lambda: [[] for _ in range(PINS)])
    conflicts: list = field(default_factory=lambda: [0] * PINS)
    edges: list = field(default_factory=list)
    logger: FailLogger = field(default_factory=FailLogger)
    strobe_ticks: int = 0
    slack: list = field(default_factory=lambda: [0] * GROUPS)
    warnings: list = field(default_factory=list)

    @property
    def event_count(self):
        return sum(len(run.events) for run in self.runs)

    @property
    def fails(self):
        return self.logger.records

    @property
    def last_compare(self):
        return max((outcome.compare.tick for run in self.runs for outcome in run.matches), default=None)

    def status_lines(self):
        lines = [f"abort {self.abort}"]
        lines += [f"conflicts {pin:x} {count:x}" for pin, count in enumerate(self.conflicts) if count]
        if self.abort in ("parity", "program", "match_timeout"):
            lines.append(f"error_addr {self.error_addr:x}")
            lines.append(f"error_expander {self.error_expander:x}")
        lines += [f"fail_count {pin:x} {count:x}" for pin, count in enumerate(self.logger.counts) if count]
        if self.logger.overflow:
            lines.append("fail_overflow 1")
            lines.append(f"fail_dropped {self.logger.dropped:x}")
        if self.last_compare is not None:
            lines.append(f"last_compare {self.last_compare:x}")
        if self.abort == "match_timeout":
            lines.append(f"timeout_compare {self.abort_tick:x}")
        return lines

    def summary(self):
        return (f"{self.event_count} events, {len(self.edges)} edges, {self.strobe_ticks} strobe ticks, "
                f"{len(self.fails)} fail records, {self.logger.dropped} dropped, abort {self.abort}")


# RATE

def required_slack(merged):
    # Events that must already sit in the event path when the run starts, if
    # the tree delivers exactly full rate from START_LATENCY ticks before time 0.
    numerator, denominator = FULL_RATE
    worst = 0
    for position, event in enumerate(merged):
        excess = denominator * (position + 1) - numerator * (event.time + START_LATENCY)
        worst = max(worst, -(-excess // denominator))
    return worst


# MATCH SCHEDULE

class DriveHistory:
    # Drive events of every pin so far, per expander in the order written,
    # for the levels that a compare sees.
    def __init__(self, runs, priority):
        self.runs = runs
        self.priority = priority
        self.scanned = [0] * len(runs)
        self.drives = [[[] for _ in range(PINS)] for _ in runs]

    def update(self):
        for position, run in enumerate(self.runs):
            for event in run.events[self.scanned[position]:]:
                if event.kind == DRIVE:
                    self.drives[position][event.pin].append(event)
            self.scanned[position] = len(run.events)

    def waveform(self, pin, tick):
        streams = [[event for event in drives[pin] if event.time < tick] for drives in self.drives]
        events = list(heapq.merge(*streams, key=lambda event: (event.time, event.expander)))
        entries, _ = resolve_pin(pin, events, self.priority[pin])
        return PinWaveform(pin, entries)


def compare_levels(history, dut, group, tick, codes):
    # Only the compared pins, because a long poll beside full-rate vectors
    # would otherwise resolve every drive of the group again at each compare.
    high = low = 0
    for offset, expect in enumerate(codes):
        if not expect:
            continue
        pin = 8 * group + offset
        pin_high, pin_low = comparators(pin_level(history.waveform(pin, tick), dut, tick))
        high |= pin_high << pin
        low |= pin_low << pin
    return high, low


def last_same_outcome(compare, history, dut, expanders):
    # Later compares see the same levels up to the next DUT change or drive
    # of a compared pin, and up to the first event another waiting expander
    # could write. They are skipped, so that a dead DUT under a limit of
    # 2^24 - 1 costs one compare.
    tick = compare.tick
    others = [other.pending for other in expanders if other.pending is not None and other.index != compare.expander]
    still = min((other.tick + other.delay for other in others), default=None)
    if compare.abort and others:
        # A timeout abort ends the schedule, so every earlier compare of the
        # other expanders must be answered first.
        still = min(still, min(other.tick for other in others))
    for offset, expect in enumerate(compare.codes):
        if not expect:
            continue
        pin = 8 * compare.group + offset
        changes = [change for change in dut.ticks[pin] if change >= tick]
        changes += [event.time for drives in history.drives for event in drives[pin] if event.time >= tick]
        if changes:
            still = min(changes) if still is None else min(still, min(changes))
    if still is None:
        return compare.limit
    return min(compare.limit, (still - compare.start) // compare.delay)


def schedule(image):
    # Expanders run until each waits on a compare or ends. The compare with
    # the lowest tick is answered next, because every event before that tick
    # is then written, and its expander runs on to its next compare.
    expanders = [Expander(index, image.words, image.start[index], match_delay=image.match_delay)
                 for index in range(EXPANDERS)]
    for expander in expanders:
        expander.advance()
    runs = [expander.result for expander in expanders]
    if any(run.stopped for run in runs):
        return expanders

    # After a match timeout with abort, the compares of other expanders within
    # R of it are still answered, and each must end in a match timeout with
    # abort too, because the abort takes the first of them (match_abort).
    history = DriveHistory(runs, image.priority)
    dut = DutLevels(image.dut)
    band = None
    for _ in range(COMPARE_LIMIT):
        waiting = [expander for expander in expanders if expander.pending is not None]
        if not waiting:
            return expanders
        expander = min(waiting, key=lambda expander: (expander.pending.tick, expander.index))
        compare = expander.pending
        if band is not None and compare.tick > band:
            return expanders
        tick = compare.tick
        if compare.attempt == 0:
            compare.continuation = expander.continuation()
        history.update()
        high, low = compare_levels(history, dut, compare.group, compare.tick, compare.codes)
        missed = 0
        for offset, expect in enumerate(compare.codes):
            pin = 8 * compare.group + offset
            if expect and not strobe_passes(expect, high >> pin & 1, low >> pin & 1):
                missed |= 1 << offset
        if missed:
            compare.attempt = max(compare.attempt, last_same_outcome(compare, history, dut, expanders))
        expander.answer(missed == 0, missed=missed)
        expander.advance()
        if expander.result.stopped:
            raise ModelError(f"expander {expander.index} stops with an error after a MATCH "
                             f"({expander.result.reason}), so the run aborts at a time the model does not know")
        if band is not None and expander.result.state != "match_timeout":
            raise ModelError(f"expander {expander.index} has a compare at {tick}, within R of a match timeout, "
                             "that does not end in a match timeout with abort, so its outcome is not known")
        if expander.result.state == "match_timeout" and band is None:
            band = compare.tick + compare.delay
    raise ModelError(f"the case takes more than {COMPARE_LIMIT} compares")


# PIN PATH

def resolve_groups(result, last_tick=None):
    image = result.image
    for group in range(GROUPS):
        result.merged[group] = merge_runs(result.runs, group)
        per_pin = [[] for _ in range(8)]
        for event in result.merged[group]:
            if last_tick is None or event.time <= last_tick:
                per_pin[event.pin & 7].append(event)
        for offset in range(8):
            pin = 8 * group + offset
            entries, conflicts = resolve_pin(pin, per_pin[offset], image.priority[pin])
            result.entries[pin] = entries
            result.conflicts[pin] = conflicts


def timeout_records(result, waveforms, dut, last_tick=None):
    records = []
    for run in result.runs:
        for outcome in run.matches:
            compare = outcome.compare
            if outcome.hit is not None or compare.abort:
                continue
            tick = compare.tick
            if last_tick is not None and tick > last_tick:
                continue
            high, low = levels_at(waveforms, dut, tick)
            record = timeout_record(tick, run.index, compare.group, outcome.missed, high, low)
            records.append((tick, run.index, record))
    return records


def match_abort(result, expanders, ticks):
    # The run aborts once the timed-out compare's result is back, which is
    # within R ticks of its tick. Whatever falls in that band is not known.
    # Of several timed-out compares the one examined first aborts the run,
    # and ERROR_INFO keeps that first error.
    timed_out = [run for run in result.runs if run.state == "match_timeout"]
    run = min(timed_out, key=lambda run: examination_tick(run.matches[-1].compare.tick, run.index))
    compare = run.matches[-1].compare
    tick = compare.tick
    band = tick + compare.delay
    for other in result.runs:
        for event in other.events:
            if tick < event.time <= band:
                raise ModelError(f"expander {other.index} has an event at {event.time}, within R of the "
                                 f"match timeout at {tick}, where the abort may or may not have come")
    for expander in expanders:
        if expander.pending is not None and expander.pending.tick <= band:
            raise ModelError(f"expander {expander.index} has a compare at {expander.pending.tick}, within R of "
                             f"the match timeout at {tick}")
    if ticks <= band:
        raise ModelError(f"run ticks {ticks} end before the match timeout at {tick} has aborted the run")
    result.abort = "match_timeout"
    result.abort_tick = tick
    result.error_addr = run.error_addr
    result.error_expander = run.index
    return tick


def simulate(image):
    expanders = schedule(image)
    runs = [expander.result for expander in expanders]
    last_time = max((event.time for run in runs for event in run.events), default=-1)
    resumed = max((outcome.compare.resume_point(outcome.compare.limit if outcome.hit is None else outcome.hit)
                   for run in runs for outcome in run.matches), default=-1)
    ticks = image.run["ticks"]
    if ticks is None:
        ticks = max(last_time, resumed) + 1 + TICKS_MARGIN
        timed_out = [run for run in runs if run.state == "match_timeout"]
        if timed_out:
            ticks = max(run.matches[-1].compare.tick + run.matches[-1].compare.delay
                        for run in timed_out) + 1 + TICKS_MARGIN
    result = CaseResult(image, runs, ticks)
    resolve_groups(result)

    # Abort cases
    stopped = [run for run in runs if run.stopped]
    if len(stopped) > 1:
        names = ", ".join(f"expander {run.index} ({run.reason})" for run in stopped)
        raise ModelError(f"more than one expander stops with an error, the first one is not known: {names}")
    if stopped:
        run = stopped[0]
        if run.error_addr not in image.words:
            raise ModelError(f"expander {run.index} executes the unwritten word at {run.error_addr:#x}, "
                             "whose content the model does not know")
        for group in range(GROUPS):
            if len(run.group_events(group)) > ABORT_EVENT_LIMIT:
                raise ModelError(f"expander {run.index} writes more than {ABORT_EVENT_LIMIT} events to group "
                                 f"{group} before it stops, so the abort may come after the trigger")
        if last_time >= HORIZON:
            raise ModelError("an event lies beyond the horizon in a case that aborts")
        if any(result.conflicts):
            raise ModelError("a case that aborts before the trigger must have no conflicts, "
                             "because their count depends on how far the path filled")
        result.abort = run.state
        result.error_addr = run.error_addr
        result.error_expander = run.index
        return result

    # Match delay
    violations = delay_violations(runs)
    if violations:
        raise ModelError(violations[0].text(image))

    # Match timeout abort
    last_tick = None
    if any(run.state == "match_timeout" for run in runs):
        last_tick = match_abort(result, expanders, ticks)
        all_conflicts = list(result.conflicts)
        resolve_groups(result, last_tick)
        if result.conflicts != all_conflicts:
            raise ModelError("conflicts after the match timeout are counted or not depending on how far the "
                             "path ran ahead of the abort")

    # Normal run
    if last_tick is None and last_time >= ticks:
        raise ModelError(f"run ticks {ticks} ends before the last event at {last_time}")
    dut = DutLevels(image.dut)
    waveforms = [PinWaveform(pin, result.entries[pin]) for pin in range(PINS)]
    if last_tick is not None:
        enabled = [waveform.pin for waveform in waveforms if waveform.state_before(last_tick + 1)[0]]
        if enabled:
            raise ModelError(f"pins {enabled} are driven at the match timeout, and the abort releases them at "
                             "a tick the model does not know")
    result.edges = sorted((tick, waveform.pin, enable, data)
                          for waveform in waveforms for tick, enable, data in waveform.edges)
    timeouts = timeout_records(result, waveforms, dut, last_tick)
    result.strobe_ticks = evaluate_strobes(waveforms, result.entries, dut, result.logger, timeouts, last_tick)
    if last_tick is not None and result.logger.last_slot is not None:
        # A record in the slot of X + 2 is stored in the cycle in which the
        # timed-out compare answers, so it is surely ahead of the abort.
        settled = examination_tick(last_tick, result.error_expander) + RECORD_LAG - 1
        if result.logger.last_slot > settled:
            raise ModelError(f"a match-timeout record lands at {result.logger.last_slot}, after {settled}, "
                             "where the match timeout may already have aborted the run")

    for group in range(GROUPS):
        result.slack[group] = required_slack(result.merged[group])
        if result.slack[group] > PIN_FIFO_DEPTH:
            result.warnings.append(
                f"group {group} needs {result.slack[group]} events of slack at start, above one pin FIFO "
                f"({PIN_FIFO_DEPTH}); the model assumes no late event")
    return result
