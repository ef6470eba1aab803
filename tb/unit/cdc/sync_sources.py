#!/usr/bin/env python3
"""Check that every synchronizer of a synthesized unit samples a flop output.

A level decoded by logic in the source domain can glitch while its inputs
change, and the synchronizer may then take a value that the source never
held. This reads the JSON netlist of synth_ecp5 and finds the synchronizer
flops by their nets: ``<instance>.meta`` (sync_bits) and ``<instance>.chain``
(reset_sync, reset_leaf).

The data input of each such flop must be driven by the Q output of a
TRELLIS_FF, a port of the unit, a constant or the LOCK output of a PLL.

The asynchronous set or reset (LSR) of each such flop must be one of those
sources, or an OR of them in which each source appears once, inverted or
not. An OR of flops can rise only when one of its inputs rises, so it never
asserts a reset that no source requested. The function of the cone is
taken from the LUT4 and mux cells by enumeration, so any other function
fails, whatever cells it was mapped to.
"""

import argparse
import itertools
import json
import re
import sys

STAGE = re.compile(r"^(?P<instance>.+)\.(?P<kind>meta|chain)$")

# Hard cells whose outputs count as sources
HARD_SOURCES = {("EHXPLLL", "LOCK")}

# Sources in one reset cone that can still be enumerated
CONE_LIMIT = 12


def fail(text):
    print(f"FAIL {text}")
    return 1


class Netlist:
    def __init__(self, module):
        self.module = module
        self.cells = module["cells"]
        self.driver = {}
        for name, port in module.get("ports", {}).items():
            if port["direction"] in ("input", "inout"):
                for bit in port["bits"]:
                    self.driver[bit] = ("port", name, None)
        # A pad of an inout port counts as the port, not as its tristate buffer
        pads = {bit for port in module.get("ports", {}).values() if port["direction"] == "inout"
                for bit in port["bits"]}
        self.loads = set()
        for name, cell in self.cells.items():
            directions = cell.get("port_directions", {})
            for port, bits in cell["connections"].items():
                if directions.get(port) == "output":
                    for bit in bits:
                        if bit not in pads:
                            self.driver[bit] = ("cell", name, port)
                else:
                    self.loads.update(bits)
        self.names = {}
        for name, net in module["netnames"].items():
            name = name.replace("\\", "")
            for index, bit in enumerate(net["bits"]):
                if not isinstance(bit, str):
                    label = f"{name}[{index}]" if len(net["bits"]) > 1 else name
                    self.names.setdefault(bit, []).append(label)

    def net_name(self, bit):
        """The name of the RTL signal, before the names that synthesis makes up."""
        names = self.names.get(bit, [])
        if not names:
            return f"net {bit}"
        made = re.compile(r"\$|_(LUT4|TRELLIS_FF|CCU2C|PFUMX|L6MUX21)_")
        return min(names, key=lambda n: (bool(made.search(n)), n.count("."), len(n)))

    def source(self, bit):
        """Kind of source driving bit, or None when logic drives it."""
        if isinstance(bit, str):
            return f"constant {bit}"
        origin = self.driver.get(bit)
        if origin is None:
            return None
        if origin[0] == "port":
            return f"port {origin[1]}"
        kind = self.cells[origin[1]]["type"]
        if kind == "TRELLIS_FF":
            return "flop"
        if (kind, origin[2]) in HARD_SOURCES:
            return f"{kind} {origin[2]}"
        return None

    def describe(self, bit):
        origin = self.driver.get(bit)
        if origin is None:
            return f"undriven {self.net_name(bit)}"
        if origin[0] == "port":
            return f"port {origin[1]}"
        return f"{self.cells[origin[1]]['type']} {origin[1]} ({self.net_name(bit)})"

    # REDUCTION OF A CONE TO ITS SOURCES
    def cone(self, bit, leaves, seen):
        if self.source(bit) is not None:
            if not isinstance(bit, str) and bit not in leaves:
                leaves.append(bit)
            return None
        origin = self.driver.get(bit)
        if origin is None:
            return f"undriven {self.net_name(bit)}"
        cell = self.cells[origin[1]]
        inputs = {"LUT4": ("A", "B", "C", "D"), "PFUMX": ("ALUT", "BLUT", "C0"),
                  "L6MUX21": ("D0", "D1", "SD")}.get(cell["type"])
        if inputs is None:
            return f"{self.describe(bit)}, not a flop or a LUT"
        if origin[1] in seen:
            return f"loop through {self.describe(bit)}"
        seen = seen | {origin[1]}
        for port in inputs:
            for item in cell["connections"].get(port, ["0"]):
                problem = self.cone(item, leaves, seen)
                if problem:
                    return problem
        return None

    def value(self, bit, assignment):
        if isinstance(bit, str):
            if bit not in ("0", "1"):
                raise ValueError(f"constant {bit}")
            return int(bit)
        if bit in assignment:
            return assignment[bit]
        name = self.driver[bit][1]
        cell = self.cells[name]
        pins = cell["connections"]
        if cell["type"] == "LUT4":
            index = 0
            for weight, port in zip((1, 2, 4, 8), ("A", "B", "C", "D")):
                index += weight * self.value(pins.get(port, ["0"])[0], assignment)
            init = param_bits(cell["parameters"]["INIT"], 16)
            return init[index]
        if cell["type"] == "PFUMX":
            pick = "ALUT" if self.value(pins["C0"][0], assignment) else "BLUT"
            return self.value(pins[pick][0], assignment)
        pick = "D1" if self.value(pins["SD"][0], assignment) else "D0"
        return self.value(pins[pick][0], assignment)


