"""Draw planted faults for the mutation check and append them to the table."""

import argparse
import random
import re
import sys
from pathlib import Path

TABLE = Path(__file__).with_name("mutants.tsv")
COLUMNS = ["id", "file", "line", "operator", "original", "mutated"]

# FAULT OPERATORS
# Each takes a source line and returns the mutated line, or None when the
# operator does not apply to it.


def _condition_span(text):
    start = text.find("if (")
    if start < 0:
        return None
    depth = 0
    for index in range(start + 3, len(text)):
        if text[index] == "(":
            depth += 1
        elif text[index] == ")":
            depth -= 1
            if depth == 0:
                return start + 4, index
    return None


def negate_condition(text):
    span = _condition_span(text)
    if span is None:
        return None
    begin, end = span
    return text[:begin] + "!(" + text[begin:end] + ")" + text[end:]


def swap_logic(text):
    for old, new in (("&&", "||"), ("||", "&&")):
        if old in text:
            return text.replace(old, new, 1)
    return None


RELATIONS = [(" < ", " <= "), (" > ", " >= "), (" >= ", " > "), (" == ", " != "), (" != ", " == ")]


def swap_relation(text):
    span = _condition_span(text)
    if span is None:
        return None
    begin, end = span
    condition = text[begin:end]
    for old, new in RELATIONS:
        if old in condition:
            return text[:begin] + condition.replace(old, new, 1) + text[end:]
    return None


def off_by_one(text):
    if "<=" not in text and "=" not in text:
        return None
    head, sep, tail = text.partition("<=") if "<=" in text else text.partition("=")
    match = re.search(r"(?<![\w'\[])(\d+)(?![\w'])", tail)
    if match is None:
        return None
    value = int(match.group(1)) + 1
    return head + sep + tail[:match.start()] + str(value) + tail[match.end():]


def stuck_value(text):
    match = re.match(r"^(\s*[\w\[\]:+\-* ]+?<=\s*)(.+?);(.*)$", text)
    if match is None or match.group(2).strip() in ("0", "1'b0"):
        return None
    return match.group(1) + "0;" + match.group(3)


def lower_frequency(text):
    match = re.search(r"FREQUENCY (PORT|NET) \"([^\"]+)\" ([0-9.]+) MHZ", text)
    if match is None:
        return None
    value = float(match.group(3)) * 0.8
    return text[:match.start(3)] + f"{value:g}" + text[match.end(3):]


def change_io_type(text):
    for old, new in (("LVCMOS33", "LVCMOS25"), ("LVCMOS25", "LVCMOS33"), ("LVDS", "LVCMOS33")):
        if f"IO_TYPE={old}" in text:
            return text.replace(f"IO_TYPE={old}", f"IO_TYPE={new}", 1)
    return None


RTL_OPERATORS = {
    "negate_condition": negate_condition,
    "swap_logic": swap_logic,
    "swap_relation": swap_relation,
    "off_by_one": off_by_one,
    "stuck_value": stuck_value,
}
CONSTRAINT_OPERATORS = {
    "lower_frequency": lower_frequency,
    "change_io_type": change_io_type,
}


def candidate_lines(path):
    lines = path.read_text().splitlines()
    for number, text in enumerate(lines, 1):
        stripped = text.strip()
        if not stripped or stripped.startswith("//") or stripped.startswith("#"):
            continue
        if path.suffix == ".v" and re.match(r"^(input|output|inout|wire|reg|parameter|localparam|module|endmodule|integer|genvar)\b", stripped):
            continue
        yield number, text


def read_table():
    if not TABLE.exists():
        return []
    rows = []
    for line in TABLE.read_text().splitlines()[1:]:
        if line.strip():
            rows.append(dict(zip(COLUMNS, line.split("\t"))))
    return rows


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--seed", type=int, required=True)
    parser.add_argument("--count", type=int, default=1)
    parser.add_argument("--constraint", action="store_true", help="draw from constraint files")
    parser.add_argument("files", nargs="+")
    arguments = parser.parse_args()

    operators = CONSTRAINT_OPERATORS if arguments.constraint else RTL_OPERATORS
    generator = random.Random(arguments.seed)
    root = Path(__file__).resolve().parents[2]
    rows = read_table()
    taken = {(row["file"], row["line"], row["operator"]) for row in rows}
    next_id = 1 + max([int(row["id"][1:]) for row in rows] or [0])

    candidates = []
    for name in arguments.files:
        path = (root / name).resolve()
        for number, text in candidate_lines(path):
            for operator_name, operator in operators.items():
                mutated = operator(text)
                key = (str(path.relative_to(root)), str(number), operator_name)
                if mutated is not None and mutated != text and key not in taken:
                    candidates.append((key, text, mutated))
    if len(candidates) < arguments.count:
        sys.exit("draw: not enough candidate lines")

    drawn = generator.sample(candidates, arguments.count)
    if not TABLE.exists() or not TABLE.read_text().strip():
        TABLE.write_text("\t".join(COLUMNS) + "\n")
    with TABLE.open("a") as table:
        for (file_name, number, operator_name), text, mutated in drawn:
            row = [f"M{next_id}", file_name, number, operator_name, text.strip(), mutated.strip()]
            table.write("\t".join(row) + "\n")
            print("\t".join(row))
            next_id += 1


if __name__ == "__main__":
    main()
