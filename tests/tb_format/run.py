#!/usr/bin/env python3
import argparse
import os
import concurrent.futures
import pathlib
import re
import shutil
import subprocess
import sys
import time

ROOT = pathlib.Path(__file__).resolve().parents[2]
HERE = ROOT / "tests" / "tb_format"
BENCH = HERE / "tb_format.sv"
INCLUDES = [HERE / "tb_format_cases.svh"]
SEED = 1
LATENCY = 131

# Run name, case of the bench, extra plusargs.
CASES = [
    ("empty", "empty", []),
    ("idle", "idle", []),
    ("single_cell", "single_cell", []),
    ("bins25_four", "bins25_four", []),
    ("all_full", "all_full", []),
    ("review_phi048", "review_phi048", []),
    ("review_spread100", "review_spread100", []),
    ("review_bank0_first", "review_bank0_first", []),
    ("review_fifo_fill", "review_fifo_fill", []),
    ("trunc_edges", "trunc_edges", []),
    ("flags", "flags", []),
    ("number_wrap", "number_wrap", []),
    ("back_to_back", "back_to_back", []),
    ("back_to_back_lag", "back_to_back", ["+lag_left=3000", "+lag_right=1500"]),
    ("random", "random", []),
    ("spare_bits", "spare_bits", []),
    ("list_tails", "list_tails", []),
    ("reset_midstream", "reset_midstream", []),
    ("jump_mid_frame", "jump_mid_frame", []),
    ("jump_at_walk", "jump_at_walk", []),
    ("jump_back_to_back", "jump_back_to_back", []),
    ("resync_in_place", "resync_in_place", []),
]

# Every check of the bench is shown to fail once. Run name, case, plusargs,
# and the error kind each simulator must report, with a line the log must
# hold where the kind alone would not show the injected fault.
SELFTESTS = [
    ("flip_cell_bit", "single_cell", ["+flip_event=5", "+flip_link=0", "+flip_word=17", "+flip_bit=3"],
     {"verilator": "WORD"}),
    ("flip_crc_bit", "trunc_edges", ["+flip_event=6", "+flip_link=3", "+flip_word=53", "+flip_bit=15"],
     {"verilator": "WORD"}),
    ("latency_plus_one", "empty", [f"+latency={LATENCY + 1}"], {"verilator": "START"}),
    ("truncated_count", "trunc_edges", ["+count_offset=1"], {"verilator": "COUNT"}),
    ("late_count", "review_fifo_fill", ["+late_expected=1"], {"verilator": "LATE"}),
    ("unknown_event_number", "all_full", ["+x_event=5"],
     {"verilator": "WORD", "icarus": ("X", r"^X on link \d: \d+ times from clock \d+ to clock (?:[3-9]\d\d|\d{4,})$")}),
    ("flags_wrong_parity", "flags", ["+swap_event=6"], {"verilator": "WORD"}),
    ("ended_early", "empty", ["+end_early=1"], {"verilator": "GUARD"}),
    ("slow_acknowledge", "empty", ["+ack_limit=0"], {"verilator": "ACK"}),
    ("own_window_as_foreign", "empty", [f"+foreign_address={0x3000}"], {"verilator": "REG"}),
    ("read_data_without_ack", "empty", ["+idle_read_flip=500"], {"verilator": "REG"}),
    ("crc_example", "empty", [f"+crc_example={0xDF25}"], {"verilator": "GOLDEN"}),
    ("gap_plus_one", "jump_mid_frame", ["+gap_offset=1"],
     {simulator: ("GAP", r"^ERROR GAP at clock \d+: link \d word \d+ of the gap from clock \d+ is c5a3 with frame start 1$")
      for simulator in ("verilator", "icarus")}),
    ("gap_minus_one", "jump_mid_frame", ["+gap_offset=-1"],
     {"verilator": ("GUARD", r"^ERROR GUARD at clock \d+: link \d has no planned word$")}),
    ("flip_after_jump", "jump_mid_frame", ["+flip_event=6", "+flip_link=1", "+flip_word=45", "+flip_bit=0"],
     {"verilator": ("WORD", r"^ERROR WORD at clock \d+: link 1 event 6 \(number 6, event\) word 45 is ")}),
    ("resync_ignored", "resync_in_place", ["+resync_ignored=1"],
     {"verilator": ("WORD", r"^ERROR WORD at clock \d+: link \d event [67] \(number [67], event\) word \d+ is ")}),
    ("jump_at_frame_start", "jump_mid_frame", ["+jump_phase=20"],
     {"verilator": ("GUARD", r"^ERROR GUARD at clock -?\d+: frame start at clock \d+ is too close to the jump")}),
]

