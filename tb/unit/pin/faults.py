import concurrent.futures
import pathlib
import shlex
import shutil
import subprocess
import sys

ROOT = pathlib.Path(__file__).resolve().parents[3]
TABLE = pathlib.Path(__file__).with_name("faults.txt")
OUT = ROOT / "build" / "pin" / "faults"
LIB = ROOT / "rtl" / "lib"
RAM_MODEL = ROOT / "tb" / "prims" / "ecp5_ram_sim.v"

SOURCES = {
    "tb_pin_timebase": ["pin_timebase.v", LIB / "sync_bits.v"],
    "tb_fail_logger": ["fail_logger.v", LIB / "sdp_ram_outreg.v", LIB / "sync_bits.v", RAM_MODEL],
    "tb_match_unit": ["match_unit.v", "fail_logger.v", LIB / "sdp_ram_outreg.v", LIB / "sync_bits.v", RAM_MODEL],
    "tb_pin_group": ["pin_group.v", "pin_resolver.v", "pin_fifo.v", "formatter.v", "fail_logger.v",
                     LIB / "sdp_ram_outreg.v", LIB / "sync_bits.v", LIB / "reset_sync.v", RAM_MODEL],
}


def load_table():
    faults = []
    for line in TABLE.read_text().splitlines():
        if not line.strip() or line.startswith("#"):
            continue
        check, bench, name, original, planted = shlex.split(line)
        faults.append((check, bench, name,
                       original.replace("\\n", "\n"), planted.replace("\\n", "\n")))
    return faults


def run_one(index, fault):
    check, bench, name, original, planted = fault
    copy = OUT / f"{index:02d}_{bench}_{check}"
    shutil.rmtree(copy, ignore_errors=True)
    (copy / "sim").mkdir(parents=True)
    shutil.copytree(ROOT / "rtl" / "pin", copy / "rtl")

    # plant the fault
    target = copy / "rtl" / name
    text = target.read_text()
    if text.count(original) != 1:
        return "STALE", f"original text found {text.count(original)} times"
    target.write_text(text.replace(original, planted))

    # build and run its testbench
    files = [str(copy / "rtl" / s) if isinstance(s, str) else str(s) for s in SOURCES[bench]]
    image = copy / "sim" / f"{bench}.vvp"
    build = subprocess.run(["iverilog", "-g2005", f"-I{LIB}", "-o", str(image),
                            str(ROOT / "tb" / "unit" / "pin" / f"{bench}.v")] + files,
                           capture_output=True, text=True)
    if build.returncode != 0:
        return "NOBUILD", build.stderr.strip().splitlines()[0]
    try:
        sim = subprocess.run(["vvp", "-n", str(image)], cwd=copy / "sim",
                             capture_output=True, text=True, timeout=1800)
    except subprocess.TimeoutExpired:
        return "TIMEOUT", "simulation did not finish"
    (copy / "sim" / f"{bench}.log").write_text(sim.stdout)

    # A failing testbench catches the fault, and the named check is reported
    # when it is among the failures. A run that ends without PASS or FAIL
    # proves nothing.
    if f"PASS {bench}" in sim.stdout:
        return "MISSED", "testbench passed"
    fails = [line for line in sim.stdout.splitlines() if line.startswith("FAIL")]
    if not fails:
        return "BROKEN", "no PASS or FAIL line"
    if f"FAIL {check}:" in sim.stdout:
        return "CAUGHT", f"FAIL {check}"
    return "CAUGHT", f"by another check, {fails[0]}"


def main():
    # An optional testbench name runs only that testbench's rows, which keep
    # their numbers in the full table.
    jobs = int(sys.argv[1]) if len(sys.argv) > 1 else 3
    only = sys.argv[2] if len(sys.argv) > 2 else None
    faults = [(index, fault) for index, fault in enumerate(load_table()) if only in (None, fault[1])]
    if not faults:
        print(f"no planted faults for {only}")
        return 1
    OUT.mkdir(parents=True, exist_ok=True)
    with concurrent.futures.ThreadPoolExecutor(max_workers=jobs) as pool:
        verdicts = list(pool.map(lambda item: run_one(*item), faults))

    caught = 0
    for (index, fault), (verdict, detail) in zip(faults, verdicts):
        check, bench, name = fault[:3]
        print(f"{verdict:8} {index:2d} {bench:16} {check:14} {name:16} {detail}")
        caught += verdict == "CAUGHT"
    print(f"{caught} of {len(faults)} planted faults caught")
    return 0 if caught == len(faults) else 1


if __name__ == "__main__":
    sys.exit(main())
