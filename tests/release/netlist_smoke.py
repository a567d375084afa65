#!/usr/bin/env python3
import argparse
import json
import pathlib
import re
import shutil
import subprocess
import sys
import time

ROOT = pathlib.Path(__file__).resolve().parents[2]
HERE = ROOT / "tests" / "release"
MODEL_DIRS = [HERE / "primitives", ROOT / "tests" / "models"]

# yosys cells of the netlist and their models
YOSYS_CELLS = {"$_TBUF_": HERE / "primitives" / "yosys_tbuf.v"}

# Instances whose model variables the testbench writes, given plain names
RENAMED = {"left_pll.pll": "left_pll_pll", "right_pll.pll": "right_pll_pll"}
HEADER_MACROS = """`define TB_LEFT_PLL  dut.netlist.left_pll_pll
`define TB_RIGHT_PLL dut.netlist.right_pll_pll
`define TB_TOP_PARAMETERS
"""

# Signals the testbench reads that synthesis merges away, decoded from a
# sibling net the way the RTL decodes them
DERIVED = {
    "accepted_busy": ("window_clock", "window_clock == 6'd33 || window_clock == 6'd34"),
    "good_busy": ("window_clock", "window_clock == 6'd30 || window_clock == 6'd31"),
}

REFERENCE = re.compile(r"\bdut((?:\s*\.\s*[A-Za-z_]\w*(?:\s*\[[^\]\[]*\])*)+)")
COMPONENT = re.compile(r"\.([A-Za-z_]\w*)((?:\[[^\]\[]*\])*)")
DECLARATION = re.compile(r"^\s*(?:output\s+)?(?:reg|wire|integer)\s*(?:\[(\d+):(\d+)\])?\s*(\w+)\s*[;,=]")


def fail(message):
    print(f"FAIL netlist smoke: {message}")
    return 1


def references():
    # Every name under dut that the top-level testbench and its monitor
    # files use, after their macros
    sources = [path for path in sorted((ROOT / "tests" / "tb").glob("*.v")) if path.name != "tb_models.v"]
    text = ""
    for source in sources:
        text += subprocess.run(["verilator", "-E", "-P", f"-I{ROOT / 'tests' / 'tb'}",
                                f"-I{ROOT / 'tests' / 'models'}", str(source)],
                               capture_output=True, text=True, check=True).stdout
    found = set()
    for match in REFERENCE.finditer(text):
        path = re.sub(r"\s+", "", match[1])
        parts = COMPONENT.findall(path)
        # the indices of the last name select bits, and are dropped
        found.add(tuple((name, bool(indices) and position < len(parts) - 1)
                        for position, (name, indices) in enumerate(parts)))
    return found


def member_widths(path):
    widths = {}
    for line in path.read_text().splitlines():
        match = DECLARATION.match(line)
        if match:
            widths[match[3]] = 32 if "integer" in line else (int(match[1]) - int(match[2]) + 1 if match[1] else 1)
    return widths


def pattern_of(parts):
    text = ""
    for name, indexed in parts:
        text += ("." if text else "") + re.escape(name) + (r"\[(\d+)\]" if indexed else "")
    return re.compile(text + "$")


def matches(names, parts):
    pattern = pattern_of(parts)
    return {name: match for name in names if (match := pattern.match(name))}


