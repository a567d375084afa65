import json
import sys

source, target, old, new = sys.argv[1:]
with open(source) as netlist:
    design = json.load(netlist)
renamed = 0
for module in design["modules"].values():
    names = module.get("netnames", {})
    if old in names:
        names[new] = names.pop(old)
        renamed += 1
if not renamed:
    sys.exit(f"rename_net: no net {old}")
with open(target, "w") as netlist:
    json.dump(design, netlist)
print(f"rename_net: net {old} renamed to {new}")
