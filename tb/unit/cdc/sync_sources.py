#!/usr/bin/env python3
"""Check that every sync_bits of a synthesized unit samples a flop output.

A level decoded by logic in the source domain can glitch while its inputs
change, and the synchronizer may then take a value that the source never
held. This reads the JSON netlist of synth_ecp5 and follows the first stage
of every synchronizer (the net ``<instance>.meta``) back through its flop to
the driver of the flop's data input. That driver must be the Q output of a
TRELLIS_FF, a port of the unit or a constant.
"""

import argparse
import json
import re
import sys

META = re.compile(r"^(?P<instance>.+)\.meta$")


def fail(text):
    print(f"FAIL {text}")
    return 1


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("netlist", help="JSON netlist of synth_ecp5")
    parser.add_argument("--top", required=True)
    parser.add_argument("--expect", action="append", default=[],
                        help="synchronizer instance that must be found, as a path suffix")
    args = parser.parse_args()

    try:
        with open(args.netlist) as handle:
            design = json.load(handle)
    except (OSError, ValueError) as error:
        return fail(f"cannot read {args.netlist}: {error}")
    module = design.get("modules", {}).get(args.top)
    if module is None:
        return fail(f"{args.netlist} has no module {args.top}")

    # DRIVERS
    driver = {}
    for name, port in module.get("ports", {}).items():
        if port["direction"] in ("input", "inout"):
            for bit in port["bits"]:
                driver[bit] = ("port", name, None)
    for name, cell in module["cells"].items():
        directions = cell.get("port_directions", {})
        for port, bits in cell["connections"].items():
            if directions.get(port) == "output":
                for bit in bits:
                    driver[bit] = ("cell", name, port)

    # FIRST STAGES
    stages = {}
    for name, net in module["netnames"].items():
        match = META.match(name.replace("\\", ""))
        if match:
            stages[match.group("instance")] = net["bits"]
    if not stages:
        return fail(f"no synchronizer stage (<instance>.meta) in {args.top}")

    failures = 0
    checked = 0
    for instance in sorted(stages):
        for index, bit in enumerate(stages[instance]):
            if isinstance(bit, str):
                continue
            source = driver.get(bit)
            if source is None or source[0] != "cell":
                failures += fail(f"{instance}.meta[{index}] has no flop driving it")
                continue
            flop = module["cells"][source[1]]
            if flop["type"] != "TRELLIS_FF":
                failures += fail(f"{instance}.meta[{index}] is driven by {flop['type']}, not a flop")
                continue
            data = flop["connections"].get("DI", [None])[0]
            if isinstance(data, str):
                origin = f"constant {data}"
            elif data is None:
                failures += fail(f"{instance}.meta[{index}]: flop without DI")
                continue
            else:
                origin_of = driver.get(data)
                if origin_of is None:
                    failures += fail(f"{instance}.meta[{index}]: input undriven")
                    continue
                if origin_of[0] == "port":
                    origin = f"port {origin_of[1]}"
                else:
                    kind = module["cells"][origin_of[1]]["type"]
                    if kind != "TRELLIS_FF":
                        failures += fail(f"{instance}.meta[{index}] samples the output of {kind} "
                                         f"{origin_of[1]}, not a flop")
                        continue
                    origin = "flop"
            checked += 1
            print(f"PASS {instance}.meta[{index}] samples a {origin}")

    for name in args.expect:
        if not any(instance == name or instance.endswith("." + name) for instance in stages):
            failures += fail(f"expected synchronizer {name} not found in {args.top}")

    print(f"{checked} synchronizer bits sample a flop, port or constant, {failures} failed")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
