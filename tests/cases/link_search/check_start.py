#!/usr/bin/env python3
import argparse
import json
import sys


def cannot_run(message):
    print(f"cannot run: {message}")
    sys.exit(2)


def bit_names(module):
    ranked = {}
    for name, net in module["netnames"].items():
        rank = 0 if "init" in net["attributes"] else 1 if name[0] != "$" else 2
        for index, bit in enumerate(net["bits"]):
            if isinstance(bit, int) and rank < ranked.get(bit, (3,))[0]:
                ranked[bit] = (rank, f"{name}[{index}]")
    return {bit: label for bit, (rank, label) in ranked.items()}


def start_values(module):
    values = {}
    for net in module["netnames"].values():
        init = net["attributes"].get("init")
        if init is None:
            continue
        if not isinstance(init, str) or len(init) != len(net["bits"]) or set(init) - set("01xz"):
            cannot_run(f"init attribute {init!r} of width {len(net['bits'])}")

        # The init string is written MSB first
        for bit, value in zip(net["bits"], reversed(init)):
            if isinstance(bit, int):
                values[bit] = value
    return values


parser = argparse.ArgumentParser()
parser.add_argument("json")
parser.add_argument("--module", action="append", required=True)
parser.add_argument("--ones", default="", help="comma-separated registers that start with bits set")
args = parser.parse_args()

try:
    with open(args.json) as handle:
        design = json.load(handle)
except (OSError, ValueError) as error:
    cannot_run(error)

expected_ones = set(filter(None, args.ones.split(",")))
failures = 0

for name in args.module:
    module = design.get("modules", {}).get(name)
    if module is None:
        cannot_run(f"no module {name}")

    names = bit_names(module)
    values = start_values(module)

    # Every internal cell with a Q output is a flop. An $anyinit flop starts
    # at a free value whatever its init attribute says.
    flop_bits = []
    for cell in module["cells"].values():
        if cell["type"].startswith("$") and "Q" in cell["connections"]:
            bits = [bit for bit in cell["connections"]["Q"] if isinstance(bit, int)]
            flop_bits += bits
            if cell["type"] == "$anyinit":
                for bit in bits:
                    values[bit] = "x"
    if not flop_bits:
        cannot_run(f"no flops in {name}")

    undefined = sorted(names.get(bit, str(bit)) for bit in flop_bits if values.get(bit, "x") not in "01")
    ones = sorted(names.get(bit, str(bit)) for bit in flop_bits if values.get(bit) == "1")
    unexpected = [bit for bit in ones if bit.split("[")[0] not in expected_ones]
    missing = sorted(expected_ones - {bit.split("[")[0] for bit in ones})

    listed = " ".join(undefined[:8]) + (" ..." if len(undefined) > 8 else "")
    set_bits = " ".join(ones) or "none"
    if undefined or unexpected or missing:
        failures += 1
        print(f"FAIL {name}: {len(flop_bits)} flop bits, {len(undefined)} without a start value"
              + (f" ({listed})" if undefined else "")
              + f", set at start: {set_bits}, expected set: {' '.join(sorted(expected_ones)) or 'none'}")
    else:
        print(f"ok   {name}: {len(flop_bits)} flop bits, all with a start value, set at start: {set_bits}")

sys.exit(1 if failures else 0)
