#!/usr/bin/env python3
import argparse
import json
import re
import struct
import sys
import zlib

# LFE5U-85F tile grid
COLUMNS = 127
ROWS = 96
SCALE = 4

BACKGROUND = (24, 24, 24)
COLOURS = {
    "logic": (70, 130, 220),
    "ebr":   (230, 160, 40),
    "dsp":   (220, 60, 60),
    "io":    (80, 200, 90),
    "clock": (240, 240, 240),
}
KINDS = {
    "TRELLIS_COMB": "logic", "TRELLIS_FF": "logic", "TRELLIS_RAMW": "logic", "TRELLIS_SLICE": "logic",
    "DP16KD": "ebr",
    "MULT18X18D": "dsp", "ALU54B": "dsp",
    "TRELLIS_IO": "io", "IOLOGIC": "io", "SIOLOGIC": "io", "DQSBUFM": "io", "DLLDELD": "io",
    "EHXPLLL": "clock", "DCCA": "clock", "DCSC": "clock", "ECLKSYNCB": "clock", "CLKDIVF": "clock",
    "TRELLIS_ECLKBUF": "clock", "ECLKBRIDGECS": "clock", "DDRDLL": "clock",
}
# drawn last so that the rare blocks stay visible over logic in the same tile
ORDER = ["logic", "io", "clock", "dsp", "ebr"]

# UNITS
# With --units a logic tile takes the colour of the unit with most cells in it.
UNITS = [
    (re.compile(r"g_group\[0\]\.u_map\."), (40, 90, 230)),
    (re.compile(r"g_group\[1\]\.u_map\."), (60, 190, 230)),
    (re.compile(r"g_group\[2\]\.u_map\."), (150, 80, 230)),
    (re.compile(r"g_group\[3\]\.u_map\."), (30, 140, 140)),
    (re.compile(r"g_group\[\d\]\.u_ts\."), (120, 200, 60)),
    (re.compile(r"g_group\[\d\]\.u_loop\."), (240, 120, 170)),
    (re.compile(r"u_store\."), (200, 200, 90)),
    (re.compile(r"u_delineation\."), (150, 110, 60)),
    (re.compile(r"u_lvds_rx\."), (255, 90, 40)),
    (re.compile(r"u_framer\.|u_lvds_tx\."), (250, 220, 200)),
    (re.compile(r"u_host\.|u_counters\."), (140, 140, 140)),
]
OTHER = (90, 90, 90)
BEL = re.compile(r"X(\d+)/Y(\d+)/")


def fail(text):
    print(f"placement_png: {text}", file=sys.stderr)
    sys.exit(1)


def load_cells(path):
    try:
        with open(path) as handle:
            design = json.load(handle)
    except (OSError, ValueError) as err:
        fail(f"cannot read {path}: {err}")
    modules = design.get("modules", {})
    tops = [m for m in modules.values() if m.get("attributes", {}).get("top")]
    if len(tops) != 1:
        fail(f"{path}: expected one top module, found {len(tops)}")
    return tops[0].get("cells", {})


def unit_of(name):
    for index, (pattern, _) in enumerate(UNITS):
        if pattern.match(name):
            return index
    return len(UNITS)


def tiles(cells, units=False):
    used = {kind: set() for kind in ORDER}
    votes = {}
    unplaced = 0
    for name, cell in cells.items():
        bel = cell.get("attributes", {}).get("NEXTPNR_BEL")
        if bel is None:
            unplaced += 1
            continue
        match = BEL.match(bel)
        if match is None:
            fail(f"cell {name}: cannot parse BEL '{bel}'")
        kind = KINDS.get(cell.get("type"), "logic")
        tile = (int(match.group(1)), int(match.group(2)))
        used[kind].add(tile)
        if units and kind == "logic":
            count = votes.setdefault(tile, [0] * (len(UNITS) + 1))
            count[unit_of(name)] += 1
    if unplaced:
        fail(f"{unplaced} cells have no BEL, the JSON is not placed")
    colour_of = {}
    for tile, count in votes.items():
        best = max(range(len(count)), key=lambda i: count[i])
        colour_of[tile] = UNITS[best][1] if best < len(UNITS) else OTHER
    return used, colour_of


def render(used, colour_of):
    width, height = COLUMNS * SCALE, ROWS * SCALE
    pixels = [[BACKGROUND] * width for _ in range(height)]
    for kind in ORDER:
        for x, y in used[kind]:
            colour = colour_of.get((x, y), COLOURS[kind]) if kind == "logic" else COLOURS[kind]
            for dy in range(SCALE - 1):
                row = pixels[y * SCALE + dy]
                for dx in range(SCALE - 1):
                    row[x * SCALE + dx] = colour
    return width, height, pixels


def write_png(path, width, height, pixels):
    raw = b"".join(b"\x00" + bytes(v for pixel in row for v in pixel) for row in pixels)

    def chunk(tag, data):
        body = tag + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    header = struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)
    with open(path, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n")
        handle.write(chunk(b"IHDR", header))
        handle.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        handle.write(chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser(description="Placement picture from a routed nextpnr JSON.")
    parser.add_argument("json")
    parser.add_argument("png")
    parser.add_argument("--units", action="store_true", help="colour logic tiles by the unit with most cells")
    args = parser.parse_args()

    used, colour_of = tiles(load_cells(args.json), args.units)
    write_png(args.png, *render(used, colour_of))
    counts = ", ".join(f"{kind} {len(used[kind])}" for kind in ORDER)
    print(f"placement_png: wrote {args.png}, tiles used: {counts}")


if __name__ == "__main__":
    main()