def shim(module, cells, models, renamed):
    # Scopes and wires that give every name under dut a value from the flat
    # netlist: a net of the same flattened name, or a variable of a model
    # instance. Names the netlist lacks are tied to zero and listed.
    nets = {name: len(net["bits"]) for name, net in module["netnames"].items()}
    leaves = []
    for parts in sorted(references()):
        if any(".".join(name for name, _ in parts).startswith(prefix) for prefix in RENAMED):
            continue
        source = None
        for cut in range(1, len(parts)):
            owners = matches(cells, parts[:cut])
            if owners:
                source = ("member", cut, owners)
                break
        leaves.append((parts, source or ("net", len(parts), matches(nets, parts))))
        if parts[-1][0] in DERIVED:
            sibling = parts[:-1] + ((DERIVED[parts[-1][0]][0], False),)
            leaves.append((sibling, ("net", len(sibling), matches(nets, sibling))))

    lines, tree, missing, seen = [], {}, [], set()
    for serial, (parts, (kind, cut, found)) in enumerate(leaves):
        if parts in seen:
            continue
        seen.add(parts)
        name = parts[-1][0]
        if kind == "member":
            member = ".".join(component for component, _ in parts[cut:])
            width = member_widths(models[cells[next(iter(found))]]).get(parts[cut][0], 32)
            targets = {tuple(int(g) for g in match.groups()): f"netlist.{renamed[cell]}.{member}"
                       for cell, match in found.items()}
        else:
            width = max((nets[net] for net in found), default=32)
            targets = {tuple(int(g) for g in match.groups()): f"netlist.\\{net} " for net, match in found.items()}
        derived = not targets and name in DERIVED
        absent = not targets and not derived
        if absent:
            missing.append(".".join(f"{n}[*]" if i else n for n, i in parts))
        arrays = [position for position, (_, indexed) in enumerate(parts) if indexed]
        spans = []
        for k in range(len(arrays)):
            values = sorted({key[k] for key in targets}) or [0]
            spans.append((values[0], values[-1]))
        size = 1
        for low, high in spans:
            size *= high - low + 1
        bridge = f"bridge_{serial}"
        if targets:
            lines.append(f"    wire [{width - 1}:0] {bridge} [0:{size - 1}];")
            for flat in range(size):
                key, rest = [], flat
                for low, high in reversed(spans):
                    key.insert(0, low + rest % (high - low + 1))
                    rest //= high - low + 1
                lines.append(f"    assign {bridge}[{flat}] = {targets.get(tuple(key), str(width) + chr(39) + 'd0')};")
        node = tree
        for position, (component, indexed) in enumerate(parts[:-1]):
            node = node.setdefault((component, indexed), {})
            if indexed:
                span = spans[arrays.index(position)]
                low, high = node.get("span", span)
                node["span"] = (min(low, span[0]), max(high, span[1]))
        node[("leaf", name)] = (width, None if absent else bridge, spans, derived)

    body, variables_used = [], []

    def emit(node, indent, variables):
        for key, child in sorted(node.items(), key=lambda item: item[0][0] == "leaf" and item[1][3]):
            if key == "span" or key[0] != "leaf":
                continue
            width, bridge, spans, derived = child
            if derived:
                body.append(f"{indent}wire {key[1]} = {DERIVED[key[1]][1]};")
                continue
            if bridge is None:
                body.append(f"{indent}wire [{width - 1}:0] {key[1]} = {width}'d0;")
                continue
            index, stride = "0", 1
            for variable, (low, high) in reversed(list(zip(variables, spans))):
                index = f"{index} + ({variable} - {low}) * {stride}"
                stride *= high - low + 1
            body.append(f"{indent}wire [{width - 1}:0] {key[1]} = {bridge}[{index}];")
        for key, child in node.items():
            if key == "span" or key[0] == "leaf":
                continue
            component, indexed = key
            if indexed:
                variable = f"index{len(variables)}"
                if variable not in variables_used:
                    variables_used.append(variable)
                low, high = child["span"]
                body.append(f"{indent}for ({variable} = {low}; {variable} <= {high}; {variable} = {variable} + 1) "
                            f"begin : {component}")
                emit(child, indent + "    ", variables + [variable])
            else:
                body.append(f"{indent}if (1) begin : {component}")
                emit(child, indent + "    ", variables)
            body.append(f"{indent}end")

    emit(tree, "        ", [])
    text = lines + [""]
    if variables_used:
        text.append(f"    genvar {', '.join(variables_used)};")
    text += ["    generate"] + body + ["    endgenerate"]
    return text, missing


