#!/usr/bin/env python3
import argparse
import concurrent.futures
import pathlib
import re
import shutil
import subprocess
import sys
import time

ROOT = pathlib.Path(__file__).resolve().parents[2]
HERE = ROOT / "tests" / "tb_link"
MODELS = ROOT / "tests" / "models"
KNOWN_MISSES = HERE / "known_misses.txt"

MODEL_FILES = [MODELS / name for name in ("DELAYF.v", "ECLKSYNCB.v", "CLKDIVF.v", "IDDRX2F.v", "transport_line.v")]
DESIGN = [ROOT / "rtl" / "io" / "lvds_rx_lane.v", ROOT / "rtl" / "io" / "edge_clock_side.v",
          ROOT / "rtl" / "common" / "crc16_word.v"] + sorted((ROOT / "rtl" / "link").glob("*.v"))
BENCH = HERE / "tb_link.sv"
INCLUDES = [HERE / "tb_link_setup.svh", HERE / "tb_link_runs.svh", MODELS / "model_seed.vh"]


# The bench does integer arithmetic on narrower vectors, and the models
# and the bench wait for delays computed at run time.
VERILATOR_WAIVERS = ["-Wno-WIDTHTRUNC", "-Wno-WIDTHEXPAND", "-Wno-ZERODLY"]

# The eye centre run places its bit edges between taps, which a sampling
# window would blur.
RUN_PLUSARGS = {"centres": ["+iddr_window_ps=0"]}

TOOLS = {"icarus": ["iverilog", "vvp"], "verilator": ["verilator"]}
VERDICT = re.compile(r"^(PASS|FAIL) (\S+?)(?:: (.*))?$")


def read_known(names):
    known = {}
    for number, line in enumerate(KNOWN_MISSES.read_text().splitlines(), 1):
        text = line.strip()
        if not text or text.startswith("#"):
            continue
        parts = text.split(None, 1)
        if len(parts) < 2:
            raise ValueError(f"{KNOWN_MISSES.name} line {number}: no reason given")
        if parts[0] not in names:
            raise ValueError(f"{KNOWN_MISSES.name} line {number}: {parts[0]} is not a case")
        known[parts[0]] = parts[1]
    return known


def design_files(replacements):
    files = list(DESIGN)
    for replacement in replacements:
        matches = [index for index, path in enumerate(files) if path.name == replacement.name]
        if not matches:
            raise ValueError(f"--replace {replacement}: no design file named {replacement.name}")
        files[matches[0]] = replacement
    return files


