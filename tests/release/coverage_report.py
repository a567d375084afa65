#!/usr/bin/env python3
import argparse
import pathlib
import re
import shutil
import subprocess
import sys

ROOT = pathlib.Path(__file__).resolve().parents[2]
HERE = ROOT / "tests" / "release"
RTL = ROOT / "rtl"
POINT = re.compile(r"^C '(.*)' (\d+)$")


def fail(message):
    print(f"FAIL coverage: {message}")
    return 1


def line_numbers(text):
    numbers = set()
    for part in text.split(","):
        if "-" in part:
            low, high = part.split("-")
            numbers.update(range(int(low), int(high) + 1))
        elif part:
            numbers.add(int(part))
    return numbers


# A row names lines of a file, or "-" for a file that must hold no point
def read_exclusions(path):
    exclusions = []
    for number, line in enumerate(path.read_text().splitlines(), 1):
        if not line.strip() or line.startswith("#"):
            continue
        parts = line.split("\t")
        if len(parts) != 3 or not parts[2].strip() or not (RTL / parts[0]).exists():
            raise ValueError(f"{path}: line {number} is not 'file<TAB>lines<TAB>reason' with a file under rtl/")
        exclusions.append((parts[0], None if parts[1] == "-" else line_numbers(parts[1]), parts[2].strip()))
    return exclusions


def instance_of(hierarchy, top):
    # tb_top.dut.banks*.inserter is counted under banks
    if not hierarchy.startswith(top):
        return "outside the design"
    rest = hierarchy[len(top):]
    if not rest:
        return "tcs_top"
    name = rest.lstrip(".").split(".")[0]
    name = re.sub(r"\[.*$|\*$", "", name)
    return name if name else "several"


def main():
    parser = argparse.ArgumentParser(description="Merge Verilator line coverage and report it per unit.")
    parser.add_argument("data", nargs="+", type=pathlib.Path, help="coverage files or folders holding them")
    parser.add_argument("--out", type=pathlib.Path, default=ROOT / "build" / "coverage")
    parser.add_argument("--minimum", type=float, default=90.0, help="percent of design lines")
    parser.add_argument("--exclusions", type=pathlib.Path, default=HERE / "coverage_exclusions.tsv")
    parser.add_argument("--top", default="tb_top.dut")
    arguments = parser.parse_args()

    if shutil.which("verilator_coverage") is None:
        return fail("missing tool verilator_coverage")
    files = []
    for path in arguments.data:
        files += sorted(path.glob("*.dat")) if path.is_dir() else [path]
    files = [path for path in files if path.exists()]
    if not files:
        return fail("no coverage files")
    try:
        exclusions = read_exclusions(arguments.exclusions)
    except (OSError, ValueError) as error:
        return fail(str(error))

    # MERGE
    out = arguments.out.resolve()
    out.mkdir(parents=True, exist_ok=True)
    merged = out / "merged.dat"
    with open(out / "merge.log", "w") as log:
        status = subprocess.run(["verilator_coverage", "--write", str(merged), "--write-info", str(out / "merged.info")]
                                + [str(path) for path in files], stdout=log, stderr=subprocess.STDOUT).returncode
    if status != 0 or not merged.exists():
        return fail(f"verilator_coverage could not merge {len(files)} files, see {out / 'merge.log'}")

    # POINTS
    # A line counts as hit when any line or branch point that spans it was hit
    hits = {}
    owners = {}
    unparsed = 0
    elsewhere = 0
    for line in merged.read_text(errors="replace").splitlines():
        if line.startswith("#") or not line.strip():
            continue
        match = POINT.match(line)
        if not match:
            unparsed += 1
            continue
        fields = dict(item.split("\x02", 1) for item in match[1].split("\x01") if "\x02" in item)
        if fields.get("t") not in ("line", "branch"):
            continue
        path = pathlib.Path(fields.get("f", ""))
        try:
            name = str(path.resolve().relative_to(RTL))
        except ValueError:
            continue
        if not fields.get("h", "").startswith(arguments.top):
            elsewhere += 1
            continue
        count = int(match[2])
        lines = line_numbers(fields.get("S", "")) | {int(fields.get("l", "0"))}
        lines.discard(0)
        owner = instance_of(fields.get("h", ""), arguments.top)
        for number in lines:
            key = (name, number)
            hits[key] = max(hits.get(key, 0), count)
            owners.setdefault(key, set()).add(owner)
    if unparsed:
        return fail(f"{unparsed} lines of {merged} could not be read")
    if not hits:
        return fail("no design lines in the coverage data")

    excluded = []
    without_points = {}
    for file_name, numbers, reason in exclusions:
        if numbers is None:
            without_points[file_name] = reason
            continue
        for number in sorted(numbers):
            if (file_name, number) in hits:
                excluded.append((file_name, number, hits.pop((file_name, number)) > 0, reason))
                owners.pop((file_name, number), None)

    # REPORT
    by_file = {}
    by_instance = {}
    for (name, number), count in hits.items():
        total, hit = by_file.get(name, (0, 0))
        by_file[name] = (total + 1, hit + (count > 0))
        for owner in owners[(name, number)]:
            total, hit = by_instance.get(owner, (0, 0))
            by_instance[owner] = (total + 1, hit + (count > 0))
    simulated = {name for name, _ in hits} | {name for name, _, _, _ in excluded}
    unsimulated = sorted(str(path.relative_to(RTL)) for path in RTL.glob("*/*.v")
                         if str(path.relative_to(RTL)) not in simulated and str(path.relative_to(RTL)) not in without_points)
    stale = sorted(name for name in without_points if name in simulated)
    total = sum(value[0] for value in by_file.values())
    hit = sum(value[1] for value in by_file.values())
    percent = 100.0 * hit / total

    lines = [f"{'RTL file':36} {'lines':>7} {'hit':>7} {'percent':>8}"]
    for name in sorted(by_file):
        lines.append(f"{name:36} {by_file[name][0]:7} {by_file[name][1]:7} {100.0 * by_file[name][1] / by_file[name][0]:8.1f}")
    lines += ["", f"{'instance of tcs_top':36} {'lines':>7} {'hit':>7} {'percent':>8}"]
    for name in sorted(by_instance):
        lines.append(f"{name:36} {by_instance[name][0]:7} {by_instance[name][1]:7} "
                     f"{100.0 * by_instance[name][1] / by_instance[name][0]:8.1f}")
    lines.append("")
    for name, number, was_hit, reason in excluded:
        lines.append(f"excluded {name}:{number} ({'hit' if was_hit else 'not hit'}): {reason}")
    for name in sorted(without_points):
        lines.append(f"no point in rtl/{name}: {without_points[name]}")
    for name in unsimulated:
        lines.append(f"FAIL no coverage point in rtl/{name}")
    for name in stale:
        lines.append(f"FAIL rtl/{name} is listed as holding no point but has some")
    lines.append(f"coverage: {hit} of {total} design lines hit, {percent:.1f} percent against {arguments.minimum:.0f}, "
                 f"{len(excluded)} lines excluded, {len(files)} runs merged, {elsewhere} points of other tops left out")
    uncovered = sorted(key for key, count in hits.items() if count == 0)
    (out / "uncovered.txt").write_text("".join(f"{name}:{number}\n" for name, number in uncovered))
    report = "\n".join(lines)
    (out / "report.txt").write_text(report + "\n")
    print(report)
    if unsimulated or stale:
        return fail(f"{len(unsimulated)} RTL files have no coverage point, {len(stale)} stale table rows")
    if percent < arguments.minimum:
        return fail(f"{percent:.1f} percent of design lines is below {arguments.minimum:.0f}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
