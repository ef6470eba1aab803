#!/usr/bin/env python3
import argparse
import json
import re
import sys

# PFUMX and L6MUX21 join LUTs inside a slice, so they add no level.
LEVEL = {"LUT4": 1, "CCU2C": 1, "PFUMX": 0, "L6MUX21": 0}
FF_INPUTS = ("DI", "CE", "LSR")


def fail(text):
    print(f"lut_depth: {text}", file=sys.stderr)
    sys.exit(1)


def main():
    parser = argparse.ArgumentParser(description="LUT levels between named start and end points of a netlist.")
    parser.add_argument("netlist", help="JSON written by synth_ecp5 -json")
    parser.add_argument("--top", required=True)
    parser.add_argument("--start", required=True, help="regex on input port or flip-flop cell names")
    parser.add_argument("--end", required=True,
                        help="regex on output port or flip-flop cell names (DI, CE and LSR)")
    args = parser.parse_args()

    try:
        with open(args.netlist) as handle:
            design = json.load(handle)
    except (OSError, ValueError) as error:
        fail(f"cannot read {args.netlist}: {error}")
    module = design.get("modules", {}).get(args.top)
    if module is None:
        fail(f"module {args.top} not in {args.netlist}")

    start_re, end_re = re.compile(args.start), re.compile(args.end)

    driver = {}
    starts = set()
    for name, port in module["ports"].items():
        if port["direction"] == "input" and start_re.search(name):
            starts.update(b for b in port["bits"] if isinstance(b, int))
    flops = []
    for cell_name, cell in module["cells"].items():
        kind = cell["type"]
        dirs = cell.get("port_directions", {})
        conns = cell["connections"]
        if kind == "TRELLIS_FF":
            if start_re.search(cell_name):
                starts.add(conns["Q"][0])
            flops.append((cell_name, cell))
            continue
        for port, bits in conns.items():
            if dirs.get(port) == "output":
                for bit in bits:
                    if isinstance(bit, int):
                        driver[bit] = cell

    memo = {}

    def depth(bit):
        # levels from a start to this bit, None when no start reaches it
        if bit in memo:
            return memo[bit]
        memo[bit] = None
        if bit in starts:
            memo[bit] = 0
            return 0
        cell = driver.get(bit)
        if cell is None or cell["type"] not in LEVEL:
            return None
        dirs = cell.get("port_directions", {})
        best = None
        for port, bits in cell["connections"].items():
            if dirs.get(port) != "input":
                continue
            for b in bits:
                if isinstance(b, int):
                    d = depth(b)
                    if d is not None and (best is None or d > best):
                        best = d
        if best is not None:
            best += LEVEL[cell["type"]]
        memo[bit] = best
        return best

    sys.setrecursionlimit(100000)
    ends = []
    for name, port in module["ports"].items():
        if port["direction"] == "output" and end_re.search(name):
            for b in port["bits"]:
                if isinstance(b, int):
                    ends.append((f"port {name}", b))
    for cell_name, cell in flops:
        if end_re.search(cell_name):
            for pin in FF_INPUTS:
                for b in cell["connections"].get(pin, []):
                    if isinstance(b, int):
                        ends.append((f"{cell_name}.{pin}", b))
    if not starts:
        fail("no start matches the pattern")
    if not ends:
        fail("no end matches the pattern")

    worst = None
    for label, bit in ends:
        d = depth(bit)
        if d is not None and (worst is None or d > worst[0]):
            worst = (d, label)
    if worst is None:
        fail("no path from a start to an end")
    print(f"{worst[0]} LUT levels, worst end {worst[1]}")


if __name__ == "__main__":
    main()
