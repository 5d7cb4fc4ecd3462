"""Picture of a placed top: blocks, cells by the unit they belong to, and the
overflow of a global route, drawn from the DEF and the router's congestion
report into a PNG.

    python3 flow/lib/layout_map.py DEF PNG --lef LEF ... [--congestion RPT]
"""

import argparse
import re
import struct
import zlib

import numpy as np

UNIT_COLOURS = [
    (r"^g_quadrant\[\d\]\.u_queue\.", (230, 70, 70)),
    (r"^g_quadrant\[\d\]\.u_table\.", (240, 190, 30)),
    (r"^g_quadrant\[\d\]\.u_station\.", (80, 150, 250)),
    (r"^g_quadrant\[\d\]\.u_(command|fail)_pipe\.", (250, 130, 0)),
    (r"^u_merge\.", (190, 110, 250)),
    (r"^u_input_stage\.", (0, 230, 190)),
    (r"^u_(config_decoder|bist_ctrl|reset_tree)\.", (255, 255, 255)),
]
OTHER = (120, 120, 120)
SRAM = (60, 60, 85)
PARTITION = (45, 75, 45)
BACKGROUND = (15, 15, 15)


def lef_sizes(paths):
    sizes = {}
    for path in paths:
        text = open(path).read()
        for name, width, height in re.findall(r"MACRO (\S+)\s.*?SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", text, re.S):
            sizes[name] = (float(width), float(height))
    return sizes


def read_def(path):
    units = 1000.0
    die = None
    cells = []
    inside = False
    for line in open(path):
        if line.startswith("UNITS DISTANCE MICRONS"):
            units = float(line.split()[3])
        elif line.startswith("DIEAREA"):
            numbers = [int(value) for value in re.findall(r"-?\d+", line)]
            die = (numbers[2] / units, numbers[3] / units)
        elif line.startswith("COMPONENTS"):
            inside = True
        elif line.startswith("END COMPONENTS"):
            break
        elif inside:
            match = re.match(r"\s*- (\S+) (\S+) .*?\+ (?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \) (\S+)", line)
            if match:
                name, master, x, y, orient = match.groups()
                cells.append((name.replace("\\", ""), master, int(x) / units, int(y) / units, orient))
    return die, cells


def overflow_grid(path, width, height, gcell):
    grid = np.zeros((int(height / gcell) + 1, int(width / gcell) + 1))
    text = open(path).read()
    pattern = r"congestion:(\d+)\n\tbbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\)"
    for tracks, x0, y0, x1, y1 in re.findall(pattern, text):
        grid[int(float(y0) / gcell + 0.5), int(float(x0) / gcell + 0.5)] += int(tracks)
    return grid


def write_png(path, image):
    height, width, _ = image.shape
    rows = b"".join(b"\x00" + image[row].astype(np.uint8).tobytes() for row in range(height))

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    header = struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)
    with open(path, "wb") as out:
        out.write(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", header) + chunk(b"IDAT", zlib.compress(rows, 9)) + chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("png")
    parser.add_argument("--lef", action="append", default=[])
    parser.add_argument("--congestion")
    parser.add_argument("--gcell", type=float, default=6.9)
    parser.add_argument("--scale", type=float, default=4.0, help="um per pixel")
    args = parser.parse_args()

    sizes = lef_sizes(args.lef)
    (width, height), cells = read_def(args.def_file)
    columns, rows = int(width / args.scale) + 1, int(height / args.scale) + 1
    image = np.zeros((rows, columns, 3))
    image[:] = BACKGROUND

    def box(x0, y0, x1, y1, colour):
        image[int(y0 / args.scale):int(y1 / args.scale) + 1, int(x0 / args.scale):int(x1 / args.scale) + 1] = colour

    for name, master, x, y, orient in cells:
        if master in sizes and sizes[master][1] > 100:
            w, h = sizes[master]
            box(x, y, x + w, y + h, SRAM if "sram" in master else PARTITION)

    # Cells are dimmed under an overflow map, which is drawn over them.
    rules = [(re.compile(pattern), colour) for pattern, colour in UNIT_COLOURS]
    for name, master, x, y, orient in cells:
        if master in sizes and sizes[master][1] > 100 or "tap" in master:
            continue
        colour = next((colour for rule, colour in rules if rule.search(name)), OTHER)
        if args.congestion:
            colour = tuple(0.4 * value for value in colour)
        image[min(rows - 1, int(y / args.scale)), min(columns - 1, int(x / args.scale))] = colour

    if args.congestion:
        grid = overflow_grid(args.congestion, width, height, args.gcell)
        for (row, column), tracks in np.ndenumerate(grid):
            if tracks > 0:
                level = min(tracks, 8) / 8
                box(column * args.gcell, row * args.gcell, (column + 1) * args.gcell, (row + 1) * args.gcell,
                    (255, 255 * (1 - level), 40 * (1 - level)))

    write_png(args.png, image[::-1])


if __name__ == "__main__":
    main()
