#!/usr/bin/env python3
"""Fault list against its summary and pattern file"""

import argparse
import json
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from atpg_finish import wilson  # noqa: E402
from atpg_faults import CLASSES  # noqa: E402

COLUMNS = ("fault", "unit", "instance", "pin", "stuck", "class", "reason", "pattern", "collapsed")


def read_fault_list(path):
    rows = []
    header = None
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            if line.startswith("#"):
                continue
            fields = line.rstrip("\n").split("\t")
            if header is None:
                header = fields
                if tuple(header) != COLUMNS:
                    raise ValueError("line %d: header %s, expected %s" % (number, " ".join(header), " ".join(COLUMNS)))
                continue
            if len(fields) != len(COLUMNS):
                raise ValueError("line %d: %d fields, expected %d" % (number, len(fields), len(COLUMNS)))
            row = dict(zip(COLUMNS, fields))
            if row["class"] not in CLASSES or row["stuck"] not in ("0", "1") or not row["reason"]:
                raise ValueError("line %d: unreadable class, value or reason" % number)
            rows.append(row)
    if header is None:
        raise ValueError("no header row")
    return rows


def pattern_indices(path):
    found = set()
    with open(path) as handle:
        for line in handle:
            if line.startswith("pattern "):
                found.add(line.split()[1])
    return found


def check(fault_list, summary_path, patterns):
    problems = []
    rows = read_fault_list(fault_list)
    with open(summary_path) as handle:
        summary = json.load(handle)
    for key in ("sample", "classes", "reasons", "units", "test_coverage", "fault_coverage", "patterns"):
        if key not in summary:
            problems.append("summary has no %s" % key)
    if problems:
        return problems
    if summary["sample"] != len(rows):
        problems.append("summary sample %s, fault list %d rows" % (summary["sample"], len(rows)))
    counts = {name: sum(1 for row in rows if row["class"] == name) for name in CLASSES}
    for name in CLASSES:
        if name not in summary["classes"]:
            problems.append("summary has no class %s" % name)
        elif summary["classes"][name] != counts[name]:
            problems.append("class %s: summary %s, fault list %d" % (name, summary["classes"][name], counts[name]))
    for name in summary["classes"]:
        if name not in CLASSES:
            problems.append("summary has an unknown class %s" % name)
    reasons = {}
    for row in rows:
        key = "%s: %s" % (row["class"], row["reason"])
        reasons[key] = reasons.get(key, 0) + 1
    if reasons != summary["reasons"]:
        problems.append("reasons differ between the summary and the fault list")
    for unit in sorted({row["unit"] for row in rows} | set(summary["units"])):
        members = [row for row in rows if row["unit"] == unit]
        stated = summary["units"].get(unit)
        if stated is None:
            problems.append("summary has no unit %s" % unit)
            continue
        for name in CLASSES:
            if stated.get(name) != sum(1 for row in members if row["class"] == name):
                problems.append("unit %s class %s: summary %s, fault list differs" % (unit, name, stated.get(name)))
        if stated.get("sample") != len(members):
            problems.append("unit %s: summary sample %s, fault list %d" % (unit, stated.get("sample"), len(members)))
    if list(summary["test_coverage"]) != list(wilson(counts["DT"], len(rows) - counts["UD"])):
        problems.append("test coverage %s does not follow from the fault list" % summary["test_coverage"])
    if list(summary["fault_coverage"]) != list(wilson(counts["DT"], len(rows))):
        problems.append("fault coverage %s does not follow from the fault list" % summary["fault_coverage"])
    indices = pattern_indices(patterns)
    if summary["patterns"].get("total") != len(indices):
        problems.append("summary counts %s patterns, the file holds %d" % (summary["patterns"].get("total"), len(indices)))
    for row in rows:
        if row["class"] == "DT" and row["pattern"] != "shift" and row["pattern"] not in indices:
            problems.append("fault %s is detected by pattern %s, which the file lacks" % (row["fault"], row["pattern"]))
            break
        if row["class"] != "DT" and row["pattern"] != "-":
            problems.append("fault %s of class %s names pattern %s" % (row["fault"], row["class"], row["pattern"]))
            break
    return problems


