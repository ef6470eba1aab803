#!/usr/bin/env python3
"""List the worst register-to-register paths of one clock from a routed SDF.

nextpnr prints only the worst path of each clock. This reads the SDF that
nextpnr writes for a routed netlist (--sdf, or a later run with --no-pack
--no-place --no-route on routed.json) and gives the worst endpoints of one
clock, each with its path. Delays are the maximum of the SDF triples, clock
skew is taken as zero, as in nextpnr's report, and only paths launched and
captured by the same clock are analysed.
"""

import argparse
import re
import sys
from collections import defaultdict

CLOCK_PORTS = {"CLK", "CLKA", "CLKB", "WCK", "CLK0", "CLK1", "CLK2", "CLK3"}

TRIPLE = r"\((-?\d+):(-?\d+):(-?\d+)\)"
RE_INTERCONNECT = re.compile(r"\(INTERCONNECT (\S+) (\S+) " + TRIPLE)
RE_IOPATH = re.compile(r"\(IOPATH (?:\(posedge |\(negedge )?(\S+?)\)? (\S+) " + TRIPLE)
RE_SETUPHOLD = re.compile(r"\(SETUPHOLD \((?:posedge|negedge) (\S+)\) \(posedge (\S+)\) " + TRIPLE)
RE_SETUP = re.compile(r"\(SETUP \((?:posedge|negedge) (\S+)\) \(posedge (\S+)\) " + TRIPLE)
RE_INSTANCE = re.compile(r"\(INSTANCE ?(.*)\)")


def unescape(name):
    return re.sub(r"\\(.)", r"\1", name)


def split_pin(pin):
    # the port follows the last divider that is not escaped
    match = re.match(r"(.*[^\\])/([^/]+)$", pin)
    if not match:
        raise ValueError(f"cannot split pin {pin}")
    return unescape(match.group(1)), match.group(2)


def read_sdf(path):
    edges = defaultdict(list)      # node -> [(next node, delay, kind)]
    launch = defaultdict(list)     # (instance, clock port) -> [(output node, delay)]
    checks = {}                    # node -> (instance, clock port, setup)
    clock_of = {}                  # (instance, clock port) -> clock buffer
    instance = None
    lines = 0
    with open(path) as sdf:
        for line in sdf:
            lines += 1
            if "(INTERCONNECT" in line:
                match = RE_INTERCONNECT.search(line)
                if not match:
                    raise ValueError(f"{path}:{lines}: unparsed {line.strip()}")
                src_inst, src_port = split_pin(match.group(1))
                dst_inst, dst_port = split_pin(match.group(2))
                delay = int(match.group(5))
                if dst_port in CLOCK_PORTS:
                    clock_of[(dst_inst, dst_port)] = src_inst
                    continue
                edges[(src_inst, src_port)].append(((dst_inst, dst_port), delay, "net"))
            elif "(INSTANCE" in line:
                match = RE_INSTANCE.search(line)
                instance = unescape(match.group(1).strip())
            elif "(IOPATH" in line:
                match = RE_IOPATH.search(line)
                if not match:
                    raise ValueError(f"{path}:{lines}: unparsed {line.strip()}")
                port_in, port_out = match.group(1), match.group(2)
                delay = int(match.group(5))
                # nextpnr's own analysis gives the carry through the upper
                # half of a CCU2C no delay, while its SDF repeats the lower
                # half's, so the report is followed here.
                if instance.endswith("$CCU2_COMB1") and (port_in, port_out) == ("FCI", "FCO"):
                    delay = 0
                if port_in in CLOCK_PORTS:
                    launch[(instance, port_in)].append(((instance, port_out), delay))
                else:
                    edges[(instance, port_in)].append(((instance, port_out), delay, "cell"))
            elif "(SETUPHOLD" in line or "(SETUP " in line:
                match = RE_SETUPHOLD.search(line) or RE_SETUP.search(line)
                if not match:
                    raise ValueError(f"{path}:{lines}: unparsed {line.strip()}")
                port, clock_port = match.group(1), match.group(2)
                node = (instance, port)
                setup = int(match.group(5))
                if node not in checks or checks[node][2] < setup:
                    checks[node] = (instance, clock_port, setup)
    return edges, launch, checks, clock_of


