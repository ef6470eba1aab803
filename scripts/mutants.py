#!/usr/bin/env python3
import argparse
import csv
import heapq
import random
import re
import shutil
import sys
import threading
import time
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import stages

ROOT = Path(__file__).resolve().parent.parent
TABLE = "tests/mutants/table.csv"
WORK = "build/mutants"
COLUMNS = ["id", "file", "match", "operator", "replacement", "check", "status", "note"]
STATUSES = ("active", "equivalent", "miss")
# A miss is a real fault that no check catches yet. It is reported on every
# run, its note must say why, and a catch fails the run until the row is
# made active again.
# An equivalent row must say why no input sequence tells the fault from the
# original, so a bare word is not taken.
ARGUMENT_WORDS = 12
SEED = 20261221
CHECK_TIMEOUT = 900
WORKERS = 4

CHECK_OF_FILE = {
    ".lpf": "pins",
    ".csv": "pins",
}


def fail(text):
    print(f"mutants: {text}", file=sys.stderr)
    sys.exit(1)


# OPERATORS
def code_part(line):
    return line.split("//", 1)[0]


def balanced(text, open_at):
    depth = 0
    for index in range(open_at, len(text)):
        if text[index] == "(":
            depth += 1
        elif text[index] == ")":
            depth -= 1
            if depth == 0:
                return index
    return None


def invert_condition(line, context):
    code = code_part(line)
    match = re.search(r"\bif\s*\(", code)
    if match is None:
        return None
    close = balanced(code, match.end() - 1)
    if close is None:
        return None
    inner = code[match.end():close]
    return line[:match.end()] + f"!({inner})" + line[close:]


OPERAND = r"[A-Za-z_][\w.]*(?:\[[^\]]*\])?|\d+'[bdh][0-9a-fA-F_]+|\d+"


def expression_span(code):
    match = re.search(r"\bif\s*\(", code)
    if match:
        close = balanced(code, match.end() - 1)
        return (match.end(), close) if close else None
    match = re.search(r"(<=|(?<![<>=!])=(?!=))", code)
    if match:
        return (match.end(), len(code))
    return None


def swap_operands(line, context):
    code = code_part(line)
    span = expression_span(code)
    if span is None:
        return None
    start, end = span
    region = code[start:end]
    ternary = re.fullmatch(r"(\s*)(.+?)\s\?\s(.+?)\s:\s(.+?)(;?\s*)", region)
    if ternary and "?" not in ternary.group(3) + ternary.group(4):
        lead, cond, first, second, tail = ternary.groups()
        return line[:start] + f"{lead}{cond} ? {second} : {first}{tail}" + line[end:]
    match = re.search(rf"({OPERAND})\s(-|<|>|>=|<=)\s({OPERAND})", region)
    if match is None:
        return None
    swapped = f"{match.group(3)} {match.group(2)} {match.group(1)}"
    return line[:start + match.start()] + swapped + line[start + match.end():]


def constant_off_by_one(line, context):
    code = code_part(line)
    span = expression_span(code)
    if span is None:
        return None
    start, end = span
    region = code[start:end]
    for match in re.finditer(r"(\d+)'([bdh])([0-9a-fA-F_]+)|'([01])|(?<![\w'\[:])(\d+)(?![\w'\]:])", region):
        if match.group(1):
            width, base, digits = int(match.group(1)), match.group(2), match.group(3).replace("_", "")
            value = int(digits, {"b": 2, "d": 10, "h": 16}[base])
            value = (value + 1) % (1 << width)
            text = {"b": format(value, f"0{width}b"), "d": str(value), "h": format(value, "X")}[base]
            new = f"{width}'{base}{text}"
        elif match.group(4):
            new = "'1" if match.group(4) == "0" else "'0"
        else:
            new = str(int(match.group(5)) + 1)
        at = start + match.start()
        return line[:at] + new + line[at + len(match.group(0)):]
    return None


def bit_index(line, context):
    code = code_part(line)
    if code.lstrip().startswith("localparam"):
        return None
    match = re.search(r"\[(\d+)\]", code)
    if match:
        value = int(match.group(1))
        new = value - 1 if value > 0 else value + 1
        return line[:match.start()] + f"[{new}]" + line[match.end():]
    match = re.search(r"\[([A-Za-z_]\w*)\s*-\s*1\s*:", code)
    if match:
        return line[:match.start()] + f"[{match.group(1)}-2:" + line[match.end():]
    match = re.search(r"\[(\d+)\s*:\s*(\d+)\]", code)
    if match and int(match.group(1)) > int(match.group(2)):
        return line[:match.start()] + f"[{int(match.group(1)) - 1}:{match.group(2)}]" + line[match.end():]
    return None


