#!/usr/bin/env python3
import argparse
import collections
import json
import re
import sys

# LUT positions a cell takes at pack: a CCU2C holds two LUTs, and a
# TRELLIS_DPR16X4 takes four RAM LUTs and two RAMW LUTs.
WEIGHT = {"LUT4": 1, "CCU2C": 2, "TRELLIS_DPR16X4": 6}
COUNTED = ("LUT4", "CCU2C", "TRELLIS_DPR16X4", "TRELLIS_FF", "DP16KD", "MULT18X18D")


def unit_of(cell_name, depth):
    # Yosys names a flattened cell after its instance path, for example
    # g_group[2].u_map.u_back.pos_q_TRELLIS_FF_Q; the instances are the
    # leading u_ and g_ parts.
    parts = []
    for part in cell_name.lstrip("\\$").split("."):
        if not re.match(r"^(u_|g_)", part):
            break
        parts.append(re.sub(r"\[\d+\]", "[*]", part))
        if len(parts) == depth:
            break
    return ".".join(parts) or "(top)"


def main():
    parser = argparse.ArgumentParser(description="Cells of a flattened ECP5 netlist by instance.")
    parser.add_argument("netlist", help="JSON netlist of synth_ecp5")
    parser.add_argument("--top", default="converter_top")
    parser.add_argument("--depth", type=int, default=2, help="instance levels to keep")
    args = parser.parse_args()

    try:
        with open(args.netlist, encoding="utf-8") as handle:
            modules = json.load(handle)["modules"]
    except (OSError, ValueError, KeyError) as err:
        sys.exit(f"area_by_unit: cannot read {args.netlist}: {err}")
    if args.top not in modules:
        sys.exit(f"area_by_unit: module {args.top} not in {args.netlist}")

    counts = collections.defaultdict(collections.Counter)
    for name, cell in modules[args.top]["cells"].items():
        if cell["type"] in COUNTED:
            counts[unit_of(name, args.depth)][cell["type"]] += 1
    if not counts:
        sys.exit("area_by_unit: no mapped cells found, was the netlist flattened by synth_ecp5?")

    rows = []
    for unit, cells in counts.items():
        positions = sum(WEIGHT[kind] * cells[kind] for kind in WEIGHT)
        rows.append((positions, unit, cells))
    rows.sort(key=lambda row: (-row[0], row[1]))

    print("| Instance | LUT positions | LUT4 | CCU2C | DPR16X4 | FF | DP16KD | MULT18X18D |")
    print("|---|---:|---:|---:|---:|---:|---:|---:|")
    for positions, unit, cells in rows:
        print(f"| {unit} | {positions} | " + " | ".join(str(cells[kind]) for kind in COUNTED) + " |")
    total = sum(row[0] for row in rows)
    print(f"| total | {total} | " + " | ".join(str(sum(row[2][kind] for row in rows)) for kind in COUNTED) + " |")


if __name__ == "__main__":
    main()
