#!/usr/bin/env python3
# ============================================================================
# plant_faults.py  planted-fault draw and detection run
# ============================================================================
"""Draws fault sites into table.csv and checks that each planted fault is caught.

draw: picks lines at random from the files of a class and a fault operator that
applies to the line, and appends rows to the table. Rows are never rewritten.
run:  for every row, copies the tracked tree into build/faults/<id>, applies the
fault and runs the row's check, which must fail. A row whose line is gone or whose
operator no longer applies is reported as stale, which fails the run.
"""
import argparse
import csv
import hashlib
import os
import random
import re
import shutil
import subprocess
import sys

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), "..", ".."))
TABLE = os.path.join(ROOT, "tests", "faults", "table.csv")
FIELDS = ["id", "class", "path", "line", "digest", "operator", "check", "note"]

# ---- operators ---------------------------------------------------------------
# Each operator returns the changed line, or None where it does not apply.


def _sub_first(pattern, replacement):
    def apply(line):
        changed, count = re.subn(pattern, replacement, line, count=1)
        return changed if count else None
    return apply


def _constant_plus_one(line):
    code = line.split("//")[0]
    match = re.search(r"(?<![\w'.])(\d+)(?![\w'.])", code)
    if not match:
        return None
    value = int(match.group(1)) + 1
    return line[:match.start()] + str(value) + line[match.end():]


def _frequency_half(line):
    match = re.search(r"(FREQUENCY\s+(?:NET|PORT)\s+\"?[\w\[\]./]+\"?\s+)([\d.]+)", line)
    if not match:
        return None
    value = float(match.group(2)) / 2
    return line[:match.start(2)] + f"{value:g}" + line[match.end(2):]


def _iobuf_lvcmos(line):
    return _sub_first(r"IO_TYPE\s*=\s*LVDS\w*", "IO_TYPE=LVCMOS25")(line)


def _drop_line(line):
    return "" if line.strip() else None


OPERATORS = {
    "rtl": {
        "equal-to-not-equal": _sub_first(r"==", "!="),
        "less-to-greater-equal": _sub_first(r"(?<![<=!])<(?![<=])", ">="),
        "and-to-or": _sub_first(r"&&", "||"),
        "plus-to-minus": _sub_first(r"(?<=\w|\))\s*\+\s*(?=\w|\()", " - "),
        "constant-plus-one": _constant_plus_one,
        "invert-condition": _sub_first(r"\bif\s*\(", "if (!"),
    },
    "constraints": {
        "frequency-half": _frequency_half,
        "lvds-to-lvcmos": _iobuf_lvcmos,
        "drop-locate": lambda line: _drop_line(line) if "LOCATE" in line else None,
    },
}

# Files a class draws from, and the check that must catch a fault there. The
# check is a make target run in the faulted copy.
CLASSES = {
    "arith": {
        "paths": ["rtl/subsystem/fp_add.v", "rtl/subsystem/fp_mul.v",
                  "rtl/subsystem/fp_rsqrt.v", "rtl/subsystem/pivot_unit.v"],
        "suffix": ".v",
        "operators": "rtl",
        "check": "fault-check-arith",
    },
    "constraints": {
        "paths": ["constraints/qrd_top.lpf"],
        "suffix": ".lpf",
        "operators": "constraints",
        "check": "fault-check-constraints",
    },
}


def _digest(text):
    return hashlib.sha1(text.rstrip("\n").encode()).hexdigest()[:12]


def _read_table():
    if not os.path.exists(TABLE):
        return []
    with open(TABLE, newline="") as handle:
        return list(csv.DictReader(handle))


def _candidate_files(fault_class):
    return [path for path in CLASSES[fault_class]["paths"]
            if os.path.exists(os.path.join(ROOT, path))]


def _is_code(line, fault_class):
    text = line.strip()
    if not text:
        return False
    if CLASSES[fault_class]["operators"] == "rtl":
        return not text.startswith("//") and not text.startswith("`")
    return not text.startswith("#")