def drop_reset_assignment(line, context):
    if not context.get("in_reset"):
        return None
    code = code_part(line).strip()
    assignment = r"[\w.\[\]:+ ]+\s*<=\s*[^;]+;"
    if re.fullmatch(assignment, code):
        return line.replace(code, ";", 1)
    single = re.fullmatch(rf"(if\s*\(\s*\w*rst\w*\s*\)\s*)({assignment})", code)
    if single:
        return line.replace(code, single.group(1) + ";", 1)
    return None


def and_or_swap(line, context):
    code = code_part(line)
    span = expression_span(code)
    if span is None:
        return None
    start, end = span
    region = code[start:end]
    match = re.search(r"\s(&&|\|\||&|\|)\s", region)
    if match is None:
        return None
    new = {"&&": "||", "||": "&&", "&": "|", "|": "&"}[match.group(1)]
    at = start + match.start(1)
    return line[:at] + new + line[at + len(match.group(1)):]


IO_SWAP = {"LVDS": "LVCMOS25", "LVCMOS25": "LVCMOS33", "LVCMOS33": "LVCMOS25"}


def lpf_io_type(line, context):
    match = re.search(r"IO_TYPE=(\w+)", line)
    if match is None or match.group(1) not in IO_SWAP:
        return None
    return line[:match.start(1)] + IO_SWAP[match.group(1)] + line[match.end(1):]


def lpf_move_locate(line, context):
    match = re.search(r'SITE "(\w+)"', line)
    if match is None:
        return None
    target = context["neighbour"].get(match.group(1))
    if target is None:
        return None
    return line[:match.start(1)] + target + line[match.end(1):]