def analyse(edges, launch, checks, clock_of, clock):
    arrival = {}
    previous = {}
    starts = []
    for (inst, port), outputs in launch.items():
        if clock_of.get((inst, port)) != clock:
            continue
        for node, delay in outputs:
            if delay > arrival.get(node, -1):
                arrival[node] = delay
                previous[node] = None
                starts.append(node)
    if not starts:
        raise ValueError(f"no launch point on clock buffer {clock}")

    # topological order of the nodes reached from the launch points
    order = []
    state = {}
    for start in starts:
        if start in state:
            continue
        stack = [(start, iter(edges.get(start, ())))]
        state[start] = 1
        while stack:
            node, successors = stack[-1]
            advanced = False
            for succ, _, _ in successors:
                if succ not in state:
                    state[succ] = 1
                    stack.append((succ, iter(edges.get(succ, ()))))
                    advanced = True
                    break
            if not advanced:
                state[node] = 2
                order.append(node)
                stack.pop()
    order.reverse()

    for node in order:
        base = arrival.get(node)
        if base is None:
            continue
        for succ, delay, kind in edges.get(node, ()):
            value = base + delay
            if value > arrival.get(succ, -1):
                arrival[succ] = value
                previous[succ] = (node, delay, kind)
    return arrival, previous


def path_of(node, previous, arrival):
    steps = []
    while node is not None:
        link = previous.get(node)
        steps.append((node, arrival[node], link[1] if link else arrival[node], link[2] if link else "launch"))
        node = link[0] if link else None
    return list(reversed(steps))


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("sdf")
    parser.add_argument("--clock", required=True, help="clock name, for example core_clk")
    parser.add_argument("--period", type=float, required=True, help="ns")
    parser.add_argument("--count", type=int, default=40, help="endpoints to list")
    parser.add_argument("--paths", type=int, default=10, help="endpoints whose path is printed")
    args = parser.parse_args()

    try:
        edges, launch, checks, clock_of = read_sdf(args.sdf)
    except (OSError, ValueError) as error:
        print(f"sdf_paths: {error}", file=sys.stderr)
        return 1
    buffers = {buf for buf in clock_of.values() if buf.endswith("$" + args.clock)}
    if len(buffers) != 1:
        print(f"sdf_paths: clock {args.clock} drives from {sorted(buffers)}, expected one buffer",
              file=sys.stderr)
        return 1
    clock = buffers.pop()
    try:
        arrival, previous = analyse(edges, launch, checks, clock_of, clock)
    except ValueError as error:
        print(f"sdf_paths: {error}", file=sys.stderr)
        return 1

    period = int(round(args.period * 1000))
    ends = []
    for node, (inst, clock_port, setup) in checks.items():
        if clock_of.get((inst, clock_port)) != clock or node not in arrival:
            continue
        ends.append((period - arrival[node] - setup, node, setup))
    if not ends:
        print("sdf_paths: no endpoint of the clock was reached", file=sys.stderr)
        return 1
    ends.sort(key=lambda item: item[0])

    failing = sum(1 for slack, _, _ in ends if slack < 0)
    print(f"clock {args.clock}, period {args.period} ns: {len(ends)} endpoints, {failing} with negative slack")
    print(f"worst slack {ends[0][0] / 1000:.3f} ns, Fmax {1e6 / (period - ends[0][0]):.2f} MHz")
    print()
    print("Slack ns  Routing ns  Start -> end")
    for slack, node, setup in ends[:args.count]:
        steps = path_of(node, previous, arrival)
        routing = sum(delay for _, _, delay, kind in steps if kind == "net")
        start = steps[0][0]
        print(f"{slack / 1000:8.3f}  {routing / 1000:10.2f}  {start[0]}.{start[1]} -> {node[0]}.{node[1]}")
    for slack, node, setup in ends[:args.paths]:
        print()
        print(f"path to {node[0]}.{node[1]}, slack {slack / 1000:.3f} ns, setup {setup / 1000:.2f} ns")
        for (inst, port), total, delay, kind in path_of(node, previous, arrival):
            print(f"  {kind:6s} {delay / 1000:5.2f} {total / 1000:6.2f}  {inst}.{port}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
