import argparse
import concurrent.futures
import pathlib
import re
import shlex
import subprocess
import sys
import time

ROOT = pathlib.Path(__file__).resolve().parents[2]
TABLE = pathlib.Path(__file__).with_name("benches.txt")
PLANTS = pathlib.Path(__file__).with_name("plants.txt")
MIRROR = pathlib.Path(__file__).with_name("mirror.txt")
MASKS = pathlib.Path(__file__).with_name("masks.txt")
OUT = ROOT / "build" / "sidebyside"
EXPORTED = ["rtl", "tb", "tests", "model", "Makefile"]
TIMEOUT = 3600


def load_table(path):
    rows = {}
    for line in path.read_text().splitlines():
        if not line.strip() or line.startswith("#"):
            continue
        fields = shlex.split(line)
        rows[fields[0]] = fields[1:]
    return rows


def export(commit, folder, paths):
    folder.mkdir(parents=True, exist_ok=True)
    archive = subprocess.run(["git", "-C", str(ROOT), "archive", commit] + paths,
                             capture_output=True, check=True).stdout
    subprocess.run(["tar", "-x", "-C", str(folder)], input=archive, check=True)


def strip_comments(text):
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    return re.sub(r"//[^\n]*", "", text)


# HEADER OF THE NEW MODULE
def parse_header(text, top):
    body = strip_comments(text)
    match = re.search(r"\bmodule\s+" + top + r"\b(.*?)\);", body, flags=re.S)
    if not match:
        raise SystemExit(f"module {top} not found")
    header = match.group(1)
    parameters = []
    ports_text = header
    if header.lstrip().startswith("#"):
        depth = 0
        for index, char in enumerate(header):
            if char == "(":
                depth += 1
            elif char == ")":
                depth -= 1
                if depth == 0:
                    break
        parameter_text = header[header.index("(") + 1:index]
        parameters = re.findall(r"parameter\s+(?:integer\s+)?(?:\[[^\]]*\]\s*)?(\w+)\s*=", parameter_text)
        ports_text = header[index + 1:]
    else:
        parameter_text = ""
    ports = []
    # one declaration per direction keyword, names split on commas
    for chunk in re.split(r"(?=\b(?:input|output|inout)\b)", ports_text):
        declaration = re.match(r"\s*(input|output|inout)\s+(?:wire|reg)?\s*(signed\s+)?(\[[^\]]*\])?\s*(.*)", chunk, flags=re.S)
        if not declaration:
            continue
        direction, signed, rng, names = declaration.groups()
        for name in re.findall(r"\w+", names.replace("(", " ")):
            ports.append((direction, (signed or "").strip(), rng or "", name))
    return parameter_text, parameters, ports


# The earlier RTL runs inside the new module, beside its logic, so that the
# testbench's references into the unit still reach the new RTL.
def lockstep_block(top, parameters, ports, mismatch_file, masks):
    clocks = [name for direction, _, _, name in ports if direction == "input" and re.search(r"clk$", name)]
    outputs = [(rng, name) for direction, _, rng, name in ports if direction == "output"]
    inouts = [(rng, name) for direction, _, rng, name in ports if direction == "inout"]
    if not clocks:
        raise SystemExit(f"{top}: no clock input found")
    lines = ["", "    // SIDE BY SIDE WITH THE EARLIER RTL"]
    for rng, name in outputs + inouts:
        lines.append(f"    wire {rng} old__{name};")
    for rng, name in inouts:
        lines.append(f"    assign (weak1, weak0) old__{name} = {name};")
    overrides = ", ".join(f".{p}({p})" for p in parameters)
    override_text = f"#({overrides}) " if parameters else ""
    connections = ", ".join(
        f".{name}(old__{name})" if direction in ("output", "inout") else f".{name}({name})"
        for direction, _, _, name in ports)
    lines.append(f"    old_{top} {override_text}old_unit ({connections});")
    lines.append("")
    lines.append("    integer sidebyside_file;")
    lines.append("    integer sidebyside_compares;")
    lines.append("    integer sidebyside_mismatches;")
    lines.append("    initial begin")
    lines.append(f'        sidebyside_file = $fopen("{mismatch_file}", "a");')
    lines.append("        sidebyside_compares = 0;")
    lines.append("        sidebyside_mismatches = 0;")
    lines.append('        $fdisplay(sidebyside_file, "START %m");')
    lines.append("    end")
    lines.append("")
    lines.append("    task sidebyside_compare;")
    lines.append("        begin")
    lines.append("            sidebyside_compares = sidebyside_compares + 1;")
    names = {name for _, name in outputs + inouts}
    for name in masks:
        if name not in names:
            raise SystemExit(f"{top}: masked output {name} is not an output")
    for _, name in outputs + inouts:
        unmasked = f" && !({masks[name]})" if name in masks else ""
        lines.append(f"            if ({name} !== old__{name}{unmasked}) begin")
        lines.append("                sidebyside_mismatches = sidebyside_mismatches + 1;")
        lines.append("                if (sidebyside_mismatches <= 20)")
        lines.append(f'                    $fdisplay(sidebyside_file, "MISMATCH %m.{name} new %h old %h t=%0t", '
                     f"{name}, old__{name}, $time);")
        lines.append("            end")
    lines.append("            if (sidebyside_mismatches >= 20) begin")
    lines.append('                $fdisplay(sidebyside_file, "STOPPED after 20 mismatches");')
    lines.append("                $finish;")
    lines.append("            end")
    lines.append("            if (sidebyside_compares % 1000 == 0)")
    lines.append('                $fdisplay(sidebyside_file, "COMPARED %m %0d", sidebyside_compares);')
    lines.append("            $fflush(sidebyside_file);")
    lines.append("        end")
    lines.append("    endtask")
    lines.append("")
    lines.append("    // outputs 50 ps after every edge of every clock")
    for clock in clocks:
        lines.append(f"    always @({clock}) begin")
        lines.append("        #0.05;")
        lines.append("        sidebyside_compare;")
        lines.append("    end")
    lines.append("")
    return "\n".join(lines) + "\n"


