import argparse
import concurrent.futures
import os
import pathlib
import re
import subprocess
import time

ROOT = pathlib.Path(__file__).resolve().parents[2]

# A bench gives: unit (title), module, top (bench module and file stem),
# here (its folder), design (RTL file names), includes, build (folder under
# build/), seed, cases, open_cases, selftests and icarus_only. It may give
# rtl (the folder under rtl/ that holds the design, core if not), models
# (further source paths, compiled ahead of the bench), include_dirs and
# verilator_options.

VERILATOR_OPTIONS = ["--unroll-count", "1", "--unroll-stmts", "1", "-Wno-LATCH", "-Wno-WIDTHTRUNC", "-Wno-WIDTHEXPAND", "-Wno-INITIALDLY", "-Wno-BLKSEQ",
                     "-Wno-UNUSEDSIGNAL", "-Wno-UNUSEDPARAM", "-Wno-CASEINCOMPLETE"]

KINDS = re.compile(r"^KINDS ((?:\w+=\d+ ?)+)$")
DIGEST = re.compile(r"^case \S+: .*digest ([0-9a-f]+)$")


def compile_bench(bench, simulator, build, sources):
    build.mkdir(parents=True, exist_ok=True)
    folders = [bench.here, *getattr(bench, "include_dirs", [])]
    if simulator == "icarus":
        command = ["iverilog", "-g2012", "-s", bench.top, *[f"-I{folder}" for folder in folders],
                   "-o", str(build / f"{bench.top}.vvp")]
    else:
        command = ["verilator", "--binary", "--timing", "--timescale", "1ps/1ps", "-j", "2", "--top-module",
                   bench.top, *[f"-I{folder}" for folder in folders], "--Mdir", str(build / "obj"), "-o", bench.top,
                   *VERILATOR_OPTIONS, *getattr(bench, "verilator_options", [])]
    command += [str(path) for path in sources]
    started = time.monotonic()
    result = subprocess.run(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True,
                            env={**os.environ, "TMPDIR": "/tmp"})
    log = build / "compile.log"
    log.write_text(" ".join(command) + "\n" + result.stdout)
    return result.returncode == 0, time.monotonic() - started, log


def simulation_command(bench, simulator, build, plusargs):
    if simulator == "icarus":
        return ["vvp", "-n", str(build / f"{bench.top}.vvp"), *plusargs]
    return [str(build / "obj" / bench.top), *plusargs]


# Runs one case and gives (ok, text, kinds, digest). A run passes only with
# exit status 0, one PASS line for its case, no FAIL line and a KINDS line
# that is all zero.
def simulate(bench, simulator, build, run, case, plusargs, timeout, pattern=None):
    log = build / f"{run}.log"
    ending = ""
    started = time.monotonic()
    try:
        result = subprocess.run(simulation_command(bench, simulator, build, [f"+case={case}", *plusargs]),
                                stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True, timeout=timeout)
        output = result.stdout
        if result.returncode != 0:
            ending = f"exit status {result.returncode}"
    except subprocess.TimeoutExpired as expired:
        output = expired.stdout.decode() if isinstance(expired.stdout, bytes) else (expired.stdout or "")
        ending = f"no end within {timeout} s"
    seconds = time.monotonic() - started
    log.write_text(output)

    lines = output.splitlines()
    passes = [line for line in lines if line.startswith(f"PASS {case}:")]
    fails = [line for line in lines if line.startswith("FAIL ")]
    kinds = None
    digest = None
    for line in lines:
        match = KINDS.match(line)
        if match:
            kinds = {name: int(value) for name, value in (item.split("=") for item in match.group(1).split())}
        match = DIGEST.match(line)
        if match:
            digest = match.group(1)

    problems = []
    if ending:
        problems.append(ending)
    if kinds is None:
        problems.append("no KINDS line")
    if digest is None:
        problems.append("no case line")
    if fails:
        problems.append(fails[0][5:])
    elif len(passes) != 1:
        problems.append(f"{len(passes)} PASS lines")
    if kinds is not None:
        counted = ", ".join(f"{name} {value}" for name, value in kinds.items() if value)
        if counted:
            problems.append(counted)
    text = "; ".join(problems) if problems else passes[0].split(": ", 1)[1]
    seen = pattern is None or any(re.search(pattern, line) for line in lines)
    return not problems, f"{text} ({seconds:.1f} s)", kinds, digest, seen


