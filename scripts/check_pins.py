#!/usr/bin/env python3
import argparse
import json
import re
import sys

IODB = "/usr/local/share/trellis/database/ECP5/LFE5U-85F/iodb.json"
PACKAGE = "CABGA381"

# PLAN
LINK_PORTS = {
    "rx_p": ("input", {0: 7, 1: 7, 2: 6, 3: 2, 4: 3}),
    "tx_p": ("output", {0: 7, 1: 6, 2: 2, 3: 3}),
}
LANES = 4
TOP_BANKS = (0, 1)
CONFIG_BANK = 8
CLOCK_PORTS = {"clk_bx": 40.0, "clk_osc": 125.0, "rgmii_rx_clk": 125.0}
CLOCK_NETS = {"clk_ref40": 40.0}
PCLK_PORTS = ("clk_bx", "rgmii_rx_clk")
UPPER_PLL_PORTS = ("clk_osc",)
PARTNER = {"A": "B", "C": "D"}

# IOBUF attributes allowed per kind of port
ALLOWED = {
    ("LVDS", "input"): {"DIFFRESISTOR": {"100"}},
    ("LVDS", "output"): {},
    ("LVCMOS25", "input"): {"PULLMODE": {"UP", "DOWN", "NONE"}},
    ("LVCMOS25", "output"): {"SLEWRATE": {"FAST", "SLOW"}},
    ("LVCMOS25", "inout"): {"SLEWRATE": {"FAST", "SLOW"}, "PULLMODE": {"UP", "DOWN", "NONE"}},
}

LOCATE = re.compile(r'LOCATE\s+COMP\s+"([^"]+)"\s+SITE\s+"([^"]+)"\s*;$')
IOBUF = re.compile(r'IOBUF\s+PORT\s+"([^"]+)"((?:\s+[A-Z_]+=[A-Za-z0-9_.]+)*)\s*;$')
FREQUENCY = re.compile(r'FREQUENCY\s+(PORT|NET)\s+"([^"]+)"\s+([0-9]+(?:\.[0-9]+)?)\s*MHz\s*;$')
BIT = re.compile(r"^(\w+)\[(\d+)\]$")


class Faults:
    def __init__(self, lpf):
        self.lpf = lpf
        self.lines = []

    def add(self, message, line=None, path=None):
        where = path or self.lpf
        if line is not None:
            where = "%s:%d" % (where, line)
        self.lines.append("%s: %s" % (where, message))


def load_device(path):
    with open(path) as handle:
        database = json.load(handle)
    metadata = {}
    for entry in database["pio_metadata"]:
        metadata[(entry["row"], entry["col"], entry["pio"])] = entry
    pins = {}
    by_site = {}
    for pin, location in database["packages"][PACKAGE].items():
        key = (location["row"], location["col"], location["pio"])
        entry = metadata.get(key, {})
        pins[pin] = {
            "site": key,
            "bank": entry.get("bank"),
            "function": entry.get("function", ""),
        }
        by_site[key] = pin
    return pins, by_site


def expand(name, width_range):
    if width_range is None:
        return [name]
    msb, lsb = width_range
    step = 1 if msb >= lsb else -1
    return ["%s[%d]" % (name, index) for index in range(lsb, msb + step, step)]


def load_ports(path, top):
    ports = {}
    if path.endswith(".json"):
        with open(path) as handle:
            netlist = json.load(handle)
        modules = netlist["modules"]
        if top not in modules:
            raise ValueError("top module %s is not in the netlist" % top)
        for name, port in modules[top]["ports"].items():
            width = len(port["bits"])
            offset = port.get("offset", 0)
            if width == 1 and "offset" not in port:
                bits = [name]
            else:
                bits = ["%s[%d]" % (name, offset + index) for index in range(width)]
            for bit in bits:
                ports[bit] = port["direction"]
        return ports
    with open(path) as handle:
        for number, text in enumerate(handle, 1):
            text = text.split("#", 1)[0].strip()
            if not text:
                continue
            match = re.match(r"^(input|output|inout)\s+(\w+)(?:\[(\d+)(?::(\d+))?\])?$", text)
            if not match:
                raise ValueError("line %d is not a port declaration" % number)
            width_range = None
            if match.group(3) is not None:
                msb = int(match.group(3))
                width_range = (msb, msb if match.group(4) is None else int(match.group(4)))
            for bit in expand(match.group(2), width_range):
                ports[bit] = match.group(1)
    return ports


def parse_lpf(path, faults):
    locates, iobufs, frequencies = {}, {}, []
    with open(path) as handle:
        for number, raw in enumerate(handle, 1):
            text = raw.split("#", 1)[0].strip()
            if not text:
                continue
            match = LOCATE.match(text)
            if match:
                locates.setdefault(match.group(1), []).append((match.group(2), number))
                continue
            match = IOBUF.match(text)
            if match:
                attributes = dict(item.split("=", 1) for item in match.group(2).split())
                iobufs.setdefault(match.group(1), []).append((attributes, number))
                continue
            match = FREQUENCY.match(text)
            if match:
                frequencies.append((match.group(1), match.group(2), float(match.group(3)), number))
                continue
            faults.add("unparsed line: %s" % raw.strip(), number)
    return locates, iobufs, frequencies


