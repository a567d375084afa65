#!/usr/bin/env python3
import argparse
import concurrent.futures
import os
import pathlib
import re
import shutil
import subprocess
import sys
import time

ROOT = pathlib.Path(__file__).resolve().parents[2]
HERE = ROOT / "tests" / "tb_host"
KNOWN_MISSES = HERE / "known_misses.txt"

DESIGN = sorted((ROOT / "rtl" / "host").glob("*.v")) + [
    ROOT / "rtl" / "io" / "rgmii_io.v",
    ROOT / "rtl" / "bus" / "reg_decode.v",
    ROOT / "rtl" / "bus" / "reg_bridge.v",
    ROOT / "rtl" / "bus" / "config_registers.v",
    ROOT / "rtl" / "clock" / "level_synchronizer.v",
    ROOT / "rtl" / "clock" / "reset_synchronizer.v",
]
MODELS = [ROOT / "tests" / "models" / name for name in ("DELAYG.v", "IDDRX1F.v", "ODDRX1F.v")]
BENCH = [HERE / "tb_register_target.sv", HERE / "tb_host.sv"]
INCLUDES = [HERE / "tb_host_cases.svh"]

# The primitive models drive one output from two processes, and a
# testbench uses blocking assignments in clocked processes by design.
VERILATOR_WAIVERS = ["-Wno-MULTIDRIVEN", "-Wno-BLKSEQ", "-Wno-SYNCASYNCNET", "-Wno-UNUSEDSIGNAL",
                     "-Wno-UNUSEDPARAM", "-Wno-WIDTHTRUNC", "-Wno-WIDTHEXPAND", "-Wno-INITIALDLY"]

# The cases inline into one large coroutine, which g++ takes minutes to
# optimize and under a minute to compile plainly. Simulation speed does not
# matter here.
UNOPTIMIZED = ["-MAKEFLAGS", "OPT_FAST=-O0", "-MAKEFLAGS", "OPT_SLOW=-O0", "-MAKEFLAGS", "OPT_GLOBAL=-O0"]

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
            raise ValueError(f"{KNOWN_MISSES.name}: line {number} gives no reason")
        if parts[0] not in names:
            raise ValueError(f"{KNOWN_MISSES.name}: line {number} names {parts[0]}, which is no case")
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