# The bench does integer arithmetic on narrow vectors and drives its own
# initial values with nonblocking assignments. Loops are not unrolled,
# because unrolling the bench gave about 100 MB of C++ and a 14-minute
# build. With no unrolling Verilator cannot see that the formatter's
# combinational loops assign every bit and reports latches, which the lint
# run decides instead.
VERILATOR_OPTIONS = ["--unroll-count", "1", "--unroll-stmts", "1", "-Wno-LATCH", "-Wno-WIDTHTRUNC",
                     "-Wno-WIDTHEXPAND", "-Wno-ZERODLY", "-Wno-INITIALDLY", "-Wno-PINMISSING"]

TOOLS = {"icarus": ["iverilog", "vvp"], "verilator": ["verilator"]}
KINDS = re.compile(r"^KINDS ((?:\w+=\d+ ?)+)$")
START = re.compile(r"^first frame start judged: clock -?\d+, phase (-?\d+) of event")


def design_files(rtl):
    files = sorted((rtl / "format").glob("*.v")) + sorted((rtl / "common").glob("*.v"))
    if not any(path.name == "out_format.v" for path in files):
        raise FileNotFoundError(f"no out_format.v under {rtl / 'format'}")
    return files


def compile_bench(simulator, build, sources):
    build.mkdir(parents=True, exist_ok=True)
    if simulator == "icarus":
        command = ["iverilog", "-g2012", "-s", "tb_format", "-I", str(HERE), "-o", str(build / "tb_format.vvp")]
    else:
        command = ["verilator", "--binary", "--timing", "--timescale", "1ps/1ps", "-j", "2", "--top-module",
                   "tb_format", f"-I{HERE}", "--Mdir", str(build / "obj"), "-o", "tb_format", *VERILATOR_OPTIONS]
    command += [str(path) for path in sources]
    started = time.monotonic()
    result = subprocess.run(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True,
                            env={**os.environ, "TMPDIR": "/tmp"})
    log = build / "compile.log"
    log.write_text(" ".join(command) + "\n" + result.stdout)
    return result.returncode == 0, time.monotonic() - started, log


def simulation_command(simulator, build, plusargs):
    if simulator == "icarus":
        return ["vvp", "-n", str(build / "tb_format.vvp"), *plusargs]
    return [str(build / "obj" / "tb_format"), *plusargs]


# Runs one case and gives (ok, text, kinds). A run passes only with exit
# status 0, one PASS line for its case, no FAIL line, a KINDS line that is
# all zero and a judged frame start at the expected phase.
def simulate(simulator, build, run, case, plusargs, latency, timeout):
    log = build / f"{run}.log"
    ending = ""
    started = time.monotonic()
    try:
        result = subprocess.run(simulation_command(simulator, build, [f"+case={case}", *plusargs]),
                                stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True, timeout=timeout)
        output = result.stdout
        if result.returncode != 0:
            ending = f"exit status {result.returncode}"
    except subprocess.TimeoutExpired as expired:
        output = expired.stdout.decode() if isinstance(expired.stdout, bytes) else (expired.stdout or "")
        ending = f"no end within {timeout} s"
    seconds = time.monotonic() - started
    log.write_text(output)

    passes = [line for line in output.splitlines() if line.startswith(f"PASS {case}:")]
    fails = [line for line in output.splitlines() if line.startswith("FAIL ")]
    kinds = None
    phases = []
    for line in output.splitlines():
        match = KINDS.match(line)
        if match:
            kinds = {name: int(value) for name, value in (item.split("=") for item in match.group(1).split())}
        match = START.match(line)
        if match:
            phases.append(int(match.group(1)))
    x_lines = [line for line in output.splitlines() if line.startswith("X on ")]

    problems = []
    if ending:
        problems.append(ending)
    if kinds is None:
        problems.append("no KINDS line")
    if fails:
        problems.append(fails[0][5:])
    elif len(passes) != 1:
        problems.append(f"{len(passes)} PASS lines")
    if phases != [latency]:
        problems.append(f"judged frame start phases {phases}, expected [{latency}]")
    if kinds is not None:
        counted = ", ".join(f"{name} {value}" for name, value in kinds.items() if value)
        if counted:
            problems.append(counted)
    text = "; ".join(problems + x_lines) if problems else passes[0].split(": ", 1)[1]
    return not problems, f"{text} ({seconds:.1f} s)", kinds, output


