#!/usr/bin/env python3
import argparse
import re
import sys
from collections import defaultdict
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import sdf_paths

DOC = Path(__file__).resolve().parent.parent / "doc" / "crossings.rst"
TABLE_TITLE = "Routed bounds"

ROUTED = "Info: Routing complete."
SECTION = re.compile(r"^Info: Critical path report for cross-domain path '([^']+)' -> '([^']+)':\s*$")
STEP = re.compile(r"^Info:\s+(clk-to-q|source|routing|logic|setup)\s+(-?[\d.]+)\s+(-?[\d.]+)\s")
DELAY = re.compile(r"^Info: Max delay (.+?)\s+->\s+(.+?)\s*: (-?[\d.]+) ns\s*$")
AGREE_NS = 0.01


class CheckError(Exception):
    pass


def clock_name(text):
    text = text.strip()
    if text == "<async>":
        return "async"
    edge, _, net = text.rpartition(" ")
    net = re.sub(r"^\$glbnet\$", "", net)
    net = re.sub(r"\$.*$", "", net)
    # A falling-edge domain keeps its edge, so it needs a row of its own.
    return net if edge in ("", "posedge") else f"{edge} {net}"


# BOUNDS FROM THE DOCUMENT
def read_bounds(path):
    try:
        lines = Path(path).read_text(encoding="utf-8").splitlines()
    except OSError as err:
        raise CheckError(f"cannot read {path}: {err.strerror}")

    starts = [i for i, line in enumerate(lines) if line.strip() == f".. list-table:: {TABLE_TITLE}"]
    if len(starts) != 1:
        raise CheckError(f"{path}: expected one list-table '{TABLE_TITLE}', found {len(starts)}")

    rows = []
    row = None
    for line in lines[starts[0] + 1:]:
        if line and not line.startswith(" "):
            break
        item = re.match(r"^\s+(\*\s+)?-\s+(.*)$", line)
        if item:
            if item.group(1):
                row = []
                rows.append(row)
            if row is None:
                raise CheckError(f"{path}: cell outside a row: {line.strip()}")
            row.append(item.group(2).strip())
        elif line.strip() and not line.strip().startswith(":") and row is not None:
            row[-1] += " " + line.strip()

    if len(rows) < 2:
        raise CheckError(f"{path}: table '{TABLE_TITLE}' has no rows")
    header = [cell.lower() for cell in rows[0]]
    if header[:3] != ["source", "destination", "bound (ns)"]:
        raise CheckError(f"{path}: unexpected header {rows[0]}")

    # A row whose endpoints are "all" bounds every path of its clock pair that
    # no other row names. Any other row names the flops of one crossing by
    # instance path, with * standing for an index or a name part, and bounds
    # each of their paths, or with "skew of" the spread between them.
    endpoint_column = header.index("endpoints") if "endpoints" in header else None
    bounds = {}
    crossings = []
    for cells in rows[1:]:
        if len(cells) != len(header):
            raise CheckError(f"{path}: row with {len(cells)} cells: {cells}")
        pair = (cells[0].strip("`"), cells[1].strip("`"))
        try:
            bound = float(cells[2])
        except ValueError:
            raise CheckError(f"{path}: bound '{cells[2]}' of {pair[0]} -> {pair[1]} is not a number")
        reason = cells[3] if len(cells) > 3 else ""
        endpoints = cells[endpoint_column] if endpoint_column is not None else "all"
        if endpoints == "all":
            if pair in bounds:
                raise CheckError(f"{path}: {pair[0]} -> {pair[1]} listed twice")
            bounds[pair] = (bound, reason)
            continue
        patterns = re.findall(r"``([^`]+)``", endpoints)
        if not patterns:
            raise CheckError(f"{path}: endpoints '{endpoints}' of {pair[0]} -> {pair[1]} name no instance")
        crossings.append({"pair": pair, "bound": bound, "reason": reason, "patterns": patterns,
                          "skew": endpoints.startswith("skew of ")})
    return bounds, crossings


