#!/usr/bin/env python3
import argparse
import os
import re
import subprocess
import sys

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), "..", "..", ".."))
HERE = os.path.join("tests", "cases", "mutants")
BUILD = os.path.join("build", "mutants", "selftest")
MODEL = os.path.join("build", "mutants", "model")      # shared with make mutants

# table, the rows that --quick runs (None for all of them), and the verdict
# the runner must give each row
RUNS = [
    ("selftest_cannot_apply.tsv", None, {
        "x1": "cannot apply",       # anchor text missing from the file
        "x2": "cannot apply",       # only a comment changed, which no operator does
        "x3": "cannot apply",       # two equal lines, neither after the context line
        "x4": "cannot apply",       # operator that has nothing to do with an LPF line
    }),
    ("selftest_core.tsv", ["x5"], {
        "x5": "NOT CAUGHT",         # merge parity after reset, reloaded before any cell
        "x6": "does not build",     # read_data left undriven, which Verilator's lint refuses
        "x7": "caught",             # touched flags of the other parity
    }),
]


def main():
    parser = argparse.ArgumentParser(description="The mutant runner must fail on rows it cannot apply or judge.")
    parser.add_argument("--quick", action="store_true",
                        help="of the tables that need the core testbench, run only the row that is not caught")
    args = parser.parse_args()

    faults = 0
    for table, quick_rows, expected in RUNS:
        name = os.path.splitext(table)[0]
        command = [sys.executable, os.path.join("scripts", "mutants", "run.py"), "--partial",
                   "--table", os.path.join(HERE, table), "--build", os.path.join(BUILD, name),
                   "--model", MODEL]
        if args.quick and quick_rows:
            command += ["--only"] + quick_rows
            expected = {row: expected[row] for row in quick_rows}
        result = subprocess.run(command, cwd=ROOT, capture_output=True, text=True)
        verdicts = {}
        for line in result.stdout.splitlines():
            match = re.match(r"^(\w+)\s+(caught|NOT CAUGHT|cannot apply|cannot judge|does not build|check error|equivalent)\s", line)
            if match:
                verdicts[match.group(1)] = match.group(2)
        problems = []
        if result.returncode != 1:
            problems.append("runner exit status %d, expected 1" % result.returncode)
        for row, verdict in sorted(expected.items()):
            if verdicts.get(row) != verdict:
                problems.append("%s: runner said '%s', expected '%s'" % (row, verdicts.get(row, "nothing"), verdict))
        for row in sorted(set(verdicts) - set(expected)):
            problems.append("%s: unexpected row" % row)
        if problems:
            faults += 1
            print("FAIL %s" % table)
            for problem in problems:
                print("    %s" % problem)
            print(result.stdout + result.stderr)
        else:
            print("PASS %s: %s" % (table, ", ".join("%s %s" % item for item in sorted(verdicts.items()))))
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
