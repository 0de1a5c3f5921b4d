import argparse
import os
import sys

from .asm import AsmError, assemble_file
from .expander import STROBE, ModelError
from .sim import simulate

CASE_SOURCE = "case.pms"
INPUT_FILES = ("sram.hex", "regs.txt", "dut.txt", "run.txt")
EXPECTED = ("expect_edges.txt", "expect_fails.txt", "expect_status.txt")
OBSERVED = ("observed_edges.txt", "observed_fails.txt", "observed_status.txt")
ABORT_VALUES = ("none", "late", "parity", "program", "match_timeout")


class ParseError(Exception):
    pass


def source_path(case):
    return os.path.join(case, CASE_SOURCE) if os.path.isdir(case) else case


# BUILD

def write_lines(path, lines):
    with open(path, "w") as handle:
        for line in lines:
            handle.write(line + "\n")


def build(case, outdir):
    image = assemble_file(source_path(case))
    result = simulate(image)
    os.makedirs(outdir, exist_ok=True)

    write_lines(os.path.join(outdir, "sram.hex"),
                [f"{address:06x} {word:09x}" for address, word in sorted(image.words.items())])
    write_lines(os.path.join(outdir, "regs.txt"),
                [f"{address:03x} {data:08x}" for address, data in image.register_writes()])
    dut = sorted(image.dut, key=lambda line: line[0])
    write_lines(os.path.join(outdir, "dut.txt"), [f"{tick} {pin} {level}" for tick, pin, level, _ in dut])
    write_lines(os.path.join(outdir, "run.txt"),
                [f"ticks {result.ticks}", f"trigger_ns {image.run['trigger_ns']}", f"stall {image.run['stall']}"])
    write_lines(os.path.join(outdir, "expect_edges.txt"),
                [f"{tick} {pin} {enable} {data}" for tick, pin, enable, data in result.edges])
    write_lines(os.path.join(outdir, "expect_fails.txt"), [record.text() for record in result.fails])
    write_lines(os.path.join(outdir, "expect_status.txt"), result.status_lines())
    return result


# PARSERS

def read_records(path, parse_line):
    records = []
    with open(path) as handle:
        for number, raw in enumerate(handle, start=1):
            text = raw.strip()
            if not text:
                continue
            try:
                records.append((parse_line(text.split()), number, text))
            except (ValueError, IndexError) as error:
                raise ParseError(f"{path}:{number}: cannot parse '{text}' ({error})")
    return records


def parse_edge(tokens):
    if len(tokens) != 4:
        raise ValueError("expected TICK PIN ENABLE DATA")
    tick, pin, enable, data = (int(token, 10) for token in tokens)
    if tick < 0 or not 0 <= pin < 32 or enable not in (0, 1) or data not in (0, 1):
        raise ValueError("field out of range")
    return tick, pin, enable, data


def parse_fail(tokens):
    if len(tokens) != 4:
        raise ValueError("expected TIME MASK HIGH LOW")
    values = tuple(int(token, 16) for token in tokens)
    if values[0] >> 48 or any(value >> 32 for value in values[1:]) or min(values) < 0:
        raise ValueError("field out of range")
    return values


def parse_status(tokens):
    key = tokens[0]
    if key == "abort":
        if len(tokens) != 2 or tokens[1] not in ABORT_VALUES:
            raise ValueError("abort takes none, late, parity, program or match_timeout")
        return ("abort",), tokens[1]
    if key in ("conflicts", "fail_count"):
        if len(tokens) != 3:
            raise ValueError(f"expected {key} PIN COUNT")
        pin = int(tokens[1], 16)
        if not 0 <= pin < 32:
            raise ValueError("pin out of range")
        return (key, pin), int(tokens[2], 16)
    if key in ("error_addr", "error_expander", "fail_overflow", "fail_dropped", "last_compare", "timeout_compare"):
        if len(tokens) != 2:
            raise ValueError(f"expected {key} VALUE")
        return (key,), int(tokens[1], 16)
    raise ValueError(f"unknown key '{key}'")


def status_map(path):
    values = {}
    for (key, value), number, text in read_records(path, parse_status):
        if key in values:
            raise ParseError(f"{path}:{number}: '{text}' repeats a key")
        values[key] = (value, text)
    return values


# COMPARE

def first_difference(expected, observed, what):
    for position in range(max(len(expected), len(observed))):
        want = expected[position] if position < len(expected) else None
        seen = observed[position] if position < len(observed) else None
        if want is None or seen is None or want[0] != seen[0]:
            want_text = f"'{want[2]}' (line {want[1]})" if want else "nothing more"
            seen_text = f"'{seen[2]}' (line {seen[1]})" if seen else "nothing more"
            return (f"{what}: first difference at record {position + 1} of {len(expected)} expected, "
                    f"{len(observed)} observed: expected {want_text}, observed {seen_text}")
    return None


def status_order(key):
    names = ("abort", "conflicts", "error_addr", "error_expander", "fail_count", "fail_overflow", "fail_dropped",
             "last_compare", "timeout_compare")
    return names.index(key[0]), key[1:]


# The testbench reads the tick of the last compare for its bound on done and
# the tick of the timed-out compare for its bound on the abort. It checks both
# there, so it writes no observed line for them.
TESTBENCH_KEYS = {("last_compare",), ("timeout_compare",)}