def compile_bench(simulator, build, sources):
    build.mkdir(parents=True, exist_ok=True)
    log = build / "compile.log"
    if simulator == "icarus":
        command = ["iverilog", "-g2012", "-s", "tb_link", "-I", str(HERE), "-I", str(MODELS),
                   "-o", str(build / "tb_link.vvp")]
    else:
        command = ["verilator", "--binary", "--timing", "-j", "2", "--top-module", "tb_link", f"-I{HERE}",
                   f"-I{MODELS}", "--Mdir", str(build / "obj"), "-o", "tb_link", *VERILATOR_WAIVERS]
    command += [str(path) for path in sources]
    started = time.monotonic()
    result = subprocess.run(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
    log.write_text(" ".join(command) + "\n" + result.stdout)
    return result.returncode == 0, time.monotonic() - started, log


def simulation_command(simulator, build, plusargs):
    if simulator == "icarus":
        return ["vvp", "-n", str(build / "tb_link.vvp"), *plusargs]
    return [str(build / "obj" / "tb_link"), *plusargs]


def list_cases(simulator, build):
    result = subprocess.run(simulation_command(simulator, build, ["+list"]), stdout=subprocess.PIPE,
                            stderr=subprocess.STDOUT, text=True, timeout=60)
    cases = {}
    for line in result.stdout.splitlines():
        fields = line.split()
        if len(fields) == 3 and fields[0] == "CASE":
            cases[fields[1]] = fields[2]
    if result.returncode != 0 or not cases:
        raise RuntimeError(f"{simulator}: the bench listed no cases (exit status {result.returncode})")
    return cases


# Runs one simulation and returns {case: (ok, text)} for the cases it was
# to decide. A case without a verdict line fails.
def simulate(simulator, build, run, cases, plusargs, timeout):
    log = build / f"{run}.log"
    started = time.monotonic()
    ending = ""
    try:
        result = subprocess.run(simulation_command(simulator, build,
                                                   [f"+run={run}", *plusargs, *RUN_PLUSARGS.get(run, [])]),
                                stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True, timeout=timeout)
        output = result.stdout
        if result.returncode != 0:
            ending = f"exit status {result.returncode}"
    except subprocess.TimeoutExpired as expired:
        output = expired.stdout.decode() if isinstance(expired.stdout, bytes) else (expired.stdout or "")
        ending = f"no end within {timeout} s"
    seconds = time.monotonic() - started
    log.write_text(output)

    verdicts = {}
    run_failure = ""
    for line in output.splitlines():
        match = VERDICT.match(line)
        if not match:
            continue
        if match.group(2) == run and match.group(1) == "FAIL":
            run_failure = match.group(3) or "run failed"
        elif match.group(2) in cases:
            if match.group(2) in verdicts:
                verdicts[match.group(2)] = (False, "two verdict lines")
            else:
                verdicts[match.group(2)] = (match.group(1) == "PASS", match.group(3) or "")
    results = {}
    for case in cases:
        if case not in verdicts:
            results[case] = (False, f"no verdict ({run_failure or ending or 'run ended early'}, see {log})")
        elif ending and verdicts[case][0]:
            results[case] = (False, f"PASS printed but {ending}")
        else:
            results[case] = verdicts[case]
    return results, seconds


def main():
    parser = argparse.ArgumentParser(description="Link receiver testbench runner")
    parser.add_argument("--simulator", choices=["icarus", "verilator", "both"], default="both")
    parser.add_argument("--replace", action="append", default=[], type=pathlib.Path,
                        help="use this file in place of the design file of the same name")
    parser.add_argument("--build", type=pathlib.Path, default=ROOT / "build" / "tblink")
    parser.add_argument("--jobs", type=int, default=2)
    parser.add_argument("--long", action="store_true", help="release length: 20,000 frames of drift, four relocks")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--timeout", type=int, default=0, help="seconds per run (default 600, 3600 with --long)")
    parser.add_argument("cases", nargs="*")
    arguments = parser.parse_args()
    timeout = arguments.timeout or (3600 if arguments.long else 600)
    plusargs = [f"+seed={arguments.seed}", f"+limit_us={40000 if arguments.long else 4000}"]
    if arguments.long:
        plusargs.append("+long")

    simulators = ["icarus", "verilator"] if arguments.simulator == "both" else [arguments.simulator]
    passed = 0
    failed = 0
    failures = set()
    setup_failed = False

    def report(ok, name, text=""):
        nonlocal passed, failed
        if ok:
            passed += 1
            print(f"PASS {name}" + (f": {text}" if text else ""), flush=True)
        else:
            failed += 1
            print(f"FAIL {name}: {text}", flush=True)

    def closing(status):
        print(f"{passed} passed, {failed} failed")
        return status

    try:
        sources = MODEL_FILES + design_files([path.resolve() for path in arguments.replace]) + [BENCH]
    except ValueError as error:
        report(False, "setup", str(error))
        return closing(1)
    missing = [path for path in sources + INCLUDES + [KNOWN_MISSES] if not path.is_file()]
    if missing:
        report(False, "setup", "missing " + ", ".join(str(path) for path in missing))
        return closing(1)

    # BUILD
    started_all = time.monotonic()
    case_lists = {}
    for simulator in simulators:
        absent = [tool for tool in TOOLS[simulator] if shutil.which(tool) is None]
        if absent:
            report(False, f"{simulator}/compile", "missing tool " + ", ".join(absent))
            setup_failed = True
            continue
        build = arguments.build / simulator
        ok, seconds, log = compile_bench(simulator, build, sources)
        if not ok:
            report(False, f"{simulator}/compile", f"see {log}")
            setup_failed = True
            continue
        print(f"{simulator}: built in {seconds:.1f} s", flush=True)
        try:
            case_lists[simulator] = list_cases(simulator, build)
        except (RuntimeError, subprocess.TimeoutExpired) as error:
            report(False, f"{simulator}/list", str(error))
            setup_failed = True

    names = sorted({name for cases in case_lists.values() for name in cases})
    if len({tuple(sorted(cases.items())) for cases in case_lists.values()}) > 1:
        report(False, "setup", "the simulators list different cases")
        setup_failed = True
    unknown = [name for name in arguments.cases if name not in names]
    if unknown and case_lists:
        report(False, "setup", "no case named " + ", ".join(unknown))
        setup_failed = True
    try:
        known = read_known(names) if case_lists else {}
    except ValueError as error:
        report(False, "setup", str(error))
        setup_failed = True
        known = {}

    # RUNS
    # The longest runs go first so the two workers finish together.
    order = ["phases", "loss", "long", "centres", "cold", "single"]
    jobs = []
    for simulator, cases in case_lists.items():
        selected = [name for name in cases if not arguments.cases or name in arguments.cases]
        for run in sorted({cases[name] for name in selected}, key=lambda run: order.index(run) if run in order else 99):
            jobs.append((simulator, run, [name for name in selected if cases[name] == run]))
    selected_pairs = {(simulator, name) for simulator, run, names_of_run in jobs for name in names_of_run}

    with concurrent.futures.ThreadPoolExecutor(max_workers=max(1, arguments.jobs)) as pool:
        futures = [(job, pool.submit(simulate, job[0], arguments.build / job[0], job[1], job[2], plusargs, timeout))
                   for job in jobs]
        for (simulator, run, names_of_run), future in futures:
            results, seconds = future.result()
            print(f"{simulator}: run {run} took {seconds:.1f} s", flush=True)
            for name in names_of_run:
                ok, text = results[name]
                report(ok, f"{simulator}/{name}", text)
                if not ok:
                    failures.add((simulator, name))

    expected = {(simulator, name) for simulator, name in selected_pairs if name in known}
    for simulator, name in sorted(failures - expected):
        print(f"unexpected failure: {simulator}/{name}")
    for simulator, name in sorted(expected - failures):
        print(f"known miss now passes, update {KNOWN_MISSES.name}: {simulator}/{name}")
    print(f"wall time {time.monotonic() - started_all:.1f} s")
    ok = failures == expected and not setup_failed and set(case_lists) == set(simulators)
    return closing(0 if ok else 1)


if __name__ == "__main__":
    sys.exit(main())