# ROUTED DELAYS FROM THE LOG
def read_delays(path):
    try:
        lines = Path(path).read_text(encoding="utf-8", errors="replace").splitlines()
    except OSError as err:
        raise CheckError(f"cannot read {path}: {err.strerror}")

    # Placement prints its own timing summary, so only the text after routing counts.
    routed = [i for i, line in enumerate(lines) if line.startswith(ROUTED)]
    if not routed:
        raise CheckError(f"{path}: no '{ROUTED}' line, the log is not of a routed run")
    lines = lines[routed[-1] + 1:]

    paths = {}
    current = None
    for line in lines:
        header = SECTION.match(line)
        if header:
            current = (clock_name(header.group(1)), clock_name(header.group(2)))
            if current in paths:
                raise CheckError(f"{path}: two path reports for {current[0]} -> {current[1]}")
            paths[current] = None
            continue
        if current is None:
            continue
        step = STEP.match(line)
        if step:
            paths[current] = float(step.group(3))
        elif not line.startswith("Info:") or line.startswith("Info: Critical path report"):
            current = None

    summary = {}
    for line in lines:
        if line.startswith("Info: Max delay"):
            match = DELAY.match(line)
            if not match:
                raise CheckError(f"{path}: unparsed line: {line}")
            pair = (clock_name(match.group(1)), clock_name(match.group(2)))
            summary[pair] = float(match.group(3))

    if not paths:
        raise CheckError(f"{path}: no cross-domain path report after routing")
    if not summary:
        raise CheckError(f"{path}: no 'Max delay' summary after routing")

    problems = []
    for pair, total in paths.items():
        if total is None:
            problems.append(f"UNPARSED {pair[0]} -> {pair[1]}: path report without a delay")
        elif pair not in summary:
            problems.append(f"UNPARSED {pair[0]} -> {pair[1]}: path report without a 'Max delay' line")
        elif abs(summary[pair] - total) > AGREE_NS:
            problems.append(f"UNPARSED {pair[0]} -> {pair[1]}: path report {total:.2f} ns against "
                            f"summary {summary[pair]:.2f} ns")
    for pair in summary:
        if pair not in paths:
            problems.append(f"UNPARSED {pair[0]} -> {pair[1]}: 'Max delay' line without a path report")
    return summary, problems


# ROUTED DELAYS FROM THE SDF
# Every line of the file must have one of these forms, so that a construct
# that the reader does not follow stops the check instead of being skipped.
SDF_FORMS = [re.compile(form) for form in (
    r"^\(DELAYFILE$", r'^\(SDFVERSION "3\.0"\)$', r'^\(DESIGN "[^"]*"\)$', r'^\(VENDOR "[^"]*"\)$',
    r'^\(PROGRAM "[^"]*"\)$', r"^\(DIVIDER /\)$", r"^\(TIMESCALE 1ps\)$", r"^\(CELL$",
    r'^\(CELLTYPE "[A-Za-z0-9_]+"\)$', r"^\(INSTANCE ?.*\)$", r"^\(DELAY$", r"^\(ABSOLUTE$",
    r"^\(TIMINGCHECK$", r"^\)$",
    r"^\(INTERCONNECT \S+ \S+ " + sdf_paths.TRIPLE + r" " + sdf_paths.TRIPLE + r"\)$",
    r"^\(IOPATH (\((pos|neg)edge \S+\)|\S+) \S+ " + sdf_paths.TRIPLE + r" " + sdf_paths.TRIPLE + r"\)$",
    r"^\(SETUPHOLD \((pos|neg)edge \S+\) \(posedge \S+\) " + sdf_paths.TRIPLE + r" " + sdf_paths.TRIPLE
    + r"\)$",
)]
# Inputs without a timing check that count as "async" captures: fabric
# output pins and the controls of the clock primitives.
ASYNC_SOURCES = {("TRELLIS_IO", "O"), ("EHXPLLL", "LOCK")}
ASYNC_SINKS = {("TRELLIS_IO", "I"), ("TRELLIS_IO", "T"), ("ECLKSYNCB", "STOP"), ("CLKDIVF", "RST"),
               ("CLKDIVF", "ALIGNWD"), ("EHXPLLL", "RST"), ("EHXPLLL", "STDBY")}


