#!/usr/bin/env python3
import os
import subprocess
import sys

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), "..", "..", ".."))
CASES = os.path.join("tests", "cases", "pins")
BUILD = os.path.join("build", "pins", "cases")
PORTS = os.path.join(CASES, "ports.txt")
NETLIST = os.path.join(BUILD, "io_skeleton_ports.json")
GOOD = os.path.join("constraints", "tcs.lpf")
DOC = ["--doc", os.path.join("doc", "pinout.rst")]

# name, LPF, port list, extra arguments and expected fault lines (None for a pass)
RUNS = [
    ("plan with port list", GOOD, PORTS, DOC, None),
    ("plan with skeleton netlist", GOOD, NETLIST, ["--top", "io_skeleton"] + DOC, None),
    ("unparsed line", "bad_unparsed_line.lpf", PORTS, [], ["unparsed line"]),
    ("pin name", "bad_pin_name.lpf", PORTS, [], ["Z99 is not a CABGA381 pin"]),
    ("pin used twice", "bad_duplicate_pin.lpf", PORTS, [], ["pin B15 is taken by phy_mdc and phy_mdio"]),
    ("missing LOCATE", "bad_missing_locate.lpf", PORTS, [], ["port rgmii_rxd[2] has no LOCATE"]),
    ("missing IO_TYPE", "bad_missing_iotype.lpf", PORTS, [], ["port phy_reset_n has no IOBUF with IO_TYPE"]),
    ("unknown port", "bad_unknown_port.lpf", PORTS, [], ["LOCATE for spare_led, which is not a port"]),
    ("repeated port", "bad_repeated_port.lpf", PORTS, [], ["clk_bx has 2 LOCATEs", "clk_osc has 2 IOBUFs"]),
    ("output on PIO B", "bad_tx_on_b.lpf", PORTS, [], ["tx_p[1]: LVDS output on PIO B"]),
    ("output on PIO C", "bad_tx_on_c.lpf", PORTS, [], ["tx_p[6]: LVDS output on PIO C"]),
    ("input on PIO A", "bad_rx_on_a.lpf", PORTS, [], ["rx_p[9]: LVDS input on PIO A"]),
    ("complement taken", "bad_complement_taken.lpf", PORTS, [],
     ["rx_p[1]: LVDS input on PIO B", "tx_p[0]: complement pin B4 is taken by rx_p[1]"]),
    ("no complement", "bad_no_complement.lpf", PORTS, [], ["tx_p[7]: M5 has no complement pin"]),
    ("link split", "bad_link_split.lpf", PORTS, [], ["input link 3 spans banks 2, 3"]),
    ("link bank", "bad_link_bank.lpf", PORTS, [], ["output link 3 is in bank 2, the plan puts it in bank 3"]),
    ("link standard", "bad_link_type.lpf", PORTS, [], ["tx_p[9]: IO_TYPE LVCMOS25, link pairs are LVDS"]),
    ("link outside plan", "bad_extra_link.lpf", os.path.join(CASES, "ports_extra_link.txt"), [],
     ["rx_p[20] is not in the link plan"]),
    ("link direction", GOOD, os.path.join(CASES, "ports_wrong_direction.txt"), [],
     ["rx_p[0] is an output, the plan has an input", "rx_p[0]: LVDS output on PIO C",
      "rx_p[0]: DIFFRESISTOR=100 is not allowed on an LVDS output"]),
    ("single-ended on a side", "bad_single_ended_side.lpf", PORTS, [], ["phy_reset_n: K18 is in bank 2"]),
    ("LVDS on a top bank", "bad_lvds_top.lpf", PORTS, [],
     ["bx_counter_reset: IO_TYPE LVDS, bank 0 takes LVCMOS25 only", "bx_counter_reset: LVDS input on PIO B"]),
    ("standard outside plan", "bad_io_type.lpf", PORTS, [],
     ["rgmii_txd[1]: IO_TYPE LVCMOS33, bank 1", "rgmii_txd[1]: IO_TYPE LVCMOS33 is not in the plan"]),
    ("bank 8", "bad_bank8.lpf", PORTS, [], ["phy_reset_n: T1 is in bank 8"]),
    ("lower PLL input", "bad_lower_pll_pin.lpf", PORTS, [],
     ["rx_p[11]: P3 is a lower-corner PLL input", "rx_p[11]: P4 is a lower-corner PLL input"]),
    ("clk_bx pin", "bad_clk_bx_pin.lpf", PORTS, [], ["clk_bx: A9 (GR_PCLK0_1) is not a primary clock input"]),
    ("clk_osc pin", "bad_clk_osc_pin.lpf", PORTS, [], ["clk_osc: A10 (PCLKT0_1) is not an upper-corner PLL input"]),
    ("missing frequency", "bad_missing_frequency.lpf", PORTS, [], ["clock port clk_osc has no FREQUENCY"]),
    ("frequency value", "bad_frequency_value.lpf", PORTS, [], ["rgmii_rx_clk is 100 MHz, the plan has 125 MHz"]),
    ("frequency port", "bad_frequency_port.lpf", PORTS, [], ["FREQUENCY for clk_spare, which is not a port"]),
    ("frequency net", "bad_frequency_net.lpf", PORTS, [],
     ["FREQUENCY NET clk_reference is not a planned clock", "clock net clk_ref40 has no FREQUENCY"]),
    ("termination", "bad_missing_termination.lpf", PORTS, [], ["rx_p[17]: LVDS input without DIFFRESISTOR=100"]),
    ("attribute", "bad_attribute.lpf", PORTS, [], ["phy_mdc: DRIVE=8 is not allowed"]),
    ("port table", GOOD, PORTS, ["--doc", os.path.join(CASES, "bad_pinout.rst")],
     ["tx_p[5] is listed twice", "cannot read the port table row", "port phy_mdc is not in the port table",
      "port tx_p[2] is not in the port table", "rx_p[13] complement is F17, the LPF gives F18",
      "spare_led is not a port of the design"]),
    ("no port table", GOOD, PORTS, ["--doc", PORTS], ["no port table"]),
    ("missing LPF", "no_such.lpf", PORTS, [], ["cannot read"]),
    ("missing device database", GOOD, PORTS, ["--iodb", os.path.join(CASES, "no_such_iodb.json")],
     ["cannot read the device database"]),
    ("missing port list", GOOD, os.path.join(CASES, "no_such_ports.txt"), [], ["cannot read the port list"]),
    ("unreadable port list", GOOD, os.path.join(CASES, "ports_bad_line.txt"), [], ["cannot read the port list"]),
    ("empty port list", GOOD, os.path.join(CASES, "ports_empty.txt"), [], ["is empty"]),
    ("wrong top module", GOOD, NETLIST, ["--top", "tcs_top"], ["top module tcs_top is not in the netlist"]),
]


