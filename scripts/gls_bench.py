#!/usr/bin/env python3
# ======================================================================
# gls_bench.py
# Testbench BIST and TAP runs on final netlists
# ======================================================================

import argparse
import json
import os
import re
import shutil
import signal
import subprocess
import sys
import time

sys.dont_write_bytecode = True
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import scan_flush  # noqa: E402
from reset_xcheck import rename_clashes, run  # noqa: E402

ROOT       = os.path.abspath(os.path.join(os.path.dirname(__file__), ".."))
DESIGN     = os.path.join(ROOT, "designs/sce_top.json")
SIM_MODELS = ["sim/fakeram_256x128.sv", "sim/asap7_icg.sv"]
HARNESS    = ["tests/gls/gls_top.sv", "tests/gls/gls_monitor.sv"]
TESTS      = ["mbist", "tap"]
TOP        = "sce_top"
RENAMED    = "sce_top_netlist"

SUMMARY    = re.compile(r"^GLS TAP falling (\d+) judged (\d+) rising (\d+) resets (\d+) changes (\d+) errors (\d+)$",
                        re.MULTILINE)
REGISTER   = re.compile(r"^GLS (MBIST_STATUS|MBIST_FAIL) 0x([0-9a-fA-F]{8}) at", re.MULTILINE)


def fail(message):
    print(f"FAIL     {message}")
    print("GLS FAIL")
    sys.exit(1)


# The Liberty cell models come from the scan check, whose error exit would
# name that check
scan_flush.fail = fail


def bench_settings():
    with open(DESIGN) as handle:
        design = json.load(handle)
    bench = design["bench"]
    period = design["clocks"][0]["period_ns"]
    runs = {}
    for entry in bench["plusargs"]:
        test = re.search(r"\+test=(\w+)", entry)
        if test and test.group(1) in TESTS:
            runs[test.group(1)] = entry.split() + [f"+period_ns={period}"]
    missing = [test for test in TESTS if test not in runs]
    if missing:
        fail(f"bench            no run of {', '.join(missing)} in {DESIGN}")
    return bench["top"], bench["files"], runs


def prepare_netlists(netlists, work):
    """Simulation copies, the top's module renamed for the harness."""
    os.makedirs(work, exist_ok=True)
    copies = [rename_clashes(path, work, f"netlist{index}") for index, path in enumerate(netlists)]
    with open(copies[0]) as handle:
        text = handle.read()
    text, count = re.subn(rf"^(\s*module\s+){TOP}\b", rf"\g<1>{RENAMED}", text, count=1, flags=re.MULTILINE)
    if count != 1:
        fail(f"netlist          no module {TOP} in {netlists[0]}")
    renamed = os.path.join(work, f"{RENAMED}.v")
    with open(renamed, "w") as handle:
        handle.write(text)
    return [renamed] + copies[1:]


