#!/usr/bin/env python3
import argparse
import os
import re
import shutil
import signal
import subprocess
import sys
import time

import apply

ROOT = apply.ROOT
MINIMUM_ROWS = 3
CHECK_TIMEOUT = 1800

# Icarus runs of the core testbench take minutes per case, so mutants are
# judged under Verilator alone, whose build time dominates the run.
CORE_SIMULATOR = "verilator"
CASE_TIMEOUT = "60"

# Verilator's C++ is compiled at -O0, passed down through MAKEFLAGS because
# run.sh has no option for it. A build takes 46 s instead of 113 s and a case
# runs in under a second.
CORE_ENVIRONMENT = {"TB_TIMEOUT": CASE_TIMEOUT, "MAKEFLAGS": "OPT_FAST=-O0 OPT_GLOBAL=-O0"}

# A mutant changes one source, so most of Verilator's C++ files are the same
# as in the baseline build. Where ccache is installed they are taken from its
# cache, which brings a mutant build down to about 20 s. Paths are hashed
# relative to build/, so the copies of the tree in different runs share it.
CACHE = os.path.join(ROOT, "build", "ccache")
if shutil.which("ccache"):
    CORE_ENVIRONMENT.update({"OBJCACHE": "ccache", "CCACHE_DIR": CACHE,
                             "CCACHE_BASEDIR": os.path.realpath(os.path.join(ROOT, "build"))})

CHECK_FILES = {"core": ".v", "pins": ".lpf"}
PINS_COMMAND = ["python3", "scripts/check_pins.py", "--ports", "tests/cases/pins/ports.txt", "--doc", "doc/pinout.rst"]


class Verdict:
    def __init__(self, state, detail=""):
        self.state = state          # passed, failed, unbuilt or error
        self.detail = detail


def snapshot(build):
    """Copy of the tree that every check of one run works in."""
    tree = os.path.join(build, "tree")
    shutil.rmtree(tree, ignore_errors=True)
    shutil.copytree(ROOT, tree, symlinks=True, ignore=lambda folder, names:
                    [name for name in names if folder == ROOT and name in ("build", ".git")])
    return tree


def execute(command, tree, log_path, environment=None):
    """Exit status and output lines of a check; None for the status on a time-out."""
    with open(log_path, "w") as log:
        log.write("$ %s\n" % " ".join(command))
        log.flush()
        try:
            process = subprocess.Popen(command, cwd=tree, stdout=log, stderr=subprocess.STDOUT,
                                       env=dict(os.environ, **(environment or {})), start_new_session=True)
        except OSError as error:
            log.write("cannot start: %s\n" % error)
            status = None
        else:
            # The simulators run in the check's own process group, which is
            # ended as a whole on a time-out.
            try:
                status = process.wait(timeout=CHECK_TIMEOUT)
            except subprocess.TimeoutExpired:
                os.killpg(process.pid, signal.SIGKILL)
                process.wait()
                log.write("time-out after %d s\n" % CHECK_TIMEOUT)
                status = None
    with open(log_path) as log:
        return status, log.read().splitlines()


# CHECKS
def core_check(tree, directory, cases, shared_model, mutant=None):
    build = os.path.join(directory, "tbcore")
    os.makedirs(build, exist_ok=True)

    # Every check shares one build of the reference model, which no row
    # changes. The tree is copied with its file times, so make rebuilds the
    # model only when its sources change.
    os.makedirs(shared_model, exist_ok=True)
    link = os.path.join(build, "model")
    if not os.path.islink(link):
        os.symlink(shared_model, link)

    command = ["tests/tb_core/run.sh", "--simulator", CORE_SIMULATOR, "--build", build]
    if mutant:
        command += ["--replace", mutant]
    if cases != ["all"]:
        command += cases
    status, lines = execute(command, tree, os.path.join(directory, "check.log"), CORE_ENVIRONMENT)

    failures = [line for line in lines if line.startswith("FAIL run.sh:")]
    if status is None:
        return Verdict("error", lines[-1] if len(lines) > 1 else "run.sh did not start")
    if failures:
        state = "unbuilt" if "build failed" in failures[0] else "error"
        return Verdict(state, failures[0])
    if mutant and "replaced: %s" % os.path.realpath(mutant) not in lines:
        return Verdict("error", "run.sh did not report the replacement")
    if status == 0:
        summary = [line for line in lines if re.match(r"^\d+ passed, \d+ failed$", line)]
        if not summary:
            return Verdict("error", "no closing count from run.sh")
        return Verdict("passed", summary[-1])
    # A listed miss that passes fails run.sh as well, but it cannot come from
    # a planted fault, so it is taken as a check error.
    verdicts = [line for line in lines
                if line.startswith(("unexpected failure: ", "listed miss fails ahead of the formatter: "))]
    passing = [line for line in lines if line.startswith("listed miss now passes: ")]
    if not verdicts:
        detail = passing[0] if passing else "run.sh failed with status %d and no verdict" % status
        return Verdict("error", detail)
    cases_failed = [line for line in lines if re.match(r"^FAIL (?!run\.sh:)\S+: ", line)]
    return Verdict("failed", verdicts[0] + ("" if not cases_failed else ", " + cases_failed[0]))


