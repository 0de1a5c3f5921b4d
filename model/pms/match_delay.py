import bisect
from dataclasses import dataclass

GROUPS = 4

# Ticks from a compare's tick until a resumed event, written into its tree
# input FIFO one core cycle after the result, is in its per-pin FIFO in time
# (Later release, Match delay).
MATCH_ROUND_TRIP = 92

MATCH_DELAY_MIN = 64        # MATCH_DELAY register
MATCH_DELAY_MAX = 65535
MATCH_DELAY_DEFAULT = 112

CYCLES_PER_TICK = (18, 25)  # 90 MHz core cycles per 8 ns tick
MERGE_CYCLES = 2            # one event per two core cycles per group
CLEARED_LEAD = 1024         # core cycles ahead of every deadline


@dataclass
class Violation:
    expander: int
    address: int
    attempt: int
    resume: int
    group: int
    time: int
    delay: int
    needed: int

    def text(self, image=None):
        line = image.line_of(self.address) if image is not None else None
        where = f" (line {line})" if line else ""
        return (f"MATCH of expander {self.expander} at {self.address:#x}{where} needs a match delay of at least "
                f"{self.needed} ticks, not {self.delay}: resuming at {self.resume} after compare {self.attempt}, "
                f"the event at {self.time} in group {self.group} merges late")


def window_need(resume, delay, items):
    # Least R that lets every event of one group from the resume point on
    # leave the root in time, with the window as it falls at this R. Items
    # come in key order as (time, expander, own, ready), ready in core cycles
    # after the resuming expander's first write, and leave the root two core
    # cycles apart.
    numerator, denominator = CYCLES_PER_TICK
    needed, worst_time, leave = MATCH_DELAY_MIN, None, None
    for time, _, own_left, ready in items:
        leave = ready if leave is None else max(ready, leave + MERGE_CYCLES)
        offset = time - resume
        need = MATCH_ROUND_TRIP - offset + -(-denominator * leave // numerator)
        if need > needed:
            needed, worst_time = need, time
        lead = numerator * (delay - MATCH_ROUND_TRIP + offset) - denominator * leave
        if own_left == 0 and lead >= denominator * CLEARED_LEAD:
            break
    return needed, worst_time


class Continuation:
    # The resuming expander's events after a match on the first compare, up
    # to its next MATCH or its end, and when each other event of a group is
    # no longer held back by its guarantee.
    def __init__(self, compare):
        events, self.final_guarantee = compare.continuation
        self.index = compare.expander
        self.first = compare.resume_point(0)
        self.events = events
        self.count = len(events)
        self.highest = []
        highest = 0
        for event in events:
            highest = max(highest, event.guarantee)
            self.highest.append(highest)
        self.own = [[(event.time, emitted) for emitted, event in enumerate(events) if event.group == group]
                    for group in range(GROUPS)]
        self.own_times = [[own_time for own_time, _ in own] for own in self.own]
        self.span = max((event.time - self.first for event in events), default=0)

    def ready(self, group, time, expander, shift):
        # First write after which the other event (time, expander) can pass
        # the resuming expander in a node, or None while it stays held. The
        # lower index wins a tie, and the resuming expander's own earlier
        # events go first.
        time -= shift
        first = bisect.bisect_left if expander <= self.index else bisect.bisect_right
        candidates = []
        passed = first(self.highest, time)
        if passed < self.count:
            candidates.append(passed)
        later = first(self.own_times[group], time)
        if later < len(self.own[group]):
            candidates.append(self.own[group][later][1])
        if candidates:
            return min(candidates)
        if self.final_guarantee > time or (self.final_guarantee == time and expander <= self.index):
            return self.count
        return None


def window_items(continuation, group, keys, times, skip, resume):
    # The group's events from the resume point on in key order, each with
    # the number of the resuming expander's events still to come, so that
    # window_need can stop early.
    shift = resume - continuation.first
    own = [(time + shift, continuation.index, len(continuation.own[group]) - position - 1, emitted)
           for position, (time, emitted) in enumerate(continuation.own[group])]
    position = 0
    for index in range(bisect.bisect_left(times, resume), len(keys)):
        time, expander, order = keys[index]
        if expander == continuation.index and order >= skip:
            continue
        while position < len(own) and own[position][:2] < (time, expander):
            yield own[position]
            position += 1
        ready = continuation.ready(group, time, expander, shift)
        if ready is None:
            break
        yield time, expander, len(own) - position, ready
    yield from own[position:]


def match_needs(outcome, keys, times):
    # Every retry count of one MATCH, with the other expanders' events as
    # scheduled for the case. Resume points with no other event within reach
    # give the same result, so one of them stands for all.
    compare = outcome.compare
    continuation = Continuation(compare)
    numerator, denominator = CYCLES_PER_TICK
    reach = continuation.span + -(-denominator * (continuation.count + CLEARED_LEAD + MERGE_CYCLES) // numerator) + 1
    last = compare.resume_point(compare.limit) + reach
    results = []
    for group in range(GROUPS):
        attempts = set()
        for index in range(bisect.bisect_left(times[group], compare.resume_point(0)),
                           bisect.bisect_right(times[group], last)):
            time, expander, order = keys[group][index]
            if expander == compare.expander and order >= outcome.events_before:
                continue
            low = max(0, -(-(time - reach - compare.start) // compare.delay) - 1)
            high = min(compare.limit, (time - compare.start) // compare.delay - 1)
            attempts.update(range(low, high + 1))
        quiet = next((attempt for attempt in range(compare.limit + 1) if attempt not in attempts), None)
        if quiet is not None:
            attempts.add(quiet)
        for attempt in sorted(attempts):
            resume = compare.resume_point(attempt)
            items = window_items(continuation, group, keys[group], times[group], outcome.events_before, resume)
            needed, time = window_need(resume, compare.delay, items)
            results.append((needed, attempt, resume, group, time))
    return results


def delay_violations(runs):
    keys = [sorted((event.time, run.index, position) for run in runs
                   for position, event in enumerate(run.events) if event.group == group)
            for group in range(GROUPS)]
    times = [[key[0] for key in group_keys] for group_keys in keys]
    violations = []
    for run in runs:
        for outcome in run.matches:
            compare = outcome.compare
            needed, attempt, resume, group, time = max(match_needs(outcome, keys, times),
                                                       key=lambda need: (need[0], -need[1]))
            if needed > compare.delay:
                violations.append(Violation(run.index, compare.address, attempt, resume, group, time,
                                            compare.delay, needed))
    return violations
