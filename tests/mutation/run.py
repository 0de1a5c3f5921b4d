"""Apply every planted fault of the table to a copy of the tree and check it is caught."""

import argparse
import concurrent.futures
import shutil
import subprocess
import sys
from pathlib import Path

from draw import COLUMNS, TABLE, read_table

# Checks of CI that run for a fault in each part of the tree. A fault counts
# as caught when any of them fails.
TOP_CASES = "test-top-long"
MATCH_CASES = "test-top-match"
CHECKS = [
    ("rtl/tree/", ["test-tree", TOP_CASES]),
    ("rtl/expander/", ["test-expander", MATCH_CASES, TOP_CASES]),
    ("rtl/memory/", ["test-memory", TOP_CASES]),
    ("rtl/pin/", ["test-pin", MATCH_CASES, TOP_CASES]),
    ("rtl/top/", ["test-top-control", TOP_CASES]),
    ("rtl/host/", ["test-host", TOP_CASES]),
    ("syn/", ["check-constraints"]),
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


def plant(row, root, arguments):
    target = [arguments.check] if arguments.check else check_for(row["file"])
    if target is None:
        return f"{row['id']} ERROR no check for {row['file']}", True

    copy = (root / arguments.work / row["id"]).resolve()
    copy_tree(root, copy)
    path = copy / row["file"]
    lines = path.read_text().splitlines(keepends=True)
    index = int(row["line"]) - 1
    if index >= len(lines) or lines[index].strip() != row["original"]:
        return f"{row['id']} ERROR line gone: {row['file']}:{row['line']}", True
    indent = lines[index][: len(lines[index]) - len(lines[index].lstrip())]
    lines[index] = indent + row["mutated"] + "\n"
    path.write_text("".join(lines))

    built = subprocess.run(["make", "-C", str(copy), "lint"], capture_output=True, text=True)
    if built.returncode != 0:
        return f"{row['id']} ERROR does not build: {row['file']}:{row['line']}", True

    with (copy / "mutation.log").open("w") as handle:
        for check in target:
            try:
                result = subprocess.run(["make", "-C", str(copy), check], stdout=handle,
                                        stderr=subprocess.STDOUT, timeout=arguments.timeout)
            except subprocess.TimeoutExpired:
                return f"{row['id']} ERROR time-out in {check}", True
            if result.returncode != 0:
                return f"{row['id']} caught by {check}: {row['file']}:{row['line']} {row['operator']}", False
    checks = " and ".join(target)
    return f"{row['id']} SURVIVED {checks}: {row['file']}:{row['line']} {row['operator']}", True


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--work", default="build/mutation")
    parser.add_argument("--timeout", type=int, default=1800)
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--check", help="judge every row by this make target alone")
    parser.add_argument("ids", nargs="*")
    arguments = parser.parse_args()

    root = Path(__file__).resolve().parents[2]
    rows = read_table()
    if not rows:
        sys.exit("mutation: the table is empty")
    if arguments.ids:
        missing = set(arguments.ids) - {row["id"] for row in rows}
        if missing:
            sys.exit(f"mutation: no row {', '.join(sorted(missing))} in the table")
        rows = [row for row in rows if row["id"] in arguments.ids]

    # A check that make does not know would fail on every copy and so catch
    # every fault, so each one must have its rule before any copy is made.
    if arguments.check:
        checks = {arguments.check}
    else:
        checks = {check for row in rows for check in check_for(row["file"]) or []}
    for check in sorted(checks):
        known = subprocess.run(["make", "-n", "-C", str(root), check], capture_output=True)
        if known.returncode != 0:
            sys.exit(f"mutation: make has no target {check}")

    failures = 0
    with concurrent.futures.ThreadPoolExecutor(max_workers=arguments.jobs) as pool:
        for line, failed in pool.map(lambda row: plant(row, root, arguments), rows):
            print(line, flush=True)
            failures += failed

    print(f"mutation: {len(rows) - failures} passed, {failures} failed")
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
