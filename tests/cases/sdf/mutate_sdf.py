#!/usr/bin/env python3
import re
import sys

# Each fault names the lines it changes by a pattern, so a fault that matches
# nothing stops the self-test instead of leaving the SDF as it was.
DELAYS = re.compile(r"\((-?[\d.]+):(-?[\d.]+):(-?[\d.]+)\)")


def add_delay(lines, pattern, picoseconds):
    target = re.compile(pattern)
    changed = 0
    for index, line in enumerate(lines):
        if "(INTERCONNECT" in line and target.search(line):
            lines[index] = DELAYS.sub(
                lambda m: "(" + ":".join(str(float(v) + picoseconds) for v in m.groups()) + ")", line)
            changed += 1
    return changed


def main():
    kind, source, destination = sys.argv[1:]
    with open(source) as sdf:
        lines = sdf.readlines()

    if kind == "crossing-late":
        changed = add_delay(lines, r"/Q phase_sample_TRELLIS_FF_Q/M ", 8000)
    elif kind == "crossing-early":
        changed = add_delay(lines, r"CLKO phase_sample_TRELLIS_FF_Q/CLK ", 1500)
    elif kind == "count-early":
        changed = add_delay(lines, r" pll\.pll/CLKI ", 2000)
    elif kind == "hold":
        changed = add_delay(lines, r"CLKO shift80_TRELLIS_FF_Q_1/CLK ", 2000)
    elif kind == "sampler-late":
        changed = add_delay(lines, r"left_check\.sclk_toggle_TRELLIS_FF_Q/Q \S*left_check\.sclk_sample", 2500)
    elif kind == "reference-late":
        changed = add_delay(lines, r"left_check\.clock_toggle_TRELLIS_FF_Q/Q \S*left_check\.clock_sample", 1200)
    elif kind == "sclk-phase":
        changed = add_delay(lines, r"CLKOP left_edge\.sync/ECLKI ", 2000)
    elif kind == "sclk-across":
        changed = add_delay(lines, r"CLKOP left_edge\.sync/ECLKI ", 1400)
    elif kind == "reference-apart":
        changed = add_delay(lines, r"clk_reference\S*/F right_pll\.pll/CLKI ", 600)
    elif kind == "gray-skew":
        changed = add_delay(lines, r"/Q gray_first_TRELLIS_FF_Q_1/M ", 9000)
    elif kind == "unknown-entry":
        index = next(i for i, line in enumerate(lines) if "(IOPATH" in line)
        lines.insert(index, "        (PATHPULSE A F (50))\n")
        changed = 1
    elif kind == "bad-delay":
        index = next(i for i, line in enumerate(lines) if "(INTERCONNECT" in line)
        lines[index] = DELAYS.sub("(1:2)", lines[index], count=1)
        changed = 1
    elif kind in ("no-timingcheck", "no-checks"):
        # One flip-flop loses its checks, or every cell does.
        kept = []
        inside = False
        changed = 0
        cell_type = None
        for line in lines:
            if "(CELLTYPE" in line:
                cell_type = line.strip()
            if line.strip() == "(TIMINGCHECK" and (kind == "no-checks" or
                                                   (changed == 0 and "TRELLIS_FF" in cell_type)):
                inside = True
                changed += 1
            elif inside and line.strip() == ")":
                inside = False
                continue
            if not inside:
                kept.append(line)
        lines = kept
    elif kind == "no-interconnect":
        changed = sum(1 for line in lines if "(INTERCONNECT" in line)
        lines = [line for line in lines if "(INTERCONNECT" not in line]
    elif kind == "unknown-cell":
        changed = 0
        for index, line in enumerate(lines):
            if '(CELLTYPE "DCCA")' in line:
                lines[index] = line.replace("DCCA", "DCSC")
                changed += 1
                break
    elif kind == "unnamed-clock":
        changed = 0
        for index, line in enumerate(lines):
            if "\\$gbuf\\$clk80" in line:
                lines[index] = line.replace("\\$gbuf\\$clk80", "clk80_buffer")
                changed += 1
    elif kind == "single-values":
        changed = 0
        for index, line in enumerate(lines):
            new = DELAYS.sub(lambda m: f"({m.group(3)})", line)
            if new != line:
                lines[index] = new
                changed += 1
    elif kind == "truncated":
        lines = lines[:len(lines) // 2]
        changed = 1
    else:
        sys.exit(f"unknown fault {kind}")

    if changed == 0:
        sys.exit(f"fault {kind} matched nothing in {source}")
    with open(destination, "w") as sdf:
        sdf.writelines(lines)


if __name__ == "__main__":
    main()
