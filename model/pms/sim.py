from dataclasses import dataclass, field

from .asm import EXPANDERS, PINS
from .expander import Expander, ModelError
from .formatter import DutLevels, FailLogger, PinWaveform, evaluate_strobes
from .resolver import resolve_pin
from .tree import merge_runs

GROUPS = 4
FULL_RATE = (9, 25)         # events per pin tick per group, 45 M/s against 125 M ticks/s
START_LATENCY = 24
PIN_FIFO_DEPTH = 512
ABORT_EVENT_LIMIT = 256
HORIZON = 1 << 30
TICKS_MARGIN = 16


@dataclass
class CaseResult:
    image: object
    runs: list
    ticks: int
    abort: str = "none"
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

    def status_lines(self):
        lines = [f"abort {self.abort}"]
        lines += [f"conflicts {pin:x} {count:x}" for pin, count in enumerate(self.conflicts) if count]
        if self.abort in ("parity", "program"):
            lines.append(f"error_addr {self.error_addr:x}")
            lines.append(f"error_expander {self.error_expander:x}")
        lines += [f"fail_count {pin:x} {count:x}" for pin, count in enumerate(self.logger.counts) if count]
        if self.logger.overflow:
            lines.append("fail_overflow 1")
            lines.append(f"fail_dropped {self.logger.dropped:x}")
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


# PIN PATH

def resolve_groups(result):
    image = result.image
    for group in range(GROUPS):
        result.merged[group] = merge_runs(result.runs, group)
        per_pin = [[] for _ in range(8)]
        for event in result.merged[group]:
            per_pin[event.pin & 7].append(event)
        for offset in range(8):
            pin = 8 * group + offset
            entries, conflicts = resolve_pin(pin, per_pin[offset], image.priority[pin])
            result.entries[pin] = entries
            result.conflicts[pin] = conflicts


def simulate(image):
    runs = [Expander(index, image.words, image.start[index]).run() for index in range(EXPANDERS)]
    last_time = max((event.time for run in runs for event in run.events), default=-1)
    ticks = image.run["ticks"]
    if ticks is None:
        ticks = last_time + 1 + TICKS_MARGIN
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

    # Normal run
    if last_time >= ticks:
        raise ModelError(f"run ticks {ticks} ends before the last event at {last_time}")
    dut = DutLevels(image.dut)
    waveforms = [PinWaveform(pin, result.entries[pin]) for pin in range(PINS)]
    result.edges = sorted((tick, waveform.pin, enable, data)
                          for waveform in waveforms for tick, enable, data in waveform.edges)
    result.strobe_ticks = evaluate_strobes(waveforms, result.entries, dut, result.logger)

    for group in range(GROUPS):
        result.slack[group] = required_slack(result.merged[group])
        if result.slack[group] > PIN_FIFO_DEPTH:
            result.warnings.append(
                f"group {group} needs {result.slack[group]} events of slack at start, above one pin FIFO "
                f"({PIN_FIFO_DEPTH}); the model assumes no late event")
    return result