def main(bench):
    parser = argparse.ArgumentParser(description=f"{bench.unit} unit testbench runner")
    parser.add_argument("--simulator", choices=["icarus", "verilator", "both"], default="both")
    parser.add_argument("--rtl", type=pathlib.Path, default=ROOT / "rtl" / getattr(bench, "rtl", "core"),
                        help="directory that holds " + ", ".join(bench.design))
    parser.add_argument("--build", type=pathlib.Path, default=ROOT / "build" / bench.build)
    parser.add_argument("--jobs", type=int, default=2)
    parser.add_argument("--seed", type=int, default=bench.seed)
    parser.add_argument("--timeout", type=int, default=300, help="seconds per run")
    parser.add_argument("--selftest", action="store_true", help="run the planted faults instead of the cases")
    parser.add_argument("--open", action="store_true", help="run the open cases instead of the cases")
    parser.add_argument("cases", nargs="*")
    arguments = parser.parse_args()

    simulators = ["verilator", "icarus"] if arguments.simulator == "both" else [arguments.simulator]
    passed = 0
    failed = 0

    def report(ok, name, text):
        nonlocal passed, failed
        if ok:
            passed += 1
        else:
            failed += 1
        print(f"{'PASS' if ok else 'FAIL'} {name}: {text}", flush=True)

    def closing():
        print(f"{passed} passed, {failed} failed")
        return 0 if failed == 0 and passed > 0 else 1

    # SOURCES
    sources = [arguments.rtl.resolve() / name for name in bench.design] + list(getattr(bench, "models", []))
    sources += [bench.here / f"{bench.top}.sv"]
    missing = [path for path in sources + [bench.here / name for name in bench.includes] if not path.is_file()]
    if missing:
        report(False, "setup", "missing " + ", ".join(str(path) for path in missing))
        return closing()

    # RUN LIST
    if arguments.selftest:
        table = [entry for entry in bench.selftests if not arguments.cases or entry[0] in arguments.cases]
        for name in sorted(bench.icarus_only & {entry[0] for entry in table}):
            if "verilator" in simulators:
                print(f"NOTE {name} (verilator): not run, unknown bits exist under Icarus only", flush=True)
    else:
        known = bench.open_cases if arguments.open else bench.cases
        unknown = [case for case in arguments.cases if case not in known]
        if unknown:
            report(False, "setup", "no such case: " + ", ".join(unknown))
            return closing()
        table = [(case, case, [], None, None) for case in (arguments.cases or known)]
        if not table:
            report(False, "setup", "no case to run")
            return closing()
    print(f"{bench.module} testbench: seed {arguments.seed}, RTL {arguments.rtl}, "
          f"{'self-test' if arguments.selftest else 'cases'} {' '.join(entry[0] for entry in table)}", flush=True)

    digests = {}
    for simulator in simulators:
        build = arguments.build / simulator
        for tool in (["iverilog", "vvp"] if simulator == "icarus" else ["verilator"]):
            if not any((pathlib.Path(directory) / tool).is_file() for directory in os.environ["PATH"].split(":")):
                report(False, f"{simulator} setup", f"{tool} not found")
                break
        else:
            ok, seconds, log = compile_bench(bench, simulator, build, sources)
            if not ok:
                report(False, f"{simulator} compile", f"failed, see {log}")
                continue
            print(f"{simulator}: compiled in {seconds:.0f} s", flush=True)
            with concurrent.futures.ThreadPoolExecutor(max_workers=arguments.jobs) as pool:
                futures = [(name, case, kind, pattern, pool.submit(simulate, bench, simulator, build, name, case,
                                                                   [f"+seed={arguments.seed}", *plusargs],
                                                                   arguments.timeout, pattern))
                           for name, case, plusargs, kind, pattern in table
                           if not (simulator == "verilator" and name in bench.icarus_only)]
                for name, case, kind, pattern, future in futures:
                    ok, text, kinds, digest, seen = future.result()
                    label = f"{name} ({simulator})"
                    if kind is None:
                        report(ok, label, text)
                        if digest is not None:
                            digests.setdefault(name, {})[simulator] = digest
                    elif kinds is None:
                        report(False, label, f"planted fault not judged: {text}")
                    elif ok:
                        report(False, label, f"planted fault not seen: {text}")
                    elif kinds.get(kind, 0) == 0:
                        report(False, label, f"no {kind} error: {text}")
                    elif not seen:
                        report(False, label, f"{kind} error without a line matching {pattern!r}: {text}")
                    else:
                        report(True, label, f"seen as {kind} {kinds[kind]}: {text}")

    # both simulators must have drawn the same events
    for name, seen in digests.items():
        if len(seen) == 2 and seen["icarus"] != seen["verilator"]:
            report(False, f"{name} digest", f"icarus {seen['icarus']}, verilator {seen['verilator']}")
    return closing()
