#!/usr/bin/env python3
import argparse
import concurrent.futures
import os
import pathlib
import re
import shlex
import shutil
import subprocess
import sys
import time

ROOT = pathlib.Path(__file__).resolve().parents[2]
MODELS = ROOT / "tests" / "models"
TESTBENCH = ROOT / "tests" / "tb"
STIMULUS = ROOT / "tests" / "cases" / "stimulus"
CLOSING = re.compile(r"^(\d+) passed, (\d+) failed$")

MODEL_FILES = ["EHXPLLL.v", "DCSC.v", "ECLKSYNCB.v", "CLKDIVF.v", "DELAYF.v", "DELAYG.v", "IDDRX2F.v", "ODDRX2F.v",
               "IDDRX1F.v", "ODDRX1F.v", "transport_line.v", "oscillator.v", "timing_system.v",
               "link_transmitter.v", "link_receiver.v", "rgmii_host.v", "capture_window.v"]

# Warnings that behavioural models and testbenches raise by their nature:
# blocking assignments in clocked processes, run-time delays and models that
# drive one signal from several processes.
VERILATOR_WAIVERS = ["-Wno-BLKSEQ", "-Wno-ZERODLY", "-Wno-SYNCASYNCNET", "-Wno-MULTIDRIVEN",
                     "-Wno-UNUSEDSIGNAL"]


class Run:
    def __init__(self, name, group, expect, arguments, line):
        self.name = name
        self.group = group
        self.expect = expect
        self.arguments = arguments
        self.line = line
        self.top = "tb_top"
        self.case = None
        self.plusargs = []
        for argument in arguments:
            if argument.startswith("case="):
                self.case = argument[5:]
            elif argument.startswith("top="):
                self.top = argument[4:]
            elif argument.startswith("+"):
                self.plusargs.append(argument)
            else:
                raise ValueError(f"line {line}: argument '{argument}' is neither case=, top= nor a plusarg")


def read_runs(path):
    runs = []
    names = set()
    for number, line in enumerate(path.read_text().splitlines(), 1):
        text = line.split("#", 1)[0].split()
        if not text:
            continue
        if len(text) < 3 or text[1] not in ("ci", "release") or text[2] not in ("pass", "fail"):
            raise ValueError(f"{path}: line {number} is not 'name ci|release pass|fail arguments'")
        if text[0] in names:
            raise ValueError(f"{path}: run {text[0]} is listed twice")
        names.add(text[0])
        runs.append(Run(text[0], text[1], text[2], text[3:], number))
    if not runs:
        raise ValueError(f"{path}: no runs")
    return runs


def read_known(path, names):
    known = {}
    for number, line in enumerate(path.read_text().splitlines(), 1):
        text = line.strip()
        if not text or text.startswith("#"):
            continue
        parts = text.split(None, 1)
        if len(parts) < 2:
            raise ValueError(f"{path}: line {number} has no reason")
        if parts[0] not in names:
            raise ValueError(f"{path}: line {number} names {parts[0]}, which is not a run")
        known[parts[0]] = parts[1]
    return known


def command(arguments, log, cwd=ROOT, timeout=None):
    with open(log, "w") as handle:
        result = subprocess.run(arguments, cwd=cwd, stdout=handle, stderr=subprocess.STDOUT, timeout=timeout)
    return result.returncode


def design_sources(rtl, top_dir):
    if top_dir:
        top = pathlib.Path(top_dir).resolve()
        sources = sorted(str(p) for p in (rtl / "io").glob("*.v"))
        sources += sorted(str(p) for p in top.glob("*.v"))
        return sources, [str(top)]
    sources = sorted(str(p) for p in rtl.glob("*/*.v"))
    if not any(pathlib.Path(p).name == "tcs_top.v" for p in sources):
        raise FileNotFoundError(f"{rtl}/*/tcs_top.v does not exist, so the top-level testbench cannot be built")
    return sources, sorted(str(p) for p in rtl.iterdir() if p.is_dir())