def pins_check(tree, directory, lpf):
    command = PINS_COMMAND + ["--lpf", lpf]
    status, lines = execute(command, tree, os.path.join(directory, "check.log"))
    last = lines[-1] if lines else ""
    if status == 0 and re.match(r"^check_pins: \d+ ports on \d+ pins, no faults$", last):
        return Verdict("passed", last)
    if status == 1 and re.match(r"^check_pins: \d+ fault\(s\)$", last):
        faults = [line for line in lines[1:-1] if not line.startswith("$ ")]
        if any("unparsed line" in line for line in faults):
            return Verdict("unbuilt", next(line for line in faults if "unparsed line" in line))
        return Verdict("failed", faults[0].split(": ", 1)[-1] if faults else last)
    return Verdict("error", "check_pins gave status %s and '%s'" % (status, last))


def case_list(row):
    return [name for name in re.split(r"[ ,]+", row["cases"].strip()) if name]


def run_check(tree, row, directory, model, mutant=None, cases=None):
    if row["check"] == "core":
        return core_check(tree, directory, cases or case_list(row), model, mutant)
    if row["check"] == "pins":
        return pins_check(tree, directory, mutant or os.path.join(tree, row["file"]))
    return Verdict("error", "unknown check %s" % row["check"])


def main():
    parser = argparse.ArgumentParser(description="Plant every active row of the mutant table and require its check to fail.")
    parser.add_argument("--table", default=os.path.join(ROOT, apply.TABLE))
    parser.add_argument("--build", default=os.path.join(ROOT, "build", "mutants"))
    parser.add_argument("--only", nargs="+", metavar="ID", help="run these rows alone")
    parser.add_argument("--partial", action="store_true", help="leave out the rule on the number and kind of rows")
    parser.add_argument("--model", help="build folder of the reference model (default BUILD/model)")
    args = parser.parse_args()
    sys.stdout.reconfigure(line_buffering=True)
    begin = time.time()

    try:
        rows, _ = apply.read_table(args.table)
    except (OSError, apply.TableError) as error:
        print("FAIL mutants: %s" % error)
        return 1
    if args.only:
        missing = sorted(set(args.only) - {row["id"] for row in rows})
        if missing:
            print("FAIL mutants: no rows %s" % ", ".join(missing))
            return 1
        rows = [row for row in rows if row["id"] in args.only]
    build = os.path.abspath(args.build)
    os.makedirs(build, exist_ok=True)

    # SNAPSHOT
    # The baselines and every mutant see the same files, even if the working
    # tree is edited during the run.
    tree = snapshot(build)
    model = os.path.abspath(args.model or os.path.join(build, "model"))

    # APPLY
    results = {}
    mutants = {}
    for row in rows:
        if row["status"] != "active":
            continue
        directory = os.path.join(build, row["id"])
        shutil.rmtree(directory, ignore_errors=True)
        if CHECK_FILES.get(row["check"]) != os.path.splitext(row["file"])[1]:
            results[row["id"]] = ("cannot apply", "check %s does not take %s" % (row["check"], row["file"]))
            continue
        try:
            path, number = apply.write_mutant(row, directory, tree)
        except apply.CannotApply as error:
            results[row["id"]] = ("cannot apply", str(error))
            continue
        mutants[row["id"]] = (path, number)

    # BASELINES
    # A check that already fails on the design as it stands would make every
    # mutant look caught, so each check must first pass unchanged.
    baselines = {}
    for check in ("core", "pins"):
        applied = [row for row in rows if row["id"] in mutants and row["check"] == check]
        if not applied:
            continue
        directory = os.path.join(build, "baseline-" + check)
        shutil.rmtree(directory, ignore_errors=True)
        os.makedirs(directory)
        cases = None
        if check == "core":
            wanted = [case_list(row) for row in applied]
            cases = ["all"] if ["all"] in wanted else sorted({name for names in wanted for name in names})
        baselines[check] = run_check(tree, applied[0], directory, model, cases=cases)
        print("baseline %s: %s (%s)" % (check, baselines[check].state, baselines[check].detail))

    # MUTANTS
    for row in rows:
        if row["id"] not in mutants:
            continue
        path, number = mutants[row["id"]]
        baseline = baselines[row["check"]]
        if baseline.state != "passed":
            results[row["id"]] = ("cannot judge", "the %s check fails without the mutant" % row["check"])
            continue
        started = time.time()
        verdict = run_check(tree, row, os.path.dirname(path), model, mutant=path)
        seconds = time.time() - started
        label = {"failed": "caught", "passed": "NOT CAUGHT", "unbuilt": "does not build",
                 "error": "check error"}[verdict.state]
        results[row["id"]] = (label, "line %d, %.0f s: %s" % (number, seconds, verdict.detail))

    # REPORT
    counts = {}
    for row in rows:
        if row["status"] == "equivalent":
            label, detail = "equivalent", "listed, not run"
        else:
            label, detail = results[row["id"]]
        counts[label] = counts.get(label, 0) + 1
        print("%-4s %-14s %s %s: %s" % (row["id"], label, row["file"], row["operator"], detail))

    active = [row for row in rows if row["status"] == "active"]
    problems = []
    if not args.partial and not args.only:
        if len(active) < MINIMUM_ROWS:
            problems.append("%d active rows, at least %d are needed" % (len(active), MINIMUM_ROWS))
        if not any(not row["file"].startswith("rtl/") for row in active):
            problems.append("no active row in the constraints or flow settings")
    for problem in problems:
        print("FAIL mutants: %s" % problem)

    caught = counts.get("caught", 0)
    print("mutants: %s in %.0f s" % (", ".join("%d %s" % (counts[label], label) for label in sorted(counts)) or "no rows",
                                      time.time() - begin))
    return 0 if caught == len(active) and active and not problems else 1


if __name__ == "__main__":
    sys.exit(main())
