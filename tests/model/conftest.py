import os
import subprocess
import sys

from pms.asm import assemble
from pms.expander import Event, Expander
from pms.sim import simulate

REPO = os.path.abspath(os.path.join(os.path.dirname(__file__), "..", ".."))
MODEL = os.path.join(REPO, "model")

TIME_MAX = (1 << 48) - 1

# event kind and value by name
ACTIONS = {
    "D0": (0, 1),
    "D1": (0, 2),
    "Z": (0, 3),
    "L": (1, 1),
    "H": (1, 2),
    "M": (1, 3),
}
ACTION_NAMES = {value: name for name, value in ACTIONS.items()}


def odd_parity(data):
    word = data
    for byte in range(4):
        if bin(data >> 8 * byte & 0xFF).count("1") % 2 == 0:
            word |= 1 << (32 + byte)
    return word


def words(text):
    return assemble(text, "unit.pms").words


def data_at(text, address):
    return words(text)[address] & 0xFFFFFFFF


def run_program(text, index=0):
    image = assemble(text, "unit.pms")
    return Expander(index, image.words, image.start[index]).run()


def timeline(run):
    return [(event.time, event.pin, ACTION_NAMES[(event.kind, event.value)]) for event in run.events]


def simulate_text(text):
    return simulate(assemble(text, "unit.pms"))


def event(time, expander, pin, name, address=0, guarantee=0):
    kind, value = ACTIONS[name]
    return Event(time, expander, pin, kind, value, address, guarantee)


def cli(*arguments, cwd=REPO):
    environment = dict(os.environ, PYTHONPATH=MODEL)
    return subprocess.run([sys.executable, "-m", "pms.case", *arguments], cwd=cwd, env=environment,
                          capture_output=True, text=True, timeout=60)