def judge(log, status, seconds):
    """One verdict line for a run of the testbench."""
    if status is None:
        return False, f"no result in {seconds:.0f} s, see {log}"
    with open(log, errors="replace") as handle:
        text = handle.read()
    lines = [line for line in text.splitlines() if line.strip() and not line.startswith(("- ", "GLS "))]
    if "BENCH FAIL" in text or "%Error" in text:
        failure = next(line for line in text.splitlines() if "BENCH FAIL" in line or "%Error" in line)
        return False, failure.strip()
    if not lines or lines[-1] != "BENCH PASS":
        return False, f"no BENCH PASS at the end (exit {status}), see {log}"
    failures = re.findall(r"^GLS FAIL .*$", text, re.MULTILINE)
    if failures:
        return False, failures[0]

    summary = SUMMARY.search(text)
    if not summary:
        return False, f"no TAP monitor summary, see {log}"
    falling, judged, rising, resets, changes, errors = map(int, summary.groups())
    if errors or judged == 0 or rising == 0 or falling - judged > resets:
        return False, f"tdo_en judged at {judged} of {falling} falling edges, {errors} errors"

    # Each run reads the BIST result over APB at least once
    reads = REGISTER.findall(text)
    statuses = [int(value, 16) for name, value in reads if name == "MBIST_STATUS"]
    maps = [int(value, 16) for name, value in reads if name == "MBIST_FAIL"]
    done = [value for value in statuses if value & 0x2]
    if not done or not maps:
        return False, f"no finished BIST run read over APB, see {log}"
    if any(value & 0x4 for value in done) or any(maps):
        return False, f"BIST failed: MBIST_STATUS {done}, MBIST_FAIL {maps}"

    detail = (f"MBIST_STATUS 0x{done[-1]:08x} and MBIST_FAIL 0x{maps[-1]:08x} at the end of a run, "
              f"tdo_en right at {judged} of {falling} falling tck edges, "
              f"{changes} changes at rising edges or trst_n")
    return True, detail


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", action="append", required=True,
                        help="final netlist, the top's first, then the partition's")
    parser.add_argument("--work", default="build/checks/gls")
    parser.add_argument("--threads", type=int, default=3)
    parser.add_argument("--build-timeout", type=int, default=2700)
    parser.add_argument("--run-timeout", type=int, default=600)
    parser.add_argument("--no-build", action="store_true", help="reuse the last build")
    args = parser.parse_args()

    for path in args.netlist:
        if not os.path.isfile(path):
            fail(f"netlist          {path} does not exist")
    if shutil.which("verilator") is None:
        fail("build            verilator not found")
    netlists = [os.path.abspath(path) for path in args.netlist]
    work = os.path.abspath(args.work)
    os.makedirs(work, exist_ok=True)
    bench_top, bench_files, runs = bench_settings()

    # ------------------------------------------------------------------
    # Build
    # ------------------------------------------------------------------

    build = os.path.join(work, "verilator")
    binary = os.path.join(build, "gls_bench")
    if not args.no_build or not os.path.isfile(binary):
        modules = scan_flush.parse_netlists(netlists)
        if TOP not in modules:
            fail(f"netlist          no module {TOP} in {netlists[0]}")
        cells = scan_flush.build_liberty_cells(os.path.join(work, "liberty_cells"))
        models = [os.path.join(ROOT, model) for model in SIM_MODELS]
        empty = scan_flush.physical_cells(modules, [cells] + models, work)
        simulated = prepare_netlists(netlists, os.path.join(work, "netlists"))

        # Each partition is built once as a block of its own
        config = os.path.join(work, "blocks.vlt")
        with open(config, "w") as handle:
            handle.write("`verilator_config\n")
            for name in sorted(name for name in modules if name != TOP):
                handle.write(f'hier_block -module "{name}"\n')

        shutil.rmtree(build, ignore_errors=True)
        files = (simulated + [cells, empty] + models + [os.path.join(ROOT, name) for name in HARNESS]
                 + [os.path.join(ROOT, name) for name in bench_files])
        verilate = ["verilator", "--cc", "--exe", "--main", "--timing", "--timescale", "1ns/1ps",
                    "--top-module", bench_top, "--hierarchical", config, "-Wno-fatal", "-Wno-lint",
                    "-Wno-style", "-Wno-MULTIDRIVEN", "-Wno-UNOPTFLAT", "--x-assign", "unique",
                    "--x-initial", "unique", "-j", str(args.threads), "--Mdir", build, "-o", "gls_bench", *files]

        # Verilation and the C++ build run as two steps. In one step the
        # hierarchical makefile's rule for a block's sources and makefile,
        # two targets of one rule, ran twice at once under -j, and a build
        # once failed to link the block.
        started = time.time()
        status = run(verilate, os.path.join(work, "verilate.log"), args.build_timeout)
        if status is None:
            fail(f"build            verilator did not finish in {args.build_timeout} s")
        if status != 0:
            fail(f"build            verilator failed, see {work}/verilate.log")
        status = run(["make", "-C", build, "-j", str(args.threads), "-f", f"V{bench_top}_hier.mk", "hier_build"],
                     os.path.join(work, "build.log"), args.build_timeout)
        if status is None:
            fail(f"build            the C++ build did not finish in {args.build_timeout} s")
        if status != 0 or not os.path.isfile(binary):
            fail(f"build            the C++ build failed, see {work}/build.log")
        print(f"         build            {len(netlists)} netlists built in {time.time() - started:.0f} s")

    # ------------------------------------------------------------------
    # Runs
    # ------------------------------------------------------------------

    # Every flop and memory starts from random values, so only the
    # testbench's resets bring the design to a known state
    processes = {}
    for test in TESTS:
        log = os.path.join(work, f"{test}.log")
        command = [binary, *runs[test], "+verilator+rand+reset+2", "+verilator+seed+1"]
        with open(log, "w") as handle:
            processes[test] = (subprocess.Popen(command, cwd=ROOT, stdout=handle, stderr=subprocess.STDOUT,
                                                start_new_session=True), log, time.time())

    failed = 0
    for test in TESTS:
        process, log, started = processes[test]
        try:
            status = process.wait(timeout=max(1, args.run_timeout - (time.time() - started)))
        except subprocess.TimeoutExpired:
            os.killpg(process.pid, signal.SIGKILL)
            process.wait()
            status = None
        seconds = time.time() - started
        passed, detail = judge(log, status, seconds)
        verdict = "PASS" if passed else "FAIL"
        print(f"{verdict:<8s} {test:<8s} {detail} ({seconds:.0f} s)")
        failed += 0 if passed else 1

    if failed:
        print(f"GLS FAIL ({failed} of {len(TESTS)} runs)")
        return 1
    print("GLS PASS")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (OSError, ValueError, KeyError) as error:
        fail(f"script           {error}")
