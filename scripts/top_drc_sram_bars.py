# ======================================================================
# top_drc_sram_bars.py
# Place the top's M4.W.3 markers on the SRAMs' own M4 pin metal
# ======================================================================
#
# Run with: openroad -python -exit -no_init top_drc_sram_bars.py ARGS
#
# At the partition level the sign-off deck takes each SRAM, which has no
# layout, as its LEF pins, and the partition's SRAM grid lands its VIA45
# arrays on the SRAMs' M4 supply bars. At the top the deck reads the
# partition's GDS, in which the SRAM cell is empty, so each 0.096 x 0.288 um
# M4 via enclosure stands alone and breaks M4.W.3 (an even multiple of the
# minimum width), while on the bar it merges into the bar.
#
# This check maps every M4 pin rectangle of every SRAM into the top's
# coordinates (SRAM in partition, partition in top) and passes only when
# every marker of the rule in the top's drc/violations.txt lies inside one
# of them. A marker anywhere else, a missing or unreadable file, or no SRAM
# found fails.

import argparse
import collections
import re
import sys

import odb

BUCKET_UM = 10.0


def fail(message):
    print(f"FAIL     {message}")
    print("TOP DRC SRAM BARS FAIL")
    sys.exit(1)


def read_lef_pins(path, macro, layer):
    """M4 rectangles of every pin of the macro, in um, in its own frame."""
    rects = []
    in_macro = in_pin = in_obs = False
    current_layer = None
    with open(path) as lef:
        for line in lef:
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                in_macro = words[1] == macro
            elif not in_macro:
                continue
            elif words[0] == "PIN":
                in_pin, in_obs = True, False
            elif words[0] == "OBS":
                in_pin, in_obs = False, True
            elif words[0] == "END" and len(words) == 1 and in_obs:
                in_obs = False
            elif words[0] == "LAYER":
                current_layer = words[1]
            elif words[0] == "RECT" and in_pin and current_layer == layer:
                x1, y1, x2, y2 = (float(value) for value in words[1:5])
                rects.append((min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2)))
    return rects


def read_db(path):
    db = odb.dbDatabase.create()
    odb.read_db(db, path)
    return db, db.getChip().getBlock()


def transformed(rects_dbu, inst):
    transform = inst.getTransform()
    result = []
    for x1, y1, x2, y2 in rects_dbu:
        low, high = odb.Point(x1, y1), odb.Point(x2, y2)
        transform.apply(low)
        transform.apply(high)
        result.append((min(low.x(), high.x()), min(low.y(), high.y()),
                       max(low.x(), high.x()), max(low.y(), high.y())))
    return result


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--top-db", required=True)
    parser.add_argument("--part-db", required=True)
    parser.add_argument("--sram-lef", required=True)
    parser.add_argument("--violations", required=True)
    parser.add_argument("--rule", default="M4.W.3")
    parser.add_argument("--layer", default="M4")
    parser.add_argument("--sram", default="fakeram_256x128")
    parser.add_argument("--partition", default="sce_part")
    args = parser.parse_args()

    try:
        lef_rects = read_lef_pins(args.sram_lef, args.sram, args.layer)
    except OSError as error:
        fail(f"sram-lef       {error}")
    if not lef_rects:
        fail(f"sram-lef       no {args.layer} pin rectangle of {args.sram} in {args.sram_lef}")

    _, part = read_db(args.part_db)
    part_dbu = part.getDbUnitsPerMicron()
    srams = [inst for inst in part.getInsts() if inst.getMaster().getName() == args.sram]
    if not srams:
        fail(f"part-db        no {args.sram} in {args.part_db}")
    in_part = []
    sram_rects = [tuple(round(value * part_dbu) for value in rect) for rect in lef_rects]
    for sram in srams:
        in_part.extend(transformed(sram_rects, sram))

    _, top = read_db(args.top_db)
    top_dbu = top.getDbUnitsPerMicron()
    if top_dbu != part_dbu:
        fail(f"units          top {top_dbu} and partition {part_dbu} database units differ")
    parts = [inst for inst in top.getInsts() if inst.getMaster().getName() == args.partition]
    if not parts:
        fail(f"top-db         no {args.partition} in {args.top_db}")
    buckets = collections.defaultdict(list)
    bucket = BUCKET_UM * top_dbu
    count = 0
    for inst in parts:
        for x1, y1, x2, y2 in transformed(in_part, inst):
            count += 1
            for bx in range(int(x1 // bucket), int(x2 // bucket) + 1):
                for by in range(int(y1 // bucket), int(y2 // bucket) + 1):
                    buckets[(bx, by)].append((x1, y1, x2, y2))
    print(f"INFO     bars           {count} {args.layer} pin rectangles of {len(srams)} SRAMs"
          f" a partition in {len(parts)} partitions")

    pattern = re.compile(r"^(\S+) (-?[\d.]+) (-?[\d.]+) (-?[\d.]+) (-?[\d.]+)$")
    markers = []
    try:
        with open(args.violations) as violations:
            for number, line in enumerate(violations, 1):
                line = line.strip()
                if not line:
                    continue
                match = pattern.match(line)
                if not match:
                    fail(f"violations     line {number} not read: {line[:80]}")
                if match.group(1) == args.rule:
                    markers.append(tuple(float(value) for value in match.groups()[1:]))
    except OSError as error:
        fail(f"violations     {error}")

    tolerance = 1  # one database unit
    outside = []
    for x1, y1, x2, y2 in markers:
        box = (round(min(x1, x2) * top_dbu), round(min(y1, y2) * top_dbu),
               round(max(x1, x2) * top_dbu), round(max(y1, y2) * top_dbu))
        candidates = buckets.get((int(box[0] // bucket), int(box[1] // bucket)), [])
        if not any(r[0] - tolerance <= box[0] and box[2] <= r[2] + tolerance and
                   r[1] - tolerance <= box[1] and box[3] <= r[3] + tolerance for r in candidates):
            outside.append((x1, y1, x2, y2))

    if outside:
        for marker in outside[:10]:
            print(f"FAIL     marker         {args.rule} at {marker} lies on no SRAM {args.layer} pin")
        fail(f"markers        {len(outside)} of {len(markers)} {args.rule} markers lie off the SRAMs' pins")
    print(f"PASS     markers        all {len(markers)} {args.rule} markers lie on SRAM {args.layer} pin metal")
    print("TOP DRC SRAM BARS PASS")


if __name__ == "__main__":
    main()