def draw(fault_class, count, seed):
    rows = _read_table()
    taken = {(row["path"], row["line"]) for row in rows}
    generator = random.Random(f"{seed}:{fault_class}:{len(rows)}")
    files = _candidate_files(fault_class)
    if not files:
        sys.exit(f"plant_faults: no files for class {fault_class}")
    added = 0
    attempts = 0
    while added < count and attempts < 10000:
        attempts += 1
        path = generator.choice(files)
        lines = open(os.path.join(ROOT, path)).read().split("\n")
        number = generator.randrange(len(lines))
        line = lines[number]
        if (path, str(number + 1)) in taken or not _is_code(line, fault_class):
            continue
        operators = OPERATORS[CLASSES[fault_class]["operators"]]
        names = sorted(operators)
        generator.shuffle(names)
        for name in names:
            if operators[name](line) not in (None, line):
                rows.append({
                    "id": f"F{len(rows) + 1:03d}",
                    "class": fault_class,
                    "path": path,
                    "line": str(number + 1),
                    "digest": _digest(line),
                    "operator": name,
                    "check": CLASSES[fault_class]["check"],
                    "note": "",
                })
                taken.add((path, str(number + 1)))
                added += 1
                break
    with open(TABLE, "w", newline="") as handle:
        writer = csv.DictWriter(handle, fieldnames=FIELDS, lineterminator="\n")
        writer.writeheader()
        writer.writerows(rows)
    print(f"drew {added} {fault_class} rows into {os.path.relpath(TABLE, ROOT)}")
    return 0 if added == count else 1


def _copy_tree(destination):
    subprocess.run([os.path.join(ROOT, "mk", "build_guard.sh"), destination], check=True)
    if os.path.exists(destination):
        shutil.rmtree(destination)
    files = subprocess.run(["git", "ls-files", "-z"], cwd=ROOT, check=True,
                           capture_output=True).stdout.decode().split("\0")
    for name in filter(None, files):
        source = os.path.join(ROOT, name)
        if not os.path.isfile(source):
            continue
        target = os.path.join(destination, name)
        os.makedirs(os.path.dirname(target), exist_ok=True)
        shutil.copy2(source, target)


def run(build, only):
    rows = [row for row in _read_table() if not only or row["id"] in only]
    if not rows:
        print("plant_faults: the table has no rows")
        print("0 passed, 1 failed")
        return 1
    caught = 0
    missed = []
    for row in rows:
        if row["note"].startswith("equivalent"):
            print(f"{row['id']}: listed as equivalent, not run ({row['note']})")
            continue
        path = os.path.join(ROOT, row["path"])
        lines = open(path).read().split("\n") if os.path.exists(path) else []
        index = int(row["line"]) - 1
        if index >= len(lines) or _digest(lines[index]) != row["digest"]:
            print(f"{row['id']}: stale, line {row['line']} of {row['path']} changed")
            missed.append(row["id"])
            continue
        operators = OPERATORS[CLASSES[row["class"]]["operators"]]
        changed = operators[row["operator"]](lines[index])
        if changed in (None, lines[index]):
            print(f"{row['id']}: operator {row['operator']} no longer applies")
            missed.append(row["id"])
            continue

        copy = os.path.join(build, row["id"])
        _copy_tree(copy)
        lines[index] = changed
        with open(os.path.join(copy, row["path"]), "w") as handle:
            handle.write("\n".join(lines))
        log = os.path.join(build, f"{row['id']}.log")
        with open(log, "w") as handle:
            result = subprocess.run(["make", "-C", copy, row["check"],
                                     f"PYTHON={os.environ.get('PYTHON', 'python3')}"],
                                    stdout=handle, stderr=subprocess.STDOUT)
        if result.returncode != 0:
            caught += 1
            print(f"{row['id']}: caught by {row['check']} "
                  f"({row['path']}:{row['line']} {row['operator']})")
        else:
            missed.append(row["id"])
            print(f"{row['id']}: NOT caught by {row['check']} "
                  f"({row['path']}:{row['line']} {row['operator']}), log {log}")
    print(f"faults: {caught} passed, {len(missed)} failed")
    return 1 if missed else 0


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    commands = parser.add_subparsers(dest="command", required=True)
    draw_parser = commands.add_parser("draw")
    draw_parser.add_argument("--class", dest="fault_class", required=True,
                             choices=sorted(CLASSES))
    draw_parser.add_argument("--count", type=int, default=1)
    draw_parser.add_argument("--seed", default="nepheline")
    run_parser = commands.add_parser("run")
    run_parser.add_argument("--build", default=os.path.join(ROOT, "build", "faults"))
    run_parser.add_argument("ids", nargs="*")
    arguments = parser.parse_args()
    if arguments.command == "draw":
        return draw(arguments.fault_class, arguments.count, arguments.seed)
    return run(os.path.abspath(arguments.build), set(arguments.ids))


if __name__ == "__main__":
    sys.exit(main())
