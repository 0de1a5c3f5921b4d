"""Write single match-timeout aborts at ticks 300 to 349, each examined at once or 15 ticks late."""

import sys
from pathlib import Path

FIRST_TICK = 300
LAST_TICK = 349
TURNS = 16
EXPANDERS = 12

CASE = """.expander {expander} 0x000
        WAIT {tick}
        MATCH g0 H....... abort
        EDGE 1 1
        END

.expander {other} 0x100
        EDGE 9 1 200
        EDGE 9 Z
        END

.dut 0 0 0

.run ticks {ticks}
"""


def main():
    if len(sys.argv) != 2:
        sys.exit("usage: generate.py OUTPUT_FOLDER")
    output = Path(sys.argv[1])

    # The core clock repeats its phase to the pin grid every 25 ticks and
    # the control clock nearly every 5, and 50 ticks give each kind all 25.
    count = 0
    for tick in range(FIRST_TICK, LAST_TICK + 1):
        for kind, expander in (("early", tick % TURNS), ("late", (tick - 1) % TURNS)):
            if expander >= EXPANDERS:
                continue
            folder = output / f"{kind}_{tick}"
            folder.mkdir(parents=True, exist_ok=True)
            text = CASE.format(expander=expander, other=(expander + 1) % EXPANDERS, tick=tick, ticks=tick + 140)
            (folder / "case.pms").write_text(text)
            count += 1
    print(f"{count} cases in {output}")


if __name__ == "__main__":
    main()
