#!/usr/bin/env python3
# ======================================================================
# top_ir.py
# Static IR drop of the routed top, partitions drawing along their pins
# ======================================================================
#
# Stands in for the top's sign-off IR item, whose solver takes each
# partition's current in at the middle of every M6 pin rectangle (see
# signoff/pending). Inputs are the routed top's DEF, the partition's
# abstract, the per-instance power of the top's sign-off power run, the
# partition's power from its own sign-off run, and the bump sites of
# signoff/sce_top_bumps.toml. Layer resistances come from the kit's
# setRC.tcl (per micrometre at the minimum width of the technology LEF).
# The kit gives M8 and M9 none; they take M7's sheet resistance, which is
# above the flow's own set_layer_rc for them.
#
# --split 0 keeps the partition's pins as written, the bad input on which
# this check is seen to fail.

import argparse
import csv
import glob
import json
import os
import re
import subprocess
import sys
import tomllib

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), ".."))
FLOW_HOME = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
PLATFORM = os.path.join(FLOW_HOME, "platforms", "asap7")
RAILS = ("VDD", "VSS")


class Failure(Exception):
    pass


def report(verdict, item, text):
    print(f"{verdict:8s} {item:14s} {text}")


def split_lef(source, target, pitch):
    """Copy of the abstract with every supply rectangle cut at the pitch."""
    with open(source) as handle:
        text = handle.read()
    count = {"before": 0, "after": 0}

    def cut(match):
        x0, y0, x1, y1 = (float(value) for value in match.groups())
        count["before"] += 1
        pieces = []
        start = x0
        while start < x1 - 1e-6:
            end = min(start + pitch, x1) if pitch > 0 else x1
            pieces.append(f"        RECT  {start:.3f} {y0:.3f} {end:.3f} {y1:.3f} ;")
            start = end
        count["after"] += len(pieces)
        return "\n".join(pieces)

    def pin(match):
        return re.sub(r"^\s*RECT\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s*;", cut,
                      match.group(0), flags=re.M)

    text, pins = re.subn(r"PIN (VDD|VSS)\n.*?END \1", pin, text, flags=re.S)
    if pins != 2 or count["before"] == 0:
        raise Failure(f"{source} has {pins} supply pins with {count['before']} rectangles, expected VDD and VSS")
    with open(target, "w") as handle:
        handle.write(text)
    return count["before"], count["after"]


def sheet_resistances():
    """Ohms a square for each metal and ohms a cut for each via."""
    tech_lef = os.path.join(PLATFORM, "lef", "asap7_tech_1x_201209.lef")
    widths = {}
    with open(tech_lef) as handle:
        layer = None
        for line in handle:
            fields = line.split()
            # A layer's definition has no semicolon; a via's layer lines do
            if len(fields) == 2 and fields[0] == "LAYER" and layer is None:
                layer = fields[1]
            elif len(fields) >= 2 and fields[0] == "END" and fields[1] == layer:
                layer = None
            elif layer and len(fields) >= 2 and fields[0] == "WIDTH" and layer not in widths:
                widths[layer] = float(fields[1])
    ohms = {}
    with open(os.path.join(PLATFORM, "setRC.tcl")) as handle:
        for line in handle:
            match = re.match(r"\s*set_layer_rc\s+-(layer|via)\s+(\w+)\s+-resistance\s+([-+.\dEe]+)", line)
            if not match:
                continue
            kind, name, kohms = match.groups()
            if kind == "layer":
                if name not in widths:
                    raise Failure(f"no minimum width of {name} in {tech_lef}")
                ohms[name] = float(kohms) * 1000.0 * widths[name]
            else:
                ohms[name] = float(kohms) * 1000.0
    for needed in ("M1", "M2", "M5", "M6", "M7", "V6", "V7", "V8"):
        if needed not in ohms:
            raise Failure(f"setRC.tcl gives no resistance for {needed}")
    ohms["M8"] = ohms["M7"]
    ohms["M9"] = ohms["M7"]
    return ohms


def instance_powers(top_out, part_out):
    path = os.path.join(top_out, "power", "instances.tsv")
    if not os.path.isfile(path):
        raise Failure(f"{path} does not exist: run the top's sign-off power check first")
    powers = {}
    partitions = []
    with open(path, newline="") as handle:
        for row in csv.DictReader(handle, delimiter="\t"):
            if row["cell"] == "sce_part":
                partitions.append(row["instance"])
            else:
                powers[row["instance"]] = float(row["total_w"])
    report_path = os.path.join(part_out, "report.json")
    if not os.path.isfile(report_path):
        raise Failure(f"{report_path} does not exist: run the partition's sign-off first")
    with open(report_path) as handle:
        part_mw = json.load(handle).get("figures", {}).get("power_mw")
    if not part_mw:
        raise Failure(f"{report_path} gives no power_mw")
    if len(partitions) != 8:
        raise Failure(f"{path} lists {len(partitions)} partitions, expected 8")
    for name in partitions:
        powers[name] = part_mw / 1000.0
    return powers, part_mw


def bump_sources():
    path = os.path.join(ROOT, "signoff", "sce_top_bumps.toml")
    with open(path, "rb") as handle:
        config = tomllib.load(handle)
    sources = {}
    for net, points in config.get("power", {}).get("sources", {}).items():
        sources[net] = [(layer, x - 1.0, y - 1.0, x + 1.0, y + 1.0) for layer, x, y in points]
    for rail in RAILS:
        if not sources.get(rail):
            raise Failure(f"{path} gives no sources for {rail}")
    return sources


