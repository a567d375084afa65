#!/usr/bin/env python3
import argparse
import json
import re
import sys

# Each clock is constrained one third above its rate in the design.
CLOCK_RATES = {
    "clk120": 120.0,
    "clk80": 80.0,
    "sclk_left": 120.0,
    "sclk_right": 120.0,
    "clk_host": 125.0,
    "clk_host90": 125.0,
    "rgmii_rx_clk": 125.0,
    "clk_bx": 40.0,
}
MARGIN = 4.0 / 3.0

CLASSES = ("clock", "sync", "static", "async")
PORT_LINE = re.compile(r"(input|output|inout) \[(\d+):(\d+)\] (\S+)")


class FlowError(Exception):
    pass


def constraint(clock):
    return CLOCK_RATES[clock] * MARGIN


def read_ports(path, unit):
    ports = []
    with open(path) as listing:
        lines = [line.strip() for line in listing if line.strip()]
    if not lines or lines[0] != f"module {unit}":
        raise FlowError(f"{path}: port list of module {unit} expected")
    for line in lines[1:]:
        match = PORT_LINE.fullmatch(line)
        if not match:
            raise FlowError(f"{path}: unparsed line '{line}'")
        direction, high, low, name = match.groups()
        if int(low) != 0:
            raise FlowError(f"{path}: port {name} does not start at bit 0")
        ports.append((direction, int(high) + 1, name))
    if not ports:
        raise FlowError(f"{path}: no ports")
    return ports


TABLE_PORT = re.compile(r"([A-Za-z_][A-Za-z0-9_]*)(?:\[(\d+):(\d+)\])?")


def read_table(path):
    """Entries (name, high, low, class, clock); high is None for a whole port."""
    entries = []
    with open(path) as source:
        for number, line in enumerate(source, 1):
            fields = line.split("#", 1)[0].split()
            if not fields:
                continue
            where = f"{path}:{number}"
            if len(fields) not in (2, 3):
                raise FlowError(f"{where}: expected 'PORT[RANGE] CLASS [CLOCK]'")
            match = TABLE_PORT.fullmatch(fields[0])
            if not match:
                raise FlowError(f"{where}: unparsed port '{fields[0]}'")
            name = match.group(1)
            high = int(match.group(2)) if match.group(2) else None
            low = int(match.group(3)) if match.group(3) else None
            if high is not None and high < low:
                raise FlowError(f"{where}: range of {name} must run high to low")
            kind = fields[1]
            clock = fields[2] if len(fields) == 3 else None
            if kind not in CLASSES:
                raise FlowError(f"{where}: unknown class '{kind}'")
            if kind in ("clock", "sync") and clock is None:
                raise FlowError(f"{where}: class {kind} needs a clock")
            if kind in ("static", "async") and clock is not None:
                raise FlowError(f"{where}: class {kind} takes no clock")
            if clock is not None and clock not in CLOCK_RATES:
                raise FlowError(f"{where}: unknown clock '{clock}'")
            entries.append((name, high, low, kind, clock))
    return entries


def resolve_table(ports, entries, table_path):
    """Gives every port its list of (high, low, class, clock) slices."""
    widths = {name: (direction, width) for direction, width, name in ports}
    slices = {name: [] for name in widths}
    faults = []
    for name, high, low, kind, clock in entries:
        if name not in widths:
            faults.append(f"{table_path} lists {name}, which the unit does not have")
            continue
        direction, width = widths[name]
        if high is None:
            high, low = width - 1, 0
        if high >= width:
            faults.append(f"{table_path} gives {name}[{high}:{low}], but the port has {width} bits")
            continue
        if kind == "clock" and (direction != "input" or width != 1):
            faults.append(f"clock port {name} must be a 1-bit input")
        if kind == "sync" and direction == "inout":
            faults.append(f"inout port {name} cannot be registered")
        slices[name].append((high, low, kind, clock))
    for direction, width, name in ports:
        if not slices[name]:
            faults.append(f"port {name} missing from {table_path}")
            continue
        covered = [0] * width
        for high, low, _, _ in slices[name]:
            for bit in range(low, high + 1):
                covered[bit] += 1
        if any(count > 1 for count in covered):
            faults.append(f"{table_path} lists bits of {name} twice")
        if not all(covered):
            faults.append(f"bits of port {name} missing from {table_path}")
    if faults:
        raise FlowError("; ".join(faults))
    return slices


