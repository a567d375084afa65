#!/usr/bin/env python3
import argparse
import pathlib
import re
import shutil
import subprocess
import sys
import time

ROOT = pathlib.Path(__file__).resolve().parents[2]
HERE = ROOT / "tests" / "release"
CLOSING = re.compile(r"^(\d+) passed, (\d+) failed$")
MONITOR = re.compile(r"^unknown monitor: (\d+) samples after arming, (\d+) unknown$")
PORT = re.compile(r"^\s*(input|output|inout)\s+wire\s+(\[[^\]]*\]\s*)?(\w+)")

# The clock models lock 5 us after power-up, and the RGMII transmit pins are
# unknown until the first clk_host edges after that (5.04 us in a clean run).
# The monitor is armed at 20 us, before the links train and the first frames.
ARMED_AFTER_US = 20


def run(arguments, log):
    with open(log, "w") as handle:
        return subprocess.run(arguments, cwd=ROOT, stdout=handle, stderr=subprocess.STDOUT).returncode


def fail(message):
    print(f"FAIL four-state: {message}")
    return 1


def main():
    parser = argparse.ArgumentParser(description="Top-level run under Icarus with no unknown control output.")
    parser.add_argument("--build", type=pathlib.Path, default=ROOT / "build" / "four-state")
    parser.add_argument("--case", default="typical")
    parser.add_argument("--plant-us", type=int, help="drive an output lane unknown at this time, which must fail")
    arguments = parser.parse_args()

    for tool in ("iverilog", "vvp"):
        if shutil.which(tool) is None:
            return fail(f"missing tool {tool}")
    build = arguments.build.resolve()
    build.mkdir(parents=True, exist_ok=True)

    # TABLE
    # Every output of tcs_top must be listed, so a new port fails until it is judged
    table = {}
    for line in (HERE / "control_outputs.tsv").read_text().splitlines():
        if line.strip() and not line.startswith("#"):
            name, checked, reason = line.split("\t")
            table[name] = checked
    ports = [match[3] for match in map(PORT.match, (ROOT / "rtl" / "top" / "tcs_top.v").read_text().splitlines())
             if match and match[1] != "input"]
    if not ports:
        return fail("no output ports read from rtl/top/tcs_top.v")
    unlisted = [name for name in ports if name not in table]
    if unlisted:
        return fail(f"outputs missing from control_outputs.tsv: {' '.join(unlisted)}")

    # EXPECTED FRAMES
    case = ROOT / "tests" / "cases" / "stimulus" / f"{arguments.case}.case"
    expected = build / f"{arguments.case}.exp"
    if run(["iverilog", "-g2012", "-s", "model_case", "-o", str(build / "model_case.vvp"),
            str(ROOT / "model" / "sorter_model.v"), str(ROOT / "model" / "model_case.v")], build / "model.log") or \
            run(["vvp", "-n", str(build / "model_case.vvp"), f"+case={case}", f"+expected={expected}"],
                build / "expected.log"):
        return fail(f"the reference model failed, see {build}")

    # BUILD
    started = time.time()
    units = sorted(path for path in (ROOT / "rtl").iterdir() if path.is_dir())
    sources = sorted(str(path) for path in (ROOT / "tests" / "models").glob("*.v"))
    sources += sorted(str(path) for path in (ROOT / "rtl").glob("*/*.v"))
    sources += sorted(str(path) for path in (ROOT / "tests" / "tb").glob("*.v")) + [str(HERE / "unknown_monitor.v")]
    includes = [f"-I{path}" for path in units + [ROOT / "tests" / "tb", ROOT / "tests" / "models"]]
    if run(["iverilog", "-g2012", "-Wall", "-Wno-timescale", "-s", "tb_top", "-s", "unknown_monitor",
            "-o", str(build / "tb_top.vvp")] + includes + sources, build / "build.log"):
        return fail(f"the testbench does not build, see {build / 'build.log'}")

    # RUN
    plusargs = [f"+case={case}", f"+expected={expected}", "+seed=1", f"+unknown_after_us={ARMED_AFTER_US}"]
    if arguments.plant_us is not None:
        plusargs.append(f"+plant_unknown_us={arguments.plant_us}")
    status = run(["vvp", "-n", str(build / "tb_top.vvp")] + plusargs, build / "run.log")
    seconds = time.time() - started
    closing = monitor = None
    for line in (build / "run.log").read_text(errors="replace").splitlines():
        match = CLOSING.match(line.strip())
        if match:
            closing = (int(match[1]), int(match[2]))
        match = MONITOR.match(line.strip())
        if match:
            monitor = (int(match[1]), int(match[2]))
    problems = []
    if status != 0:
        problems.append(f"vvp exited with status {status}")
    if closing is None:
        problems.append("the testbench printed no closing line")
    elif closing[1] > 0 or closing[0] == 0:
        problems.append(f"the testbench ended with {closing[0]} passed, {closing[1]} failed")
    if monitor is None:
        problems.append("the unknown monitor printed no summary")
    elif monitor[0] == 0:
        problems.append("the unknown monitor saw no output change after arming")
    elif monitor[1] > 0:
        problems.append(f"{monitor[1]} unknown values on control outputs after {ARMED_AFTER_US} us")
    summary = (f"four-state: case {arguments.case} under Icarus in {seconds:.0f} s, "
               f"{'no summary' if monitor is None else f'{monitor[0]} output samples after {ARMED_AFTER_US} us, {monitor[1]} unknown'}, "
               f"testbench {'no closing line' if closing is None else f'{closing[0]} passed, {closing[1]} failed'}")
    (build / "summary.txt").write_text(summary + "\n" + "".join(f"FAIL {problem}\n" for problem in problems))
    print(summary)
    for line in (build / "run.log").read_text(errors="replace").splitlines():
        if line.startswith(("UNKNOWN", "last unknown", "no unknown on", "planted")):
            print(line)
    for problem in problems:
        print(f"FAIL four-state: {problem}")
    return 1 if problems else 0


if __name__ == "__main__":
    sys.exit(main())