def check(lpf, ports, pins, by_site, faults, doc=None):
    locates, iobufs, frequencies = parse_lpf(lpf, faults)

    # PORTS AGAINST CONSTRAINTS
    for name, entries in sorted(locates.items()):
        if name not in ports:
            faults.add("LOCATE for %s, which is not a port of the design" % name, entries[0][1])
        if len(entries) > 1:
            faults.add("%s has %d LOCATEs" % (name, len(entries)), entries[1][1])
    for name, entries in sorted(iobufs.items()):
        if name not in ports:
            faults.add("IOBUF for %s, which is not a port of the design" % name, entries[0][1])
        if len(entries) > 1:
            faults.add("%s has %d IOBUFs" % (name, len(entries)), entries[1][1])
    for name in sorted(ports):
        if name not in locates:
            faults.add("port %s has no LOCATE" % name)
        if name not in iobufs or "IO_TYPE" not in iobufs[name][0][0]:
            faults.add("port %s has no IOBUF with IO_TYPE" % name)

    # PINS
    placed = {}
    used = {}
    for name, entries in sorted(locates.items()):
        pin, line = entries[0]
        if pin not in pins:
            faults.add("%s: %s is not a %s pin" % (name, pin, PACKAGE), line)
            continue
        placed[name] = (pin, line)
        if pin in used:
            faults.add("pin %s is taken by %s and %s" % (pin, used[pin], name), line)
        else:
            used[pin] = name

    # STANDARDS AND BANKS
    link_banks = {}
    for name, (pin, line) in sorted(placed.items()):
        if name not in ports:
            continue
        direction = ports[name]
        bank = pins[pin]["bank"]
        function = pins[pin]["function"]
        row, col, pio = pins[pin]["site"]
        attributes = iobufs[name][0][0] if name in iobufs else {}
        io_type = attributes.get("IO_TYPE")
        bit = BIT.match(name)
        link_port = bit.group(1) if bit and bit.group(1) in LINK_PORTS else None

        if bank == CONFIG_BANK:
            faults.add("%s: %s is in bank 8, which holds the configuration flash" % (name, pin), line)
            continue

        if io_type is None:
            continue

        if link_port:
            planned_direction, plan = LINK_PORTS[link_port]
            index = int(bit.group(2))
            link = index // LANES
            if link not in plan:
                faults.add("%s is not in the link plan" % name, line)
                continue
            if direction != planned_direction:
                faults.add("%s is an %s, the plan has an %s" % (name, direction, planned_direction), line)
            if io_type != "LVDS":
                faults.add("%s: IO_TYPE %s, link pairs are LVDS" % (name, io_type), line)
            link_banks.setdefault((link_port, link), {})[name] = (bank, line)
        elif bank not in TOP_BANKS:
            faults.add("%s: %s is in bank %s, single-ended ports sit in banks 0 and 1" % (name, pin, bank), line)
        if bank in TOP_BANKS and io_type != "LVCMOS25":
            faults.add("%s: IO_TYPE %s, bank %d takes LVCMOS25 only" % (name, io_type, bank), line)

        pair = [pin]
        if io_type == "LVDS":
            wanted = "C" if direction == "input" else "A"
            if pio != wanted:
                faults.add("%s: LVDS %s on PIO %s (%s), must be PIO %s" % (name, direction, pio, pin, wanted), line)
            else:
                partner = by_site.get((row, col, PARTNER[pio]))
                if partner is None:
                    faults.add("%s: %s has no complement pin in %s" % (name, pin, PACKAGE), line)
                else:
                    pair.append(partner)
                    if partner in used:
                        faults.add("%s: complement pin %s is taken by %s" % (name, partner, used[partner]), line)
        for member in pair:
            if re.match(r"^L[LR]C_GPLL", pins[member]["function"]):
                faults.add("%s: %s is a lower-corner PLL input (%s)" % (name, member, pins[member]["function"]), line)

        if name in PCLK_PORTS and not function.startswith("PCLKT"):
            faults.add("%s: %s (%s) is not a primary clock input" % (name, pin, function or "plain I/O"), line)
        if name in UPPER_PLL_PORTS and not re.match(r"^U[LR]C_GPLL\d+T_IN$", function):
            faults.add("%s: %s (%s) is not an upper-corner PLL input" % (name, pin, function or "plain I/O"), line)

        kind = (io_type, direction)
        if kind not in ALLOWED:
            if io_type not in ("LVDS", "LVCMOS25"):
                faults.add("%s: IO_TYPE %s is not in the plan" % (name, io_type), iobufs[name][0][1])
            continue
        for key, value in sorted(attributes.items()):
            if key == "IO_TYPE":
                continue
            if key not in ALLOWED[kind] or value not in ALLOWED[kind][key]:
                faults.add("%s: %s=%s is not allowed on an %s %s" % (name, key, value, io_type, direction),
                           iobufs[name][0][1])
        if kind == ("LVDS", "input") and "DIFFRESISTOR" not in attributes:
            faults.add("%s: LVDS input without DIFFRESISTOR=100" % name, iobufs[name][0][1])

    # LINKS
    for (link_port, link), members in sorted(link_banks.items()):
        planned = LINK_PORTS[link_port][1][link]
        banks = sorted({bank for bank, _ in members.values()})
        kind = "input" if link_port == "rx_p" else "output"
        first_line = min(line for _, line in members.values())
        if len(banks) > 1:
            faults.add("%s link %d spans banks %s, the plan puts it in bank %d"
                       % (kind, link, ", ".join(str(bank) for bank in banks), planned), first_line)
        elif banks[0] != planned:
            faults.add("%s link %d is in bank %d, the plan puts it in bank %d"
                       % (kind, link, banks[0], planned), first_line)

    # CLOCKS
    seen = {}
    for kind, name, value, line in frequencies:
        planned = (CLOCK_PORTS if kind == "PORT" else CLOCK_NETS).get(name)
        if kind == "PORT" and name not in ports:
            faults.add("FREQUENCY for %s, which is not a port of the design" % name, line)
        elif planned is None:
            faults.add("FREQUENCY %s %s is not a planned clock" % (kind, name), line)
        elif abs(value - planned) > 1e-6:
            faults.add("FREQUENCY %s %s is %g MHz, the plan has %g MHz" % (kind, name, value, planned), line)
        seen[(kind, name)] = line
    for name, value in sorted(CLOCK_PORTS.items()):
        if name in ports and ("PORT", name) not in seen:
            faults.add("clock port %s has no FREQUENCY (%g MHz)" % (name, value))
    for name, value in sorted(CLOCK_NETS.items()):
        if ("NET", name) not in seen:
            faults.add("clock net %s has no FREQUENCY (%g MHz)" % (name, value))

    if doc:
        check_doc(doc, ports, placed, iobufs, pins, by_site, faults)
    return len(used)


