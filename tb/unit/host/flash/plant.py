import concurrent.futures
import pathlib
import shlex
import shutil
import subprocess
import sys

ROOT = pathlib.Path(__file__).resolve().parents[4]
HERE = pathlib.Path(__file__).resolve().parent
OUT = ROOT / "build" / "host" / "faults"
PRIMS = sorted(str(path) for path in (ROOT / "tb" / "prims").glob("*.v"))

BENCHES = {
    "tb_flash_spi": ([HERE / "tb_flash_spi.v", HERE / "flash_responder.v"], "flash_spi.v"),
    "tb_mdio_master": ([HERE.parent / "mdio" / "tb_mdio_master.v",
                        HERE.parent / "mdio" / "phy_responder.v",
                        ROOT / "rtl" / "lib" / "sync_bits.v"], "mdio_master.v"),
}


def load_table():
    faults = []
    for line in (HERE / "faults.txt").read_text().splitlines():
        if not line.strip() or line.startswith("#"):
            continue
        check, bench, name, original, planted = shlex.split(line)
        faults.append((check, bench, name,
                       original.replace("\\n", "\n"), planted.replace("\\n", "\n")))
    return faults


def run(index, fault):
    check, bench, name, original, planted = fault
    copy = OUT / f"{index:02d}_{check}"
    shutil.rmtree(copy, ignore_errors=True)
    copy.mkdir(parents=True)
    shutil.copy(ROOT / "rtl" / ("lib" if name.endswith(".vh") else "host") / name, copy / name)

    # plant the fault
    target = copy / name
    text = target.read_text()
    if text.count(original) != 1:
        return "STALE", f"original text found {text.count(original)} times"
    target.write_text(text.replace(original, planted))

    # build and run the testbench on the copy
    # A planted include is found ahead of the one in rtl/lib.
    sources, design = BENCHES[bench]
    if name != design:
        target = ROOT / "rtl" / "host" / design
    image = copy / f"{bench}.vvp"
    build = subprocess.run(["iverilog", "-g2005", "-I", str(copy), "-I", str(ROOT / "rtl" / "lib"),
                            "-s", bench, "-o", str(image)] +
                           [str(path) for path in sources] + [str(target)] + PRIMS,
                           capture_output=True, text=True)
    if build.returncode != 0:
        return "NOBUILD", build.stderr.strip().splitlines()[0]
    try:
        sim = subprocess.run(["vvp", "-n", str(image)], cwd=copy,
                             capture_output=True, text=True, timeout=900)
    except subprocess.TimeoutExpired:
        return "CAUGHT", "simulation did not finish"
    (copy / f"{bench}.log").write_text(sim.stdout)
    if f"PASS {bench}" in sim.stdout:
        return "MISSED", "testbench passed"
    first = next((line for line in sim.stdout.splitlines() if line.startswith("FAIL")), "no PASS line")
    return "CAUGHT", first


def main():
    faults = load_table()
    with concurrent.futures.ThreadPoolExecutor(max_workers=3) as pool:
        results = list(pool.map(lambda item: run(*item), enumerate(faults)))
    status = 0
    for fault, (verdict, detail) in zip(faults, results):
        print(f"{verdict:8s} {fault[0]:16s} {fault[1]:16s} {detail[:90]}")
        if verdict != "CAUGHT":
            status = 1
    caught = sum(verdict == "CAUGHT" for verdict, _ in results)
    print(f"{caught} of {len(faults)} planted faults caught")
    return status


if __name__ == "__main__":
    sys.exit(main())
