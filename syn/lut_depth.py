import argparse
import collections
import json
import sys

# Carry cells count one level when entered through a LUT input and none along
# the carry, as the chain runs in dedicated logic between them.
LUT_INPUTS = {
    "LUT4": ["A", "B", "C", "D"],
    "CCU2C": ["A0", "B0", "C0", "D0", "A1", "B1", "C1", "D1"],
}
CARRY_INPUTS = {"CCU2C": ["CIN"]}
FF_PINS = ["DI", "CE", "LSR"]


# Names that synthesis made up from cell types are taken only when a bit has
# no name from the RTL.
def made_up(name):
    return name.startswith("$") or any(part in name for part in ("_TRELLIS_FF_", "_LUT4_", "_CCU2C_"))


def load(path, top):
    module = json.load(open(path))["modules"][top]
    names = {}
    for name, net in module["netnames"].items():
        for index, bit in enumerate(net["bits"]):
            if not isinstance(bit, int):
                continue
            label = name if len(net["bits"]) == 1 else f"{name}[{index}]"
            if bit not in names or (made_up(names[bit]) and not made_up(name)):
                names[bit] = label
    return module, names


def depths(module):
    driver = {}
    for name, cell in module["cells"].items():
        if cell["type"] in LUT_INPUTS:
            for pin, direction in cell["port_directions"].items():
                if direction == "output":
                    for bit in cell["connections"][pin]:
                        driver[bit] = name

    level = {}

    def depth(bit):
        if not isinstance(bit, int) or bit not in driver:
            return 0
        stack = [bit]
        while stack:
            top = stack[-1]
            if top in level:
                stack.pop()
                continue
            cell = module["cells"][driver[top]]
            kind = cell["type"]
            lut_bits = [b for p in LUT_INPUTS[kind] for b in cell["connections"].get(p, [])]
            carry_bits = [b for p in CARRY_INPUTS.get(kind, []) for b in cell["connections"].get(p, [])]
            pending = [b for b in lut_bits + carry_bits
                       if isinstance(b, int) and b in driver and b not in level]
            if pending:
                stack.extend(pending)
                continue
            value = max([1 + level.get(b, 0) for b in lut_bits] + [level.get(b, 0) for b in carry_bits])
            for pin, direction in cell["port_directions"].items():
                if direction == "output":
                    for out in cell["connections"][pin]:
                        level[out] = value
            stack.pop()
        return level[bit]

    return depth


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--top", required=True)
    parser.add_argument("--list", type=int, default=6, help="list endpoints at this depth or more")
    parser.add_argument("--max", type=int, help="fail if any endpoint is deeper")
    parser.add_argument("--prefix", help="take only registers whose cell name starts with this, "
                        "and no output ports, for one unit of a flattened netlist")
    args = parser.parse_args()

    module, names = load(args.netlist, args.top)
    depth = depths(module)

    endpoints = []
    for name, cell in module["cells"].items():
        if cell["type"] != "TRELLIS_FF":
            continue
        if args.prefix is not None and not name.startswith(args.prefix):
            continue
        register = names.get(cell["connections"]["Q"][0], name)
        if made_up(register):
            register = cell["attributes"].get("src", register).split("|")[0].rsplit("/", 1)[-1]
        register = register.split("[")[0]
        for pin in FF_PINS:
            for bit in cell["connections"].get(pin, []):
                endpoints.append((depth(bit), register, pin))
    for name, port in module["ports"].items():
        if port["direction"] == "output" and args.prefix is None:
            for bit in port["bits"]:
                endpoints.append((depth(bit), name, "port"))

    histogram = collections.Counter(d for d, _, _ in endpoints)
    print("LUT levels  endpoints")
    for levels in sorted(histogram):
        print(f"{levels:10d}  {histogram[levels]:9d}")

    # one line per register and pin at the listed depth or more
    deep = collections.defaultdict(int)
    for levels, register, pin in endpoints:
        if levels >= args.list:
            deep[(levels, register, pin)] += 1
    if deep:
        print(f"\nendpoints of {args.list} levels or more (levels, register, pin, bits)")
        for (levels, register, pin), bits in sorted(deep.items(), key=lambda item: (-item[0][0], item[0][1])):
            print(f"{levels:3d}  {register}  {pin}  {bits}")

    if not endpoints:
        print("FAIL no endpoints" + (f" under {args.prefix}" if args.prefix else ""))
        return 1
    deepest = max(histogram)
    print(f"\ndeepest endpoint {deepest} LUT levels")
    if args.max is not None and deepest > args.max:
        print(f"FAIL deeper than {args.max} LUT levels")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
