"""Apply every planted fault of the table to a copy of the tree and check it is caught."""

import argparse
import shutil
import subprocess
import sys
from pathlib import Path

from draw import COLUMNS, TABLE, read_table

# Check that must fail for a fault in each part of the tree
CHECKS = [
    ("rtl/tree/", "test-tree"),
    ("rtl/expander/", "test-expander"),
    ("rtl/memory/", "test-memory"),
    ("rtl/pin/", "test-pin"),
    ("rtl/top/", "test-top-smoke"),
    ("syn/", "check-constraints"),
]


def check_for(file_name):
    for prefix, target in CHECKS:
        if file_name.startswith(prefix):
            return target
    return None


def copy_tree(root, destination):
    if destination.exists():
        shutil.rmtree(destination)
    destination.mkdir(parents=True)
    archive = subprocess.run(["git", "archive", "HEAD"], cwd=root, capture_output=True, check=True)
    subprocess.run(["tar", "-x", "-C", str(destination)], input=archive.stdout, check=True)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--work", default="build/mutation")
    parser.add_argument("--timeout", type=int, default=900)
    parser.add_argument("ids", nargs="*")
    arguments = parser.parse_args()

    root = Path(__file__).resolve().parents[2]
    rows = read_table()
    if not rows:
        sys.exit("mutation: the table is empty")
    if arguments.ids:
        rows = [row for row in rows if row["id"] in arguments.ids]

    failures = 0
    for row in rows:
        target = check_for(row["file"])
        if target is None:
            print(f"{row['id']} ERROR no check for {row['file']}")
            failures += 1
            continue

        copy = (root / arguments.work / row["id"]).resolve()
        copy_tree(root, copy)
        path = copy / row["file"]
        lines = path.read_text().splitlines(keepends=True)
        index = int(row["line"]) - 1
        if index >= len(lines) or lines[index].strip() != row["original"]:
            print(f"{row['id']} ERROR line gone: {row['file']}:{row['line']}")
            failures += 1
            continue
        indent = lines[index][: len(lines[index]) - len(lines[index].lstrip())]
        lines[index] = indent + row["mutated"] + "\n"
        path.write_text("".join(lines))

        log = copy / "mutation.log"
        built = subprocess.run(["make", "-C", str(copy), "lint", f"BUILD={copy}/build"],
                               capture_output=True, text=True)
        if built.returncode != 0:
            print(f"{row['id']} ERROR does not build: {row['file']}:{row['line']}")
            failures += 1
            continue
        try:
            with log.open("w") as handle:
                result = subprocess.run(["make", "-C", str(copy), target, f"BUILD={copy}/build"],
                                        stdout=handle, stderr=subprocess.STDOUT, timeout=arguments.timeout)
            caught = result.returncode != 0
        except subprocess.TimeoutExpired:
            print(f"{row['id']} ERROR time-out in {target}")
            failures += 1
            continue

        verdict = "caught" if caught else "SURVIVED"
        print(f"{row['id']} {verdict} by {target}: {row['file']}:{row['line']} {row['operator']}")
        if not caught:
            failures += 1

    print(f"mutation: {len(rows) - failures} passed, {failures} failed")
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
