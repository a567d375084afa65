#!/usr/bin/env python3
import argparse
import json
import math
import os
import re
import sys
import time

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from check_crossings import Unparsed, load_table, rule_name  # noqa: E402

# Exit status 1 marks a timing fault, 2 a check that could not run, as in
# the crossing check.
FAULT = 1
CANNOT_RUN = 2

# ASSUMED FIGURES
# A delay written as one value instead of a min:typ:max triple is taken as
# the maximum, and its minimum as this fraction of it.
SINGLE_VALUE_MINIMUM = 0.80

# Margins of the crossing-count window. The SDF gives the primary clock
# networks no delay, so their difference between clk_bx and clk120 is an
# allowance of its own.
VOLTAGE_TEMPERATURE = 0.15           # fraction of every delay
PLL_STATIC_PHASE = 0.30              # ns
PLL_JITTER = 0.20                    # ns, peak
REFERENCE_JITTER = 0.10              # ns, clk_bx at the pin
GLOBAL_NETWORK = 0.30                # ns, clk_bx against clk120 network

# CELL CLASSES
# Logic cells: the ports that take a clock. An arc from a clock port is a
# launch, every other arc is combinational.
CLOCK_PORTS = {
    "TRELLIS_FF": {"CLK"},
    "TRELLIS_COMB": {"WCK"},
    "TRELLIS_RAMW": set(),
    "TRELLIS_IO": set(),
    "IOLOGIC": {"CLK"},
    "SIOLOGIC": {"CLK"},
    "DP16KD": {"CLKA", "CLKB"},
    "MULT18X18D": {"CLK0", "CLK1", "CLK2", "CLK3"},
    "ALU54B": {"CLK0", "CLK1", "CLK2", "CLK3"},
}

# Clock buffers pass a clock from one port to another. nextpnr writes no
# delay for the edge-clock cells, so they count as zero.
CLOCK_BUFFERS = {
    "DCCA": ("CLKI", "CLKO"),
    "TRELLIS_ECLKBUF": ("ECLKI", "ECLKO"),
    "ECLKSYNCB": ("ECLKI", "ECLKO"),
}

# Clock sources. A PLL output is taken at the phase of its CLKI (internal
# feedback, zero phase on every output, assumed). A CLKDIVF output has the
# phase that the gearing restart picks, so it is related to nothing.
PLL_TYPES = {"EHXPLLL"}
PLL_OUTPUTS = {"CLKOP", "CLKOS", "CLKOS2", "CLKOS3"}
DIVIDER_TYPES = {"CLKDIVF"}
PAD_TYPES = {"TRELLIS_IO"}

KNOWN_TYPES = set(CLOCK_PORTS) | set(CLOCK_BUFFERS) | PLL_TYPES | DIVIDER_TYPES | {"top"}

# The ports whose connection needs a timing check in the SDF.
CHECKED_PORTS = {
    "TRELLIS_FF": {"DI", "M", "CE", "LSR"},
}


class CannotRun(Exception):
    pass


# SDF READER
VALUE = re.compile(r"\(([^()]*)\)")
NUMBER = re.compile(r"-?\d+(\.\d*)?")
PIN = re.compile(r"^((?:\\.|[^\\])*)/([^/]+)$")
ESCAPE = re.compile(r"\\(.)")
HEADER = re.compile(r'^\((SDFVERSION|DESIGN|VENDOR|PROGRAM|VERSION|DATE) ("[^"]*")?\)$')
TIMESCALE = re.compile(r"^\(TIMESCALE (1|10|100)(ps|ns)\)$")
CELLTYPE = re.compile(r'^\(CELLTYPE "([^"]+)"\)$')
INSTANCE = re.compile(r"^\(INSTANCE ?(\S*)\)$")
INTERCONNECT = re.compile(r"^\(INTERCONNECT (\S+) (\S+) ((?:\([^()]*\) ?)+)\)$")
IOPATH = re.compile(r"^\(IOPATH (\S+) (\S+) ((?:\([^()]*\) ?)+)\)$")
SETUPHOLD = re.compile(r"^\(SETUPHOLD \((posedge|negedge) (\S+)\) \((posedge|negedge) (\S+)\) "
                       r"(\([^()]*\)) (\([^()]*\))\)$")
OPENERS = ("(DELAYFILE", "(CELL", "(DELAY", "(ABSOLUTE", "(TIMINGCHECK")


class Design:
    def __init__(self):
        self.pin_index = {}
        self.pin_cell = []
        self.pin_port = []
        self.cell_type = {}
        self.driver = {}                 # sink pin -> (driver pin, min, max)
        self.fanout = []                 # pin -> [(sink pin, min, max)]
        self.arcs = {}                   # cell -> [(in port, out port, min, max)]
        self.checks = {}                 # (cell, data port, clock port, edge) -> [setup, hold]
        self.single_values = 0
        self.triples = 0
        self.scale = 1.0

    def pin(self, cell, port):
        key = (cell, port)
        index = self.pin_index.get(key)
        if index is None:
            index = len(self.pin_cell)
            self.pin_index[key] = index
            self.pin_cell.append(cell)
            self.pin_port.append(port)
            self.fanout.append([])
        return index

    def name(self, pin):
        return f"{self.pin_cell[pin]}/{self.pin_port[pin]}"


def unescape(text):
    return ESCAPE.sub(r"\1", text)


def split_pin(text):
    match = PIN.match(text)
    if not match:
        raise Unparsed(f"pin '{text}'")
    return unescape(match.group(1)), match.group(2)


def delay_pair(design, groups, where):
    low = math.inf
    high = -math.inf
    for text in VALUE.findall(groups):
        fields = text.strip().split(":")
        if len(fields) == 3 and all(NUMBER.fullmatch(f) for f in fields):
            first, _, last = (float(f) for f in fields)
            design.triples += 1
        elif len(fields) == 1 and NUMBER.fullmatch(fields[0]):
            last = float(fields[0])
            first = last * SINGLE_VALUE_MINIMUM
            design.single_values += 1
        else:
            raise Unparsed(f"{where}: delay '({text})'")
        low = min(low, first)
        high = max(high, last)
    if low == math.inf:
        raise Unparsed(f"{where}: no delay value")
    return low * design.scale, high * design.scale