def netlist():
    os.makedirs(BUILD, exist_ok=True)
    sources = sorted(os.path.join("rtl", "io", name) for name in os.listdir(os.path.join("rtl", "io")))
    script = "read_verilog -lib +/ecp5/cells_bb.v; read_verilog %s %s; hierarchy -top io_skeleton; proc; write_json %s" % (
        " ".join(sources), os.path.join("tests", "cases", "io_skeleton", "io_skeleton.v"), NETLIST)
    result = subprocess.run(["yosys", "-q", "-p", script], capture_output=True, text=True,
                            env=dict(os.environ, TMPDIR="/tmp"))
    if result.returncode != 0:
        sys.exit("yosys could not write the skeleton netlist:\n" + result.stdout + result.stderr)


def run(lpf, ports, extra, expected):
    if os.sep not in lpf:
        lpf = os.path.join(CASES, lpf)
    command = [sys.executable, os.path.join("scripts", "check_pins.py"), "--lpf", lpf, "--ports", ports] + extra
    result = subprocess.run(command, capture_output=True, text=True)
    lines = [line for line in result.stdout.splitlines() if not line.startswith("check_pins: ") or
             "cannot" in line or "empty" in line]
    if expected is None:
        if result.returncode != 0:
            return "exit %d: %s" % (result.returncode, " | ".join(lines))
        return None
    if result.returncode == 0:
        return "passed, a fault was expected"
    missing = [text for text in expected if not any(text in line for line in lines)]
    if missing:
        return "no fault line with %r (got: %s)" % (missing[0], " | ".join(lines))
    if len(lines) != len(expected):
        return "%d fault lines, expected %d (got: %s)" % (len(lines), len(expected), " | ".join(lines))
    return None


def main():
    os.chdir(ROOT)
    netlist()
    failures = 0
    for name, lpf, ports, extra, expected in RUNS:
        problem = run(lpf, ports, extra, expected)
        print("%s %s%s" % ("FAIL" if problem else "ok  ", name, ": " + problem if problem else ""))
        failures += bool(problem)
    print("%d of %d pin check cases failed" % (failures, len(RUNS)))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
