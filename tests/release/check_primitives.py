#!/usr/bin/env python3
import argparse
import json
import pathlib
import re
import shutil
import subprocess
import sys

ROOT = pathlib.Path(__file__).resolve().parents[2]
HERE = ROOT / "tests" / "release"
CASES = HERE / "primitive_cases"
CLOSING = re.compile(r"^(\d+) compared, (\d+) mismatched$")

# name, top, sources, reference defines, clocks as (name, period ps, first rising edge ps)
DESIGNS = [
    ("arithmetic", "arithmetic", [CASES / "arithmetic.v"], [], [("clock", 8000, 4000)]),
    ("distributed_ram", "distributed_ram", [CASES / "distributed_ram.v"], [], [("clock", 8000, 4000)]),
    ("multiplier", "multiplier", [CASES / "multiplier.v"], [], [("clock", 8000, 4000)]),
    ("spy_block", "spy_block", [ROOT / "rtl/spy/spy_block.v"], [],
     [("clk120", 8000, 4000), ("clk_host", 14000, 7000)]),
    ("frame_store", "frame_store", [ROOT / "rtl/host/frame_store.v"], [],
     [("write_clock", 8000, 4000), ("read_clock", 14000, 7000)]),
    ("replay_buffer", "replay_buffer", [ROOT / "rtl/host/replay_buffer.v"], [], [("clk_host", 8000, 4000)]),
    ("insert_list_copy", "insert_list_copy", [ROOT / "rtl/core/insert_list_copy.v"], [],
     [("clk80", 12000, 6000), ("clk120", 8000, 1000)]),
]

# Cell types of the whole design's netlist that these designs must reach
REACHED = ["LUT4", "TRELLIS_FF", "CCU2C", "TRELLIS_DPR16X4", "DP16KD", "MULT18X18D"]

# Faults for the self-test, each a one-line change to a copy of the models
PLANTS = {
    "carry": ("CCU2C.v", "wire carry1     = propagate0 ? CIN : generate0;",
              "wire carry1     = propagate0 ? generate0 : CIN;"),
    "halves": ("DP16KD.v", "wide_low <= words[{address_b[13:5], 1'b0}];",
               "wide_low <= words[{address_b[13:5], 1'b1}];"),
}

STEPS = 20000
SETTLE = 40


def run(arguments, log, cwd=ROOT):
    with open(log, "w") as handle:
        return subprocess.run(arguments, cwd=cwd, stdout=handle, stderr=subprocess.STDOUT).returncode


def synthesize(top, sources, out):
    netlist = out / f"{top}_netlist.v"
    json_file = out / f"{top}_netlist.json"
    script = (f"read_verilog -DSYNTHESIS {' '.join(str(s) for s in sources)}; "
              f"synth_ecp5 -nowidelut -top {top}; rename {top} {top}_netlist; delete t:$scopeinfo; "
              f"write_verilog -noattr {netlist}; write_json {json_file}")
    if run(["yosys", "-q", "-p", script], out / "synth.log") != 0:
        raise RuntimeError(f"synthesis of {top} failed, see {out / 'synth.log'}")
    design = json.loads(json_file.read_text())
    module = design["modules"][f"{top}_netlist"]
    cells = {}
    for cell in module["cells"].values():
        cells[cell["type"]] = cells.get(cell["type"], 0) + 1
    return netlist, module["ports"], cells


def testbench(top, ports, clocks, out, seed):
    clock_names = {name for name, _, _ in clocks}
    lines = ["`timescale 1ps/1ps", "module primitive_check;"]
    inputs, outputs = [], []
    for name, port in ports.items():
        width = len(port["bits"])
        if port["direction"] == "input":
            inputs.append((name, width))
            lines.append(f"    reg  [{width - 1}:0] {name};")
        else:
            outputs.append((name, width))
            lines.append(f"    wire [{width - 1}:0] {name}_reference, {name}_netlist;")
    connections = ", ".join(f".{name}({name})" for name, _ in inputs)
    lines.append(f"    {top} reference ({connections}, "
                 + ", ".join(f".{name}({name}_reference)" for name, _ in outputs) + ");")
    lines.append(f"    {top}_netlist netlist ({connections}, "
                 + ", ".join(f".{name}({name}_netlist)" for name, _ in outputs) + ");")
    lines.append("")

    # CLOCKS
    for name, period, first in clocks:
        lines.append(f"    initial begin {name} = 1'b0; #{first}; forever begin {name} = 1'b1; "
                     f"#{period // 2}; {name} = 1'b0; #{period // 2}; end end")
    lines.append("")

    # STIMULUS AND COMPARISON
    # Inputs change half way between the 1 ns grid of clock edges. Reset
    # and clear inputs are held for the first steps and then pulse rarely.
    lines += ["    integer step, compared, mismatched;",
              "    initial begin",
              f"        void'($urandom({seed}));",
              "        compared = 0;",
              "        mismatched = 0;",
              "        #500;",
              f"        for (step = 0; step < {STEPS}; step = step + 1) begin"]
    for name, width in outputs:
        lines += [f"            if (step >= {SETTLE}) begin",
                  "                compared = compared + 1;",
                  f"                if ({name}_reference !== {name}_netlist) begin",
                  "                    mismatched = mismatched + 1;",
                  "                    if (mismatched <= 10)",
                  f"                        $display(\"at %0t {name}: reference %h, netlist %h\", $time, "
                  f"{name}_reference, {name}_netlist);",
                  "                end",
                  "            end"]
    for name, width in inputs:
        if name in clock_names:
            continue
        if re.search(r"reset|clear", name):
            lines.append(f"            {name} = step < 8 ? {{{width}{{1'b1}}}} : {{{width}{{($urandom % 50) == 0}}}};")
        else:
            chunks = " ".join(f"{name}[{low + min(32, width - low) - 1}:{low}] = $urandom;"
                              for low in range(0, width, 32))
            lines.append(f"            {chunks}")
    lines += ["            #1000;",
              "        end",
              "        $display(\"%0d compared, %0d mismatched\", compared, mismatched);",
              "        $finish;",
              "    end",
              "endmodule"]
    path = out / "primitive_check.v"
    path.write_text("\n".join(lines) + "\n")
    return path