def read_sdf(path):
    design = Design()
    stack = []
    cell_type = None
    cell = None
    unparsed = []
    counts = {"CELL": 0, "INTERCONNECT": 0, "IOPATH": 0, "SETUPHOLD": 0, "TIMESCALE": 0}

    with open(path) as sdf:
        for number, line in enumerate(sdf, 1):
            text = line.strip()
            if not text:
                continue
            try:
                if text == ")":
                    if not stack:
                        raise Unparsed("closing parenthesis outside DELAYFILE")
                    closed = stack.pop()
                    if closed == "(CELL":
                        if cell is None:
                            raise Unparsed("CELL without INSTANCE")
                        cell_type = cell = None
                    continue
                if text in OPENERS:
                    expected = {"(DELAYFILE": [], "(CELL": ["(DELAYFILE"],
                                "(DELAY": ["(DELAYFILE", "(CELL"],
                                "(ABSOLUTE": ["(DELAYFILE", "(CELL", "(DELAY"],
                                "(TIMINGCHECK": ["(DELAYFILE", "(CELL"]}[text]
                    if stack != expected:
                        raise Unparsed(f"{text[1:]} inside {' '.join(stack) or 'nothing'}")
                    stack.append(text)
                    if text == "(CELL":
                        counts["CELL"] += 1
                    continue
                if text.startswith("(INTERCONNECT"):
                    match = INTERCONNECT.match(text)
                    if not match or stack[-1:] != ["(ABSOLUTE"]:
                        raise Unparsed("INTERCONNECT entry")
                    source = design.pin(*split_pin(match.group(1)))
                    sink = design.pin(*split_pin(match.group(2)))
                    low, high = delay_pair(design, match.group(3), "INTERCONNECT")
                    if sink in design.driver:
                        raise Unparsed(f"second driver for {design.name(sink)}")
                    design.driver[sink] = (source, low, high)
                    design.fanout[source].append((sink, low, high))
                    counts["INTERCONNECT"] += 1
                    continue
                if text.startswith("(IOPATH"):
                    match = IOPATH.match(text)
                    if not match or stack[-1:] != ["(ABSOLUTE"] or cell is None:
                        raise Unparsed("IOPATH entry")
                    low, high = delay_pair(design, match.group(3), "IOPATH")
                    design.arcs.setdefault(cell, []).append((match.group(1), match.group(2), low, high))
                    counts["IOPATH"] += 1
                    continue
                if text.startswith("(SETUPHOLD"):
                    match = SETUPHOLD.match(text)
                    if not match or stack[-1:] != ["(TIMINGCHECK"] or cell is None:
                        raise Unparsed("SETUPHOLD entry")
                    _, setup = delay_pair(design, match.group(5), "SETUPHOLD")
                    _, hold = delay_pair(design, match.group(6), "SETUPHOLD")
                    key = (cell, match.group(2), match.group(4), match.group(3))
                    entry = design.checks.setdefault(key, [setup, hold])
                    entry[0] = max(entry[0], setup)
                    entry[1] = max(entry[1], hold)
                    counts["SETUPHOLD"] += 1
                    continue
                match = CELLTYPE.match(text)
                if match:
                    if stack != ["(DELAYFILE", "(CELL"] or cell_type is not None:
                        raise Unparsed("CELLTYPE out of place")
                    cell_type = match.group(1)
                    continue
                match = INSTANCE.match(text)
                if match:
                    if stack != ["(DELAYFILE", "(CELL"] or cell_type is None or cell is not None:
                        raise Unparsed("INSTANCE out of place")
                    cell = unescape(match.group(1))
                    if cell_type not in KNOWN_TYPES:
                        raise Unparsed(f"cell type {cell_type} of {cell or 'top'} is not classified")
                    if cell in design.cell_type:
                        raise Unparsed(f"cell {cell} appears twice")
                    design.cell_type[cell] = cell_type
                    continue
                match = TIMESCALE.match(text)
                if match:
                    factor = int(match.group(1))
                    design.scale = factor / 1000.0 if match.group(2) == "ps" else float(factor)
                    counts["TIMESCALE"] += 1
                    continue
                if HEADER.match(text) or text == "(DIVIDER /)":
                    if stack != ["(DELAYFILE"]:
                        raise Unparsed("header entry out of place")
                    continue
                raise Unparsed("unknown entry")
            except Unparsed as error:
                unparsed.append(f"line {number}: {error}: {text[:120]}")
                if len(unparsed) >= 20:
                    break

    if not unparsed and stack:
        unparsed.append(f"end of file inside {' '.join(stack)} (truncated)")
    for section, count in counts.items():
        if count == 0:
            unparsed.append(f"no {section} entry in the file")
    return design, unparsed, counts


# COMPLETENESS
def index_checks(design):
    by_cell = {}
    for (cell, data, clock, edge), (setup, hold) in design.checks.items():
        by_cell.setdefault(cell, []).append((data, clock, edge, setup, hold))
    return by_cell


def flop_check_gaps(design, checks_by_cell):
    problems = []
    for cell, kind in design.cell_type.items():
        ports = CHECKED_PORTS.get(kind)
        if not ports:
            continue
        if not any(arc[0] == "CLK" for arc in design.arcs.get(cell, [])):
            problems.append(f"{cell}: flip-flop without a clock-to-output delay")
        checked = {entry[0] for entry in checks_by_cell.get(cell, [])}
        for port in ports:
            pin = design.pin_index.get((cell, port))
            if pin is not None and pin in design.driver and port not in checked:
                source = design.pin_cell[design.driver[pin][0]]
                if design.cell_type.get(source) == "TRELLIS_COMB" and source.startswith("$PACKER_"):
                    continue
                problems.append(f"{cell}/{port}: connected but has no timing check")
    for cell, entries in checks_by_cell.items():
        kind = design.cell_type[cell]
        for data, clock, *_ in entries:
            if clock not in CLOCK_PORTS.get(kind, ()):
                problems.append(f"{cell}: timing check against {clock}, which is no clock port of {kind}")
    return problems