def compile_bench(simulator, build, sources, log):
    build.mkdir(parents=True, exist_ok=True)
    if simulator == "icarus":
        command = ["iverilog", "-g2012", "-s", "tb_host", "-I", str(HERE), "-o", str(build / "tb_host.vvp")]
        command += [str(path) for path in sources]
    else:
        command = ["verilator", "--binary", "-j", "2", "--top-module", "tb_host", "-I" + str(HERE),
                   "--Mdir", str(build / "obj"), "-o", "tb_host", *VERILATOR_WAIVERS, *UNOPTIMIZED]
        command += [str(path) for path in sources]
    started = time.monotonic()
    result = subprocess.run(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
    log.write_text(" ".join(command) + "\n" + result.stdout)
    return result.returncode == 0, time.monotonic() - started


def simulation_command(simulator, build, plusargs):
    if simulator == "icarus":
        return ["vvp", "-n", str(build / "tb_host.vvp"), *plusargs]
    return [str(build / "obj" / "tb_host"), *plusargs]


def list_cases(simulator, build):
    result = subprocess.run(simulation_command(simulator, build, ["+list"]), stdout=subprocess.PIPE,
                            stderr=subprocess.STDOUT, text=True, timeout=60)
    names = [line.split()[1] for line in result.stdout.splitlines() if line.startswith("CASE ")]
    if result.returncode != 0 or not names:
        raise RuntimeError(f"{simulator}: the bench listed no cases (exit status {result.returncode})")
    return names


def run_case(simulator, build, name, timeout):
    log = build / f"{name}.log"
    started = time.monotonic()
    try:
        result = subprocess.run(simulation_command(simulator, build, [f"+case={name}"]), stdout=subprocess.PIPE,
                                stderr=subprocess.STDOUT, text=True, timeout=timeout)
    except subprocess.TimeoutExpired as expired:
        output = expired.stdout.decode() if isinstance(expired.stdout, bytes) else (expired.stdout or "")
        log.write_text(output)
        return False, f"no verdict within {timeout} s", time.monotonic() - started
    log.write_text(result.stdout)
    seconds = time.monotonic() - started

    verdicts = [VERDICT.match(line) for line in result.stdout.splitlines()]
    verdicts = [match for match in verdicts if match]
    if len(verdicts) != 1:
        return False, f"{len(verdicts)} verdict lines, exit status {result.returncode} (see {log})", seconds
    verdict = verdicts[0]
    if verdict.group(2) != name:
        return False, f"verdict for '{verdict.group(2)}'", seconds
    if verdict.group(1) == "FAIL":
        return False, verdict.group(3) or "no reason given", seconds
    if result.returncode != 0:
        return False, f"PASS printed but exit status {result.returncode}", seconds
    return True, "", seconds


def main():
    parser = argparse.ArgumentParser(description="Host port testbench runner")
    parser.add_argument("--simulator", choices=["icarus", "verilator", "both"], default="both")
    parser.add_argument("--replace", action="append", default=[], type=pathlib.Path,
                        help="use this file in place of the design file of the same name")
    parser.add_argument("--build", type=pathlib.Path, default=ROOT / "build" / "tbhost")
    parser.add_argument("--jobs", type=int, default=2)
    parser.add_argument("--timeout", type=int, default=600, help="seconds per case")
    parser.add_argument("cases", nargs="*")
    arguments = parser.parse_args()

    simulators = ["icarus", "verilator"] if arguments.simulator == "both" else [arguments.simulator]
    passed = 0
    failed = 0
    failures = set()

    def report(ok, name, reason=""):
        nonlocal passed, failed
        if ok:
            passed += 1
            print(f"PASS {name}", flush=True)
        else:
            failed += 1
            print(f"FAIL {name}: {reason}", flush=True)

    try:
        sources = MODELS + design_files([path.resolve() for path in arguments.replace]) + BENCH
    except ValueError as error:
        report(False, "setup", str(error))
        print(f"{passed} passed, {failed} failed")
        return 1
    missing = [path for path in sources + INCLUDES + [KNOWN_MISSES] if not path.is_file()]
    if missing:
        report(False, "setup", "missing " + ", ".join(str(path) for path in missing))
        print(f"{passed} passed, {failed} failed")
        return 1

    case_lists = {}
    selected = {}
    for simulator in simulators:
        absent = [tool for tool in TOOLS[simulator] if shutil.which(tool) is None]
        if absent:
            report(False, f"{simulator}/compile", "missing tool " + ", ".join(absent))
            continue
        build = arguments.build / simulator
        ok, seconds = compile_bench(simulator, build, sources, build.with_suffix(".log"))
        if not ok:
            report(False, f"{simulator}/compile", f"see {build.with_suffix('.log')}")
            continue
        print(f"{simulator}: compiled in {seconds:.1f} s", flush=True)
        try:
            case_lists[simulator] = list_cases(simulator, build)
        except (RuntimeError, subprocess.TimeoutExpired) as error:
            report(False, f"{simulator}/list", str(error))

    names = sorted({name for cases in case_lists.values() for name in cases})
    if len({tuple(cases) for cases in case_lists.values()}) > 1:
        report(False, "setup", "the simulators list different cases")
    unknown = [name for name in arguments.cases if name not in names]
    if unknown and case_lists:
        report(False, "setup", "no case named " + ", ".join(unknown))

    try:
        known = read_known(names) if case_lists else {}
    except ValueError as error:
        report(False, "setup", str(error))
        known = {}

    for simulator, cases in case_lists.items():
        selected[simulator] = [name for name in cases if not arguments.cases or name in arguments.cases]
        build = arguments.build / simulator
        started = time.monotonic()
        with concurrent.futures.ThreadPoolExecutor(max_workers=max(1, arguments.jobs)) as pool:
            futures = {name: pool.submit(run_case, simulator, build, name, arguments.timeout)
                       for name in selected[simulator]}
            seconds_total = 0.0
            for name in selected[simulator]:
                ok, reason, seconds = futures[name].result()
                seconds_total += seconds
                report(ok, f"{simulator}/{name}", reason)
                if not ok:
                    failures.add((simulator, name))
        print(f"{simulator}: {len(selected[simulator])} cases in {time.monotonic() - started:.1f} s "
              f"({seconds_total:.1f} s of simulator time)", flush=True)

    expected = {(simulator, name) for simulator, cases in selected.items() for name in cases if name in known}
    for simulator, name in sorted(failures - expected):
        print(f"unexpected failure: {simulator}/{name}")
    for simulator, name in sorted(expected - failures):
        print(f"known miss now passes, update {KNOWN_MISSES.name}: {simulator}/{name}")

    setup_failures = failed - len(failures)
    print(f"{passed} passed, {failed} failed")
    return 0 if failures == expected and setup_failures == 0 and case_lists.keys() == set(simulators) else 1


if __name__ == "__main__":
    sys.exit(main())