def main():
    parser = argparse.ArgumentParser(description="Simulate the synthesized netlist of the whole design at the pins.")
    parser.add_argument("--json", type=pathlib.Path, required=True, help="tcs_top.json of scripts/synth.sh")
    parser.add_argument("--build", type=pathlib.Path, default=ROOT / "build" / "netlist")
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--hide", help="leave this model out, to see the check fail")
    parser.add_argument("--prepare-only", action="store_true", help="write the netlist and wrapper, run nothing")
    arguments = parser.parse_args()

    for tool in ("yosys", "verilator"):
        if shutil.which(tool) is None:
            return fail(f"missing tool {tool}")
    if not arguments.json.exists():
        return fail(f"{arguments.json} does not exist")

    build = arguments.build.resolve()
    top_dir = build / "top"
    shutil.rmtree(top_dir, ignore_errors=True)
    top_dir.mkdir(parents=True)

    # CELL TYPES
    design = json.loads(arguments.json.read_text())
    if "tcs_top" not in design["modules"]:
        return fail(f"{arguments.json} holds no module tcs_top")
    module = design["modules"]["tcs_top"]
    cells = {}
    for cell in module["cells"].values():
        cells[cell["type"]] = cells.get(cell["type"], 0) + 1
    models = {}
    for directory in MODEL_DIRS:
        for path in sorted(directory.glob("*.v")):
            models.setdefault(path.stem, path)
    models.update(YOSYS_CELLS)
    if arguments.hide:
        models.pop(arguments.hide, None)
    missing = []
    with open(build / "cells.txt", "w") as listing:
        for kind, count in sorted(cells.items()):
            if kind == "$scopeinfo":
                source = "scope record, removed"
            elif kind in models:
                source = str(models[kind].relative_to(ROOT))
            else:
                source = "NO MODEL"
                missing.append(kind)
            listing.write(f"{count:8} {kind:20} {source}\n")
    print((build / "cells.txt").read_text(), end="")
    if missing:
        return fail(f"no model for {' '.join(missing)}")

    # WRAPPER
    # The testbench reads internal signals of tcs_top by name. The netlist
    # keeps them under flattened names, which the wrapper maps back.
    cell_types = {name: cell["type"] for name, cell in module["cells"].items() if not cell["type"].startswith("$")}
    renamed = dict(RENAMED)
    try:
        probe, _ = shim(module, cell_types, models, {name: name for name in cell_types})
    except subprocess.CalledProcessError as error:
        return fail(f"the testbench could not be preprocessed: {error.stderr[-500:]}")
    for line in probe:
        for cell in re.findall(r"= netlist\.(\S+?)\.\w+;$", line):
            renamed.setdefault(cell, f"model_cell_{len(renamed)}")
    shim_lines, absent = shim(module, cell_types, models, renamed)
    ports = module["ports"]
    lines = ["// Synthesized netlist of tcs_top under the names the top-level testbench expects.",
             "module tcs_top ("]
    declarations = []
    for name, port in ports.items():
        width = len(port["bits"])
        direction = {"input": "input ", "output": "output", "inout": "inout "}[port["direction"]]
        declarations.append(f"    {direction} wire {f'[{width - 1}:0] ' if width > 1 else ''}{name}")
    lines.append(",\n".join(declarations))
    lines += [");", "",
              "    tcs_top_netlist netlist (" + ", ".join(f".{name}({name})" for name in ports) + ");", ""]
    lines += shim_lines + ["", "endmodule"]
    (top_dir / "tcs_top.v").write_text("\n".join(lines) + "\n")
    (build / "absent.txt").write_text("".join(f"{name}\n" for name in absent))
    print(f"{len(absent)} names the testbench reads are not in the netlist and read zero: {' '.join(absent)}")
    overridden = ["TB_LEFT_PLL", "TB_RIGHT_PLL", "TB_TOP_PARAMETERS"]
    kept = [line for line in (ROOT / "tests" / "tb" / "tb_design.vh").read_text().splitlines()
            if not any(re.match(rf"`define {name}\b", line) for name in overridden)]
    (top_dir / "tb_design.vh").write_text("\n".join(kept) + "\n\n// NETLIST\n" + HEADER_MACROS)

    # NETLIST
    started = time.time()
    renames = " ".join(f"rename {old} {new};" for old, new in renamed.items())
    script = (f"read_json {arguments.json}; delete t:$scopeinfo; cd tcs_top; {renames} cd; "
              f"rename tcs_top tcs_top_netlist; write_verilog -noattr {top_dir / 'tcs_top_netlist.v'}")
    with open(build / "netlist.log", "w") as log:
        if subprocess.run(["yosys", "-q", "-p", script], stdout=log, stderr=subprocess.STDOUT).returncode != 0:
            return fail(f"yosys could not write the netlist, see {build / 'netlist.log'}")
    print(f"netlist written in {time.time() - started:.0f} s, {len(renamed)} model instances renamed")

    for kind in cells:
        if kind in models and models[kind].parent == HERE / "primitives":
            shutil.copy(models[kind], top_dir / models[kind].name)
    if arguments.prepare_only:
        return 0

    # SIMULATION
    # The C++ of the netlist is compiled without optimisation, because at
    # the default -Os one of its compile units had not finished after 45
    # minutes. Lint warnings are off, as the netlist gives some 70,000.
    started = time.time()
    status = subprocess.run([sys.executable, str(ROOT / "tests" / "tb" / "run_tb.py"), "--top-dir", str(top_dir),
                             "--runs", str(HERE / "netlist_runs.txt"), "--known", str(HERE / "netlist_known_misses.txt"),
                             "--set", "release", "--jobs", str(arguments.jobs), "--timeout", "7200",
                             "--verilator-flags", "-Wno-lint -Wno-style -MAKEFLAGS OPT_FAST=-O0 -MAKEFLAGS OPT_GLOBAL=-O0",
                             "--build", str(build / "run")]).returncode
    print(f"netlist build and run: {time.time() - started:.0f} s, status {status}")
    return status


if __name__ == "__main__":
    sys.exit(main())