# CLOCK TRACING
class Clocks:
    def __init__(self, design):
        self.design = design
        self.source_memo = {}
        self.arc_index = {}
        for cell, arcs in design.arcs.items():
            for in_port, out_port, low, high in arcs:
                self.arc_index.setdefault((cell, out_port), []).append((in_port, low, high))
        self.notes = set()

    def kind(self, pin):
        return self.design.cell_type.get(self.design.pin_cell[pin])

    def at_pin(self, pin):
        entry = self.design.driver.get(pin)
        if entry is None:
            return None
        source, low, high = entry
        found = self.source(source)
        if found is None:
            return (source, low, high)
        root, root_low, root_high = found
        return (root, low + root_low, high + root_high)

    def source(self, pin):
        # None when the pin is a root itself.
        if pin in self.source_memo:
            return self.source_memo[pin]
        self.source_memo[pin] = None
        cell = self.design.pin_cell[pin]
        port = self.design.pin_port[pin]
        kind = self.kind(pin)
        result = None
        if kind in CLOCK_BUFFERS:
            in_port, out_port = CLOCK_BUFFERS[kind]
            if port != out_port:
                raise CannotRun(f"clock leaves {cell} ({kind}) on port {port}")
            arcs = self.arc_index.get((cell, out_port), [(in_port, 0.0, 0.0)])
            if kind != "DCCA" and (cell, out_port) not in self.arc_index:
                self.notes.add(f"{kind} has no delay in the SDF and counts as 0")
            _, low, high = arcs[0]
            upstream = self.design.pin_index.get((cell, in_port))
            reached = self.at_pin(upstream) if upstream is not None else None
            if reached is None:
                raise CannotRun(f"clock buffer {cell} has no input")
            result = (reached[0], reached[1] + low, reached[2] + high)
        elif kind == "TRELLIS_COMB":
            clock_inputs = []
            for in_port, low, high in self.arc_index.get((cell, port), []):
                upstream = self.design.pin_index.get((cell, in_port))
                if upstream is None or upstream not in self.design.driver:
                    continue
                driver = self.design.driver[upstream][0]
                if self.is_clock(driver):
                    reached = self.at_pin(upstream)
                    clock_inputs.append((reached[0], reached[1] + low, reached[2] + high))
            if len(clock_inputs) == 1:
                result = clock_inputs[0]
        self.source_memo[pin] = result
        return result

    def is_clock(self, pin):
        kind = self.kind(pin)
        port = self.design.pin_port[pin]
        if kind in PLL_TYPES and port in PLL_OUTPUTS:
            return True
        if kind in DIVIDER_TYPES or kind in CLOCK_BUFFERS:
            return True
        if kind in PAD_TYPES and port == "O":
            return self.drives_buffer(pin)
        if kind == "TRELLIS_COMB" and port in ("F", "OFX"):
            return self.source(pin) is not None
        return False

    def drives_buffer(self, pin):
        return any(self.kind(sink) in CLOCK_BUFFERS for sink, _, _ in self.design.fanout[pin])

    def name(self, root):
        # A root is named after the global buffer it drives, as nextpnr names it.
        for sink, _, _ in self.design.fanout[root]:
            if self.kind(sink) == "DCCA":
                cell = self.design.pin_cell[sink]
                if cell.startswith("$gbuf$"):
                    return cell[len("$gbuf$"):]
        return None

    def pll_of(self, root):
        if self.kind(root) in PLL_TYPES and self.design.pin_port[root] in PLL_OUTPUTS:
            return self.design.pin_cell[root]
        return None

    def reference(self, pll):
        pin = self.design.pin_index.get((pll, "CLKI"))
        if pin is None or pin not in self.design.driver:
            raise CannotRun(f"PLL {pll} has no CLKI connection")
        return self.origins(pin)

    def origins(self, pin):
        # Every origin of the clock at an input pin, one per clock input of a
        # LUT multiplexer, with the steps (pin, min, max) from the origin.
        source, low, high = self.design.driver[pin]
        kind = self.kind(source)
        port = self.design.pin_port[source]
        cell = self.design.pin_cell[source]
        arrive = [(pin, low, high)]
        if kind == "TRELLIS_COMB" and port in ("F", "OFX"):
            found = []
            for in_port, arc_low, arc_high in self.arc_index.get((cell, port), []):
                upstream = self.design.pin_index.get((cell, in_port))
                if upstream is None or upstream not in self.design.driver:
                    continue
                if not self.is_clock(self.design.driver[upstream][0]):
                    continue
                for origin, steps in self.origins(upstream):
                    found.append((origin, steps + [(source, arc_low, arc_high)] + arrive))
            return found
        if kind in CLOCK_BUFFERS:
            in_port, out_port = CLOCK_BUFFERS[kind]
            arcs = self.arc_index.get((cell, out_port), [(in_port, 0.0, 0.0)])
            upstream = self.design.pin_index.get((cell, in_port))
            return [(origin, steps + [(source, arcs[0][1], arcs[0][2])] + arrive)
                    for origin, steps in self.origins(upstream)]
        return [(source, [(source, 0.0, 0.0)] + arrive)]

    def chain(self, pin):
        found = self.origins(pin)
        root = self.at_pin(pin)[0]
        for origin, steps in found:
            if origin == root or any(step[0] == root for step in steps):
                index = next(i for i, step in enumerate(steps) if step[0] == root)
                return [(root, 0.0, 0.0)] + steps[index + 1:]
        raise CannotRun(f"clock path of {self.design.name(pin)} cannot be followed to its root")


def widen(span):
    # The typical value is the middle of the span.
    middle = (span[0] + span[1]) / 2
    return (min(span[0], middle * (1 - VOLTAGE_TEMPERATURE)),
            max(span[1], middle * (1 + VOLTAGE_TEMPERATURE)))


def total(steps):
    return sum(step[1] for step in steps), sum(step[2] for step in steps)


# TIMING GRAPH
def build_graph(design, checks_by_cell):
    launches = []                        # (pin, clock pin, edge, min, max)
    comb = {}
    for cell, arcs in design.arcs.items():
        clock_ports = CLOCK_PORTS.get(design.cell_type.get(cell))
        if clock_ports is None:
            continue
        for in_port, out_port, low, high in arcs:
            out_pin = design.pin(cell, out_port)
            if in_port in clock_ports:
                edge = next((entry[2] for entry in checks_by_cell.get(cell, []) if entry[1] == in_port),
                            "posedge")
                clock_pin = design.pin_index.get((cell, in_port))
                if clock_pin is not None and clock_pin in design.driver:
                    launches.append((out_pin, clock_pin, edge, low, high))
            else:
                comb.setdefault(design.pin(cell, in_port), []).append((out_pin, low, high))
    return launches, comb


def propagate(design, launches, comb, clock_of):
    count = len(design.pin_cell)
    arrivals = [None] * count            # pin -> {tag: [min, max, paths, min from, max from]}
    tags = {}
    tag_list = []
    for pin, clock_pin, edge, low, high in launches:
        clock = clock_of(clock_pin)
        key = (clock[0], edge)
        tag = tags.get(key)
        if tag is None:
            tag = tags[key] = len(tag_list)
            tag_list.append(key)
        table = arrivals[pin]
        if table is None:
            table = arrivals[pin] = {}
        start_low = clock[1] + low
        start_high = clock[2] + high
        old = table.get(tag)
        if old is None:
            table[tag] = [start_low, start_high, 1, -1, -1]
        else:
            old[0] = min(old[0], start_low)
            old[1] = max(old[1], start_high)
            old[2] += 1

    # Kahn order over interconnect and combinational arcs.
    indegree = [0] * count
    for pin in range(count):
        for sink, _, _ in design.fanout[pin]:
            indegree[sink] += 1
        for sink, _, _ in comb.get(pin, ()):
            indegree[sink] += 1
    ready = [pin for pin in range(count) if indegree[pin] == 0]
    visited = 0
    while ready:
        pin = ready.pop()
        visited += 1
        table = arrivals[pin]
        for successors in (design.fanout[pin], comb.get(pin, ())):
            for sink, low, high in successors:
                indegree[sink] -= 1
                if indegree[sink] == 0:
                    ready.append(sink)
                if table is None:
                    continue
                target = arrivals[sink]
                if target is None:
                    target = arrivals[sink] = {}
                for tag, (tag_low, tag_high, paths, _, _) in table.items():
                    new_low = tag_low + low
                    new_high = tag_high + high
                    old = target.get(tag)
                    if old is None:
                        target[tag] = [new_low, new_high, paths, pin, pin]
                    else:
                        if new_low < old[0]:
                            old[0] = new_low
                            old[3] = pin
                        if new_high > old[1]:
                            old[1] = new_high
                            old[4] = pin
                        old[2] += paths
    loops = count - visited
    return arrivals, tag_list, loops