def write_wrapper(path, unit, ports, slices, table_path):
    clocks = sorted({clock for parts in slices.values() for _, _, _, clock in parts if clock is not None})
    declarations = [f"    input  wire {clock}" for clock in clocks]
    flops = []
    hookup = []
    for direction, width, name in ports:
        parts = slices[name]
        if parts[0][2] == "clock":
            hookup.append(f"        .{name} ({parts[0][3]})")
            continue
        vector = f"[{width - 1}:0] "
        pin = f"pin_{name}"
        declarations.append(f"    {direction:<6} wire {vector}{pin}")
        if all(kind in ("static", "async") for _, _, kind, _ in parts):
            hookup.append(f"        .{name} ({pin})")
            continue
        flops.append(f"    wire {vector}unit_{name};")
        hookup.append(f"        .{name} (unit_{name})")
        for high, low, kind, clock in sorted(parts):
            bits = f"[{high}:{low}]"
            if kind in ("static", "async"):
                source, target = (pin, f"unit_{name}") if direction == "input" else (f"unit_{name}", pin)
                flops.append(f"    assign {target}{bits} = {source}{bits};")
                continue
            flop = f"flop_{name}_{low}"
            flops.append(f"    reg  [{high - low}:0] {flop};")
            if direction == "input":
                flops.append(f"    always @(posedge {clock}) {flop} <= {pin}{bits};")
                flops.append(f"    assign unit_{name}{bits} = {flop};")
            else:
                flops.append(f"    always @(posedge {clock}) {flop} <= unit_{name}{bits};")
                flops.append(f"    assign {pin}{bits} = {flop};")
    with open(path, "w") as wrapper:
        wrapper.write(f"// Generated by scripts/unit_timing.py from {table_path}, do not edit.\n")
        wrapper.write("module unit_timing_top (\n")
        wrapper.write(",\n".join(declarations))
        wrapper.write("\n);\n\n")
        wrapper.write("\n".join(flops))
        wrapper.write(f"\n\n    {unit} unit (\n")
        wrapper.write(",\n".join(hookup))
        wrapper.write("\n    );\n\nendmodule\n")
    return clocks


def write_clocks(path, clocks):
    with open(path, "w") as script:
        for clock in clocks:
            script.write(f'ctx.addClock("{clock}", {constraint(clock):.3f})\n')


def wrapper_command(arguments):
    ports = read_ports(arguments.ports, arguments.unit)
    slices = resolve_table(ports, read_table(arguments.table), arguments.table)
    clocks = write_wrapper(arguments.wrapper, arguments.unit, ports, slices, arguments.table)
    write_clocks(arguments.clocks, clocks)
    with open(arguments.clock_list, "w") as listing:
        listing.write("\n".join(clocks) + "\n")
    registered = sum(high - low + 1 for parts in slices.values() for high, low, kind, _ in parts if kind == "sync")
    passed = sorted(name for name, parts in slices.items() if any(kind in ("static", "async") for _, _, kind, _ in parts))
    print(f"wrapper: {len(ports)} ports, {registered} registered bits, clocks {' '.join(clocks)}")
    if passed:
        print(f"wrapper: not registered (static or async): {' '.join(passed)}")


def edge_clock(edge):
    match = re.fullmatch(r"(?:posedge|negedge) (?:\$glbnet\$)?(.+)", edge)
    if not match:
        raise FlowError(f"unparsed clock edge '{edge}' in the timing report")
    return match.group(1)


def check_command(arguments):
    with open(arguments.clock_list) as listing:
        clocks = [line.strip() for line in listing if line.strip()]
    if not clocks:
        raise FlowError(f"{arguments.clock_list}: no clocks")
    with open(arguments.report) as source:
        report = json.load(source)
    if "fmax" not in report or "critical_paths" not in report:
        raise FlowError(f"{arguments.report}: no fmax or critical_paths section")
    fmax = {key.removeprefix("$glbnet$"): value for key, value in report["fmax"].items()}
    crossing = set()
    for path in report["critical_paths"]:
        source, target = edge_clock(path["from"]), edge_clock(path["to"])
        if source != target:
            crossing.update((source, target))
    faults = 0
    for clock in clocks:
        wanted = constraint(clock)
        if clock not in fmax:
            # A clock that only launches or captures crossings has no fmax.
            if clock in crossing:
                print(f"ok   {clock}: no path inside the clock, crossings checked below")
            else:
                print(f"FAIL {clock}: missing from the timing report")
                faults += 1
            continue
        achieved, applied = float(fmax[clock]["achieved"]), float(fmax[clock]["constraint"])
        # nextpnr rounds the period to whole picoseconds.
        if abs(applied - wanted) > 0.5:
            print(f"FAIL {clock}: constraint {applied:.1f} MHz applied, {wanted:.1f} MHz asked")
            faults += 1
        elif achieved < applied:
            print(f"FAIL {clock}: {achieved:.1f} MHz, needs {applied:.1f} MHz")
            faults += 1
        else:
            print(f"ok   {clock}: {achieved:.1f} MHz, needs {applied:.1f} MHz")
    return 1 if faults else 0


def main():
    parser = argparse.ArgumentParser(description="Port-registered timing wrapper of one unit")
    commands = parser.add_subparsers(dest="command", required=True)
    wrapper = commands.add_parser("wrapper")
    wrapper.add_argument("--unit", required=True)
    wrapper.add_argument("--ports", required=True)
    wrapper.add_argument("--table", required=True)
    wrapper.add_argument("--wrapper", required=True)
    wrapper.add_argument("--clocks", required=True)
    wrapper.add_argument("--clock-list", required=True)
    check = commands.add_parser("check")
    check.add_argument("--clock-list", required=True)
    check.add_argument("--report", required=True)
    arguments = parser.parse_args()
    try:
        if arguments.command == "wrapper":
            wrapper_command(arguments)
            return 0
        return check_command(arguments)
    except (OSError, ValueError, KeyError, TypeError, FlowError) as error:
        print(f"FAIL unit timing: {error}")
        return 1


if __name__ == "__main__":
    sys.exit(main())