def main():
    parser = argparse.ArgumentParser(description="Output formatter unit testbench runner")
    parser.add_argument("--simulator", choices=["icarus", "verilator", "both"], default="both")
    parser.add_argument("--rtl", type=pathlib.Path, default=ROOT / "rtl",
                        help="RTL tree that holds format/ and common/")
    parser.add_argument("--build", type=pathlib.Path, default=ROOT / "build" / "tbformat")
    parser.add_argument("--jobs", type=int, default=2)
    parser.add_argument("--seed", type=int, default=SEED)
    parser.add_argument("--latency", type=int, default=LATENCY,
                        help="phase of the clock in which word 0 is on tx_d")
    parser.add_argument("--timeout", type=int, default=600, help="seconds per run")
    parser.add_argument("--selftest", action="store_true", help="run the self-test instead of the cases")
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
    try:
        sources = design_files(arguments.rtl.resolve()) + [BENCH]
    except FileNotFoundError as error:
        report(False, "setup", str(error))
        return closing()
    missing = [path for path in sources + INCLUDES if not path.is_file()]
    if missing:
        report(False, "setup", "missing " + ", ".join(str(path) for path in missing))
        return closing()

    # RUN LIST
    if arguments.selftest:
        table = [(name, case, plusargs, expected) for name, case, plusargs, expected in SELFTESTS]
    else:
        table = [(name, case, plusargs, None) for name, case, plusargs in CASES]
    known = {entry[0] for entry in table}
    unknown = [name for name in arguments.cases if name not in known]
    if unknown:
        report(False, "setup", "no run named " + ", ".join(unknown))
        return closing()
    table = [entry for entry in table if not arguments.cases or entry[0] in arguments.cases]
    print(f"seed {arguments.seed}, latency {arguments.latency}, rtl {arguments.rtl}, runs "
          + " ".join(entry[0] for entry in table), flush=True)

    # BUILD
    started_all = time.monotonic()
    built = []
    for simulator in simulators:
        if arguments.selftest and not any(simulator in entry[3] for entry in table):
            continue
        absent = [tool for tool in TOOLS[simulator] if shutil.which(tool) is None]
        if absent:
            report(False, f"{simulator}/build", "missing tool " + ", ".join(absent))
            continue
        ok, seconds, log = compile_bench(simulator, arguments.build / simulator, sources)
        if not ok:
            report(False, f"{simulator}/build", f"see {log}")
            continue
        print(f"{simulator}: built in {seconds:.1f} s", flush=True)
        built.append(simulator)

    # RUNS
    # A run's own plusarg comes first, because a plusarg query takes the
    # first match.
    common = [f"+seed={arguments.seed}", f"+latency={arguments.latency}"]
    jobs = []
    for simulator in built:
        for name, case, plusargs, expected in table:
            if expected is not None and simulator not in expected:
                continue
            jobs.append((simulator, name, case, plusargs, expected))
    # The Icarus random run is the longest, so it starts first.
    jobs.sort(key=lambda job: (job[0] != "icarus", job[2] != "random"))
    with concurrent.futures.ThreadPoolExecutor(max_workers=max(1, arguments.jobs)) as pool:
        futures = [(job, pool.submit(simulate, job[0], arguments.build / job[0], job[1], job[2], job[3] + common,
                                     arguments.latency, arguments.timeout)) for job in jobs]
        for (simulator, name, case, plusargs, expected), future in futures:
            ok, text, kinds, output = future.result()
            if expected is None:
                report(ok, f"{simulator}/{name}", text)
            else:
                kind, pattern = expected[simulator] if isinstance(expected[simulator], tuple) else (expected[simulator], "")
                caught = not ok and kinds is not None and kinds.get(kind, 0) > 0
                if pattern and not re.search(pattern, output, re.MULTILINE):
                    caught = False
                report(caught, f"{simulator}/selftest/{name}",
                       f"{kind} check failed as it must" if caught else f"{kind} check did not fail: {text}")
    print(f"wall time {time.monotonic() - started_all:.1f} s")
    return closing()


if __name__ == "__main__":
    sys.exit(main())