def trace_back(design, arrivals, pin, tag, which):
    # Start of the shortest (which=3) or longest (which=4) path to a pin.
    steps = 0
    while True:
        entry = arrivals[pin][tag]
        previous = entry[which]
        if previous < 0 or steps > 100000:
            return design.pin_cell[pin]
        pin = previous
        steps += 1


# CLOCK PERIODS
def read_periods(path):
    with open(path) as report_file:
        report = json.load(report_file)
    try:
        fmax = report["fmax"]
        periods = {}
        for name, entry in fmax.items():
            periods[name] = 1000.0 / float(entry["constraint"])
    except (KeyError, TypeError, ValueError, ZeroDivisionError) as error:
        raise CannotRun(f"{path}: fmax section unreadable ({error})")
    return periods


def period_of(periods, name):
    for key in (f"$glbnet${name}", name):
        if key in periods:
            return periods[key]
    raise CannotRun(f"clock {name} has no frequency constraint in the report")


def period_or_none(periods, name):
    try:
        return period_of(periods, name)
    except CannotRun:
        return None


# A path rule bounds the captures of one named cell inside a clock pair, where
# the pair's own bound is looser or absent. A rule that matches no capture
# means the cell was renamed, so the check cannot run. A "skew" rule bounds
# the spread of arrival over all its captures, and a "phase" rule names the
# SCLK and clk120 samplers of an SCLK phase check and bounds the SCLK phase
# that the check accepts.
PATH_KINDS = ("skew", "phase")


def load_path_table(path):
    rules = []
    with open(path) as table:
        for number, line in enumerate(table, 1):
            text = line.split("#", 1)[0].strip()
            if not text:
                continue
            fields = text.split()
            if len(fields) == 4:
                kind = "maximum"
            elif len(fields) == 5 and fields[3] in PATH_KINDS:
                kind = fields.pop(3)
            else:
                raise Unparsed(f"{path}: line {number} is not 'FROM TO CELL [skew|phase] BOUND'")
            try:
                bound = float(fields[3])
            except ValueError:
                raise Unparsed(f"{path}: line {number}: bound '{fields[3]}' is not a number")
            try:
                patterns = [re.compile(field) for field in fields[:3]]
            except re.error as error:
                raise Unparsed(f"{path}: line {number}: {error}")
            rules.append((*patterns, bound, number, kind))
    return rules


def find_rule(rules, source, destination):
    return next((r for r in rules if r[0].fullmatch(source) and r[1].fullmatch(destination)), None)


def edge_label(name, edge):
    return f"negedge {name}" if edge == "negedge" else name