def check_doc(path, ports, placed, iobufs, pins, by_site, faults):
    rows = {}
    with open(path) as handle:
        lines = handle.read().splitlines()
    start = None
    for number, text in enumerate(lines):
        if text.split()[:3] == ["Port", "Pin", "Complement"]:
            start = number + 2
            break
    if start is None:
        faults.add("no port table", path=path)
        return
    for number in range(start, len(lines)):
        text = lines[number]
        if text.startswith("="):
            break
        fields = text.split()
        if len(fields) < 6:
            faults.add("cannot read the port table row", number + 1, path)
            continue
        if fields[0] in rows:
            faults.add("%s is listed twice" % fields[0], number + 1, path)
        rows[fields[0]] = (fields[1:6], number + 1)

    for name in sorted(ports):
        if name not in rows:
            faults.add("port %s is not in the port table" % name, path=path)
    for name, (fields, number) in sorted(rows.items()):
        if name not in ports:
            faults.add("%s is not a port of the design" % name, number, path)
            continue
        if name not in placed or name not in iobufs:
            continue
        pin = placed[name][0]
        row, col, pio = pins[pin]["site"]
        io_type = iobufs[name][0][0].get("IO_TYPE")
        partner = by_site.get((row, col, PARTNER.get(pio, ""))) if io_type == "LVDS" else None
        expected = [pin, partner or "-", str(pins[pin]["bank"]),
                    pio + "/" + PARTNER[pio] if partner else pio, str(io_type)]
        labels = ["pin", "complement", "bank", "PIO", "standard"]
        for label, listed, actual in zip(labels, fields, expected):
            if listed != actual:
                faults.add("%s %s is %s, the LPF gives %s" % (name, label, listed, actual), number, path)


def main():
    parser = argparse.ArgumentParser(description="Check an LPF against the device database and the pin plan.")
    parser.add_argument("--lpf", required=True)
    parser.add_argument("--ports", required=True, help="port list (.txt) or yosys JSON netlist (.json)")
    parser.add_argument("--top", help="top module, needed with a JSON netlist")
    parser.add_argument("--iodb", default=IODB)
    parser.add_argument("--doc", help="pin plan document whose port table must match the LPF")
    args = parser.parse_args()

    faults = Faults(args.lpf)
    try:
        pins, by_site = load_device(args.iodb)
    except (OSError, ValueError, KeyError) as error:
        print("check_pins: cannot read the device database %s: %s" % (args.iodb, error))
        return 1
    try:
        ports = load_ports(args.ports, args.top)
    except (OSError, ValueError, KeyError) as error:
        print("check_pins: cannot read the port list %s: %s" % (args.ports, error))
        return 1
    if not ports:
        print("check_pins: the port list %s is empty" % args.ports)
        return 1
    try:
        pin_count = check(args.lpf, ports, pins, by_site, faults, args.doc)
    except OSError as error:
        print("check_pins: cannot read %s" % error)
        return 1

    for line in faults.lines:
        print(line)
    if faults.lines:
        print("check_pins: %d fault(s)" % len(faults.lines))
        return 1
    print("check_pins: %d ports on %d pins, no faults" % (len(ports), pin_count))
    return 0


if __name__ == "__main__":
    sys.exit(main())