def read_sdf(path):
    cell_type = {}
    unparsed = []
    kind = None
    try:
        with open(path) as sdf:
            for number, line in enumerate(sdf, 1):
                text = line.strip()
                if not text:
                    continue
                if not any(form.match(text) for form in SDF_FORMS):
                    unparsed.append(f"{path}:{number}: {text[:120]}")
                    continue
                if text.startswith("(CELLTYPE"):
                    kind = text.split('"')[1]
                elif text.startswith("(INSTANCE") and kind is not None:
                    cell_type[sdf_paths.unescape(text[len("(INSTANCE"):-1].strip())] = kind
                    kind = None
    except OSError as err:
        raise CheckError(f"cannot read {path}: {err.strerror}")
    if unparsed:
        raise CheckError(f"{len(unparsed)} unparsed SDF lines, the first: {unparsed[0]}")
    try:
        edges, launch, checks, clock_of = sdf_paths.read_sdf(path)
    except (OSError, ValueError) as err:
        raise CheckError(f"{path}: {err}")
    if not checks or not launch:
        raise CheckError(f"{path}: no timing check or no clocked launch, not a routed netlist")
    return cell_type, edges, launch, checks, clock_of


def propagate(edges, starts):
    """Latest arrival at every node reached from starts, {node: ps}."""
    arrival = dict(starts)
    previous = {node: None for node in starts}
    order = []
    state = {}
    for start in starts:
        if start in state:
            continue
        stack = [(start, iter(edges.get(start, ())))]
        state[start] = 1
        while stack:
            node, successors = stack[-1]
            for succ, _, _ in successors:
                if succ not in state:
                    state[succ] = 1
                    stack.append((succ, iter(edges.get(succ, ()))))
                    break
            else:
                order.append(node)
                stack.pop()
    for node in reversed(order):
        base = arrival.get(node)
        if base is None:
            continue
        for succ, delay, _ in edges.get(node, ()):
            if base + delay > arrival.get(succ, -1):
                arrival[succ] = base + delay
                previous[succ] = node
    return arrival, previous


def start_of(node, previous):
    while previous.get(node) is not None:
        node = previous[node]
    return node


def cross_paths(sdf):
    """Worst routed delay into every flop input of another domain.

    Returns {(source, destination, instance, port): (ns, start instance)}.
    Launch is the clock-to-output of a flop or block RAM, or a fabric input
    pin or a PLL lock for "async". Capture is a timing check of another clock, with its
    setup time, or one of ASYNC_SINKS for "async". Skew is taken as zero.
    """
    cell_type, edges, launch, checks, clock_of = sdf
    buffers = sorted(set(clock_of.values()))
    clock_names = {buffer: clock_name(buffer.replace("$gbuf$", "$glbnet$")) for buffer in buffers}

    pins_in = [(inst, port) for (inst, port) in edges if (cell_type.get(inst), port) in ASYNC_SOURCES]
    pins_out = {(inst, port) for targets in edges.values() for (inst, port), _, _ in targets
                if (cell_type.get(inst), port) in ASYNC_SINKS}

    sources = [("async", {node: 0 for node in pins_in})]
    for buffer in buffers:
        starts = {}
        for (inst, port), outputs in launch.items():
            if clock_of.get((inst, port)) == buffer:
                for node, delay in outputs:
                    starts[node] = max(delay, starts.get(node, -1))
        sources.append((clock_names[buffer], starts))

    found = {}
    for source, starts in sources:
        arrival, previous = propagate(edges, starts)
        for node, (inst, clock_port, setup) in checks.items():
            if node not in arrival:
                continue
            buffer = clock_of.get((inst, clock_port))
            if buffer is None:
                continue
            destination = clock_names[buffer]
            if destination == source:
                continue
            found[(source, destination, inst, node[1])] = ((arrival[node] + setup) / 1000.0,
                                                         start_of(node, previous)[0])
        if source != "async":
            for node in pins_out:
                if node in arrival:
                    found[(source, "async", node[0], node[1])] = (arrival[node] / 1000.0,
                                                                start_of(node, previous)[0])
        else:
            for node in pins_out:
                if node in arrival:
                    found[("async", "async", node[0], node[1])] = (arrival[node] / 1000.0,
                                                                 start_of(node, previous)[0])
    return found


