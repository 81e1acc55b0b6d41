#!/usr/bin/env python3
# ======================================================================
# timing_record.py
# Setup and hold tables from sign-off and flat timing
# ======================================================================

import argparse
import pathlib
import re
import sys

MODES = ("func", "shift", "mbist")
CORNERS = ("SS", "TT", "FF")
FLAT_CORNERS = ("slow", "fast")


def fail(message):
    print(f"FAIL     {message}")
    print("TIMING RECORD FAIL")
    sys.exit(1)


def endpoint_slacks(path):
    if not path.is_file():
        fail(f"no {path}")
    slacks = {"max": [], "min": []}
    for number, line in enumerate(path.read_text().splitlines(), 1):
        fields = line.split("\t")
        if fields[0] != "slack":
            continue
        if len(fields) < 6 or fields[1] not in slacks:
            fail(f"{path}:{number}: unreadable slack row")
        try:
            slacks[fields[1]].append(float(fields[4]))
        except ValueError:
            fail(f"{path}:{number}: slack {fields[4]!r} is not a number")
    for kind, values in slacks.items():
        if not values:
            fail(f"{path}: no {kind} slack rows")
    return slacks


def worst_path(path):
    if not path.is_file():
        fail(f"no {path}")
    worst = None
    for block in re.split(r"^(?=Startpoint: )", path.read_text(), flags=re.M)[1:]:
        start = re.search(r"^Startpoint: (\S+)", block, re.M)
        end = re.search(r"^Endpoint: (\S+)", block, re.M)
        slack = re.search(r"^\s+(-?[0-9.]+)\s+slack \((MET|VIOLATED)\)", block, re.M)
        if not (start and end and slack):
            fail(f"{path}: a path without start, end or slack")
        path_slack = float(slack.group(1))
        if worst is None or path_slack < worst[2]:
            worst = (start.group(1), end.group(1), path_slack)
    if worst is None:
        fail(f"{path}: no path")
    return worst


def summary(values):
    failing = [value for value in values if value < 0]
    return min(values), sum(failing), len(failing)


def level_table(level, out):
    rows = []
    worst = []
    for mode in MODES:
        for corner in CORNERS:
            folder = out / "timing" / mode / corner
            slacks = endpoint_slacks(folder / "sta.tsv")
            setup = summary(slacks["max"])
            hold = summary(slacks["min"])
            rows.append((mode, corner, setup, hold))
        for kind, corner in (("setup", "SS"), ("hold", "FF")):
            worst.append((mode, kind, corner, *worst_path(out / "timing" / mode / corner / f"{kind}.rpt")))

    print(f"{level}, from {out}:\n")
    rule = "======  ======  =========  =========  =====  =========  =========  ====="
    print(rule)
    print("mode    corner  setup WNS  setup TNS  fail   hold WNS   hold TNS   fail")
    print(rule)
    for mode, corner, setup, hold in rows:
        print(f"{mode:<6}  {corner:<6}  {setup[0] * 1000:>9.1f}  {setup[1] * 1000:>9.1f}  {setup[2]:>5}"
              f"  {hold[0] * 1000:>9.1f}  {hold[1] * 1000:>9.1f}  {hold[2]:>5}")
    print(rule)
    print("\nWorst paths (slack in ps):\n")
    for mode, kind, corner, start, end, slack in worst:
        print(f"- {mode} {kind} at {corner}: {slack * 1000:.1f} ps, {start} to {end}")
    print()


def flat_table(flat):
    line_pattern = re.compile(
        r"^(PASS|FAIL)\s+(\w+)\s+(\w+)\s+setup WNS (-?[0-9.]+) ns TNS (-?[0-9.]+) ns \((\d+)\), "
        r"hold WNS (-?[0-9.]+) ns TNS (-?[0-9.]+) ns \((\d+)\)")
    print(f"Flat timing of the top with eight partitions, from {flat}:\n")
    rule = "======  ======  ======  =========  =========  =====  =========  =========  ====="
    print(rule)
    print("mode    corner  result  setup WNS  setup TNS  fail   hold WNS   hold TNS   fail")
    print(rule)
    for mode in MODES:
        for corner in FLAT_CORNERS:
            log = flat / f"{mode}_{corner}.log"
            if not log.is_file():
                fail(f"no {log}")
            match = None
            for line in log.read_text().splitlines():
                match = line_pattern.match(line) or match
            if match is None:
                fail(f"{log}: no result line")
            result, _, _, setup_wns, setup_tns, setup_fail, hold_wns, hold_tns, hold_fail = match.groups()
            print(f"{mode:<6}  {corner:<6}  {result:<6}  {float(setup_wns) * 1000:>9.1f}"
                  f"  {float(setup_tns) * 1000:>9.1f}  {setup_fail:>5}  {float(hold_wns) * 1000:>9.1f}"
                  f"  {float(hold_tns) * 1000:>9.1f}  {hold_fail:>5}")
    print(rule)
    print()


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--part-out", type=pathlib.Path, required=True)
    parser.add_argument("--top-out", type=pathlib.Path, required=True)
    parser.add_argument("--flat", type=pathlib.Path, required=True)
    args = parser.parse_args()

    level_table("sce_part", args.part_out)
    level_table("sce_top", args.top_out)
    flat_table(args.flat)
    print("TIMING RECORD DONE")


if __name__ == "__main__":
    main()