def tcl_list(items):
    return "{" + " ".join(items) + "}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_path", required=True, help="the routed top's DEF")
    parser.add_argument("--part-lef", default=os.path.join(ROOT, "build/flow_top/abstract/sce_part.lef"))
    parser.add_argument("--top-out", default=os.path.join(ROOT, "build/signoff/sce_top"))
    parser.add_argument("--part-out", default=os.path.join(ROOT, "build/signoff/sce_part"))
    parser.add_argument("--split", type=float, default=5.4, help="partition M5 strap pitch in um, 0 for none")
    parser.add_argument("--supply", type=float, default=0.7)
    parser.add_argument("--limit", type=float, default=1.6, help="percent of the supply at workload power")
    parser.add_argument("--work", default=os.path.join(ROOT, "build/checks/ir_top"))
    parser.add_argument("--threads", type=int, default=2)
    args = parser.parse_args()

    os.makedirs(args.work, exist_ok=True)
    try:
        if not os.path.isfile(args.def_path):
            raise Failure(f"{args.def_path} does not exist")
        lef_copy = os.path.join(args.work, "sce_part_split.lef")
        before, after = split_lef(args.part_lef, lef_copy, args.split)
        ohms = sheet_resistances()
        powers, part_mw = instance_powers(args.top_out, args.part_out)
        sources = bump_sources()
    except Failure as problem:
        report("FAIL", "inputs", str(problem))
        print("TOP IR FAIL")
        return 1
    print(f"{'':8s} {'partition pins':14s} {before} supply rectangles as {after} "
          f"({'cut at ' + str(args.split) + ' um' if args.split > 0 else 'as written'})")
    print(f"{'':8s} {'power':14s} {sum(powers.values()) * 1000:.1f} mW, each partition {part_mw:.2f} mW")

    lefs = [os.path.join(PLATFORM, "lef", "asap7_tech_1x_201209.lef")]
    lefs += sorted(glob.glob(os.path.join(PLATFORM, "lef", "asap7sc7p5t_28_*_1x_220121a.lef")))
    lefs = [lef for lef in lefs if "_SRAM_" not in lef]
    lefs += sorted(glob.glob(os.path.join(PLATFORM, "lef", "asap7sc7p5t_DF*.lef")))
    lefs.append(lef_copy)

    for stale in RAILS:
        path = os.path.join(args.work, f"{stale}.voltage.csv")
        if os.path.exists(path):
            os.remove(path)
    script = os.path.join(args.work, "top_ir_run.tcl")
    with open(script, "w") as handle:
        handle.write("namespace eval ::ir {}\n")
        handle.write(f"set ::ir::lefs {tcl_list(lefs)}\n")
        handle.write(f"set ::ir::def {args.def_path}\n")
        handle.write("set ::ir::powers [dict create " +
                     " ".join("{" + name + "} " + repr(watts) for name, watts in powers.items()) + "]\n")
        handle.write("set ::ir::sources [dict create " + " ".join(
            rail + " {" + " ".join("{" + " ".join(str(v) for v in box) + "}" for box in boxes) + "}"
            for rail, boxes in sources.items()) + "]\n")
        handle.write("set ::ir::ohms [dict create " + " ".join(f"{k} {v}" for k, v in ohms.items()) + "]\n")
        handle.write(f"set ::ir::volts {args.supply}\n")
        handle.write(f"set ::ir::work {args.work}\n")
        handle.write(f"source {os.path.join(ROOT, 'scripts', 'top_ir.tcl')}\n")
    log = os.path.join(args.work, "top_ir.log")
    with open(log, "w") as handle:
        result = subprocess.run(["openroad", "-exit", "-no_init", "-no_splash", "-threads", str(args.threads),
                                 script], stdout=handle, stderr=subprocess.STDOUT)
    with open(log) as handle:
        text = handle.read()
    if result.returncode != 0 or "IR DONE" not in text:
        report("FAIL", "solver", f"OpenROAD stopped (exit {result.returncode}), see {log}")
        print("TOP IR FAIL")
        return 1

    failed = False
    for rail in RAILS:
        path = os.path.join(args.work, f"{rail}.voltage.csv")
        if not os.path.isfile(path):
            report("FAIL", rail, f"no voltage map {path}")
            failed = True
            continue
        worst = None
        nodes = 0
        with open(path, newline="") as handle:
            for row in csv.DictReader(handle):
                volts = float(row["Voltage"])
                drop = args.supply - volts if rail == "VDD" else volts
                nodes += 1
                if worst is None or drop > worst[0]:
                    worst = (drop, row["Instance"], float(row["X location"]), float(row["Y location"]))
        if worst is None:
            report("FAIL", rail, f"{path} holds no nodes")
            failed = True
            continue
        pct = worst[0] / args.supply * 100.0
        verdict = "PASS" if pct <= args.limit else "FAIL"
        failed |= verdict == "FAIL"
        report(verdict, rail, f"{pct:.3f} % ({worst[0] * 1000:.2f} mV) at workload power, limit {args.limit} %, "
                              f"at ({worst[2]:.1f}, {worst[3]:.1f}) um {worst[1]}; {nodes} nodes; "
                              f"{pct * 1.25:.3f} % at 1.25x")
    print("TOP IR FAIL" if failed else "TOP IR PASS")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
