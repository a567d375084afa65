import json
import os
import re
import sys

# As a nextpnr hook the cells come from the context, and from the command
# line (placed JSON, dump) they come from the placed netlist that nextpnr
# wrote, because a run with --no-route never reaches the post-route hook.
if "ctx" in globals():
    path = os.environ["PLACEMENT_DUMP"]
    rows = []
    unplaced = 0
    for name, cell in ctx.cells:
        if cell.bel is None:
            unplaced += 1
            continue
        location = ctx.getBelLocation(cell.bel)
        rows.append(f"{name}\t{cell.type}\t{location.x}\t{location.y}\n")
else:
    if len(sys.argv) != 3:
        sys.exit("usage: placement_dump.py PLACED_JSON DUMP")
    with open(sys.argv[1]) as netlist:
        modules = json.load(netlist)["modules"]
    top = [module for module in modules.values() if module.get("attributes", {}).get("top")]
    if len(top) != 1:
        sys.exit(f"placement dump: {len(top)} top modules in {sys.argv[1]}")
    path = sys.argv[2]
    rows = []
    unplaced = 0
    for name, cell in top[0]["cells"].items():
        bel = cell.get("attributes", {}).get("NEXTPNR_BEL")
        match = re.fullmatch(r"X(\d+)/Y(\d+)/\S+", bel or "")
        if not match:
            unplaced += 1
            continue
        rows.append(f"{name}\t{cell['type']}\t{match.group(1)}\t{match.group(2)}\n")

if unplaced or not rows:
    raise RuntimeError(f"placement dump: {unplaced} cells without a bel, {len(rows)} placed")
with open(path, "w") as dump:
    dump.writelines(rows)
print(f"placement dump: {len(rows)} cells written to {path}")