def gate(summary, minimum):
    """Whether the lower bound of the test coverage's interval reaches the gate, and the line that says so"""
    share, lower, upper = summary["test_coverage"]
    passed = lower is not None and lower >= minimum
    return passed, "test coverage %s%% (95%% interval %s to %s): lower bound %s the gate of %.2f%%" % (
        share, lower, upper, "at or above" if passed else "below", minimum)


def report(label, problems):
    for problem in problems[:10]:
        print("fault list check: %s: %s" % (label, problem))
    return not problems


def selftest(options):
    work = options.selftest
    os.makedirs(work, exist_ok=True)
    with open(options.summary) as handle:
        summary = json.load(handle)
    caught = 0

    # A summary that lost a class
    lost = json.loads(json.dumps(summary))
    removed = sorted(lost["classes"])[1]
    del lost["classes"][removed]
    path = os.path.join(work, "summary_class_lost.json")
    json.dump(lost, open(path, "w"))
    problems = check(options.fault_list, path, options.patterns)
    print("fault list check: self-test 1, class %s taken out of the summary: %d problems" % (removed, len(problems)))
    caught += any("no class %s" % removed in problem for problem in problems)

    # A summary with one count changed
    changed = json.loads(json.dumps(summary))
    changed["classes"]["DT"] += 1
    path = os.path.join(work, "summary_count_changed.json")
    json.dump(changed, open(path, "w"))
    problems = check(options.fault_list, path, options.patterns)
    print("fault list check: self-test 2, DT count raised by one in the summary: %d problems" % len(problems))
    caught += any(problem.startswith("class DT:") for problem in problems)

    # A fault list that lost its first detected row
    path = os.path.join(work, "faults_row_lost.tsv")
    dropped = False
    with open(options.fault_list) as source, open(path, "w") as target:
        for line in source:
            if not dropped and "\tDT\t" in line:
                dropped = True
                continue
            target.write(line)
    problems = check(path, options.summary, options.patterns)
    print("fault list check: self-test 3, one detected fault taken out of the list: %d problems" % len(problems))
    caught += bool(problems) and dropped

    # A gate just above the lower bound, then at it
    lower = summary["test_coverage"][1]
    above, text = gate(summary, lower + 0.01)
    print("fault list check: self-test 4, %s" % text)
    level, text = gate(summary, lower)
    print("fault list check: self-test 4, %s" % text)
    caught += not above and level
    if caught != 4:
        print("fault list check: FAIL: self-test caught %d of 4 damaged inputs" % caught)
        return 1
    print("fault list check: PASS: self-test, a lost class, a changed count, a lost row and a gate above the "
          "coverage were each caught")
    return 0


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--fault-list", required=True)
    parser.add_argument("--summary", required=True)
    parser.add_argument("--patterns", required=True)
    parser.add_argument("--selftest")
    parser.add_argument("--min-coverage", type=float)
    options = parser.parse_args()
    for path in (options.fault_list, options.summary, options.patterns):
        if not os.path.exists(path):
            print("fault list check: FAIL: %s not found" % path)
            return 1
    try:
        problems = check(options.fault_list, options.summary, options.patterns)
    except (ValueError, KeyError, json.JSONDecodeError) as error:
        print("fault list check: FAIL: %s" % error)
        return 1
    if not report("check", problems):
        print("fault list check: FAIL: %d problems" % len(problems))
        return 1
    print("fault list check: PASS: the summary follows from %s" % options.fault_list)
    if options.selftest:
        return selftest(options)
    if options.min_coverage is not None:
        with open(options.summary) as handle:
            passed, text = gate(json.load(handle), options.min_coverage)
        print("fault list check: %s: %s" % ("PASS" if passed else "FAIL", text))
        return 0 if passed else 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
