import argparse
import re
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[1]
LPF = "syn/pms_top.lpf"


def read_commit(record):
    fields = {}
    for number, line in enumerate(record.read_text().splitlines(), 1):
        words = line.split()
        if not words:
            continue
        if len(words) != 2 or words[0] in fields:
            raise ValueError(f"{record}:{number}: line not understood: {line.strip()}")
        fields[words[0]] = words[1]
    commit = fields.get("commit", "")
    if not re.fullmatch(r"[0-9a-f]{40}", commit):
        raise ValueError(f"{record}: no commit of 40 hex digits")
    return commit


def release_lpf(repo, commit):
    # The constraints are read from the commit itself, never from a copy, so
    # a clone without that commit in its history fails here.
    try:
        found = subprocess.run(["git", "-C", str(repo), "cat-file", "-e", f"{commit}^{{commit}}"],
                               capture_output=True, text=True, timeout=120)
        shown = subprocess.run(["git", "-C", str(repo), "show", f"{commit}:{LPF}"],
                               capture_output=True, text=True, timeout=120)
    except FileNotFoundError:
        raise ValueError("git is not installed")
    except subprocess.TimeoutExpired:
        raise ValueError("git did not answer in 120 s")
    for result in (found, shown):
        if result.returncode != 0:
            reason = (result.stderr.strip().splitlines() or ["no message"])[0]
            raise ValueError(f"release 1.0 ({commit[:7]}) cannot be read from {repo}: {reason}")
    return shown.stdout


def statements(text, origin, errors):
    lines = [line.split("#", 1)[0].split("//", 1)[0] for line in text.splitlines()]
    *commands, rest = " ".join(lines).split(";")
    if rest.strip():
        errors.append(f"{origin}: no semicolon after: {rest.strip()}")
    return [command.split() for command in commands if command.strip()]


def unquote(word):
    return word[1:-1] if len(word) >= 2 and word[0] == word[-1] == '"' else word


def pins(text, origin, errors):
    sites = {}
    standards = {}
    for words in statements(text, origin, errors):
        command = " ".join(words)

        # SITES
        if words[0] == "LOCATE":
            if len(words) != 5 or words[1] != "COMP" or words[3] != "SITE":
                errors.append(f"{origin}: not understood: {command}")
                continue
            name = unquote(words[2])
            if name in sites:
                errors.append(f"{origin}: {name} is located twice")
            sites[name] = unquote(words[4])

        # I/O STANDARDS
        elif words[0] == "IOBUF":
            if len(words) < 4 or words[1] != "PORT":
                errors.append(f"{origin}: not understood: {command}")
                continue
            name = unquote(words[2])
            for setting in words[3:]:
                key, equals, value = setting.partition("=")
                if not equals or not key or not value:
                    errors.append(f"{origin}: not understood: {command}")
                elif key == "IO_TYPE":
                    if name in standards:
                        errors.append(f"{origin}: {name} has its I/O standard twice")
                    standards[name] = unquote(value)

        # Frequencies are timing targets, held to the specification by
        # check_constraints.py, and may differ from release 1.0.
        elif words[0] != "FREQUENCY":
            errors.append(f"{origin}: statement not understood: {command}")
    return sites, standards


def compare(kind, release, present, errors):
    for name in sorted(set(release) | set(present)):
        before = release.get(name)
        after = present.get(name)
        if before == after:
            continue
        if after is None:
            errors.append(f"{name}: {kind} {before} of release 1.0 is gone")
        elif before is None:
            errors.append(f"{name}: {kind} {after} added, release 1.0 has none")
        else:
            errors.append(f"{name}: {kind} {before} in release 1.0, {after} here")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lpf", type=Path, default=ROOT / LPF)
    parser.add_argument("--record", type=Path, default=ROOT / "syn/fallback_image.txt")
    parser.add_argument("--repo", type=Path, default=ROOT)
    arguments = parser.parse_args()

    errors = []
    try:
        commit = read_commit(arguments.record)
        release_text = release_lpf(arguments.repo, commit)
        present_text = arguments.lpf.read_text()
    except (OSError, ValueError) as error:
        print(f"check_pins: {error}")
        sys.exit(1)

    release_sites, release_standards = pins(release_text, f"{commit[:7]}:{LPF}", errors)
    sites, standards = pins(present_text, str(arguments.lpf), errors)
    if not release_sites or not release_standards:
        errors.append(f"release 1.0 ({commit[:7]}) gives no site or no I/O standard to compare")
    compare("site", release_sites, sites, errors)
    compare("I/O standard", release_standards, standards, errors)

    for error in errors:
        print("check_pins:", error)
    print(f"check_pins: {len(sites)} sites and {len(standards)} I/O standards against release 1.0 "
          f"({commit[:7]}), {len(errors)} errors")
    sys.exit(1 if errors else 0)


if __name__ == "__main__":
    main()
