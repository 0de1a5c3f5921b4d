#!/usr/bin/env python3
import hashlib
import os
import re
import sys

# CHECKS
# Each check has its exit status file and the lines of its log that the
# summary quotes. A missing status or an empty quote fails the check.
CHECKS = [
    ("synthesis", "synth", None),
    ("place and route, hold and crossings", "full", None),
    ("rate run", "rate", re.compile(r"^(rate: group|rate: SRAM|TB |PASS|FAIL)")),
    ("line coverage", "coverage", re.compile(r"^(rtl total|coverage:)")),
    ("netlist smoke test", "test-netlist", re.compile(r"^(PASS|FAIL)")),
    ("four-state smoke test", "icarus", re.compile(r"^(PASS|FAIL)")),
    ("bitstream", "bit", re.compile(r"^check_boot_address:")),
    ("fallback image rebuilt from release 1.0", "fallback-bit", re.compile(r"^(fallback-bit|check_boot_address):")),
]


def read(path):
    try:
        with open(path) as handle:
            return handle.read()
    except OSError:
        return None


def main():
    folder = sys.argv[1]
    build = os.path.dirname(os.path.normpath(folder))
    failed = 0

    for title, name, pattern in CHECKS:
        status = read(os.path.join(folder, name + ".status"))
        log = read(os.path.join(folder, name + ".log")) or ""
        if status is None or not status.strip().isdigit():
            verdict = "did not run"
        else:
            verdict = "pass" if int(status) == 0 else "FAIL (exit %s)" % status.strip()
        quoted = [line for line in log.splitlines() if pattern and pattern.match(line)]
        if pattern and not quoted and verdict == "pass":
            verdict = "FAIL (no result line in %s.log)" % name
        if verdict != "pass":
            failed += 1
        print("%-40s %s" % (title, verdict))
        for line in quoted:
            print("    " + line)

    # Timing of every seed, as syn/pnr_summary.py wrote it
    summary = read(os.path.join(build, "pnr", "summary.txt"))
    if summary is None:
        print("place and route summary missing")
        failed += 1
    else:
        print()
        print(summary.rstrip())

    for seed_folder in sorted(os.listdir(os.path.join(build, "pnr"))) if os.path.isdir(os.path.join(build, "pnr")) else []:
        for check in ("hold", "crossings", "settling", "io_registers"):
            text = read(os.path.join(build, "pnr", seed_folder, check + ".txt"))
            if text is None:
                continue
            last = text.strip().splitlines()[-1] if text.strip() else "empty report"
            print("%s %s: %s" % (seed_folder, check, last))

    # BITSTREAMS
    # The upgrade goes to the second flash slot, the fallback to address 0.
    for title, bitstream in (("upgrade", os.path.join(build, "bit", "pms_top.bit")),
                             ("fallback", os.path.join(build, "fallback", "pms_top.bit"))):
        if not os.path.exists(bitstream):
            print("%s bitstream %s missing" % (title, bitstream))
            failed += 1
            continue
        with open(bitstream, "rb") as handle:
            digest = hashlib.sha256(handle.read()).hexdigest()
        print("%s bitstream %s, %d bytes, SHA-256 %s" % (title, bitstream, os.path.getsize(bitstream), digest))

    print()
    print("release checks: %d failed" % failed)
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
