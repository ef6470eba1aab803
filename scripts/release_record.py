#!/usr/bin/env python3
import argparse
import hashlib
import re
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
CLOCKS = ["rx_sclk=150", "tx_sclk=150", "core_clk=100", "loop_clk=80", "ctrl_clk=50", "ref_clk=25"]
CASE_COUNT = re.compile(r"^(\d+) passed, (\d+) failed$")


class Record:
    def __init__(self):
        self.lines = []
        self.faults = []

    def add(self, text=""):
        self.lines.append(text)

    def fault(self, text):
        self.faults.append(text)
        self.add(f"**missing or failed:** {text}")

    def block(self, text):
        self.add("```")
        self.lines.extend(text.rstrip("\n").splitlines())
        self.add("```")


def run(command):
    done = subprocess.run(command, cwd=ROOT, capture_output=True, text=True)
    return done.returncode, done.stdout + done.stderr


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for chunk in iter(lambda: handle.read(1 << 20), b""):
            digest.update(chunk)
    return digest.hexdigest()


def tool_versions(record):
    record.add("## Tools")
    record.add()
    for command in (["yosys", "-V"], ["nextpnr-ecp5", "--version"], ["ecppack", "--version"],
                    ["verilator", "--version"], ["iverilog", "-V"]):
        code, text = run(command)
        first = text.strip().splitlines()[0] if text.strip() else ""
        if code != 0 or not first:
            record.fault(f"{command[0]} gave no version")
        else:
            record.add(f"- {command[0]}: {first}")
    record.add()


def stages(record, build):
    record.add("## Stages")
    record.add()
    path = build / "release" / "stages.tsv"
    if not path.is_file():
        record.fault(f"{path} not written")
        return
    record.add("| Stage | Result | Wall time s |")
    record.add("|---|---|---:|")
    for line in path.read_text().splitlines():
        name, verdict, spent = line.split("\t")
        record.add(f"| {name} | {verdict or ''} | {float(spent):.0f} |")
        if name != "total" and verdict != "passed":
            record.faults.append(f"stage {name} {verdict}")
    record.add()


def hashes(record, build, seed):
    record.add("## Hashes")
    record.add()
    for label, path in (("synthesized netlist", build / "synth" / "converter_top.json"),
                        ("routed configuration", build / "pnr" / f"seed{seed}" / "converter.config"),
                        ("bitstream", build / "bit" / "converter.bit")):
        if path.is_file():
            shown = path.relative_to(ROOT) if path.is_relative_to(ROOT) else path
            record.add(f"- {label} `{shown}`: `{sha256(path)}`")
        else:
            record.fault(f"{label} {path} not written")
    record.add()


def area(record, build):
    record.add("## Utilization by unit (synthesized netlist)")
    record.add()
    netlist = build / "synth" / "converter_top.json"
    if not netlist.is_file():
        record.fault("no synthesized netlist for the area by unit")
        return
    code, text = run([sys.executable, "scripts/area_by_unit.py", str(netlist), "--top", "converter_top",
                      "--depth", "2"])
    if code != 0:
        record.fault("scripts/area_by_unit.py failed")
    record.block(text)
    record.add()


def timing(record, build, seed, seeds):
    record.add(f"## Die and timing of the committed seed {seed}")
    record.add()
    log = build / "pnr" / f"seed{seed}" / "nextpnr.log"
    code, text = run([sys.executable, "scripts/report.py", str(log)] + [f"--clock={c}" for c in CLOCKS])
    if code != 0:
        record.fault(f"timing of seed {seed} fails or cannot be read")
    record.block(text)
    record.add()
    record.add("## Sweep")
    record.add()
    logs = [str(build / "pnr" / f"seed{s}" / "nextpnr.log") for s in seeds]
    code, text = run([sys.executable, "scripts/seeds.py", str(seed)] + logs + [f"--clock={c}" for c in CLOCKS]
                     + ["--need", "2"])
    summary = text[text.find("Log "):] if "Log " in text else text
    if code != 0:
        record.fault("the sweep misses its bar or cannot be read")
    record.block(summary)
    record.add()


def stage_log(record, build, name, title, tail=40):
    record.add(f"## {title}")
    record.add()
    path = build / "release" / "logs" / f"{name}.log"
    if not path.is_file():
        record.fault(f"log of stage {name} not written")
        return
    lines = path.read_text(errors="replace").splitlines()
    record.block("\n".join(lines[-tail:]))
    record.add()


def cases(record):
    record.add("## Top-level cases")
    record.add()
    folder = ROOT / "build" / "tb-top"
    # the release line goes on over backslash continuations
    listed = re.sub(r"\\\n", " ", (ROOT / "tb" / "top" / "Makefile").read_text())
    match = re.search(r"^release:(.+)$", listed, re.MULTILINE)
    if match is None:
        record.fault("release target of tb/top not found")
        return
    record.add("| Case | Classes passed | Failed |")
    record.add("|---|---:|---:|")
    for case in [c for c in match.group(1).split() if c not in ("planted", "fourstate")]:
        log = folder / f"{case}.log"
        counts = None
        if log.is_file():
            for line in log.read_text(errors="replace").splitlines():
                found = CASE_COUNT.match(line.strip())
                if found:
                    counts = (int(found.group(1)), int(found.group(2)))
        if counts is None:
            record.add(f"| {case} | no result | |")
            record.faults.append(f"case {case} has no result")
        else:
            record.add(f"| {case} | {counts[0]} | {counts[1]} |")
            if counts[1]:
                record.faults.append(f"case {case} failed {counts[1]} classes")
    record.add()


def main():
    parser = argparse.ArgumentParser(description="Record of a make release run, in Markdown.")
    parser.add_argument("--build", default="build/flow", help="flow build folder")
    parser.add_argument("--seed", required=True)
    parser.add_argument("--seeds", required=True, help="committed seed first, then the sweep")
    args = parser.parse_args()
    build = ROOT / args.build

    record = Record()
    code, head = run(["git", "rev-parse", "HEAD"])
    _, dirty = run(["git", "status", "--porcelain", "--untracked-files=no"])
    record.add("# Release build")
    record.add()
    record.add(f"Commit `{head.strip()}`, command `make release` from the root.")
    if code != 0:
        record.fault("no git commit")
    if dirty.strip():
        record.fault("the tree has changes that are not committed:\n" + dirty)
    record.add()

    tool_versions(record)
    stages(record, build)
    hashes(record, build, args.seed)
    area(record, build)
    timing(record, build, args.seed, args.seeds.split())
    stage_log(record, build, "crossings", "Crossings on the routed netlist")
    cases(record)
    stage_log(record, build, "top-cases", "Planted faults and four-state run of the top level", 30)
    stage_log(record, build, "first-cycle", "First-cycle bench", 20)
    stage_log(record, build, "netlist-smoke", "Netlist smoke run", 20)
    stage_log(record, build, "coverage", "Line coverage", 30)
    stage_log(record, build, "model-full", "Model statistics at full size", 20)

    record.add("## Verdict")
    record.add()
    if record.faults:
        for text in record.faults:
            record.add(f"- FAILED: {text}")
    else:
        record.add("Every stage passed and every section was found.")
    print("\n".join(record.lines))
    return 1 if record.faults else 0


if __name__ == "__main__":
    sys.exit(main())
