#!/usr/bin/env python3
# ======================================================================
# check_vt_share.py
# SLVT share of standard cells against the limit
# ======================================================================

import argparse
import collections
import os
import re
import subprocess
import sys

SLVT_LIMIT_PERCENT = 32.0
CELL_PATTERN       = re.compile(r"^\s*\\?([A-Za-z0-9_]+_ASAP7_75t_(R|L|SL))\s+\S+\s*\(", re.MULTILINE)
THRESHOLDS         = {"R": "RVT", "L": "LVT", "SL": "SLVT"}

# Run inside OpenROAD's Python, which has odb
DUMP_MASTERS = """
import sys
import odb
db = odb.dbDatabase.create()
odb.read_db(db, sys.argv[1])
for inst in db.getChip().getBlock().getInsts():
    print("MASTER", inst.getMaster().getName())
"""


def masters_from_netlist(path):
    with open(path) as netlist:
        text = netlist.read()
    return [match.group(1) for match in CELL_PATTERN.finditer(text)]


def masters_from_database(path, work):
    os.makedirs(work, exist_ok=True)
    script = os.path.join(work, "dump_masters.py")
    with open(script, "w") as handle:
        handle.write(DUMP_MASTERS)
    result = subprocess.run(
        ["openroad", "-exit", "-no_init", "-no_splash", "-threads", "1", "-python", script, path],
        capture_output=True, text=True)
    masters = [line.split()[1] for line in result.stdout.splitlines() if line.startswith("MASTER ")]
    if result.returncode != 0 or not masters:
        return None
    return masters


def read_pending(path):
    keys = set()
    try:
        with open(path) as pending:
            for line in pending:
                fields = line.split()
                if fields and fields[0].startswith("vt/"):
                    keys.add(fields[0])
    except FileNotFoundError:
        pass
    return keys


def share(name, path, limit, work, pending):
    """Print the counts of one design and its verdict line. True if it passes."""
    if not os.path.isfile(path):
        print(f"FAIL     {name:14s} {path} does not exist")
        return False
    if path.endswith(".odb"):
        masters = masters_from_database(path, work)
    else:
        masters = masters_from_netlist(path)
    if masters is None:
        print(f"FAIL     {name:14s} OpenROAD could not list the cells of {path}")
        return False

    # Standard cells only: macros, fill, taps and decaps aside
    counts = collections.Counter()
    for master in masters:
        match = re.search(r"_ASAP7_75t_(R|L|SL)$", master)
        if not match or master.startswith(("FILLER", "TAPCELL", "DECAP")):
            continue
        counts[THRESHOLDS[match.group(1)]] += 1

    total = sum(counts.values())
    if total == 0:
        print(f"FAIL     {name:14s} no ASAP7 standard cell found in {path}")
        return False

    # Counts by threshold
    for threshold in ("RVT", "LVT", "SLVT"):
        print(f"         {name:14s} {threshold:5s} {counts[threshold]:8d}  {100.0 * counts[threshold] / total:6.2f} %")

    # A miss listed in signoff/pending under vt/NAME/FILE is reported, not failed
    slvt = 100.0 * counts["SLVT"] / total
    key = f"vt/{name}/{os.path.basename(path)}"
    note = ""
    if slvt <= limit and key in pending:
        verdict = "FAIL"
        note = f" (passes, but {key} is still listed as pending)"
    elif slvt <= limit:
        verdict = "PASS"
    elif key in pending:
        verdict = "PENDING"
    else:
        verdict = "FAIL"
    print(f"{verdict:8s} {name:14s} SLVT {slvt:.2f} % of {total} cells, limit {limit:.0f} %, from {path}{note}")
    return verdict != "FAIL"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("design", nargs="*", help="Verilog netlist or OpenROAD database")
    parser.add_argument("--level", action="append", default=[], metavar="NAME=PATH",
                        help="a named netlist or database, repeated for each level")
    parser.add_argument("--limit", type=float, default=SLVT_LIMIT_PERCENT)
    parser.add_argument("--work", default="build/checks/vt")
    parser.add_argument("--pending", default="signoff/pending")
    args = parser.parse_args()

    designs = [(os.path.basename(path), path) for path in args.design]
    for entry in args.level:
        name, _, path = entry.partition("=")
        designs.append((name, path))
    if not designs:
        parser.error("no design given")

    pending = read_pending(args.pending)
    passed = [share(name, path, args.limit, args.work, pending) for name, path in designs]
    print(f"VT SHARE {'PASS' if all(passed) else 'FAIL'}")
    return 0 if all(passed) else 1


if __name__ == "__main__":
    sys.exit(main())