def main():
    parser = argparse.ArgumentParser(description="Check the primitive models against RTL through yosys netlists.")
    parser.add_argument("--build", type=pathlib.Path, default=ROOT / "build" / "primitives")
    parser.add_argument("--plant", choices=sorted(PLANTS), help="run on a copy of the models with this fault")
    parser.add_argument("--seed", type=int, default=1)
    arguments = parser.parse_args()

    for tool in ("yosys", "verilator"):
        if shutil.which(tool) is None:
            print(f"FAIL missing tool: {tool}")
            return 1

    build = arguments.build.resolve()
    shutil.rmtree(build, ignore_errors=True)
    build.mkdir(parents=True)
    models = HERE / "primitives"
    if arguments.plant:
        file_name, original, planted = PLANTS[arguments.plant]
        copy = build / "planted_models"
        shutil.copytree(models, copy)
        text = (copy / file_name).read_text()
        if text.count(original) != 1:
            print(f"FAIL the plant {arguments.plant} does not match {file_name} exactly once")
            return 1
        (copy / file_name).write_text(text.replace(original, planted))
        models = copy
        print(f"models with the plant {arguments.plant} in {file_name}")
    model_files = sorted(str(path) for path in models.glob("*.v"))
    modelled = {pathlib.Path(path).stem for path in model_files}

    failures = 0
    reached = set()
    for name, top, sources, defines, clocks in DESIGNS:
        out = build / name
        out.mkdir()
        try:
            netlist, ports, cells = synthesize(top, sources, out)
        except RuntimeError as error:
            print(f"FAIL {name}: {error}")
            failures += 1
            continue
        missing = sorted(set(cells) - modelled)
        reached |= set(cells) & modelled
        summary = ", ".join(f"{count} {kind}" for kind, count in sorted(cells.items()))
        if missing:
            print(f"FAIL {name}: no model for {' '.join(missing)} ({summary})")
            failures += 1
            continue
        bench = testbench(top, ports, clocks, out, arguments.seed)
        build_arguments = ["verilator", "--binary", "--timing", "-Wno-fatal", "-Wno-lint", "-Wno-style",
                           "--top-module", "primitive_check", "-Mdir", str(out / "obj")]
        build_arguments += [f"-D{define}" for define in defines]
        build_arguments += [f"-I{ROOT / 'rtl' / 'common'}", str(bench)]
        build_arguments += [str(source) for source in sources] + [str(netlist)] + model_files
        if run(build_arguments, out / "build.log") != 0:
            print(f"FAIL {name}: the check does not build, see {out / 'build.log'}")
            failures += 1
            continue
        run([str(out / "obj" / "Vprimitive_check")], out / "run.log")
        result = None
        for line in (out / "run.log").read_text(errors="replace").splitlines():
            match = CLOSING.match(line.strip())
            if match:
                result = (int(match.group(1)), int(match.group(2)))
        if result is None:
            print(f"FAIL {name}: no closing line, see {out / 'run.log'}")
            failures += 1
        elif result[0] == 0 or result[1] > 0:
            print(f"FAIL {name}: {result[1]} of {result[0]} output samples differ ({summary})")
            failures += 1
        else:
            print(f"ok   {name}: {result[0]} output samples agree ({summary})")

    unreached = [kind for kind in REACHED if kind not in reached]
    if unreached:
        print(f"FAIL no design reached {' '.join(unreached)}")
        failures += 1
    print(f"primitive models: {len(DESIGNS)} designs, {failures} failures")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
