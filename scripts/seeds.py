#!/usr/bin/env python3
import argparse
import re
import subprocess
import sys
from pathlib import Path

REPORT = Path(__file__).resolve().parent / "report.py"
PLACE_TIME = re.compile(r"^Info: (?:SA|HeAP|Static)? ?placement time ([\d.]+)s", re.IGNORECASE)
ROUTE_TIME = re.compile(r"^Info: Router1 time ([\d.]+)s")


def times(log):
    # A seed that never finished placing or routing reads as not finished.
    place = route = "not finished"
    try:
        lines = Path(log).read_text(errors="replace").splitlines()
    except OSError:
        return "no log", "no log"
    for line in lines:
        match = PLACE_TIME.match(line)
        if match:
            place = f"{float(match.group(1)):.0f} s"
        match = ROUTE_TIME.match(line)
        if match:
            route = f"{float(match.group(1)):.0f} s"
    return place, route


def main():
    parser = argparse.ArgumentParser(description="Seed sweep summary, committed seed first.")
    parser.add_argument("seed", help="committed seed")
    parser.add_argument("logs", nargs="+", help="nextpnr logs, the committed seed's first")
    parser.add_argument("--clock", action="append", default=[], metavar="NAME=MHZ")
    parser.add_argument("--need", type=int, default=1, help="other seeds that must meet timing")
    args = parser.parse_args()
    if len(args.logs) < 2:
        print("seeds: needs the committed seed and at least one other", file=sys.stderr)
        sys.exit(1)

    verdicts = []
    for log in args.logs:
        command = [sys.executable, str(REPORT), log] + [f"--clock={c}" for c in args.clock]
        done = subprocess.run(command, capture_output=True, text=True)
        print(f"==> {log}")
        print(done.stdout, end="")
        print(done.stderr, end="")
        verdicts.append(done.returncode == 0)

    print()
    print(f"{'Log':<48}{'Placement':>14}{'Router1':>14}  Result")
    for log, ok in zip(args.logs, verdicts):
        place, route = times(log)
        print(f"{log:<48}{place:>14}{route:>14}  {'pass' if ok else 'FAIL'}")
    if not verdicts[0]:
        print(f"seeds: the committed seed {args.seed} does not meet timing", file=sys.stderr)
        sys.exit(1)
    if sum(verdicts[1:]) < args.need:
        print(f"seeds: {sum(verdicts[1:])} of {len(verdicts) - 1} other seeds meet timing, {args.need} needed",
              file=sys.stderr)
        sys.exit(1)
    print(f"seeds: committed seed {args.seed} and {sum(verdicts[1:])} of {len(verdicts) - 1} others meet timing")


if __name__ == "__main__":
    main()
