#!/usr/bin/env python3
import argparse
import glob
import os
import signal
import subprocess
import sys
import threading
import time
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
STAGES = "syn/stages.txt"
STAGE_TIMEOUT = 3600
PENDING = "syn/stages_pending.txt"
MISSES = "syn/stages_misses.txt"
LOGS = "build/stages"
SUMMARY = None


class StageError(Exception):
    pass


def records(path):
    if path is None:
        return
    if not path.is_file():
        raise StageError(f"{path} not found")
    for number, line in enumerate(path.read_text().splitlines(), start=1):
        text = line.strip()
        if text and not text.startswith("#"):
            yield number, text


def list_inputs(root, item):
    if not item.startswith("@"):
        return [item]
    listed = root / item[1:]
    if not listed.is_file():
        return [item[1:]]
    files = [item[1:]]
    for line in listed.read_text().splitlines():
        line = line.split("#", 1)[0].strip()
        if line:
            files.append(line)
    return files


def load(root):
    stages = []
    for number, text in records(root / STAGES):
        fields = text.split(None, 3)
        if len(fields) != 4:
            raise StageError(f"{STAGES}:{number}: needs a name, a lane, inputs and a command")
        name, lane, inputs, command = fields
        inputs = inputs.split(",")
        if "*" not in name:
            stages.append({"name": name, "lane": lane, "inputs": inputs, "command": command})
            continue
        prefix = inputs[0].split("*", 1)[0]
        for folder in sorted(glob.glob(f"{root}/{prefix}*/")):
            value = Path(folder).name
            stages.append({"name": name.replace("*", value), "lane": lane,
                           "inputs": [i.replace("*", value) for i in inputs],
                           "command": command.replace("*", value)})
    names = [s["name"] for s in stages]
    if len(set(names)) != len(names):
        raise StageError(f"{STAGES}: a stage name appears twice")
    return stages


def load_pending(root):
    pending = {}
    for number, text in records(root / PENDING if PENDING else None):
        fields = text.split(None, 1)
        if len(fields) != 2:
            raise StageError(f"{PENDING}:{number}: needs a name and a reason")
        pending[fields[0]] = fields[1]
    return pending


def load_misses(root):
    misses = {}
    for number, text in records(root / MISSES if MISSES else None):
        fields = text.split(None, 1)
        if len(fields) != 2:
            raise StageError(f"{MISSES}:{number}: needs a name and a reason")
        misses[fields[0]] = fields[1]
    return misses


def missing_inputs(root, stage):
    missing = []
    for item in stage["inputs"]:
        for path in list_inputs(root, item):
            if not (root / path).exists():
                missing.append(path)
    return missing


def find(root, name):
    for stage in load(root):
        if stage["name"] == name:
            return stage
    raise StageError(f"no stage '{name}' in {STAGES}")


def run_command(root, command, quiet=False, timeout=None, log=None):
    if log is not None:
        output = log
    else:
        output = subprocess.DEVNULL if quiet else None
    process = subprocess.Popen(["bash", "-c", command], cwd=root, stdout=output,
                               stderr=subprocess.STDOUT if log is not None else output,
                               start_new_session=True)
    try:
        return process.wait(timeout=timeout)
    except subprocess.TimeoutExpired:
        # the whole group goes, so no tool keeps running after its stage
        os.killpg(process.pid, signal.SIGKILL)
        process.wait()
        return None


def run_stage(root, stage, index, count, pending, misses, lock):
    name = stage["name"]
    missing = missing_inputs(root, stage)
    if missing:
        with lock:
            if name in pending:
                print(f"--- [{index}/{count}] {name}: NOT BUILT YET, {pending[name]} "
                      f"(missing {', '.join(missing[:6])}{' ...' if len(missing) > 6 else ''})", flush=True)
                return (name, "pending", 0.0)
            print(f"--- [{index}/{count}] {name}: FAILED, missing input {', '.join(missing)}", flush=True)
            return (name, "FAILED", 0.0)
    log_path = root / LOGS / (name.replace("/", "-") + ".log")
    log_path.parent.mkdir(parents=True, exist_ok=True)
    with lock:
        if name in pending:
            print(f"--- {name} is listed in {PENDING} but its inputs exist, so it runs", flush=True)
        print(f"=== [{index}/{count}] {name} starts: {stage['command']}", flush=True)
    begin = time.monotonic()
    with open(log_path, "w") as log:
        code = run_command(root, stage["command"], timeout=STAGE_TIMEOUT, log=log)
    spent = time.monotonic() - begin
    verdict = "passed" if code == 0 else "FAILED"
    # The log is printed whole when the stage ends, so that lanes running side
    # by side do not interleave their lines.
    with lock:
        print(f"=== [{index}/{count}] {name} output:", flush=True)
        sys.stdout.write(log_path.read_text(errors="replace"))
        if code is None:
            print(f"=== {name} timed out after {STAGE_TIMEOUT} s", flush=True)
        # A listed miss that fails is reported as a miss, never as a pass. One
        # that passes fails the run, so that the list is kept true.
        if name in misses:
            if code == 0:
                print(f"=== {name} is listed in {MISSES} but passed: take it off the list", flush=True)
                verdict = "FAILED"
            else:
                print(f"=== {name} MISSED, listed in {MISSES}: {misses[name]}", flush=True)
                verdict = "MISSED"
        print(f"=== {name} {verdict} in {spent:.1f} s", flush=True)
    return (name, verdict, spent)


