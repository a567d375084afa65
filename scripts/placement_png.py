import argparse
import collections
import os
import re
import struct
import subprocess
import sys
import tempfile
import zlib

# UNITS
# First match wins. Colours are picked to stay apart after the palette is cut
# to 32 entries.
UNITS = [
    ("clock and reset", (0, 0, 0), r"(clocks|timer|crossings|left_pll|right_pll|host_pll|holdover_pll"
                                   r"|holdover_switch|left_edge|right_edge)\.?"),
    ("I/O", (110, 110, 110), r"(output_links|input_links\[\d+\]\.lanes|host_pins)\b"),
    ("link receivers", (31, 119, 180), r"input_links\[\d+\]\.receiver\."),
    ("cell unpackers", (23, 190, 207), r"input_links\[\d+\]\.unpacker\."),
    ("merge", (44, 160, 44), r"merge\."),
    ("banks, even", (255, 127, 14), r"banks\[\d*[02468]\]\."),
    ("banks, odd", (188, 80, 0), r"banks\[\d*[13579]\]\."),
    ("formatter TX FIFOs", (227, 26, 28), r"formatter\.links\[\d+\]\.(left|right)_side\."),
    ("formatter", (240, 150, 200), r"formatter\."),
    ("spy", (148, 103, 189), r"spies\."),
    ("host port", (140, 86, 75), r"host\."),
    ("registers", (188, 189, 34), r"(configuration|decode|clk80_bridge|clk120_bridge)\."),
]
IO_TYPES = {"TRELLIS_IO", "IOLOGIC", "SIOLOGIC"}
CLOCK_TYPES = {"EHXPLLL", "DCCA", "DCSC", "CLKDIVF", "ECLKSYNCB", "ECLKBRIDGECS", "TRELLIS_ECLKBUF"}
OTHER = ("carries and other", (200, 200, 200))
WHITE = (255, 255, 255)

# DEVICE GRID
COLUMNS = 127
ROWS = 96
TILE = 4
LEGEND = 164


def unit_of(name, cell_type):
    if cell_type in CLOCK_TYPES:
        return 0
    if cell_type in IO_TYPES:
        return 1
    for index, (label, colour, pattern) in enumerate(UNITS):
        if re.match(pattern, name):
            return index
    return len(UNITS)


def write_png(path, width, height, pixels):
    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body))

    raw = b"".join(b"\0" + bytes(value for pixel in row for value in pixel) for row in pixels)
    with open(path, "wb") as output:
        output.write(b"\x89PNG\r\n\x1a\n")
        output.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        output.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        output.write(chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("dump", help="cell locations from placement_dump.py")
    parser.add_argument("png")
    parser.add_argument("--title", default="")
    arguments = parser.parse_args()

    # TILE COUNTS
    counts = collections.defaultdict(collections.Counter)
    totals = collections.Counter()
    with open(arguments.dump) as dump:
        for number, line in enumerate(dump, 1):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 4 or not fields[2].isdigit() or not fields[3].isdigit():
                sys.exit(f"placement picture: unparsed line {number} of {arguments.dump}")
            x, y = int(fields[2]), int(fields[3])
            if x >= COLUMNS or y >= ROWS:
                sys.exit(f"placement picture: {fields[0]} at X{x}/Y{y} is off the grid")
            unit = unit_of(fields[0], fields[1])
            counts[(x, y)][unit] += 1
            totals[unit] += 1
    if not totals:
        sys.exit(f"placement picture: no cells in {arguments.dump}")

    # MAP
    # Each tile takes the colour of the unit with most cells in it.
    colours = [colour for label, colour, pattern in UNITS] + [OTHER[1]]
    labels = [label for label, colour, pattern in UNITS] + [OTHER[0]]
    width = COLUMNS * TILE + LEGEND
    height = ROWS * TILE
    pixels = [[WHITE] * width for row in range(height)]
    for row in range(height):
        pixels[row][0] = pixels[row][COLUMNS * TILE - 1] = OTHER[1]
    for column in range(COLUMNS * TILE):
        pixels[0][column] = pixels[height - 1][column] = OTHER[1]
    for (x, y), tile in counts.items():
        colour = colours[tile.most_common(1)[0][0]]
        for row in range(y * TILE, y * TILE + TILE - 1):
            for column in range(x * TILE, x * TILE + TILE - 1):
                pixels[row][column] = colour

    # LEGEND
    text = []
    top = 8
    for unit, label in enumerate(labels):
        if not totals[unit]:
            continue
        left = COLUMNS * TILE + 8
        for row in range(top, top + 10):
            for column in range(left, left + 10):
                pixels[row][column] = colours[unit]
        text.append((left + 15, top + 9, f"{label} {totals[unit]}"))
        top += 16
    if arguments.title:
        text.append((COLUMNS * TILE + 8, height - 8, arguments.title))

    # OUTPUT
    # The labels are drawn without antialiasing, so that the palette holds
    # only the unit colours, black and white.
    with tempfile.TemporaryDirectory() as folder:
        plain = os.path.join(folder, "plain.png")
        write_png(plain, width, height, pixels)
        command = ["convert", plain, "+antialias", "-font", "DejaVu-Sans", "-pointsize", "10",
                   "-fill", "black"]
        for column, row, label in text:
            command += ["-annotate", f"+{column}+{row}", label]
        command += ["-colors", "32", "+dither", "-strip", f"PNG8:{arguments.png}"]
        subprocess.run(command, check=True)
    print(f"placement picture: {sum(totals.values())} cells, {width} x {height} px, "
          f"{os.path.getsize(arguments.png)} bytes")


main()
