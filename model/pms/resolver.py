from dataclasses import dataclass

from .expander import DRIVE

COUNTER_LIMIT = 65535


@dataclass
class Entry:
    time: int
    drive: int = 0
    strobe: int = 0
    drive_expander: int = None
    strobe_expander: int = None

    def encode(self):
        return (self.strobe << 34) | (self.drive << 32) | (self.time & 0xFFFFFFFF)


class Resolver:
    def __init__(self, pin, priority=0):
        self.pin = pin
        self.priority_enabled = bool(priority & 0x10)
        self.priority_expander = priority & 0xF
        self.conflicts = 0
        self.entries = []
        self.held = None

    def push(self, event):
        if self.held is not None and event.time != self.held.time:
            if event.time < self.held.time:
                raise ValueError(f"pin {self.pin}: event at {event.time} after {self.held.time}")
            self.flush()
        if self.held is None:
            self.held = Entry(event.time)

        if event.kind == DRIVE:
            owner = self.held.drive_expander
        else:
            owner = self.held.strobe_expander
        if owner is not None and owner != event.expander:
            self.conflicts = min(self.conflicts + 1, COUNTER_LIMIT)
            takes_slot = self.priority_enabled and self.priority_expander == event.expander
        else:
            takes_slot = True

        if takes_slot and event.kind == DRIVE:
            self.held.drive = event.value
            self.held.drive_expander = event.expander
        elif takes_slot:
            self.held.strobe = event.value
            self.held.strobe_expander = event.expander

    def flush(self):
        if self.held is not None:
            self.entries.append(self.held)
            self.held = None


def resolve_pin(pin, events, priority=0):
    resolver = Resolver(pin, priority)
    for event in events:
        resolver.push(event)
    resolver.flush()
    return resolver.entries, resolver.conflicts