def rename_modules(text, names, prefix):
    for name in names:
        text = re.sub(r"\bmodule\s+" + name + r"\b", f"module {prefix}{name}", text)
        text = re.sub(r"^(\s*)" + name + r"(\s+(?:#|[A-Za-z_]))", r"\1" + prefix + name + r"\2", text,
                      flags=re.M)
    return text


def plant(path, old, new):
    text = path.read_text()
    if text.count(old) != 1:
        raise SystemExit(f"planted text found {text.count(old)} times in {path}")
    path.write_text(text.replace(old, new))


def run_one(name, bench, plant_spec):
    old_commit, new_commit, top, top_file, old_files, command = bench
    work = OUT / (name + ("_planted" if plant_spec else ""))
    subprocess.run(["rm", "-rf", str(work)], check=True)
    export(new_commit, work / "new", EXPORTED)
    export(old_commit, work / "old", ["rtl"])
    for line in MIRROR.read_text().splitlines():
        if line.strip() and not line.startswith("#"):
            bench_name, file, old, new = shlex.split(line)
            if bench_name == name:
                plant(work / "new" / file, old, new.replace("\\n", "\n"))
    if plant_spec:
        plant(work / "new" / plant_spec[0], plant_spec[1], plant_spec[2])

    # old modules, every one renamed
    old_text = ""
    for file in old_files.split():
        old_text += (work / "old" / "rtl" / file).read_text() + "\n"
    old_names = re.findall(r"^\s*module\s+(\w+)", strip_comments(old_text), flags=re.M)
    old_text = rename_modules(old_text, old_names, "old_")

    # earlier RTL placed inside the new top, before its endmodule
    target = work / "new" / "rtl" / top_file
    new_text = target.read_text()
    _, parameters, ports = parse_header(new_text, top)
    masks = {}
    for line in MASKS.read_text().splitlines():
        if line.strip() and not line.startswith("#"):
            bench_name, output, condition = shlex.split(line)
            if bench_name == name:
                masks[output] = condition
    mismatch_file = work / "mismatch.txt"
    mismatch_file.write_text("")
    begin = re.search(r"\bmodule\s+" + top + r"\b", new_text).start()
    close = new_text.index("endmodule", begin)
    new_text = (new_text[:close] + lockstep_block(top, parameters, ports, mismatch_file, masks) + new_text[close:])
    # The timescale ends with this file, so that the files compiled after it
    # keep their own.
    target.write_text("`timescale 1ns/1ps\n" + new_text + "\n" + old_text + "\n`resetall\n")

    start = time.time()
    try:
        result = subprocess.run(["bash", "-c", command], cwd=work / "new", capture_output=True, text=True,
                                timeout=TIMEOUT)
    except subprocess.TimeoutExpired:
        return "TIMEOUT", f"no result within {TIMEOUT} s", time.time() - start
    seconds = time.time() - start
    (work / "run.log").write_text(result.stdout + result.stderr)

    report = mismatch_file.read_text().splitlines()
    mismatches = [line for line in report if line.startswith("MISMATCH")]
    # Simulations may run side by side and write one file, so each line
    # stands for a thousand compares of some simulation.
    simulations = sum(line.startswith("START") for line in report)
    compares = 1000 * sum(line.startswith("COMPARED") for line in report)
    compared = f"{compares} compares in {simulations} simulations"
    if mismatches:
        return "DIFFER", f"{mismatches[0]} ({compared})", seconds
    if result.returncode != 0:
        tail = (result.stdout + result.stderr).strip().splitlines()[-1:] or ["no output"]
        return "FAILED", f"testbench failed: {tail[0]}", seconds
    if not compares:
        return "FAILED", f"nothing was compared ({compared})", seconds
    return "EQUAL", compared, seconds


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("names", nargs="*")
    parser.add_argument("--planted", action="store_true",
                        help="plant the change of plants.txt in each new copy, and pass only if every bench differs")
    parser.add_argument("--jobs", type=int, default=3)
    args = parser.parse_args()

    benches = load_table(TABLE)
    names = args.names or list(benches)
    for name in names:
        if name not in benches:
            raise SystemExit(f"no bench named {name}")
    plants = {}
    if args.planted:
        plants = load_table(PLANTS)
        missing = [name for name in names if name not in plants]
        if missing:
            raise SystemExit(f"no planted change for {' '.join(missing)}")

    def one(name):
        return run_one(name, benches[name], plants.get(name))

    with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
        verdicts = list(pool.map(one, names))

    for name, (verdict, detail, seconds) in zip(names, verdicts):
        old_commit, new_commit = benches[name][:2]
        print(f"{verdict:7} {name:20} {old_commit:>9} {new_commit:>9} {seconds:7.1f} s  {detail}")
    if args.planted:
        found = sum(v[0] == "DIFFER" for v in verdicts)
        print(f"{found} of {len(names)} planted changes found")
        return 0 if found == len(names) else 1
    return 0 if all(v[0] == "EQUAL" for v in verdicts) else 1


if __name__ == "__main__":
    sys.exit(main())