def param_bits(text, width):
    """Bits of a yosys JSON parameter, index 0 the least significant."""
    if isinstance(text, int):
        return [(text >> i) & 1 for i in range(width)]
    text = text.strip()
    if set(text) <= {"0", "1"}:
        text = text.rjust(width, "0")
        return [int(c) for c in reversed(text[-width:])]
    raise ValueError(f"parameter {text!r}")


def check_reset(net, flop, label):
    """(terms, None) when the flop's LSR is a source or an OR of sources, else (None, reason)."""
    lsr = flop["connections"].get("LSR", ["0"])[0]
    mode = flop.get("parameters", {}).get("SRMODE", "LSR_OVER_CE")
    if isinstance(mode, str) and mode.strip() != "ASYNC":
        return "no asynchronous input", None
    inverted = str(flop.get("parameters", {}).get("LSRMUX", "LSR")).strip() == "INV"
    leaves = []
    problem = net.cone(lsr, leaves, frozenset())
    if problem:
        return None, f"{label}: reset input from {problem}"
    if len(leaves) > CONE_LIMIT:
        return None, f"{label}: reset cone of {len(leaves)} sources at {net.describe(lsr)}"
    zeros = []
    for values in itertools.product((0, 1), repeat=len(leaves)):
        assignment = dict(zip(leaves, values))
        try:
            level = net.value(lsr, assignment) ^ inverted
        except ValueError as error:
            return None, f"{label}: reset input with {error}"
        if not level:
            zeros.append(values)
    if not zeros:
        return None, f"{label}: reset input {net.describe(lsr)} never releases"
    fixed = [k for k in range(len(leaves)) if len({z[k] for z in zeros}) == 1]
    if len(zeros) != 2 ** (len(leaves) - len(fixed)):
        return None, (f"{label}: reset input is {net.describe(lsr)}, "
                      f"not an OR of flops, ports or constants")
    terms = [("~" if zeros[0][k] else "") + net.net_name(leaves[k]) for k in fixed]
    return "OR of " + ", ".join(terms) if len(terms) > 1 else (terms[0] if terms else "constant"), None


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("netlist", help="JSON netlist of synth_ecp5")
    parser.add_argument("--top", required=True)
    parser.add_argument("--expect", action="append", default=[],
                        help="synchronizer instances that must be found, as path suffixes, comma separated")
    args = parser.parse_args()

    try:
        with open(args.netlist) as handle:
            design = json.load(handle)
    except (OSError, ValueError) as error:
        return fail(f"cannot read {args.netlist}: {error}")
    module = design.get("modules", {}).get(args.top)
    if module is None:
        return fail(f"{args.netlist} has no module {args.top}")
    net = Netlist(module)

    # SYNCHRONIZER FLOPS
    stages = {}
    for name, entry in module["netnames"].items():
        match = STAGE.match(name.replace("\\", ""))
        if match:
            stages[(match.group("instance"), match.group("kind"))] = entry["bits"]
    if not stages:
        return fail(f"no synchronizer stage (<instance>.meta or <instance>.chain) in {args.top}")

    failures = 0
    checked = 0
    for instance, kind in sorted(stages):
        for index, bit in enumerate(stages[(instance, kind)]):
            label = f"{instance}.{kind}[{index}]"
            if isinstance(bit, str):
                continue
            origin = net.driver.get(bit)
            if origin is None and bit not in net.loads:
                print(f"SKIP {label} has no driver and no load, removed or merged by synthesis")
                continue
            if origin is None or origin[0] != "cell" or net.cells[origin[1]]["type"] != "TRELLIS_FF":
                failures += fail(f"{label} is not a flop output ({net.describe(bit)})")
                continue
            flop = net.cells[origin[1]]

            # A reset chain takes its crossing at the asynchronous input alone,
            # and its data input is a constant or its own domain's root.
            sampled = None
            if kind == "meta":
                data = flop["connections"].get("DI", [None])[0]
                if data is None:
                    failures += fail(f"{label}: flop without DI")
                    continue
                sampled = net.source(data)
                if sampled is None:
                    failures += fail(f"{label} samples the output of {net.describe(data)}, not a flop")
                    continue
            reset, problem = check_reset(net, flop, label)
            if problem:
                failures += fail(problem)
                continue
            checked += 1
            if sampled:
                print(f"PASS {label} samples a {sampled}, reset {reset}")
            else:
                print(f"PASS {label} is set by {reset}")

    for item in args.expect:
        for name in filter(None, item.split(",")):
            if not any(instance == name or instance.endswith("." + name) for instance, _ in stages):
                failures += fail(f"expected synchronizer {name} not found in {args.top}")

    print(f"{checked} synchronizer bits take a flop, port or constant, {failures} failed")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
