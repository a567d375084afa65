import argparse
import json
import pathlib
import subprocess
import sys

ROOT = pathlib.Path(__file__).resolve().parents[3]

parser = argparse.ArgumentParser()
parser.add_argument("--bank", type=pathlib.Path, default=ROOT / "rtl" / "format" / "format_bank.v")
parser.add_argument("--build", type=pathlib.Path, default=ROOT / "build" / "ebr_pins")
arguments = parser.parse_args()

PORTS = """    input  wire        clk120,
    input  wire        write,
    input  wire [5:0]  write_address,
    input  wire [24:0] store_data,
    input  wire [5:0]  read_address,
    output wire [24:0] store_read"""

# The cell store as the bank instantiates it for synthesis, and the same
# memory written behaviourally as the simulators see it, without the output
# register, which yosys does not infer.
text = arguments.bank.read_text()
start = text.find("            DP16KD #(")
end = text.find("            );", start)
if start < 0 or end < 0:
    sys.exit(f"FAIL ebr pins: no DP16KD instance in {arguments.bank}")
instance = text[start:end + len("            );")]

build = arguments.build.resolve()
build.mkdir(parents=True, exist_ok=True)
(build / "instance.v").write_text(f"module store (\n{PORTS}\n);\n{instance}\nendmodule\n")
(build / "inferred.v").write_text(f"""module store (
{PORTS}
);
    (* no_rw_check *)
    reg [24:0] cells [0:63];
    reg [24:0] read_cell;
    always @(posedge clk120)
        if (write)
            cells[write_address] <= store_data;
    always @(posedge clk120)
        read_cell <= cells[read_address];
    assign store_read = read_cell;
endmodule
""")


def block_ram(name):
    netlist = build / f"{name}.json"
    result = subprocess.run(["yosys", "-q", "-p", f"read_verilog {name}.v; synth_ecp5 -top store; write_json {netlist}"],
                            cwd=build, capture_output=True, text=True)
    if result.returncode != 0:
        sys.exit(f"FAIL ebr pins: yosys failed on {name}.v\n{result.stderr}")
    module = json.loads(netlist.read_text())["modules"]["store"]
    bits = {}
    for group in ("ports", "netnames"):
        for net, info in module[group].items():
            for index, bit in enumerate(info["bits"]):
                if isinstance(bit, int):
                    bits.setdefault(bit, f"{net}[{index}]")
    cells = [cell for cell in module["cells"].values() if cell["type"] == "DP16KD"]
    if len(cells) != 1:
        sys.exit(f"FAIL ebr pins: {name}.v gives {len(cells)} block RAMs")
    pins = {}
    for pin, value in cells[0]["connections"].items():
        bit = value[0] if value else "none"
        pins[pin] = bits.get(bit, "?") if isinstance(bit, int) else str(bit)
    return pins, cells[0]["parameters"]


inferred, inferred_parameters = block_ram("inferred")
instance_pins, instance_parameters = block_ram("instance")

faults = []
for pin in sorted(set(inferred) | set(instance_pins)):
    expected = inferred.get(pin, "none")
    found = instance_pins.get(pin, "none")
    # An input tied low and one left open or undefined are both unused.
    if expected == found or {expected, found} <= {"none", "0", "x"}:
        continue
    # Outputs the memory does not use may be left open.
    if pin.startswith("DO") and found == "none" and not expected.startswith("store_read"):
        continue
    # The instance also enables the output register of port A, because the
    # 36-bit read comes out on its pins too.
    if pin == "OCEA" and (expected, found) == ("0", "1"):
        continue
    faults.append(f"{pin} is {found}, inferred {expected}")
for pin in ("RSTA", "RSTB"):
    if instance_pins.get(pin) != "0":
        faults.append(f"{pin} is {instance_pins.get(pin)}, not tied low")
for name in ("DATA_WIDTH_A", "DATA_WIDTH_B", "CSDECODE_A", "CSDECODE_B"):
    expected = inferred_parameters.get(name)
    found = instance_parameters.get(name)
    if expected is None or found is None:
        faults.append(f"parameter {name} missing")
    elif int(expected, 2) != int(found, 2) if set(expected) <= {"0", "1"} and set(found) <= {"0", "1"} else expected != found:
        faults.append(f"parameter {name} is {found}, inferred {expected}")
for name in ("REGMODE_A", "REGMODE_B"):
    if instance_parameters.get(name) != "OUTREG":
        faults.append(f"parameter {name} is {instance_parameters.get(name)}, not OUTREG")

for fault in faults:
    print(f"FAIL ebr pins: {fault}")
print(f"{len(inferred)} pins compared, {len(faults)} differences")
sys.exit(1 if faults else 0)
