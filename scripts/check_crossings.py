#!/usr/bin/env python3
import json
import re
import sys


def clock_name(edge):
    if edge == "<async>":
        return edge
    match = re.fullmatch(r"(posedge|negedge) (.+)", edge)
    if not match:
        raise ValueError(f"unparsed clock edge '{edge}'")
    return match.group(2)


def load_table(path):
    rules = []
    with open(path) as table:
        for number, line in enumerate(table, 1):
            text = line.split("#", 1)[0].strip()
            if not text:
                continue
            fields = text.split()
            if len(fields) != 3:
                raise ValueError(f"{path}:{number}: expected 'FROM TO BOUND', got '{text}'")
            source, destination, bound = fields
            if bound != "sync":
                bound = float(bound)
            rules.append((re.compile(source), re.compile(destination), bound, number))
    if not rules:
        raise ValueError(f"{path}: no crossing rules")
    return rules


def path_delay(path):
    return sum(step["delay"] for step in path["path"])


def main():
    if len(sys.argv) != 3:
        print("usage: check_crossings.py REPORT.json CROSSINGS.tsv", file=sys.stderr)
        return 2
    report_path, table_path = sys.argv[1:]
    try:
        with open(report_path) as report_file:
            report = json.load(report_file)
        rules = load_table(table_path)
        paths = report["critical_paths"]
    except (OSError, ValueError, KeyError) as error:
        print(f"FAIL crossing check cannot run: {error}")
        return 1

    faults = 0
    crossings = 0
    for path in paths:
        try:
            source = clock_name(path["from"])
            destination = clock_name(path["to"])
        except (KeyError, ValueError) as error:
            print(f"FAIL unparsed path entry: {error}")
            faults += 1
            continue
        if source == destination or "<async>" in (source, destination):
            continue
        crossings += 1
        delay = path_delay(path)
        rule = next((r for r in rules if r[0].fullmatch(source) and r[1].fullmatch(destination)), None)
        if rule is None:
            print(f"FAIL {source} -> {destination}: {delay:.2f} ns, crossing not in the table")
            faults += 1
        elif rule[2] == "sync":
            print(f"ok   {source} -> {destination}: {delay:.2f} ns, synchronized (rule line {rule[3]})")
        elif delay > rule[2]:
            print(f"FAIL {source} -> {destination}: {delay:.2f} ns above {rule[2]:.2f} ns (rule line {rule[3]})")
            faults += 1
        else:
            print(f"ok   {source} -> {destination}: {delay:.2f} ns within {rule[2]:.2f} ns (rule line {rule[3]})")

    print(f"{crossings} crossings, {faults} faults")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