def build(simulator, top, build_dir, rtl, top_dir, jobs, coverage=False, extra=()):
    sources, includes = design_sources(rtl, top_dir) if top == "tb_top" else (
        sorted(str(p) for p in (rtl / "io").glob("*.v")), [])
    models = [str(MODELS / name) for name in MODEL_FILES]
    files = models + sources + [str(TESTBENCH / f"{top}.v")]
    if top == "tb_top":
        files.insert(-1, str(TESTBENCH / "ram_crossings.v"))
    include_dirs = includes + [str(TESTBENCH), str(MODELS)]
    out = build_dir / simulator / top
    shutil.rmtree(out, ignore_errors=True)
    out.mkdir(parents=True)
    log = out / "build.log"
    if simulator == "icarus":
        arguments = ["iverilog", "-g2012", "-Wall", "-Wno-timescale", "-s", top, "-o", str(out / f"{top}.vvp")]
        arguments += [f"-I{path}" for path in include_dirs] + files
        binary = ["vvp", "-n", str(out / f"{top}.vvp")]
    else:
        # Loops over 864-bit frames are not unrolled, which keeps the C++
        # small enough to compile in well under a minute.
        arguments = ["verilator", "--binary", "--timing", "--unroll-count", "4", "--build-jobs", str(jobs),
                     "-Wall", "-Wno-fatal"] + VERILATOR_WAIVERS
        if coverage:
            arguments.append("--coverage-line")
        arguments += list(extra)
        arguments += [f"-I{path}" for path in include_dirs]
        arguments += ["--top-module", top, "-Mdir", str(out / "obj")] + files
        binary = [str(out / "obj" / f"V{top}")]
    started = time.time()
    status = command(arguments, log)
    if status != 0:
        print(f"build of {top} with {simulator} failed, see {log}")
        print("".join(log.read_text().splitlines(keepends=True)[-20:]))
        return None
    print(f"built {top} with {simulator} in {time.time() - started:.0f} s")
    return binary


def expected_files(build_dir, cases):
    out = build_dir / "expected"
    out.mkdir(parents=True, exist_ok=True)
    model = out / "model_case.vvp"
    if command(["iverilog", "-g2012", "-s", "model_case", "-o", str(model),
                str(ROOT / "model" / "sorter_model.v"), str(ROOT / "model" / "model_case.v")],
               out / "model_case.log") != 0:
        raise RuntimeError(f"the reference model does not build, see {out / 'model_case.log'}")
    for case in sorted(cases):
        source = STIMULUS / f"{case}.case"
        if not source.exists():
            raise FileNotFoundError(f"{source} does not exist")
        if command(["vvp", "-n", str(model), f"+case={source}", f"+expected={out / case}.exp"],
                   out / f"{case}.log") != 0:
            raise RuntimeError(f"the reference model rejects {source}, see {out / case}.log")
    return out


def execute(run, binary, build_dir, expected, simulator, timeout, seed, coverage=False):
    arguments = list(binary)
    if simulator == "verilator":
        arguments.append("+verilator+quiet")
        if coverage:
            arguments.append(f"+verilator+coverage+file+{build_dir / simulator / run.name}.dat")
    if run.case:
        arguments += [f"+case={STIMULUS / run.case}.case", f"+expected={expected / run.case}.exp"]
    arguments += run.plusargs + [f"+seed={seed}"]
    log = build_dir / simulator / f"{run.name}.log"
    started = time.time()
    try:
        status = command(arguments, log, timeout=timeout)
        note = "" if status == 0 else f"exit {status}"
    except subprocess.TimeoutExpired:
        status, note = -1, f"time-out after {timeout} s"
    seconds = time.time() - started
    passed = failed = None
    for line in log.read_text(errors="replace").splitlines():
        match = CLOSING.match(line.strip())
        if match:
            passed, failed = int(match.group(1)), int(match.group(2))
    if passed is None and not note:
        note = "no closing line"
    clean = status == 0 and passed is not None and passed > 0 and failed == 0
    failing = status == 0 and passed is not None and failed > 0
    if run.expect == "pass":
        ok = clean
    else:
        ok = failing
        if clean:
            note = "passed but must fail"
    return run, ok, passed, failed, seconds, note, log