# nextpnr names a cell after a net that it drives or reads, so a crossing is
# found by the name of the launching or of the capturing cell.
def pattern_regex(pattern):
    parts = [re.escape(part) for part in pattern.split("*")]
    return re.compile("^" + "[^.]*".join(parts) + r"(\.|_TRELLIS|_LUT4|\$|$)")


def check_sdf(bounds, crossings, paths):
    failures = 0
    covered = set()
    print(f"{'Verdict':8s} {'Pair':24s} {'Delay':>8s} {'Bound':>8s}  Endpoints")
    for row in crossings:
        pair = row["pair"]
        name = f"{pair[0]} -> {pair[1]}"
        label = ", ".join(row["patterns"])
        hits = []
        absent = []
        for pattern in row["patterns"]:
            regex = pattern_regex(pattern)
            found = [(key, value) for key, value in paths.items()
                     if (key[0], key[1]) == pair and (regex.match(key[2]) or regex.match(value[1]))]
            if not found:
                absent.append(pattern)
            hits.extend(found)
        if absent:
            print(f"{'MISSING':8s} {name:24s} {'':>8s} {row['bound']:8.2f}  {', '.join(absent)}: "
                  f"no routed path of the pair launched or captured there")
            failures += 1
            continue
        covered.update(hit[0] for hit in hits)
        if row["skew"]:
            inputs = {hit[0]: hit[1] for hit in hits}
            if len(inputs) < 2:
                print(f"{'FAIL':8s} {name:24s} {'':>8s} {row['bound']:8.2f}  skew of {label}: "
                      f"{len(inputs)} input, a skew needs two")
                failures += 1
                continue
            late = max(inputs.items(), key=lambda item: item[1][0])
            early = min(inputs.items(), key=lambda item: item[1][0])
            skew = late[1][0] - early[1][0]
            verdict = "PASS" if skew <= row["bound"] else "FAIL"
            failures += verdict == "FAIL"
            print(f"{verdict:8s} {name:24s} {skew:8.2f} {row['bound']:8.2f}  skew of {label} "
                  f"({len(inputs)} inputs, latest {late[1][1]} -> {late[0][2]}.{late[0][3]} {late[1][0]:.2f}, "
                  f"earliest {early[1][1]} -> {early[0][2]}.{early[0][3]} {early[1][0]:.2f})")
            continue
        key, (delay, start) = max(hits, key=lambda hit: hit[1][0])
        verdict = "PASS" if delay <= row["bound"] else "FAIL"
        failures += verdict == "FAIL"
        print(f"{verdict:8s} {name:24s} {delay:8.2f} {row['bound']:8.2f}  {label} "
              f"({len(hits)} inputs, worst {start} -> {key[2]}.{key[3]})")

    by_pair = defaultdict(list)
    for key, value in paths.items():
        by_pair[(key[0], key[1])].append((key, value))
    for pair in sorted(set(bounds) | set(by_pair)):
        name = f"{pair[0]} -> {pair[1]}"
        hits = by_pair.get(pair, [])
        if not hits:
            print(f"{'MISSING':8s} {name:24s} {'':>8s} {bounds[pair][0]:8.2f}  all: no routed path")
            failures += 1
            continue
        key, (delay, start) = max(hits, key=lambda hit: hit[1][0])
        if pair not in bounds:
            print(f"{'UNLISTED':8s} {name:24s} {delay:8.2f} {'':>8s}  {len(hits)} inputs, no bound "
                  f"(worst {start} -> {key[2]}.{key[3]})")
            failures += 1
            continue
        bound = bounds[pair][0]
        others = [hit for hit in hits if hit[0] not in covered]
        if not others:
            print(f"{'PASS':8s} {name:24s} {'':>8s} {bound:8.2f}  all ({len(hits)} inputs, "
                  f"every one in a crossing row)")
            continue
        key, (delay, start) = max(others, key=lambda hit: hit[1][0])
        verdict = "PASS" if delay <= bound else "FAIL"
        failures += verdict == "FAIL"
        print(f"{verdict:8s} {name:24s} {delay:8.2f} {bound:8.2f}  all ({len(hits)} inputs, "
              f"{len(others)} in no crossing row, worst of those {start} -> {key[2]}.{key[3]})")
    return failures


