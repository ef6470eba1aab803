#!/usr/bin/env python3
"""Wire length and estimated clock rates of placement-only nextpnr runs.

Reads the log of each seed placed by make placements and prints one row per
seed, least wire first. A log without a finished placement, a wire length or
a clock estimate fails the run, so a missing or cut log never reads as a
seed to choose.
"""
import argparse
import re
import sys
from pathlib import Path

WIRE = re.compile(r"^Info:\s+at iteration #\d+: temp = [\d.]+, timing cost = \d+, wirelen = (\d+)")
DONE = re.compile(r"^Info: SA placement time ([\d.]+)s")
FMAX = re.compile(r"^(?:Info|ERROR|Warning): Max frequency for clock\s+'\$glbnet\$([A-Za-z0-9_]+?)(?:\$TRELLIS_IO_IN)?':"
                  r" ([\d.]+) MHz")


def read(log):
    text = Path(log).read_text(errors="replace").splitlines()
    wire = done = None
    fmax = {}
    for line in text:
        match = WIRE.match(line)
        if match:
            wire = int(match.group(1))
        match = DONE.match(line)
        if match:
            done = float(match.group(1))
        match = FMAX.match(line)
        if match and done is not None and match.group(1) not in fmax:
            fmax[match.group(1)] = float(match.group(2))
    return wire, done, fmax


def main():
    parser = argparse.ArgumentParser(description="Placement-only runs of several seeds, least wire first.")
    parser.add_argument("logs", nargs="+", help="nextpnr logs of make placements, seed<N>/nextpnr.log")
    parser.add_argument("--clock", action="append", default=[], metavar="NAME=MHZ")
    args = parser.parse_args()
    clocks = [c.split("=", 1)[0] for c in args.clock]
    rows = []
    bad = []
    for log in args.logs:
        match = re.search(r"seed(\d+)", log)
        if not match:
            bad.append(f"{log}: no seed number in the path")
            continue
        try:
            wire, done, fmax = read(log)
        except OSError as err:
            bad.append(f"{log}: {err}")
            continue
        missing = [c for c in clocks if c not in fmax]
        if wire is None or done is None or missing:
            bad.append(f"{log}: placement not finished or estimate missing"
                       f"{' for ' + ', '.join(missing) if missing else ''}")
            continue
        rows.append((wire, int(match.group(1)), done, fmax))
    rows.sort()
    print(f"{'Seed':>5}{'Wire length':>13}{'SA time s':>11}" + "".join(f"{c:>10}" for c in clocks))
    for wire, seed, done, fmax in rows:
        print(f"{seed:>5}{wire:>13,}{done:>11.0f}" + "".join(f"{fmax[c]:>10.2f}" for c in clocks))
    for line in bad:
        print(f"placements: {line}", file=sys.stderr)
    return 1 if bad or not rows else 0


if __name__ == "__main__":
    sys.exit(main())
