#!/usr/bin/env python3
import re
import sys

# The right SCLK passes 0.25 ns of edge-clock buffers that the clk120 path
# does not, so the switch route to the lower-right PLL must be this much
# shorter than the one to the lower-left PLL (typical values, ns).
SHORTER = (0.3, 0.5)

INTERCONNECT = re.compile(r"\(INTERCONNECT (\S+) (\S+) \((-?[\d.]+):(-?[\d.]+):(-?[\d.]+)\)")


def main():
    if len(sys.argv) != 2:
        sys.exit("usage: switch_routes.py SDF")
    routes = []
    try:
        with open(sys.argv[1]) as sdf:
            for line in sdf:
                match = INTERCONNECT.search(line)
                if match:
                    routes.append((match.group(1), match.group(2),
                                   [float(value) / 1000 for value in match.groups()[2:]]))
    except OSError as error:
        print(f"FAIL switch routes cannot be read: {error}")
        return 2

    def route(source, sink):
        found = [delay for start, end, delay in routes if re.fullmatch(source, start) and re.fullmatch(sink, end)]
        if len(found) != 1:
            raise LookupError(f"{len(found)} routes from {source} to {sink}")
        return found[0]

    try:
        switch = next(start.rsplit("/", 1)[0] for start, end, _ in routes if end == "left_pll.pll/CLKI")
        cell = re.escape(switch)
        pin = route(r"clk_bx\\\$tr_io/O", cell + r"/[A-D]")
        local = route(r"holdover_pll\.pll/CLKOP", cell + r"/[A-D]")
        left = route(cell + "/F", r"left_pll\.pll/CLKI")
        right = route(cell + "/F", r"right_pll\.pll/CLKI")
    except (StopIteration, LookupError) as error:
        print(f"FAIL switch routes cannot be found: {str(error) or 'no route into left_pll.pll/CLKI'}")
        return 2

    for name, delay in (("clk_bx pin to switch", pin), ("holdover PLL to switch", local),
                        ("switch to lower-left CLKI", left), ("switch to lower-right CLKI", right)):
        print(f"{name}: {delay[0]:.3f} to {delay[2]:.3f} ns")
    shorter = left[1] - right[1]
    inside = SHORTER[0] <= shorter <= SHORTER[1]
    print(f"{'ok  ' if inside else 'FAIL'} switch {switch}: lower-right route {shorter:.3f} ns shorter "
          f"(typical), against {SHORTER[0]:.1f} to {SHORTER[1]:.1f} ns")
    return 0 if inside else 1


sys.exit(main())