def main():
    parser = argparse.ArgumentParser(
        description="Compare the routed cross-domain delays of a nextpnr log or SDF with the bounds "
                    "of doc/crossings.rst.")
    parser.add_argument("log", nargs="?", help="nextpnr log of a routed run")
    parser.add_argument("--sdf", help="SDF of a routed netlist, checked per crossing instead of a log")
    parser.add_argument("--doc", default=str(DOC), help="document with the table 'Routed bounds'")
    parser.add_argument("--list", action="store_true",
                        help="with --sdf, also print every cross-domain flop input and its delay")
    args = parser.parse_args()
    if bool(args.log) == bool(args.sdf):
        parser.error("give either a nextpnr log or --sdf")

    if args.sdf:
        try:
            bounds, crossings = read_bounds(args.doc)
            paths = cross_paths(read_sdf(args.sdf))
        except CheckError as err:
            print(f"FAIL {err}")
            return 1
        if not paths:
            print(f"FAIL {args.sdf}: no cross-domain path")
            return 1
        if args.list:
            for key in sorted(paths):
                print(f"PATH {key[0]} -> {key[1]} {paths[key][0]:6.2f} {paths[key][1]} -> {key[2]}.{key[3]}")
        failures = check_sdf(bounds, crossings, paths)
        pairs = {(key[0], key[1]) for key in paths}
        print(f"{len(paths)} cross-domain flop inputs in {len(pairs)} pairs, {len(crossings)} crossing rows "
              f"and {len(bounds)} pair rows in the document, {failures} failed")
        return 1 if failures else 0

    try:
        bounds, _ = read_bounds(args.doc)
        delays, problems = read_delays(args.log)
    except CheckError as err:
        print(f"FAIL {err}")
        return 1

    failures = len(problems)
    for line in problems:
        print(line)

    for pair in sorted(set(bounds) | set(delays)):
        name = f"{pair[0]} -> {pair[1]}"
        if pair not in delays:
            print(f"MISSING  {name:24s} listed with {bounds[pair][0]:.2f} ns, no path in the log")
            failures += 1
        elif pair not in bounds:
            print(f"UNLISTED {name:24s} {delays[pair]:6.2f} ns, no bound in the document")
            failures += 1
        else:
            bound, reason = bounds[pair]
            delay = delays[pair]
            verdict = "PASS" if delay <= bound else "FAIL"
            if verdict == "FAIL":
                failures += 1
            print(f"{verdict:8s} {name:24s} {delay:6.2f} ns, bound {bound:6.2f} ns ({reason})")

    print(f"{len(delays)} pairs in the log, {len(bounds)} in the document, {failures} failed")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
