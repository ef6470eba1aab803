#!/usr/bin/env python3
import argparse
import collections
import json
import sys

# LUT positions as in area_by_unit.py
WEIGHT = {"LUT4": 1, "CCU2C": 2, "TRELLIS_DPR16X4": 6}


def driven(bits):
    return any(bit not in ("0", "1", "x", "z") for bit in bits)


def count(modules, name, memo):
    if name in memo:
        return memo[name]
    total = collections.Counter()
    for cell in modules[name]["cells"].values():
        kind = cell["type"]
        if kind in modules and not modules[kind].get("attributes", {}).get("blackbox"):
            total.update(count(modules, kind, memo))
            continue
        # Yosys names a cell type with parameters $paramod$<hash>\\TYPE
        kind = kind.rsplit("\\", 1)[-1]
        total[kind] += 1
        if kind == "TRELLIS_FF" and driven(cell["connections"].get("LSR", [])):
            total["FF with reset"] += 1
    memo[name] = total
    return total


def main():
    parser = argparse.ArgumentParser(description="LUT positions, flip-flops and resets per module of an ECP5 netlist.")
    parser.add_argument("netlist", help="JSON netlist of synth_ecp5, flattened or not")
    parser.add_argument("--top", required=True)
    args = parser.parse_args()

    try:
        with open(args.netlist, encoding="utf-8") as handle:
            modules = json.load(handle)["modules"]
    except (OSError, ValueError, KeyError) as err:
        sys.exit(f"unit_cells: cannot read {args.netlist}: {err}")
    if args.top not in modules:
        sys.exit(f"unit_cells: module {args.top} not in {args.netlist}")

    memo = {}
    count(modules, args.top, memo)
    if not any(memo[args.top][kind] for kind in WEIGHT):
        sys.exit("unit_cells: no mapped LUT cells, was the netlist made by synth_ecp5?")

    print("| Module | LUT positions | LUT4 | CCU2C | DPR16X4 | FF | FF with reset | DP16KD | MULT18X18D |")
    print("|---|---:|---:|---:|---:|---:|---:|---:|---:|")
    for name in sorted(memo, key=lambda module: (module != args.top, module)):
        cells = memo[name]
        positions = sum(WEIGHT[kind] * cells[kind] for kind in WEIGHT)
        row = [positions] + [cells[kind] for kind in
                             ("LUT4", "CCU2C", "TRELLIS_DPR16X4", "TRELLIS_FF", "FF with reset", "DP16KD", "MULT18X18D")]
        print(f"| {name} | " + " | ".join(str(value) for value in row) + " |")


if __name__ == "__main__":
    main()