def lpf_frequency(line, context):
    match = re.search(r"FREQUENCY PORT \"[^\"]+\" (\d+) MHZ", line)
    if match is None:
        return None
    return line[:match.start(1)] + str(int(match.group(1)) // 2) + line[match.end(1):]


def csv_field(line, field, change):
    try:
        row = next(csv.reader([line]))
    except StopIteration:
        return None
    if len(row) != len(CSV_COLUMNS) or row[0] == "port":
        return None
    index = CSV_COLUMNS.index(field)
    new = change(row)
    if new is None or new == row[index]:
        return None
    row[index] = new
    return ",".join(row)


CSV_COLUMNS = ["port", "index", "direction", "io_type", "ball", "ball_n", "bank", "vccio",
               "termination", "frequency_mhz", "board_lane", "pn_swap"]


def csv_io_type(line, context):
    return csv_field(line, "io_type", lambda r: IO_SWAP.get(r[3]))


def csv_move_ball(line, context):
    return csv_field(line, "ball", lambda r: context["neighbour"].get(r[4]))


def csv_bank_voltage(line, context):
    return csv_field(line, "vccio", lambda r: {"2.5": "3.3", "3.3": "2.5"}.get(r[7]))


def csv_pair_swap(line, context):
    return csv_field(line, "pn_swap", lambda r: {"0": "1", "1": "0"}[r[11]] if r[10] else None)


def csv_frequency(line, context):
    return csv_field(line, "frequency_mhz", lambda r: str(int(r[9]) // 2) if r[9] else None)


OPERATORS = {
    "invert-condition":      (".sv", invert_condition),
    "swap-operands":         (".sv", swap_operands),
    "constant-off-by-one":   (".sv", constant_off_by_one),
    "bit-index":             (".sv", bit_index),
    "drop-reset-assignment": (".sv", drop_reset_assignment),
    "and-or-swap":           (".sv", and_or_swap),
    "io-type":               (".lpf", lpf_io_type),
    "move-locate":           (".lpf", lpf_move_locate),
    "frequency":             (".lpf", lpf_frequency),
    "csv-io-type":           (".csv", csv_io_type),
    "csv-move-ball":         (".csv", csv_move_ball),
    "csv-bank-voltage":      (".csv", csv_bank_voltage),
    "csv-pair-swap":         (".csv", csv_pair_swap),
    "csv-frequency":         (".csv", csv_frequency),
}


# CONTEXT
def neighbours(root):
    sys.path.insert(0, str(root / "scripts"))
    import pins
    package = pins.load_iodb(pins.DEFAULT_DB)
    listed = pins.load_pin_list(root / pins.PIN_LIST)
    used = {r["ball"] for r in listed} | {r["ball_n"] for r in listed if r["ball_n"]}
    result = {}
    for row in listed:
        bank = package[row["ball"]]["bank"]
        free = sorted(b for b, p in package.items() if p["bank"] == bank and b not in used)
        if free:
            result[row["ball"]] = free[0]
    return result


def reset_lines(lines):
    flags = []
    depth = None
    for line in lines:
        code = code_part(line)
        if depth is None:
            starts = re.search(r"\bif\s*\(\s*\w*rst\w*\s*\)", code)
            if starts is None:
                flags.append(False)
                continue
            rest = code[starts.end():].strip()
            if rest.startswith("begin"):
                depth = 1
                flags.append(False)
            else:
                flags.append(bool(rest))
            continue
        closed = False
        for token in re.finditer(r"\b(begin|end)\b", code):
            depth += 1 if token.group(1) == "begin" else -1
            if depth == 0:
                closed = True
                break
        flags.append(not closed)
        if closed:
            depth = None
    return flags


# TABLE
def load_table(root):
    path = root / TABLE
    if not path.is_file():
        fail(f"{TABLE} not found")
    with path.open(newline="") as handle:
        reader = csv.DictReader(handle)
        if reader.fieldnames != COLUMNS:
            fail(f"{TABLE}: header must be {','.join(COLUMNS)}")
        rows = list(reader)
    ids = [r["id"] for r in rows]
    if len(set(ids)) != len(ids):
        fail(f"{TABLE}: an id appears twice")
    for row in rows:
        if row["operator"] not in OPERATORS:
            fail(f"{TABLE}: {row['id']} has unknown operator {row['operator']}")
        if row["status"] not in STATUSES:
            fail(f"{TABLE}: {row['id']} has status '{row['status']}', not active, equivalent or miss; "
                 "a fault that survives its check must be caught, shown equivalent or listed as a miss")
        if row["status"] in ("equivalent", "miss") and len((row["note"] or "").split()) < ARGUMENT_WORDS:
            fail(f"{TABLE}: {row['id']} is marked {row['status']} without a reason in its note "
                 f"(at least {ARGUMENT_WORDS} words)")
    return rows


def loose(text):
    # Whitespace is matched loosely, so a realigned line keeps its fault.
    return re.compile(r"\s+".join(re.escape(part) for part in text.split()))


def locate(root, row):
    path = root / row["file"]
    if not path.is_file():
        return None, f"{row['file']} does not exist"
    lines = path.read_text().splitlines(keepends=True)
    pattern = loose(row["match"])
    hits = [i for i, line in enumerate(lines) if pattern.search(line)]
    if len(hits) != 1:
        return None, f"match occurs on {len(hits)} lines of {row['file']}, not exactly one"
    return (lines, hits[0], pattern), None


def apply(root, row):
    found, problem = locate(root, row)
    if problem:
        raise RuntimeError(problem)
    lines, index, pattern = found
    lines[index] = pattern.sub(lambda _: row["replacement"], lines[index], count=1)
    (root / row["file"]).write_text("".join(lines))


# DRAW
# Port, net and parameter declarations are left out, because their faults are
# width errors for lint or defaults that every instance overrides.
DECLARATION = re.compile(r"(\(\*.*?\*\)\s*)?(input|output|inout|logic|wire|reg|parameter|genvar|integer)\b")

def draw(root, files, count, check):
    rows = load_table(root)
    taken = {(r["file"], r["match"]) for r in rows}
    numbers = [int(r["id"][1:]) for r in rows if re.fullmatch(r"M\d+", r["id"])]
    next_id = max(numbers, default=0) + 1
    context = {"neighbour": neighbours(root)}
    added = []
    for name in files:
        path = root / name
        if not path.is_file():
            fail(f"{name} not found")
        lines = path.read_text().splitlines()
        flags = reset_lines(lines) if path.suffix == ".sv" else [False] * len(lines)
        texts = [line.strip() for line in lines]
        candidates = []
        for index, line in enumerate(lines):
            text = texts[index]
            if not text or text.startswith("//") or text.startswith("#") or texts.count(text) != 1:
                continue
            if path.suffix == ".sv" and DECLARATION.match(text):
                continue
            if sum(bool(loose(text).search(other)) for other in lines) != 1:
                continue
            local = dict(context, in_reset=flags[index])
            options = []
            for operator, (suffix, function) in OPERATORS.items():
                if suffix != path.suffix:
                    continue
                new = function(text, local)
                if new is not None and new != text:
                    options.append((operator, new))
            if options:
                candidates.append((text, options))
        rng = random.Random(f"{SEED}:{name}")
        rng.shuffle(candidates)
        picked = 0
        for text, options in candidates:
            if picked == count:
                break
            if (name, text) in taken:
                continue
            operator, new = rng.choice(options)
            row = {"id": f"M{next_id:03d}", "file": name, "match": text, "operator": operator,
                   "replacement": new, "check": check or CHECK_OF_FILE.get(path.suffix, "top-tb"),
                   "status": "active", "note": ""}
            next_id += 1
            picked += 1
            added.append(row)
        if picked < count:
            print(f"mutants: {name} gave only {picked} new rows")
    with (root / TABLE).open("a", newline="") as handle:
        writer = csv.DictWriter(handle, fieldnames=COLUMNS, lineterminator="\n")
        for row in added:
            writer.writerow(row)
    for row in added:
        print(f"mutants: added {row['id']} {row['file']} {row['operator']}: {row['match']!r} -> {row['replacement']!r}")


# RUN
def copy_tree(root, dest):
    if dest.exists():
        shutil.rmtree(dest)
    shutil.copytree(root, dest, symlinks=True,
                    ignore=shutil.ignore_patterns(".git", "build", "__pycache__"))
    (dest / "build").mkdir()


def run_check(root, dest, stage, log):
    begin = time.monotonic()
    command = f"( {stage['command']} ) > {log} 2>&1"
    code = stages.run_command(dest, command, timeout=CHECK_TIMEOUT)
    return code, time.monotonic() - begin


def schedule(root, work, baseline, stage_list, checks, rows, workers):
    """Runs the baseline of every check and then its rows on one set of
    workers. The baselines go first. A check's rows become ready when its
    baseline passes, and a free worker takes the ready row whose check's
    baseline took longest, so that the slowest rows do not start last."""
    lock = threading.Condition()
    queue = []  # (priority, order, kind, item)
    order = 0
    for name in checks:
        queue.append((float("-inf"), order, "baseline", name))
        order += 1
    heapq.heapify(queue)
    waiting = {name: [r for r in rows if r["check"] == name] for name in checks}
    baselines = {}
    results = {}
    running = 0

    def work_on(kind, item):
        if kind == "baseline":
            return run_check(root, baseline, stage_list[item],
                             work / f"baseline-{item.replace('/', '_')}.log")
        dest = work / item["id"]
        copy_tree(root, dest)
        apply(dest, item)
        return run_check(root, dest, stage_list[item["check"]], dest / "check.log")

    def worker():
        nonlocal running, order
        while True:
            with lock:
                while not queue and running:
                    lock.wait()
                if not queue:
                    lock.notify_all()
                    return
                _, _, kind, item = heapq.heappop(queue)
                running += 1
            try:
                outcome = work_on(kind, item)
            except Exception as error:  # judged like a time-out, never a pass
                print(f"mutants: {kind} {item if kind == 'baseline' else item['id']} crashed: {error}",
                      file=sys.stderr)
                outcome = (None, 0.0)
            with lock:
                running -= 1
                if kind == "baseline":
                    baselines[item] = outcome
                    if outcome[0] == 0:
                        for row in waiting[item]:
                            heapq.heappush(queue, (-outcome[1], order, "row", row))
                            order += 1
                else:
                    results[item["id"]] = outcome
                lock.notify_all()

    threads = [threading.Thread(target=worker) for _ in range(workers)]
    for thread in threads:
        thread.start()
    for thread in threads:
        thread.join()
    judged = [(row, *results[row["id"]]) for row in rows if row["id"] in results]
    return baselines, judged


def run(root, only, workers=WORKERS):
    rows = load_table(root)
    if only:
        rows = [r for r in rows if r["id"] in only]
        if len(rows) != len(only):
            fail("unknown id among " + " ".join(only))
    stage_list = {s["name"]: s for s in stages.load(root)}
    work = root / WORK

    broken = []
    for row in rows:
        found, problem = locate(root, row)
        if problem:
            broken.append(f"{row['id']}: {problem} (match {row['match']!r})")
        elif row["match"] == row["replacement"]:
            broken.append(f"{row['id']}: replacement equals the match")
    if broken:
        for text in broken:
            print(f"mutants: {text}", file=sys.stderr)
        fail("rows no longer match their lines; move each fault to its rewritten line")

    # Equivalent rows run too, so that a wrong argument shows as a catch.
    ready, waiting = [], []
    for row in rows:
        stage = stage_list.get(row["check"])
        if stage is None or stages.missing_inputs(root, stage):
            waiting.append(row)
        else:
            ready.append(row)
    for row in waiting:
        print(f"mutants: {row['id']} ({row['file']}, {row['operator']}) waits for check {row['check']}")

    checks = sorted({r["check"] for r in ready})
    failures = []
    baseline = work / "baseline"
    copy_tree(root, baseline)
    baselines, results = schedule(root, work, baseline, stage_list, checks, ready, workers)

    for name in checks:
        code, spent = baselines[name]
        print(f"mutants: baseline {name}: {'passes' if code == 0 else 'FAILS'} ({spent:.1f} s)")
        if code != 0:
            failures.append(f"check {name} fails on the unmutated tree, so its rows cannot be judged")
            for row in ready:
                if row["check"] == name:
                    print(f"mutants: {row['id']} ({row['file']}) not judged, its check fails without the fault")

    print()
    print(f"{'Id':<6}{'Operator':<24}{'Check':<18}{'Result':<10}{'Time s':>7}  File")
    for row, code, spent in results:
        if code is None:
            verdict = "TIMEOUT"
        elif code != 0:
            verdict = "caught"
        else:
            verdict = "SURVIVED"
        print(f"{row['id']:<6}{row['operator']:<24}{row['check']:<18}{verdict:<10}{spent:>7.1f}  {row['file']}")
        # Every active row must be caught. An equivalent row must survive,
        # because a catch disproves its argument. A time-out judges neither.
        if row["status"] == "equivalent":
            if verdict == "caught":
                failures.append(f"{row['id']} is marked equivalent but was caught: its argument is wrong")
            elif verdict == "TIMEOUT":
                failures.append(f"{row['id']} timed out, see {WORK}/{row['id']}/check.log")
            else:
                print(f"mutants: {row['id']} survives {row['check']} and is marked equivalent")
        elif row["status"] == "miss":
            if verdict == "caught":
                failures.append(f"{row['id']} is listed as a miss but was caught: make it active")
            elif verdict == "TIMEOUT":
                failures.append(f"{row['id']} timed out, see {WORK}/{row['id']}/check.log")
            else:
                print(f"mutants: LISTED MISS {row['id']} survives {row['check']}: {row['note']}")
        elif verdict != "caught":
            failures.append(f"{row['id']} {verdict.lower()}, see {WORK}/{row['id']}/check.log")
    caught = sum(1 for row, code, _ in results if code not in (None, 0) and row["status"] == "active")
    print(f"mutants: {len(results)} run, {caught} caught, {len(waiting)} wait for their check")
    if failures:
        for text in failures:
            print(f"mutants: {text}", file=sys.stderr)
        sys.exit(1)
    if not results:
        fail("no mutant has a check that exists, nothing was planted")


def main():
    parser = argparse.ArgumentParser(description="Planted faults in copies of the tree.")
    sub = parser.add_subparsers(dest="command", required=True)
    drawing = sub.add_parser("draw", help="append rows for lines drawn from files")
    drawing.add_argument("files", nargs="+")
    drawing.add_argument("--count", type=int, default=1, help="rows per file")
    drawing.add_argument("--check", help="stage that must catch the rows, by default from the file type")
    running = sub.add_parser("run", help="plant every row whose check exists")
    running.add_argument("ids", nargs="*")
    running.add_argument("--workers", type=int, default=WORKERS, help="rows planted side by side")
    sub.add_parser("verify", help="check that every row still matches its line")
    args = parser.parse_args()

    if args.command == "draw":
        draw(ROOT, args.files, args.count, args.check)
    elif args.command == "verify":
        broken = 0
        for row in load_table(ROOT):
            found, problem = locate(ROOT, row)
            if problem:
                broken += 1
                print(f"mutants: {row['id']}: {problem}", file=sys.stderr)
        if broken:
            sys.exit(1)
        print("mutants: every row matches exactly one line")
    else:
        run(ROOT, args.ids, args.workers)


if __name__ == "__main__":
    main()