def compare_status(expected, observed):
    for key in sorted((set(expected) - TESTBENCH_KEYS) | set(observed), key=status_order):
        want = expected.get(key)
        seen = observed.get(key)
        if want is None or seen is None or want[0] != seen[0]:
            want_text = f"'{want[1]}'" if want else "no line"
            seen_text = f"'{seen[1]}'" if seen else "no line"
            return f"status: expected {want_text}, observed {seen_text}"
    return None


def compare(outdir):
    paths = {name: os.path.join(outdir, name) for name in EXPECTED + OBSERVED}
    missing = [name for name, path in paths.items() if not os.path.isfile(path)]
    if missing:
        raise ParseError(f"{outdir}: missing {', '.join(missing)}")

    # Edges on different pins at one tick have no defined order in a file, so
    # both lists are sorted by tick and pin before they are compared.
    edge_key = lambda record: record[0][:2]
    expected_edges = sorted(read_records(paths["expect_edges.txt"], parse_edge), key=edge_key)
    observed_edges = sorted(read_records(paths["observed_edges.txt"], parse_edge), key=edge_key)
    expected_fails = read_records(paths["expect_fails.txt"], parse_fail)
    observed_fails = read_records(paths["observed_fails.txt"], parse_fail)
    expected_status = status_map(paths["expect_status.txt"])
    observed_status = status_map(paths["observed_status.txt"])

    differences = [
        first_difference(expected_edges, observed_edges, "edges"),
        first_difference(expected_fails, observed_fails, "fails"),
        compare_status(expected_status, observed_status),
    ]
    differences = [text for text in differences if text]
    counts = (len(expected_edges), len(expected_fails), len(set(expected_status) - TESTBENCH_KEYS))
    return differences, counts


# DUMP

def dump(case, group, entries):
    result = simulate(assemble_file(source_path(case)))
    image = result.image
    for run in result.runs:
        if run.events or run.stopped:
            where = ""
            if run.stopped:
                where = f", {run.reason} (line {image.line_of(run.error_addr)})"
            print(f"# expander {run.index}: {len(run.events)} events, {run.words} words, {run.state}{where}")
        for outcome in run.matches:
            compare = outcome.compare
            if outcome.hit is not None:
                ending = f"match on compare {outcome.hit}, resumes at {compare.resume_point(outcome.hit)}"
            elif compare.abort:
                ending = "timeout, abort"
            else:
                ending = f"timeout, record, resumes at {compare.resume_point(compare.limit)}"
            print(f"# expander {run.index}: MATCH @{compare.address:06x} from {compare.start}, R {compare.delay}, "
                  f"M {compare.limit}, last compare at {compare.tick}: {ending}")
    for index in range(4):
        if group is not None and index != group:
            continue
        print(f"# group {index}: {len(result.merged[index])} events, slack {result.slack[index]}")
        if entries:
            for pin in range(8 * index, 8 * index + 8):
                for entry in result.entries[pin]:
                    print(f"{entry.time} {pin} {entry.encode():09x}")
            continue
        for event in result.merged[index]:
            kind = "strobe" if event.kind == STROBE else "drive"
            print(f"{event.time} {event.pin} {kind} {event.value} e{event.expander} "
                  f"{event.encode():018x} g{event.guarantee} @{event.address:06x}")
    return result


# COMMAND LINE

def main(argv=None):
    parser = argparse.ArgumentParser(prog="python3 -m pms.case")
    commands = parser.add_subparsers(dest="command", required=True)
    build_parser = commands.add_parser("build", help="assemble a case and write its input and expected files")
    build_parser.add_argument("case", help="case folder or case.pms")
    build_parser.add_argument("-o", "--outdir", required=True)
    build_parser.add_argument("--strict", action="store_true", help="treat rate warnings as errors")
    compare_parser = commands.add_parser("compare", help="compare observed files with the expected ones")
    compare_parser.add_argument("outdir")
    dump_parser = commands.add_parser("dump", help="print the merged event order of each group")
    dump_parser.add_argument("case")
    dump_parser.add_argument("--group", type=int, choices=range(4))
    dump_parser.add_argument("--entries", action="store_true", help="print per-pin FIFO entries instead of events")
    arguments = parser.parse_args(argv)

    try:
        if arguments.command == "build":
            result = build(arguments.case, arguments.outdir)
            for warning in result.warnings:
                print(f"warning: {warning}", file=sys.stderr)
            print(f"{arguments.case}: {result.summary()}")
            return 1 if arguments.strict and result.warnings else 0
        if arguments.command == "dump":
            dump(arguments.case, arguments.group, arguments.entries)
            return 0
        differences, counts = compare(arguments.outdir)
    except (AsmError, ModelError, ParseError, OSError) as error:
        print(f"error: {error}", file=sys.stderr)
        return 2

    if differences:
        for text in differences:
            print(f"FAIL {arguments.outdir}: {text}")
        return 1
    print(f"PASS {arguments.outdir}: {counts[0]} edges, {counts[1]} fail records, {counts[2]} status lines")
    return 0


if __name__ == "__main__":
    sys.exit(main())