def main():
    parser = argparse.ArgumentParser(description="Hold and crossing check on a routed SDF.")
    parser.add_argument("sdf")
    parser.add_argument("report", help="nextpnr --report JSON of the same run, for the clock targets")
    parser.add_argument("crossings", help="crossing table with the maximum delays")
    parser.add_argument("minimums", help="crossing table with the minimum delays")
    parser.add_argument("--paths", help="table of maximum delays for named capture cells inside a pair")
    parser.add_argument("--list", type=int, default=10, help="failing endpoints listed per group")
    parser.add_argument("--setup-list", type=int, default=0,
                        help="endpoints with the least setup slack listed per clock (report only)")
    arguments = parser.parse_args()
    started = time.time()

    try:
        for path in (arguments.sdf, arguments.report, arguments.crossings, arguments.minimums,
                     *([arguments.paths] if arguments.paths else [])):
            if not os.path.isfile(path):
                raise CannotRun(f"missing file {path}")
        maximum_rules = load_table(arguments.crossings)
        minimum_rules = load_table(arguments.minimums)
        path_rules = load_path_table(arguments.paths) if arguments.paths else []
        if any(rule[2] == "sync" for rule in minimum_rules):
            raise CannotRun(f"{arguments.minimums}: 'sync' has no meaning as a minimum")
        periods = read_periods(arguments.report)
        design, unparsed, counts = read_sdf(arguments.sdf)
    except (OSError, ValueError, Unparsed, CannotRun) as error:
        print(f"FAIL SDF check cannot run: {error}")
        return CANNOT_RUN
    if unparsed:
        for line in unparsed:
            print(f"FAIL unparsed SDF: {line}")
        print(f"FAIL SDF check cannot run: {len(unparsed)} unread entries")
        return CANNOT_RUN

    print(f"read {arguments.sdf}: {counts['CELL']} cells, {counts['INTERCONNECT']} interconnect, "
          f"{counts['IOPATH']} cell arcs, {counts['SETUPHOLD']} timing checks "
          f"({time.time() - started:.0f} s)")
    if design.single_values == 0:
        print("delays: every value is a min:typ:max triple; hold and minimum bounds use the min, "
              "setup and maximum bounds the max")
    else:
        print(f"delays: {design.single_values} single values (assumed minimum "
              f"{SINGLE_VALUE_MINIMUM:.2f} of the value) and {design.triples} min:typ:max triples; "
              f"hold and minimum bounds use the min, setup and maximum bounds the max")

    # COMPLETENESS
    checks_by_cell = index_checks(design)
    problems = flop_check_gaps(design, checks_by_cell)
    if problems:
        for line in problems[:20]:
            print(f"FAIL missing SDF entry: {line}")
        print(f"FAIL SDF check cannot run: {len(problems)} missing entries")
        return CANNOT_RUN

    # CLOCKS
    clocks = Clocks(design)
    clock_memo = {}

    def clock_of(pin):
        found = clock_memo.get(pin)
        if found is None:
            found = clocks.at_pin(pin)
            if found is None:
                raise CannotRun(f"clock pin {design.name(pin)} is not connected")
            clock_memo[pin] = found
        return found

    try:
        launches, comb = build_graph(design, checks_by_cell)
        arrivals, tag_list, loops = propagate(design, launches, comb, clock_of)
    except CannotRun as error:
        print(f"FAIL SDF check cannot run: {error}")
        return CANNOT_RUN
    if loops:
        print(f"FAIL SDF check cannot run: {loops} pins lie on combinational loops")
        return CANNOT_RUN
    print(f"graph: {len(design.pin_cell)} pins, {len(launches)} launch arcs, "
          f"{len(tag_list)} launch clocks ({time.time() - started:.0f} s)")

    # CLOCK NAMES
    root_names = {}
    failed_names = []
    unchecked = 0
    for (cell, data, clock_port, edge), _ in design.checks.items():
        pin = design.pin_index.get((cell, clock_port))
        if pin is None or pin not in design.driver:
            data_pin = design.pin_index.get((cell, data))
            if data_pin is not None and arrivals[data_pin]:
                failed_names.append(f"{cell}: data on {data} but no clock on {clock_port}")
            unchecked += 1
            continue
        root = clock_of(pin)[0]
        if root not in root_names:
            root_names[root] = clocks.name(root)
            if root_names[root] is None:
                failed_names.append(f"{cell}/{clock_port}: clock from {design.name(root)} drives no global buffer")
    for root, _ in tag_list:
        if root not in root_names:
            root_names[root] = clocks.name(root)
            if root_names[root] is None:
                failed_names.append(f"launch clock from {design.name(root)} drives no global buffer")
    if failed_names:
        for line in failed_names[:20]:
            print(f"FAIL clock cannot be named: {line}")
        print("FAIL SDF check cannot run: unnamed clocks")
        return CANNOT_RUN

    for note in sorted(clocks.notes):
        print(f"note: {note}")
    print("note: PLL outputs are taken at the phase of their CLKI (internal feedback, zero phase on "
          "every output, assumed); CLKDIVF outputs are related to no other clock")

    insertion = {}
    for pin, (root, low, high) in clock_memo.items():
        span = insertion.setdefault(root, [math.inf, -math.inf, 0])
        span[0] = min(span[0], low)
        span[1] = max(span[1], high)
        span[2] += 1
    for root, (low, high, pins) in sorted(insertion.items(), key=lambda item: root_names[item[0]]):
        print(f"clock {root_names[root]}: {pins} clock pins, insertion {low:.3f} to {high:.3f} ns "
              f"from {design.name(root)}")

    reference_memo = {}

    def reference_of(pll):
        if pll not in reference_memo:
            reference_memo[pll] = clocks.reference(pll)
        return reference_memo[pll]

    tree_memo = {}

    def tree_of(root):
        if root not in tree_memo:
            pins = {root}
            for pin, found in clock_memo.items():
                if found[0] == root:
                    pins.update(step[0] for step in clocks.chain(pin))
            tree_memo[root] = pins
        return tree_memo[root]

    def common_part(steps, root):
        tree = tree_of(root)
        low = high = 0.0
        for pin, step_low, step_high in steps:
            if pin not in tree:
                break
            low += step_low
            high += step_high
        return low, high

    relation_memo = {}

    def relation(launch_root, capture_root):
        key = (launch_root, capture_root)
        if key not in relation_memo:
            relation_memo[key] = find_relation(launch_root, capture_root)
        return relation_memo[key]

    def find_relation(launch_root, capture_root):
        # Offsets of the two sides as (min, max) in ns, and the reference route.
        # The part of a reference route shared with the other clock is taken
        # out of both sides, so that its spread does not count twice.
        if launch_root == capture_root:
            return "same", (0.0, 0.0), (0.0, 0.0), None
        launch_pll = clocks.pll_of(launch_root)
        capture_pll = clocks.pll_of(capture_root)
        if launch_pll and launch_pll == capture_pll:
            return "pll", (0.0, 0.0), (0.0, 0.0), None
        if capture_pll and clocks.kind(launch_root) in PAD_TYPES:
            for origin, steps in reference_of(capture_pll):
                if origin == launch_root:
                    route = total(steps)
                    shared = common_part(steps, launch_root)
                    return ("reference", (-shared[0], -shared[1]),
                            (route[0] - shared[0], route[1] - shared[1]), (tuple(steps), shared))
        if launch_pll and clocks.kind(capture_root) in PAD_TYPES:
            for origin, steps in reference_of(launch_pll):
                if origin == capture_root:
                    route = total(steps)
                    shared = common_part(steps, capture_root)
                    return ("reference", (route[0] - shared[0], route[1] - shared[1]),
                            (-shared[0], -shared[1]), (tuple(steps), shared))
        return "own", (0.0, 0.0), (0.0, 0.0), None

    trunk_memo = {}

    def trunk_spread(root):
        # Launch and capture take the clock path that every pin of a root
        # shares at one delay, so its spread is given back inside one clock.
        if root not in trunk_memo:
            shared = None
            for pin, found in clock_memo.items():
                if found[0] != root:
                    continue
                steps = clocks.chain(pin)
                if shared is None:
                    shared = steps[:-1]
                else:
                    length = 0
                    while length < min(len(shared), len(steps)) and shared[length][0] == steps[length][0]:
                        length += 1
                    shared = shared[:length]
            low, high = total(shared or [])
            trunk_memo[root] = high - low
        return trunk_memo[root]

    # SCLK PHASE CHECK
    # A side's SCLK comes from a CLKDIVF behind the edge-clock buffers of a
    # main PLL, and the divider starts on either of two 240 MHz edges, half
    # a clk120 period apart. The phase check samples the SCLK toggle and a
    # clk120 toggle on falling clk80 edges, a quarter clk120 period before
    # and after a rising clk120 edge in turn, and accepts the start whose
    # toggle lands between the same two falling edges as the clk120 toggle.
    # The phase of the side's PLL to the clk80 PLL is the difference of their
    # reference routes.
    def divider_source(root):
        if clocks.kind(root) not in DIVIDER_TYPES:
            raise CannotRun(f"{design.name(root)} is no CLKDIVF output")
        cell = design.pin_cell[root]
        pin = design.pin_index.get((cell, "CLKI"))
        if pin is None or pin not in design.driver:
            raise CannotRun(f"CLKDIVF {cell} has no CLKI connection")
        found = clocks.origins(pin)
        if len(found) != 1 or clocks.pll_of(found[0][0]) is None:
            raise CannotRun(f"CLKDIVF {cell} is not fed by one PLL output")
        origin, steps = found[0]
        return clocks.pll_of(origin), total(steps)

    def route_difference(first, second):
        # Both routes cross one die at one voltage and temperature, so their
        # difference is taken at matching ends of the SDF triples and widened
        # by the voltage and temperature fraction of its typical value.
        shared = 0
        while (shared < min(len(first), len(second)) and first[shared][0] == second[shared][0]):
            shared += 1
        first, second = total(first[shared:]), total(second[shared:])
        typical = (first[0] + first[1]) / 2 - (second[0] + second[1]) / 2
        ends = (first[0] - second[0], first[1] - second[1],
                typical - abs(typical) * VOLTAGE_TEMPERATURE, typical + abs(typical) * VOLTAGE_TEMPERATURE)
        return first, second, (min(ends), max(ends))

    def phase_spans(launch_root, capture_root):
        # (origin, phase low, phase high, allowance, description) per reference origin
        side_pll, divider = divider_source(launch_root)
        clock_pll = clocks.pll_of(capture_root)
        if clock_pll is None:
            raise CannotRun(f"capture clock {root_names[capture_root]} is no PLL output")
        if side_pll == clock_pll:
            allowance = PLL_JITTER + GLOBAL_NETWORK
            return [(None, divider[0], divider[1], allowance, f"same PLL {side_pll}")]
        allowance = 2 * PLL_STATIC_PHASE + PLL_JITTER + GLOBAL_NETWORK
        clock_routes = dict(reference_of(clock_pll))
        spans = []
        for origin, steps in reference_of(side_pll):
            if origin not in clock_routes:
                continue
            side_route, clock_route, difference = route_difference(steps, clock_routes[origin])
            spans.append((origin, difference[0] + divider[0], difference[1] + divider[1], allowance,
                          f"from {design.name(origin)}, {side_pll} reference {side_route[0]:.3f} to "
                          f"{side_route[1]:.3f} ns, {clock_pll} reference {clock_route[0]:.3f} to "
                          f"{clock_route[1]:.3f} ns"))
        if not spans:
            raise CannotRun(f"PLLs {side_pll} and {clock_pll} share no reference origin")
        return spans

    def check_sclk_phase(rule, captures):
        capture_roots = {capture[2] for capture in captures}
        edges = {capture[3] for capture in captures}
        launch_roots = {capture[1] for capture in captures}
        if len(capture_roots) != 1 or edges != {"negedge"}:
            raise CannotRun("the samplers must share one capture clock and take its falling edge")
        capture_root = capture_roots.pop()
        sclk_roots = [root for root in launch_roots if clocks.kind(root) in DIVIDER_TYPES]
        reference_roots = [root for root in launch_roots if clocks.kind(root) not in DIVIDER_TYPES]
        if len(sclk_roots) != 1 or len(reference_roots) != 1:
            raise CannotRun("the samplers must take one SCLK toggle and one clk120 toggle")
        launch_root = sclk_roots[0]
        reference_root = reference_roots[0]
        capture_pll = clocks.pll_of(capture_root)
        if capture_pll is None or clocks.pll_of(reference_root) != capture_pll:
            raise CannotRun(f"the reference toggle clock {root_names[reference_root]} and the capture clock "
                            f"{root_names[capture_root]} are not outputs of one PLL")
        period = period_of(periods, root_names[reference_root])
        capture_period = period_of(periods, root_names[capture_root])
        if abs(capture_period - 1.5 * period) > 0.01 * period:
            raise CannotRun(f"the capture period {capture_period:.2f} ns is not 1.5 periods of "
                            f"{root_names[reference_root]} ({period:.2f} ns)")
        half = period / 2
        quarter = period / 4
        label = f"{root_names[launch_root]} -> {edge_label(root_names[capture_root], 'negedge')}"

        # Landing of each toggle after its edge, both sides widened.
        def landing(root):
            lows = []
            highs = []
            for record, launch, *_ in captures:
                if launch != root:
                    continue
                launch_side, capture_side, hold, setup = record[6:10]
                launch_side = widen(launch_side)
                capture_side = widen(capture_side)
                lows.append((launch_side[0] - capture_side[1] - hold, record[5]))
                highs.append((launch_side[1] - capture_side[0] + setup, record[5]))
            return min(lows), max(highs)

        failed = 0
        reference_low, reference_high = landing(reference_root)
        reference_allowance = PLL_JITTER + GLOBAL_NETWORK
        inside = (reference_low[0] - reference_allowance >= -quarter
                  and reference_high[0] + reference_allowance <= quarter)
        print(f"{'ok  ' if inside else 'FAIL'} phase {label}: {root_names[reference_root]} toggle lands "
              f"{reference_low[0]:.3f} ns less hold ({reference_low[1]}) to {reference_high[0]:.3f} ns with "
              f"setup ({reference_high[1]}) after its edge, {reference_allowance:.2f} ns of PLL and network "
              f"allowance (assumed) each way, against +-{quarter:.2f} ns")
        if not inside:
            print(f"FAIL phase {label}: the {root_names[reference_root]} toggle may land across a falling "
                  f"{root_names[capture_root]} edge, so the check may take the wrong pair of edges")
            failed = 1

        land_low, land_high = landing(launch_root)
        print(f"phase {label}: SCLK toggle lands {land_low[0]:.3f} ns less hold ({land_low[1]}) "
              f"to {land_high[0]:.3f} ns with setup ({land_high[1]}) after its SCLK edge")

        for origin, phase_low, phase_high, allowance, text in phase_spans(launch_root, capture_root):
            phase_low -= allowance
            phase_high += allowance
            accepted = None
            for start in (0, 1):
                low = phase_low + start * half + land_low[0]
                high = phase_high + start * half + land_high[0]
                fold = round((low + high) / 2 / period) * period
                if low - fold >= -quarter and high - fold <= quarter:
                    accepted = (start * half - fold, low - fold, high - fold)
            print(f"phase {label}: SCLK root to {root_names[capture_root]} root {phase_low + allowance:.3f} to "
                  f"{phase_high - allowance:.3f} ns ({text}), {allowance:.2f} ns of PLL and network "
                  f"allowance (assumed) each way")
            if accepted is None:
                print(f"FAIL phase {label}: for either divider start the toggle lands across a falling "
                      f"{root_names[capture_root]} edge ({phase_low + land_low[0]:.2f} to "
                      f"{phase_high + land_high[0]:.2f} ns after a rising clk120 edge, or {half:.2f} ns later, "
                      f"against +-{quarter:.2f} ns), so the check may accept a different start after each restart")
                failed = 1
                continue
            # The accepted phase is folded into one period around zero.
            shift, low, high = accepted
            accepted_low = phase_low + shift
            accepted_high = phase_high + shift
            inside_bound = -rule[3] <= accepted_low and accepted_high <= rule[3]
            print(f"{'ok  ' if inside_bound else 'FAIL'} phase {label}: accepted SCLK phase "
                  f"{accepted_low:.2f} to {accepted_high:.2f} ns against +-{rule[3]:.2f} ns (path line "
                  f"{rule[4]}), toggle lands {low:.2f} to {high:.2f} ns around the rising clk120 edge, "
                  f"{low + quarter:.2f} ns after the earlier and {quarter - high:.2f} ns before the later "
                  f"falling {root_names[capture_root]} edge")
            if not inside_bound:
                failed = 1
        return failed

    # ENDPOINTS
    inside = {}                          # root -> summary
    pairs = {}                           # (launch root, launch edge, capture root, capture edge) -> list
    endpoints = 0
    for (cell, data, clock_port, capture_edge), (setup, hold) in design.checks.items():
        data_pin = design.pin_index.get((cell, data))
        if data_pin is None or not arrivals[data_pin]:
            continue
        clock_pin = design.pin_index.get((cell, clock_port))
        if clock_pin is None or clock_pin not in design.driver:
            continue
        capture_root, capture_low, capture_high = clock_of(clock_pin)
        endpoints += 1
        for tag, (arrival_low, arrival_high, paths, _, _) in arrivals[data_pin].items():
            launch_root, launch_edge = tag_list[tag]
            kind, launch_offset, capture_offset, route = relation(launch_root, capture_root)
            launch_side = (launch_offset[0] + arrival_low, launch_offset[1] + arrival_high)
            capture_side = (capture_offset[0] + capture_low, capture_offset[1] + capture_high)
            early = launch_side[0] - capture_side[1] - hold
            late = launch_side[1] - capture_side[0] + setup
            if kind == "same":
                credit = trunk_spread(launch_root)
                early += credit
                late -= credit
            record = (early, late, paths, data_pin, tag, f"{cell}/{data}",
                      launch_side, capture_side, hold, setup)
            if kind == "same":
                summary = inside.setdefault(launch_root, {"hold": math.inf, "setup": math.inf, "paths": 0,
                                                          "endpoints": 0, "violations": [], "worst": None})
                # The period is needed for hold only between opposite edges.
                if launch_edge != capture_edge:
                    period = period_of(periods, root_names[launch_root])
                    hold_slack = early + period / 2
                    setup_slack = period / 2 - late
                else:
                    period = period_or_none(periods, root_names[launch_root])
                    hold_slack = early
                    setup_slack = period - late if period else math.inf
                summary["paths"] += paths
                summary["endpoints"] += 1
                if hold_slack < summary["hold"]:
                    summary["hold"] = hold_slack
                    summary["worst"] = record
                summary["setup"] = min(summary["setup"], setup_slack)
                if arguments.setup_list:
                    summary.setdefault("setups", []).append((setup_slack, record))
                if hold_slack < 0:
                    summary["violations"].append((hold_slack, record))
                if launch_edge != capture_edge:
                    pairs.setdefault((launch_root, launch_edge, capture_root, capture_edge, kind, route),
                                     []).append(record)
            else:
                pairs.setdefault((launch_root, launch_edge, capture_root, capture_edge, kind, route),
                                 []).append(record)
    print(f"endpoints: {endpoints} timing checks with a registered launch, {unchecked} checks on "
          f"unconnected clocks ({time.time() - started:.0f} s)")

    faults = 0

    def start_of(record, which):
        return trace_back(design, arrivals, record[3], record[4], which)

    # HOLD INSIDE ONE CLOCK
    for root, summary in sorted(inside.items(), key=lambda item: root_names[item[0]]):
        name = root_names[root]
        worst = summary["worst"]
        status = "FAIL" if summary["violations"] else "ok  "
        setup = (f"worst setup slack {summary['setup']:.3f} ns" if summary["setup"] != math.inf
                 else "no clock target for setup")
        print(f"{status} hold {name}: worst slack {summary['hold']:.3f} ns, {summary['endpoints']} "
              f"endpoints, {summary['paths']} paths, {setup} "
              f"(worst hold {start_of(worst, 3)} to {worst[5]})")
        for slack, record in sorted(summary["violations"], key=lambda item: item[0])[:arguments.list]:
            print(f"FAIL hold {name}: slack {slack:.3f} ns, {start_of(record, 3)} to {record[5]}")
        if summary["violations"]:
            faults += 1
        least = sorted(summary.get("setups", []), key=lambda item: item[0])[:arguments.setup_list]
        for slack, record in least:
            print(f"setup {name}: slack {slack:.3f} ns, {start_of(record, 4)} to {record[5]}")

    # CROSSINGS
    window_pairs = []
    path_hits = {}
    groups = {}                          # skew or phase rule line -> captures
    for key in sorted(pairs, key=lambda k: (root_names[k[0]], k[1], root_names[k[2]], k[3])):
        launch_root, launch_edge, capture_root, capture_edge, kind, route = key
        records = pairs[key]
        launch_name = root_names[launch_root]
        capture_name = root_names[capture_root]
        source = rule_name(f"{launch_edge} {launch_name}")
        destination = rule_name(f"{capture_edge} {capture_name}")
        label = f"{edge_label(launch_name, launch_edge)} -> {edge_label(capture_name, capture_edge)}"
        paths = sum(record[2] for record in records)
        shift = 0.0
        period = None
        if kind == "reference":
            period = period_of(periods, capture_name)
            lowest = min(record[0] for record in records)
            shift = math.floor(lowest / period) * period
        earliest = min(records, key=lambda record: record[0])
        latest = max(records, key=lambda record: record[1])
        low = earliest[0] - shift
        high = latest[1] - shift
        folded = f", folded by {shift:.2f} ns into the {period:.2f} ns capture period" if period else ""
        frame = {"same": "one clock", "pll": "one PLL, outputs taken at zero phase",
                 "reference": "through the PLL reference", "own": "each clock from its own root"}[kind]
        print(f"pair {label}: {len(records)} endpoints, {paths} paths ({frame}{folded}), "
              f"delay {low:.3f} ns less hold to {high:.3f} ns with setup")

        maximum = find_rule(maximum_rules, source, destination)
        if kind != "same":
            if maximum is None:
                print(f"FAIL {label}: {high:.2f} ns, crossing not in the table "
                      f"({start_of(latest, 4)} to {latest[5]})")
                faults += 1
            elif maximum[2] == "sync":
                print(f"ok   {label}: synchronized (rule line {maximum[3]})")
            else:
                over = [r for r in records if r[1] - shift > maximum[2]]
                if over:
                    faults += 1
                    for record in sorted(over, key=lambda r: -r[1])[:arguments.list]:
                        print(f"FAIL {label}: {record[1] - shift:.2f} ns above {maximum[2]:.2f} ns "
                              f"(rule line {maximum[3]}, {start_of(record, 4)} to {record[5]})")
                    print(f"FAIL {label}: {len(over)} of {len(records)} endpoints above {maximum[2]:.2f} ns")
                else:
                    print(f"ok   {label}: longest {high:.2f} ns within {maximum[2]:.2f} ns "
                          f"(rule line {maximum[3]}, {start_of(latest, 4)} to {latest[5]})")

        for source_pattern, destination_pattern, cell_pattern, bound, number, rule_kind in path_rules:
            if not (source_pattern.fullmatch(source) and destination_pattern.fullmatch(destination)):
                continue
            named = [r for r in records if cell_pattern.search(r[5])]
            if not named:
                continue
            path_hits[number] = path_hits.get(number, 0) + len(named)
            if rule_kind != "maximum":
                groups.setdefault(number, []).extend(
                    (record, launch_root, capture_root, capture_edge, shift) for record in named)
                continue
            over = [r for r in named if r[1] - shift > bound]
            worst = max(named, key=lambda r: r[1])
            if over:
                faults += 1
                for record in sorted(over, key=lambda r: -r[1])[:arguments.list]:
                    print(f"FAIL {label}: {record[1] - shift:.2f} ns above {bound:.2f} ns "
                          f"(path line {number}, {start_of(record, 4)} to {record[5]})")
            else:
                print(f"ok   {label}: {len(named)} captures of path line {number} within {bound:.2f} ns, "
                      f"longest {worst[1] - shift:.2f} ns ({start_of(worst, 4)} to {worst[5]})")

        minimum = find_rule(minimum_rules, source, destination)
        if minimum is not None:
            under = [r for r in records if r[0] - shift < minimum[2]]
            if under:
                faults += 1
                for record in sorted(under, key=lambda r: r[0])[:arguments.list]:
                    print(f"FAIL {label}: {record[0] - shift:.2f} ns under the minimum {minimum[2]:.2f} ns "
                          f"(minimum line {minimum[3]}, {start_of(record, 3)} to {record[5]})")
                print(f"FAIL {label}: {len(under)} of {len(records)} endpoints under {minimum[2]:.2f} ns")
            else:
                print(f"ok   {label}: shortest {low:.2f} ns at or above {minimum[2]:.2f} ns "
                      f"(minimum line {minimum[3]}, {start_of(earliest, 3)} to {earliest[5]})")
        elif kind == "reference":
            print(f"FAIL {label}: phase set through a PLL reference but no minimum in the table")
            faults += 1
        if kind == "reference":
            window_pairs.append((label, records, shift, period, route, maximum, minimum,
                                 launch_root, capture_root))

    # CROSSING-COUNT WINDOW
    # Each side is widened by the voltage and temperature margin on its own,
    # and the PLL and reference allowances are added on both sides.
    allowance = PLL_STATIC_PHASE + PLL_JITTER + REFERENCE_JITTER + GLOBAL_NETWORK
    for label, records, shift, period, route, maximum, minimum, launch_root, capture_root in window_pairs:
        steps, shared = route
        reference_low, reference_high = total(steps)
        launch_span = insertion[launch_root]
        capture_span = insertion[capture_root]
        print(f"window {label}: reference route {reference_low:.3f} to {reference_high:.3f} ns "
              f"({', '.join(f'{design.name(step[0])} {step[2]:.3f}' for step in steps[1:])}), "
              f"{shared[0]:.3f} to {shared[1]:.3f} ns of it shared with the launch clock, "
              f"launch clock insertion {launch_span[0]:.3f} to {launch_span[1]:.3f} ns, "
              f"capture clock insertion {capture_span[0]:.3f} to {capture_span[1]:.3f} ns")
        print(f"window {label}: margins (assumed) {VOLTAGE_TEMPERATURE * 100:.0f} % of the typical value "
              f"of every delay, PLL static phase {PLL_STATIC_PHASE:.2f} ns, PLL jitter {PLL_JITTER:.2f} ns, "
              f"clk_bx jitter {REFERENCE_JITTER:.2f} ns, global networks {GLOBAL_NETWORK:.2f} ns")
        lows = []
        highs = []
        for record in records:
            launch_side, capture_side, hold, setup = record[6:10]
            launch_side = widen(launch_side)
            capture_side = widen(capture_side)
            lows.append(launch_side[0] - capture_side[1] - hold - allowance - shift)
            highs.append(launch_side[1] - capture_side[0] + setup + allowance - shift)
        low = min(lows)
        high = max(highs)
        bound_low = minimum[2] if minimum else None
        bound_high = maximum[2] if maximum and maximum[2] != "sync" else None
        inside_window = bound_low is not None and bound_high is not None and bound_low <= low and high <= bound_high
        status = "ok  " if inside_window else "FAIL"
        limits = (f"{bound_low:.2f} to {bound_high:.2f} ns" if bound_low is not None and bound_high is not None
                  else "no bounds")
        print(f"{status} window {label}: {low:.2f} to {high:.2f} ns with margins against {limits}"
              + (f", {low - bound_low:.2f} ns above the minimum and {bound_high - high:.2f} ns under the maximum"
                 if bound_low is not None and bound_high is not None else ""))
        if not inside_window:
            faults += 1

    if not pairs and not inside:
        print("FAIL SDF check cannot run: no register-to-register path found")
        return CANNOT_RUN
    for rule in path_rules:
        if rule[4] not in path_hits:
            print(f"FAIL SDF check cannot run: path line {rule[4]} matches no capture cell")
            return CANNOT_RUN

    # SKEW OF NAMED CAPTURES
    # The spread runs from the earliest arrival less hold to the latest with
    # setup over every capture of the rule.
    for rule in path_rules:
        if rule[5] != "skew":
            continue
        captures = groups[rule[4]]
        earliest = min(captures, key=lambda c: c[0][0] - c[4])
        latest = max(captures, key=lambda c: c[0][1] - c[4])
        low = earliest[0][0] - earliest[4]
        high = latest[0][1] - latest[4]
        status = "FAIL" if high - low > rule[3] else "ok  "
        print(f"{status} skew of path line {rule[4]}: {len(captures)} captures, {high - low:.2f} ns "
              f"{'above' if status == 'FAIL' else 'within'} {rule[3]:.2f} ns (earliest {low:.2f} ns at "
              f"{earliest[0][5]}, latest {high:.2f} ns at {latest[0][5]})")
        if status == "FAIL":
            faults += 1

    # SCLK PHASE
    for rule in path_rules:
        if rule[5] != "phase":
            continue
        try:
            faults += check_sclk_phase(rule, groups[rule[4]])
        except CannotRun as error:
            print(f"FAIL SDF check cannot run: path line {rule[4]}: {error}")
            return CANNOT_RUN
    print(f"{len(inside)} clocks checked for hold, {sum(1 for k in pairs if k[4] != 'same')} crossing pairs, "
          f"{faults} failing groups, {time.time() - started:.0f} s")
    return FAULT if faults else 0


if __name__ == "__main__":
    # A crash must not look like a timing fault, so it leaves with status 2.
    try:
        status = main()
    except CannotRun as error:
        print(f"FAIL SDF check cannot run: {error}")
        status = CANNOT_RUN
    except Exception as error:
        print(f"FAIL SDF check cannot run: {type(error).__name__}: {error}")
        status = CANNOT_RUN
    sys.exit(status)
