import json
import os
import re

lpf_path = os.environ.get("FLOORPLAN_LPF", "constraints/tcs.lpf")
iodb_path = os.environ.get(
    "FLOORPLAN_IODB", "/usr/local/share/trellis/database/ECP5/LFE5U-85F/iodb.json")
listing_path = os.environ.get("FLOORPLAN_LISTING")

# The small routed test designs take only the parts whose cells they have.
PARTS = ("tx_toggles", "phase_checks", "reference_switch", "receivers")
parts = os.environ.get("FLOORPLAN_PARTS", " ".join(PARTS)).split()
unknown = [part for part in parts if part not in PARTS]
if unknown or not parts:
    raise RuntimeError(f"floorplan: unknown parts {' '.join(unknown)} (known: {' '.join(PARTS)})")

# PIN ROWS
sites = {}
with open(lpf_path) as lpf:
    for line in lpf:
        match = re.match(r'\s*LOCATE\s+COMP\s+"([^"]+)"\s+SITE\s+"([^"]+)"', line)
        if match:
            sites[match.group(1)] = match.group(2)
with open(iodb_path) as iodb:
    package = json.load(iodb)["packages"]["CABGA381"]


def pin_rows(ports):
    missing = [port for port in ports if port not in sites]
    if missing:
        raise RuntimeError(f"floorplan: no LOCATE for {', '.join(missing)} in {lpf_path}")
    return [package[sites[port]]["row"] for port in ports]


# REGIONS
# Each region is a box of tiles (x0, y0, x1, y1, both corners included) and
# the cell patterns it takes. Every pattern must match at least one
# flip-flop, so that a renamed register stops the run instead of losing its
# constraint.
cells = []
for name, cell in ctx.cells:
    cells.append((name, cell))
listing = []


def constrain(region, box, patterns, flops_only=False):
    x0, y0, x1, y1 = box
    ctx.createRectangularRegion(region, x0, y0, x1, y1)
    taken = {}
    for pattern in patterns:
        matched = []
        for name, cell in cells:
            if re.match(pattern, name) and (cell.type == "TRELLIS_FF" or not flops_only):
                matched.append((name, cell))
        if not any(cell.type == "TRELLIS_FF" for name, cell in matched):
            raise RuntimeError(f"floorplan: region {region}: no flip-flop matches {pattern}")
        for name, cell in matched:
            if name not in taken:
                ctx.constrainCellToRegion(name, region)
                taken[name] = cell
                listing.append(f"{region}\t{x0}\t{y0}\t{x1}\t{y1}\t{name}\n")
    return taken


bels = {}
for bel in ctx.getBels():
    location = ctx.getBelLocation(bel)
    bels[(location.x, location.y, location.z)] = bel

# TX FIFO wrap toggles
# The toggle is launched on clk120 and taken on the falling SCLK edge, which
# leaves it 2.8 ns, then sampled on the rising edge half a clock later. The
# placer sees neither bound. Both placers failed to legalise these flops into
# a box of a few tiles (HeAP gave up after 10,000 attempts, the static placer
# did not finish), so the flops are fixed on three neighbouring tiles beside
# the link's TX pins, one tile per clock edge, because the post-placement
# check rejected the falling-edge flop in a slice next to a rising-edge one.
LOGIC_GAPS = {10, 22, 34, 46, 58, 70, 82}   # block RAM and DSP rows


def bind(region, cell, place):
    if place not in bels or not ctx.checkBelAvail(bels[place]):
        raise RuntimeError(f"floorplan: region {region}: bel X{place[0]}/Y{place[1]}/{place[2]} is not free")
    ctx.bindBel(bels[place], cell, STRENGTH_USER)


def fix_flops(region, box, prefix, fixed):
    taken = constrain(region, box, [re.escape(prefix) + register + r"(_|$)" for register in fixed],
                      flops_only=True)
    for register, places in fixed.items():
        flops = sorted(name for name in taken if name.startswith(prefix + register + "_"))
        if len(flops) != len(places):
            raise RuntimeError(f"floorplan: region {region}: {len(flops)} flip-flops for {register}, "
                               f"{len(places)} expected")
        for name, place in zip(flops, places):
            bind(region, taken[name], place)

            # A flop fed on DI takes it from the LUT of its own slice half,
            # which nextpnr keeps with it, so that LUT is fixed one bel below.
            for port, info in taken[name].ports:
                if port == "DI" and info.net is not None and info.net.driver.cell is not None:
                    lut = info.net.driver.cell
                    if lut.type != "TRELLIS_COMB":
                        continue
                    ctx.constrainCellToRegion(lut.name, region)
                    listing.append(f"{region}\t{box[0]}\t{box[1]}\t{box[2]}\t{box[3]}\t{lut.name}\n")
                    bind(region, lut, (place[0], place[1], place[2] - 1))
    count = sum(1 for line in listing if line.startswith(region + "\t"))
    print(f"floorplan: region {region} X{box[0]}..{box[2]} Y{box[1]} takes {count} cells, fixed on their bels")