def main():
    parser = argparse.ArgumentParser(description="Run the top-level testbench over its list of runs.")
    parser.add_argument("--simulator", choices=["icarus", "verilator"], default="verilator")
    parser.add_argument("--set", choices=["ci", "release"], default="ci", help="ci runs the short set")
    parser.add_argument("--runs", type=pathlib.Path, default=TESTBENCH / "runs.txt")
    parser.add_argument("--known", type=pathlib.Path, default=TESTBENCH / "known_misses.txt")
    parser.add_argument("--rtl", type=pathlib.Path, default=ROOT / "rtl",
                        help="design tree with one folder per unit, rtl/ by default")
    parser.add_argument("--top-dir", help="directory with another tcs_top.v and tb_design.vh")
    parser.add_argument("--build", type=pathlib.Path, default=ROOT / "build" / "tbtop" / "run")
    parser.add_argument("--only", nargs="*", help="run only these names")
    parser.add_argument("--jobs", type=int, default=2)
    parser.add_argument("--timeout", type=int, default=3600, help="seconds per run")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--cases", type=pathlib.Path, help="folder of the case files, tests/cases/stimulus by default")
    parser.add_argument("--coverage", action="store_true", help="Verilator line coverage, one file per run")
    parser.add_argument("--verilator-flags", default="", help="more Verilator build flags, in one string")
    arguments = parser.parse_args()
    global STIMULUS
    if arguments.cases:
        STIMULUS = arguments.cases.resolve()

    for tool in ("iverilog", "vvp", "verilator"):
        if shutil.which(tool) is None:
            print(f"missing tool: {tool}")
            return 1

    try:
        runs = read_runs(arguments.runs)
        known = read_known(arguments.known, {run.name for run in runs})
    except (OSError, ValueError) as error:
        print(error)
        return 1
    if arguments.only:
        missing = set(arguments.only) - {run.name for run in runs}
        if missing:
            print(f"not in {arguments.runs}: {' '.join(sorted(missing))}")
            return 1
        runs = [run for run in runs if run.name in arguments.only]
    elif arguments.set == "ci":
        runs = [run for run in runs if run.group == "ci"]

    build_dir = arguments.build.resolve()
    build_dir.mkdir(parents=True, exist_ok=True)
    try:
        expected = expected_files(build_dir, {run.case for run in runs if run.case})
        binaries = {}
        for top in sorted({run.top for run in runs}):
            binaries[top] = build(arguments.simulator, top, build_dir, arguments.rtl.resolve(), arguments.top_dir,
                                  arguments.jobs, arguments.coverage, shlex.split(arguments.verilator_flags))
    except (OSError, RuntimeError) as error:
        print(error)
        return 1

    results = []
    with concurrent.futures.ThreadPoolExecutor(max_workers=arguments.jobs) as pool:
        futures = []
        for run in runs:
            if binaries[run.top] is None:
                results.append((run, False, None, None, 0.0, "build failed", None))
                continue
            futures.append(pool.submit(execute, run, binaries[run.top], build_dir, expected,
                                       arguments.simulator, arguments.timeout, arguments.seed,
                                       arguments.coverage))
        for future in concurrent.futures.as_completed(futures):
            results.append(future.result())

    order = {run.name: index for index, run in enumerate(runs)}
    results.sort(key=lambda result: order[result[0].name])
    lines = [f"{'run':28} {'result':8} {'passed':>8} {'failed':>8} {'seconds':>8}  note"]
    for run, ok, passed, failed, seconds, note, _ in results:
        shown = "-" if passed is None else str(passed)
        lost = "-" if failed is None else str(failed)
        lines.append(f"{run.name:28} {'ok' if ok else 'FAIL':8} {shown:>8} {lost:>8} {seconds:8.1f}  {note}")
    failures = {result[0].name for result in results if not result[1]}
    ran = {result[0].name for result in results}
    new = sorted(failures - set(known))
    fixed = sorted((set(known) & ran) - failures)
    lines.append("")
    lines.append(f"{arguments.simulator}: {len(results)} runs, {len(failures)} failed, "
                 f"{len(failures & set(known))} of them known")
    for name in new:
        lines.append(f"new failure: {name}")
    for name in fixed:
        lines.append(f"known miss now passes, take it off {arguments.known.name}: {name}")
    report = "\n".join(lines)
    print(report)
    (build_dir / f"summary_{arguments.simulator}.txt").write_text(report + "\n")
    return 1 if new or fixed else 0


if __name__ == "__main__":
    sys.exit(main())
