import json
import sys

source, target, old, new = sys.argv[1:]
with open(source) as netlist:
    design = json.load(netlist)
renamed = 0
for module in design["modules"].values():
    cells = module.get("cells", {})
    for name in [name for name in cells if name.startswith(old)]:
        cells[new + name[len(old):]] = cells.pop(name)
        renamed += 1
if not renamed:
    sys.exit(f"rename_cell: no cell starts with {old}")
with open(target, "w") as netlist:
    json.dump(design, netlist)
print(f"rename_cell: {renamed} cells renamed from {old} to {new}")