for link in range(4 if "tx_toggles" in parts else 0):
    side = "left_side" if link < 2 else "right_side"
    rows = pin_rows([f"tx_p[{4 * link + lane}]" for lane in range(4)])
    row = round(sum(rows) / len(rows))
    if row in LOGIC_GAPS:
        row += 1
    outer, middle, inner = (3, 4, 5) if link < 2 else (123, 122, 121)
    fix_flops(f"tx_toggle_{link}", (min(outer, inner), row, max(outer, inner), row),
              f"formatter.links[{link}].{side}.fifo.", {
                  "wrap_toggle": [(outer, row, 1)],                   # SLICEA.FF0
                  "toggle_fall": [(middle, row, 1)],                  # SLICEA.FF0
                  "toggle_seen": [(inner, row, 1), (inner, row, 5)],   # SLICEA.FF0, FF1
              })

# SCLK phase checks
# Each check samples its SCLK toggle and a clk120 toggle on falling clk80
# edges, which fall a quarter clk120 period from the rising clk120 edges.
# Both toggles must land soon after their edges, or the accepted SCLK phase
# moves away from zero. The samplers share the middle tile and each toggle
# takes a tile beside them, one tile per clock edge as above.
PHASE_CHECK_ROW = 50
PHASE_CHECK_TILES = {"left": (3, 4, 5), "right": (123, 122, 121)}   # SCLK toggle, samplers, clk120 toggle


def place_phase_check(side):
    first, middle, last = PHASE_CHECK_TILES[side]
    row = PHASE_CHECK_ROW
    fix_flops(f"sclk_check_{side}", (min(first, last), row, max(first, last), row), f"clocks.{side}_check.", {
        "sclk_toggle": [(first, row, 1)],                    # SLICEA.FF0
        "sclk_sample": [(middle, row, 1)],                   # SLICEA.FF0
        "clock_sample": [(middle, row, 5)],                  # SLICEA.FF1
        "clock_toggle": [(last, row, 1)],                    # SLICEA.FF0
    })


if "phase_checks" in parts:
    place_phase_check("left")
    place_phase_check("right")

# Reference switch
# The LUT that drives clk_ref40 feeds CLKI of both main PLLs on general
# routing, and the right side's SCLK phase follows the difference of the two
# routes. At this bel the route to the lower-right PLL is about 0.4 ns
# shorter, which offsets the 0.25 ns that the right SCLK takes through its
# edge-clock buffers and the quarter-period decision's lean towards early
# phases.
REFERENCE_SWITCH_BEL = (69, 92, 0)   # SLICEA.K0


def place_reference_switch():
    reference = None
    for name, net in ctx.nets:
        if name == "clk_ref40":
            reference = net
    if reference is None or reference.driver.cell is None:
        raise RuntimeError("floorplan: region reference_switch: no driver of net clk_ref40")
    switch = reference.driver.cell
    if switch.type != "TRELLIS_COMB":
        raise RuntimeError(f"floorplan: region reference_switch: clk_ref40 comes from {switch.type} {switch.name}, not a LUT")
    x, y, _ = REFERENCE_SWITCH_BEL
    ctx.createRectangularRegion("reference_switch", x, y, x, y)
    ctx.constrainCellToRegion(switch.name, "reference_switch")
    bind("reference_switch", switch, REFERENCE_SWITCH_BEL)
    listing.append(f"reference_switch\t{x}\t{y}\t{x}\t{y}\t{switch.name}\n")
    print(f"floorplan: region reference_switch X{x} Y{y} takes 1 cells, {switch.name} fixed on its bel")


if "reference_switch" in parts:
    place_reference_switch()

# Link receivers
# The word-0 search's `chosen` flops each have a reset net of their own, so
# at this fill the placer can legalise them on the far side of the die, and
# a reader LUT went 45 rows from its FIFO. Each side's receivers keep their
# SCLK logic, elastic FIFO and clk120 reader in a box of that side's upper 70
# rows, well wider than the logic they hold.
RECEIVER_BOXES = {"left": (1, 1, 48, 70), "right": (78, 1, 125, 70)}
RECEIVER_UNITS = "(nibbles|lanes|positions|search|train|fifo|read)"


def constrain_receivers():
    for link in range(5):
        side = "left" if link < 3 else "right"
        box = RECEIVER_BOXES[side]
        taken = constrain(f"receiver_{link}", box,
                          [re.escape(f"input_links[{link}].receiver.") + RECEIVER_UNITS + r"[._\[]"])
        print(f"floorplan: region receiver_{link} X{box[0]}..{box[2]} Y{box[1]}..{box[3]} takes {len(taken)} cells")


if "receivers" in parts:
    constrain_receivers()

if listing_path:
    with open(listing_path, "w") as output:
        output.writelines(listing)
