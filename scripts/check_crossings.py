#!/usr/bin/env python3
import json
import re
import sys

# Exit status 1 marks a crossing over its bound or missing from the table, 2 a
# check that could not run. An exploration run tolerates 1 and never 2.
FAULT = 1
CANNOT_RUN = 2


class Unparsed(Exception):
    pass


def clock_name(edge):
    if edge == "<async>":
        return edge
    match = re.fullmatch(r"(posedge|negedge) (\S+)", edge)
    if not match:
        raise Unparsed(f"clock edge '{edge}'")
    return match.group(2)


# A capture or launch on a falling edge has half a clock less, so the table
# names it apart, as "negedge:CLOCK".
def rule_name(edge):
    name = clock_name(edge)
    return f"negedge:{name}" if edge.startswith("negedge ") else name


def load_table(path):
    rules = []
    with open(path) as table:
        for number, line in enumerate(table, 1):
            text = line.split("#", 1)[0].strip()
            if not text:
                continue
            fields = text.split()
            if len(fields) != 3:
                raise Unparsed(f"{path}:{number}: expected 'FROM TO BOUND', got '{text}'")
            source, destination, bound = fields
            if bound != "sync":
                try:
                    bound = float(bound)
                except ValueError:
                    raise Unparsed(f"{path}:{number}: bound '{bound}' is neither a number nor 'sync'")
            try:
                rules.append((re.compile(source), re.compile(destination), bound, number))
            except re.error as error:
                raise Unparsed(f"{path}:{number}: {error}")
    if not rules:
        raise Unparsed(f"{path}: no crossing rules")
    return rules


def label(edge):
    return edge if edge.startswith("negedge ") else clock_name(edge)


def read_path(entry):
    """Return source clock, destination clock, delay, a printed name and end cells of one path."""
    if not isinstance(entry, dict):
        raise Unparsed(f"path entry of type {type(entry).__name__}")
    try:
        source = clock_name(entry["from"])
        destination = clock_name(entry["to"])
        steps = entry["path"]
        if not isinstance(steps, list) or not steps:
            raise Unparsed(f"{entry['from']} -> {entry['to']}: no path steps")
        delay = 0.0
        for step in steps:
            if not isinstance(step["delay"], (int, float)):
                raise Unparsed(f"{entry['from']} -> {entry['to']}: delay '{step['delay']}'")
            delay += step["delay"]
        first = steps[0]["from"]["cell"]
        last = steps[-1]["to"]["cell"]
        name = f"{label(entry['from'])} -> {label(entry['to'])}"
        source_rule = rule_name(entry["from"])
        destination_rule = rule_name(entry["to"])
    except (KeyError, TypeError) as error:
        raise Unparsed(f"missing or malformed field {error}")
    return source, destination, delay, name, first, last, source_rule, destination_rule


def main():
    if len(sys.argv) != 3:
        print("usage: check_crossings.py REPORT.json CROSSINGS.tsv", file=sys.stderr)
        return CANNOT_RUN
    report_path, table_path = sys.argv[1:]
    try:
        with open(report_path) as report_file:
            report = json.load(report_file)
        rules = load_table(table_path)
        paths = report["critical_paths"]
        if not isinstance(paths, list):
            raise Unparsed("critical_paths is not a list")
    except (OSError, ValueError, KeyError, TypeError, Unparsed) as error:
        print(f"FAIL crossing check cannot run: {error}")
        return CANNOT_RUN

    # CROSSINGS
    unparsed = 0
    faults = 0
    crossings = 0
    for entry in paths:
        try:
            source, destination, delay, name, first, last, source_rule, destination_rule = read_path(entry)
        except Unparsed as error:
            print(f"FAIL unparsed path entry: {error}")
            unparsed += 1
            continue
        if source == destination or "<async>" in (source, destination):
            continue
        crossings += 1
        ends = f"{first} to {last}"
        rule = next((r for r in rules if r[0].fullmatch(source_rule) and r[1].fullmatch(destination_rule)), None)
        if rule is None:
            print(f"FAIL {name}: {delay:.2f} ns, crossing not in the table ({ends})")
            faults += 1
        elif rule[2] == "sync":
            print(f"ok   {name}: {delay:.2f} ns, synchronized (rule line {rule[3]})")
        elif delay > rule[2]:
            print(f"FAIL {name}: {delay:.2f} ns above {rule[2]:.2f} ns "
                  f"(rule line {rule[3]}, {ends})")
            faults += 1
        else:
            print(f"ok   {name}: {delay:.2f} ns within {rule[2]:.2f} ns "
                  f"(rule line {rule[3]}, {ends})")

    # A report without a single crossing means nextpnr left out the
    # cross-domain section, because every build of this design has some.
    if crossings == 0 and not unparsed:
        print("FAIL crossing check cannot run: no cross-domain paths in the report")
        unparsed += 1

    print(f"{crossings} crossings, {faults} over their bound or not in the table, {unparsed} unparsed")
    if unparsed:
        return CANNOT_RUN
    return FAULT if faults else 0


if __name__ == "__main__":
    sys.exit(main())
