#!/usr/bin/env python3
import argparse
import pathlib
import re
import subprocess
import sys

ROOT = pathlib.Path(__file__).resolve().parents[2]
HERE = ROOT / "tests" / "release"
CROSSING_PS = 25000.0
LIMIT_PS = 48 * CROSSING_PS
MINIMUM_EVENTS = 1000
LATENCY = re.compile(r"^latency of slot (\d+) case event (-?\d+) output link (\d): ([0-9.]+) ps$")
CLOSING = re.compile(r"^(\d+) passed, (\d+) failed$")


def fail(message):
    print(f"FAIL long run: {message}")
    return 1


def read_case(path):
    events = []
    for line in path.read_text().splitlines():
        if line.startswith("event "):
            _, number, valid, lock = line.split()
            events.append((int(number), valid == "1"))
    return events


def main():
    parser = argparse.ArgumentParser(description="Play the long mixed case at the pins and report every latency.")
    parser.add_argument("--build", type=pathlib.Path, default=ROOT / "build" / "long-run")
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--log", type=pathlib.Path, help="judge this testbench log instead of running")
    parser.add_argument("--coverage", action="store_true", help="build with Verilator line coverage")
    arguments = parser.parse_args()
    build = arguments.build.resolve()
    case = build / "cases" / "long_mixed.case"

    # CASE
    if subprocess.run([sys.executable, str(ROOT / "tests" / "gen" / "make_cases.py"), "--long", str(case)]).returncode:
        return fail("the generator could not write the long case")
    events = read_case(case)
    valid = [index for index, (_, is_valid) in enumerate(events) if is_valid]
    if len(events) < MINIMUM_EVENTS:
        return fail(f"the case has {len(events)} events, fewer than {MINIMUM_EVENTS}")

    # RUN
    log = arguments.log
    if log is None:
        status = subprocess.run([sys.executable, str(ROOT / "tests" / "tb" / "run_tb.py"),
                                 "--runs", str(HERE / "long_runs.txt"), "--known", str(HERE / "known_misses.txt"),
                                 "--cases", str(case.parent), "--set", "release", "--jobs", str(arguments.jobs),
                                 "--timeout", "7200", "--build", str(build / "run")]
                                + (["--coverage"] if arguments.coverage else [])).returncode
        log = build / "run" / "verilator" / "long_mixed.log"
    else:
        status = 0
    if not log.exists():
        return fail(f"no testbench log {log}")

    # LATENCIES
    latencies = {}
    slots = {}
    closing = None
    for line in log.read_text(errors="replace").splitlines():
        match = LATENCY.match(line.strip())
        if match:
            slot, index, link, value = int(match[1]), int(match[2]), int(match[3]), float(match[4])
            if index >= 0:
                latencies.setdefault(index, {})[link] = value
                slots[index] = slot
        match = CLOSING.match(line.strip())
        if match:
            closing = (int(match[1]), int(match[2]))
    problems = []
    if closing is None:
        problems.append("the testbench printed no closing line")
    elif closing[1] > 0 or closing[0] == 0:
        problems.append(f"the testbench ended with {closing[0]} passed, {closing[1]} failed")
    if status != 0:
        problems.append(f"the runner exited with status {status}")
    unmeasured = [index for index in valid if len(latencies.get(index, {})) != 4]
    if unmeasured:
        problems.append(f"{len(unmeasured)} valid events lack a latency on some output link, the first is "
                        f"case event {unmeasured[0]}")
    offsets = sorted({slot - index for index, slot in slots.items()})
    if len(offsets) != 1:
        problems.append(f"case events are not in consecutive slots, slot less event index takes {len(offsets)} values")
    values = [value for per_link in latencies.values() for value in per_link.values()]
    if not values:
        problems.append("no latency was measured")
    over = [value for value in values if value > LIMIT_PS]
    if over:
        problems.append(f"{len(over)} frames over 48 crossings")

    # REPORT
    with open(build / "latency.txt", "w") as listing:
        listing.write("# case event, board number, slot, latency on output links 0 to 3 in ns\n")
        for index, (number, is_valid) in enumerate(events):
            per_link = latencies.get(index, {})
            shown = " ".join(f"{per_link[link] / 1000.0:9.3f}" if link in per_link else "        -"
                             for link in range(4))
            listing.write(f"{index:5} {number:4} {slots.get(index, -1):6} {shown}"
                          f"{'' if is_valid else '   not synchronized, idle'}\n")
    histogram = {}
    for value in values:
        low = int(value // 250) * 250
        histogram[low] = histogram.get(low, 0) + 1
    with open(build / "latency_histogram.txt", "w") as listing:
        listing.write("# latency bin (ns, 0.25 ns wide), frames\n")
        for low in sorted(histogram):
            listing.write(f"{low / 1000.0:9.2f} {histogram[low]:6}\n")

    if values:
        summary = (f"long run: {len(events)} events in {'consecutive' if len(offsets) == 1 else 'scattered'} slots, "
                   f"{len(valid)} synchronized, {len(values)} frames measured, latency {min(values) / 1000.0:.3f} "
                   f"to {max(values) / 1000.0:.3f} ns ({min(values) / CROSSING_PS:.2f} to "
                   f"{max(values) / CROSSING_PS:.2f} crossings)")
    else:
        summary = f"long run: {len(events)} events, no latency measured"
    if closing is not None:
        summary += f", testbench {closing[0]} passed, {closing[1]} failed"
    (build / "summary.txt").write_text(summary + "\n" + "".join(f"FAIL {problem}\n" for problem in problems))
    print(summary)
    for problem in problems:
        print(f"FAIL long run: {problem}")
    return 1 if problems else 0


if __name__ == "__main__":
    sys.exit(main())