def run_lane(root, lane, count, pending, misses, lock):
    return [run_stage(root, stage, index, count, pending, misses, lock) for index, stage in lane]


def run(root):
    stages = load(root)
    pending = load_pending(root)
    misses = load_misses(root)
    names = {s["name"] for s in stages}
    results = []
    start_all = time.monotonic()

    for name in sorted(set(pending) - names):
        print(f"--- {PENDING} names '{name}', which is not a stage now", flush=True)
    for name in sorted(set(misses) - names):
        print(f"--- {MISSES} names '{name}', which is not a stage now", flush=True)
        results.append((name, "FAILED", 0.0))

    # Lanes run side by side and the stages of one lane in their order.
    lanes = {}
    for index, stage in enumerate(stages, start=1):
        lanes.setdefault(stage["lane"], []).append((index, stage))
    lock = threading.Lock()
    with ThreadPoolExecutor(max_workers=len(lanes)) as pool:
        jobs = [pool.submit(run_lane, root, lane, len(stages), pending, misses, lock) for lane in lanes.values()]
        by_name = {}
        for job in jobs:
            for result in job.result():
                by_name[result[0]] = result
    results.extend(by_name[stage["name"]] for stage in stages)

    total = time.monotonic() - start_all
    print()
    print(f"{'Stage':<30}{'Result':<10}{'Time s':>8}")
    for name, verdict, spent in results:
        print(f"{name:<30}{verdict:<10}{spent:>8.1f}")
    print(f"{'total':<30}{'':<10}{total:>8.1f}")
    if SUMMARY:
        summary = root / SUMMARY
        summary.parent.mkdir(parents=True, exist_ok=True)
        summary.write_text("".join(f"{name}\t{verdict}\t{spent:.1f}\n" for name, verdict, spent in results)
                           + f"total\t\t{total:.1f}\n")
    failed = [r for r in results if r[1] == "FAILED"]
    waiting = [r for r in results if r[1] == "pending"]
    missed = [r for r in results if r[1] == "MISSED"]
    for name, _, _ in missed:
        print(f"listed miss: {name}: {misses[name]}")
    print(f"stages: {len(results) - len(failed) - len(waiting) - len(missed)} passed, "
          f"{len(waiting)} not built yet, {len(missed)} listed misses, {len(failed)} failed")
    return 1 if failed else 0


def main():
    global STAGES, STAGE_TIMEOUT, PENDING, MISSES, LOGS, SUMMARY
    parser = argparse.ArgumentParser(description="Stages of make test, or of another stage list.")
    parser.add_argument("command", choices=["run", "list"])
    parser.add_argument("--stages", default=STAGES, help="stage list, relative to the root")
    parser.add_argument("--pending", default=PENDING, help="stages not built yet, or 'none'")
    parser.add_argument("--misses", default=MISSES, help="listed misses, or 'none'")
    parser.add_argument("--logs", default=LOGS, help="folder of the stage logs")
    parser.add_argument("--timeout", type=int, default=STAGE_TIMEOUT, help="seconds per stage")
    parser.add_argument("--summary", help="file for one line per stage: name, result, seconds")
    args = parser.parse_args()
    STAGES, LOGS, STAGE_TIMEOUT, SUMMARY = args.stages, args.logs, args.timeout, args.summary
    PENDING = None if args.pending == "none" else args.pending
    MISSES = None if args.misses == "none" else args.misses
    try:
        if args.command == "list":
            pending = load_pending(ROOT)
            for stage in load(ROOT):
                missing = missing_inputs(ROOT, stage)
                state = "ready" if not missing else ("pending" if stage["name"] in pending else "MISSING")
                print(f"{stage['name']:<30}{stage['lane']:<8}{state:<9}{stage['command']}")
            return 0
        return run(ROOT)
    except StageError as err:
        print(f"stages: {err}", file=sys.stderr)
        return 1


if __name__ == "__main__":
    sys.exit(main())
