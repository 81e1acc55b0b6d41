#!/usr/bin/env python3
# ======================================================================
# scan_flush.py
# Flush every scan chain of a stitched netlist
# ======================================================================

import argparse
import glob
import os
import random
import re
import shutil
import subprocess
import sys
import time

sys.dont_write_bytecode = True
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from reset_xcheck import build_cell_library, rename_clashes, run  # noqa: E402

ROOT        = os.path.abspath(os.path.join(os.path.dirname(__file__), ".."))
TEMPLATE    = os.path.join(ROOT, "tests/scan/scan_flush_tb.sv.in")
FLOW_HOME   = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
LIBERTY_DIR = os.path.join(FLOW_HOME, "platforms/asap7/lib/NLDM")
SIM_MODELS  = ["sim/fakeram_256x128.sv", "sim/asap7_icg.sv"]

MODULE      = re.compile(r"^\s*module\s+(\\\S+|\w+)(.*?)^\s*endmodule\b", re.MULTILINE | re.DOTALL)
DECLARATION = re.compile(r"^\s*(input|output|inout|wire)\s+(?:wire\s+|logic\s+|reg\s+)?"
                         r"(?:\[\s*(\d+)\s*:\s*(\d+)\s*\])?\s*([^;]+);", re.MULTILINE)
INSTANCE    = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\)\s*;", re.MULTILINE | re.DOTALL)
ASSIGN      = re.compile(r"^\s*assign\s+(.+?)\s*=\s*(.+?)\s*;", re.MULTILINE)
CONSTANT    = re.compile(r"^(\d+)'[bBhHdD]")
PIN         = re.compile(r"\.(\w+)\s*\(")

# Cells that a chain may pass through, with their inversion, and the
# lockup latches, which pass D to Q while their clock is low
THROUGH = {"BUF": 0, "HB": 0, "INV": 1}
LOCKUP  = "DLL"
KEYWORDS = {"module", "input", "output", "inout", "wire", "assign", "reg", "logic"}


def fail(message):
    print(f"FAIL     {message}")
    print("SCAN FLUSH FAIL")
    sys.exit(1)


# ======================================================================
# Netlist
# ======================================================================

def net_name(text):
    return re.sub(r"\s+", "", text.strip().lstrip("\\"))


def split_top(text):
    """Split a concatenation's body on the commas outside braces."""
    parts, depth, current, escaped = [], 0, "", False
    for char in text:
        if escaped:
            current += char
            escaped = not char.isspace()
            continue
        if char == "\\":
            escaped = True
        elif char == "{":
            depth += 1
        elif char == "}":
            depth -= 1
        elif char == "," and depth == 0:
            parts.append(current)
            current = ""
            continue
        current += char
    if current.strip():
        parts.append(current)
    return parts


class Module:
    def __init__(self, name, body):
        self.name = name
        self.ports = {}
        self.vectors = {}
        for kind, msb, lsb, names in DECLARATION.findall(body):
            for name_text in names.split(","):
                signal = net_name(name_text)
                if not signal:
                    continue
                width = None
                if msb:
                    self.vectors[signal] = (int(msb), int(lsb))
                    width = f"[{msb}:{lsb}]"
                if kind != "wire":
                    self.ports[signal] = (kind, width)
        self.cells = {}
        for cell, instance, pins in INSTANCE.findall(body):
            if cell in KEYWORDS:
                continue
            self.cells[net_name(instance)] = (cell, self.connections(pins))
        self.assigns = [(self.bits(target), self.bits(source)) for target, source in ASSIGN.findall(body)]

    def bits(self, expression):
        """Bit nets of an expression, least significant first."""
        expression = expression.strip()
        if expression.startswith("{") and expression.endswith("}"):
            bits = []
            for part in reversed(split_top(expression[1:-1])):
                bits += self.bits(part)
            return bits
        constant = CONSTANT.match(expression)
        if constant:
            return ["'const"] * int(constant.group(1))
        if expression.startswith("\\"):
            return [net_name(expression)]
        match = re.match(r"^(\w+)\s*(?:\[\s*(\d+)\s*(?::\s*(\d+)\s*)?\])?$", expression)
        if not match:
            return [net_name(expression)]
        name, high, low = match.groups()
        if high is None and name in self.vectors:
            high, low = self.vectors[name]
        elif high is None:
            return [name]
        elif low is None:
            return [f"{name}[{high}]"]
        high, low = int(high), int(low)
        step = 1 if high >= low else -1
        return [f"{name}[{index}]" for index in range(low, high + step, step)]

    def connections(self, text):
        pins = {}
        position = 0
        while True:
            match = PIN.search(text, position)
            if not match:
                return pins
            depth, index, escaped = 1, match.end(), False
            while depth and index < len(text):
                char = text[index]
                if escaped:
                    escaped = not char.isspace()
                elif char == "\\":
                    escaped = True
                elif char == "(":
                    depth += 1
                elif char == ")":
                    depth -= 1
                index += 1
            expression = text[match.end():index - 1]
            if expression.strip():
                pins[match.group(1)] = self.bits(expression)
            position = index

    def width(self, name):
        if name in self.vectors:
            high, low = self.vectors[name]
            return abs(high - low) + 1
        return 1


def read_routes(path):
    """Expected routes, one chain a line: 'chain: block.chain ... flops'."""
    routes = {}
    with open(path) as handle:
        for line in handle:
            line = line.split("#")[0].strip()
            if not line:
                continue
            chain, _, steps = line.partition(":")
            routes[int(chain)] = steps.split()
    return routes


def parse_netlists(paths):
    modules = {}
    for path in paths:
        with open(path) as handle:
            text = handle.read()
        for name, body in MODULE.findall(text):
            modules[net_name(name)] = Module(net_name(name), body)
    return modules


class TraceError(Exception):
    pass


class Tracer:
    """Follows chains through SI pins, buffers, inverters and the chains of
    any module that the netlists define."""

    def __init__(self, modules):
        self.modules = modules
        self.loads = {}
        self.done = {}
        self.routes = {}

    def loads_of(self, module):
        if module.name not in self.loads:
            loads = {}
            for instance, (cell, pins) in module.cells.items():
                for pin, bits in pins.items():
                    for bit, net in enumerate(bits):
                        loads.setdefault(net, []).append((instance, pin, bit))
            for targets, sources in module.assigns:
                for target, source in zip(targets, sources):
                    loads.setdefault(source, []).append((None, target, 0))
            self.loads[module.name] = loads
        return self.loads[module.name]

    def next_steps(self, module, net, end):
        """Scan inputs and the chain's end reached from a net, with parity."""
        loads = self.loads_of(module)
        found = []
        frontier = [(net, 0, 0)]
        while frontier:
            current, parity, depth = frontier.pop()
            if current == end and depth > 0:
                found.append(("end", None, None, parity))
                continue
            for instance, pin, bit in loads.get(current, []):
                if instance is None:
                    frontier.append((pin, parity, depth + 1))
                    continue
                cell, pins = module.cells[instance]
                if cell.startswith("SDF") and pin == "SI":
                    found.append(("flop", instance, None, parity))
                elif cell in self.modules and pin == "scan_in":
                    found.append(("block", instance, bit, parity))
                kind = next((prefix for prefix in THROUGH if cell.startswith(prefix)), None)
                if kind and pin == "A" and depth < 16 and "Y" in pins:
                    frontier.append((pins["Y"][0], parity ^ THROUGH[kind], depth + 1))
                if cell.startswith(LOCKUP) and pin == "D" and depth < 16 and "Q" in pins:
                    frontier.append((pins["Q"][0], parity, depth + 1))
        return found

    def chain(self, module_name, chain, chains):
        """Length and inversion parity of one chain of a module."""
        key = (module_name, chain)
        if key in self.done:
            return self.done[key]
        module = self.modules[module_name]
        start = f"scan_in[{chain}]" if chains > 1 else "scan_in"
        end = f"scan_out[{chain}]" if chains > 1 else "scan_out"
        net, parity, length = start, 0, 0
        visited = set()
        route = []
        while net != end:
            steps = self.next_steps(module, net, end)
            ends = [step for step in steps if step[0] == "end"]
            inputs = [step for step in steps if step[0] != "end"]
            if ends and not inputs:
                parity ^= ends[0][3]
                break
            if len(inputs) != 1:
                raise TraceError(f"{module_name} chain {chain} forks or ends after {length} flops at net {net}")
            kind, instance, bit, step_parity = inputs[0]
            if (instance, bit) in visited:
                raise TraceError(f"{module_name} chain {chain} loops at {instance}")
            visited.add((instance, bit))
            cell, pins = module.cells[instance]
            if kind == "block":
                block_chains = self.modules[cell].width("scan_in")
                block_length, block_parity = self.chain(cell, bit, block_chains)
                length += block_length
                parity ^= step_parity ^ block_parity
                net = pins["scan_out"][bit]
                route.append(f"{instance}.{bit}")
                continue
            if not route or route[-1] != "flops":
                route.append("flops")
            if "QN" in pins:
                length += 1
                parity ^= step_parity ^ 1
                net = pins["QN"][0]
            else:
                length += 1
                parity ^= step_parity
                net = pins["Q"][0]
        self.done[key] = (length, parity)
        self.routes[key] = route
        return length, parity


# ======================================================================
# Cell models
# ======================================================================

def build_liberty_cells(work):
    """Write Verilator models of the ASAP7 cells from their Liberty views."""
    # The kit's Verilog models rely on timing checks to drive their delayed
    # inputs, which Verilator ignores. Yosys builds plain models from the
    # Liberty functions of every threshold flavour instead. It leaves out
    # the clock gate, which comes from the project's own model.
    os.makedirs(work, exist_ok=True)
    library = os.path.join(work, "asap7_liberty_cells.v")
    if os.path.isfile(library):
        return library
    views = []
    for group in ("AO", "INVBUF", "OA", "SIMPLE", "SEQ"):
        for flavour in ("LVT", "RVT", "SLVT"):
            views += sorted(glob.glob(os.path.join(LIBERTY_DIR, f"asap7sc7p5t_{group}_{flavour}_SS_nldm_2*.lib*")))
    if len(views) != 15:
        fail(f"cells            {len(views)} of 15 slow-corner Liberty views found in {LIBERTY_DIR}")
    script = "".join(f"read_liberty -ignore_miss_func -ignore_miss_dir {view}\n" for view in views)
    script += f"write_verilog -noattr {library}.part\n"
    log = os.path.join(work, "yosys.log")
    with open(log, "w") as handle:
        status = subprocess.call(["yosys", "-q", "-p", script], stdout=handle, stderr=subprocess.STDOUT,
                                 env=dict(os.environ, TMPDIR="/tmp"))
    if status != 0:
        fail(f"cells            yosys could not read the Liberty views, see {log}")
    os.rename(f"{library}.part", library)
    return library


def physical_cells(modules, library_files, work):
    """Empty modules for the cells that have no pins in the netlist."""
    defined = set(modules)
    for path in library_files:
        with open(path) as handle:
            defined.update(net_name(name) for name in re.findall(r"^\s*module\s+(\\\S+|\w+)", handle.read(),
                                                                   re.MULTILINE))
    empty = set()
    for module in modules.values():
        for cell, pins in module.cells.values():
            if cell in defined:
                continue
            if pins:
                fail(f"cells            no model for {cell}, used in {module.name}")
            empty.add(cell)
    path = os.path.join(work, "physical_cells.v")
    with open(path, "w") as handle:
        for cell in sorted(empty):
            handle.write(f"module {cell};\nendmodule\n")
    return path


# ======================================================================
# Bench
# ======================================================================

def write_bench(work, top, ports, chains, cycles, stimulus):
    scan_clocks = {"clk", "pclk"}
    held_high = {"test_mode", "scan_en"}
    lines = []
    for name, (direction, width) in ports.items():
        if name == "scan_in":
            value = "scan_in_drive"
        elif name == "scan_out":
            value = "scan_out_seen"
        elif direction == "output":
            value = ""
        elif name in scan_clocks:
            value = "shift_clk"
        elif name in held_high:
            value = "1'b1"
        else:
            value = "'0"
        lines.append(f"    .{name:<16s}({value})")
    with open(TEMPLATE) as handle:
        text = handle.read()
    text = (text.replace("@TOP@", top)
                .replace("@CHAINS@", str(chains))
                .replace("@CYCLES@", str(cycles))
                .replace("@STIMULUS@", stimulus)
                .replace("@CONNECTIONS@", ",\n".join(lines)))
    bench = os.path.join(work, "scan_flush_tb.sv")
    with open(bench, "w") as handle:
        handle.write(text)
    return bench


def simulate_icarus(work, netlists, bench, timeout):
    cells = build_cell_library(os.path.join(work, "cells"))
    files = [rename_clashes(path, work) for path in netlists]
    files += [cells] + [os.path.join(ROOT, model) for model in SIM_MODELS] + [bench]
    image = os.path.join(work, "scan_flush.vvp")
    log = os.path.join(work, "run.log")
    status = run(["iverilog", "-g2012", "-s", "scan_flush_tb", "-o", image] + files,
                 os.path.join(work, "compile.log"), timeout)
    if status != 0:
        fail(f"compile          iverilog failed or timed out, see {work}/compile.log")
    if run(["vvp", "-n", image], log, timeout) is None:
        fail(f"simulate         no result in {timeout} s")
    return log


def simulate_verilator(work, netlists, modules, top, bench, threads, timeout):
    cells = build_liberty_cells(os.path.join(work, "..", "liberty_cells"))
    models = [os.path.join(ROOT, model) for model in SIM_MODELS]
    empty = physical_cells(modules, [cells] + models, work)
    files = [rename_clashes(path, work) for path in netlists] + [cells, empty] + models + [bench]

    # Each block under the top is built once as a library of its own. Flat,
    # the eight partitions took 20 minutes to convert, against 5 in all.
    blocks = sorted(name for name in modules if name != top)
    hierarchy = []
    if blocks:
        config = os.path.join(work, "blocks.vlt")
        with open(config, "w") as handle:
            handle.write("`verilator_config\n")
            for name in blocks:
                handle.write(f'hier_block -module "{name}"\n')
        hierarchy = ["--hierarchical", config]

    build = os.path.join(work, "verilator")
    shutil.rmtree(build, ignore_errors=True)
    command = ["verilator", "--binary", "--timing", "--top-module", "scan_flush_tb", *hierarchy,
               "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-MULTIDRIVEN", "-Wno-UNOPTFLAT",
               "--x-assign", "unique", "--x-initial", "unique",
               "-j", str(threads), "--Mdir", build, "-o", "scan_flush", *files]
    started = time.time()
    if run(command, os.path.join(work, "compile.log"), timeout) != 0:
        fail(f"compile          verilator failed or timed out, see {work}/compile.log")
    print(f"NOTE     build            Verilator took {time.time() - started:.0f} s")
    log = os.path.join(work, "run.log")
    if run([os.path.join(build, "scan_flush"), "+verilator+rand+reset+2", "+verilator+seed+7"],
           log, timeout) is None:
        fail(f"simulate         no result in {timeout} s")
    return log


# ======================================================================
# Flush
# ======================================================================

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist", nargs="+", help="stitched netlist files, the top's last")
    parser.add_argument("--top", required=True)
    parser.add_argument("--chains", type=int, required=True)
    parser.add_argument("--lengths", help="chain lengths to simulate in place of the traced ones, comma separated")
    parser.add_argument("--expect", help="file of the blocks' chains and flop segments expected on each chain")
    parser.add_argument("--balance", type=float,
                        help="largest excess of the longest chain over the mean length, in percent")
    parser.add_argument("--simulator", choices=("icarus", "verilator"), default="icarus")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--work", default="build/checks/scan")
    parser.add_argument("--timeout", type=int, default=900)
    args = parser.parse_args()

    for path in args.netlist:
        if not os.path.isfile(path):
            fail(f"netlist          {path} does not exist")
    netlists = [os.path.abspath(path) for path in args.netlist]
    work = os.path.abspath(os.path.join(args.work, args.top))
    os.makedirs(work, exist_ok=True)
    start = time.time()

    modules = parse_netlists(netlists)
    if args.top not in modules:
        fail(f"netlist          no module {args.top} in {', '.join(args.netlist)}")
    ports = modules[args.top].ports
    for name in ("scan_in", "scan_out", "scan_en", "test_mode"):
        if name not in ports:
            fail(f"netlist          {args.top} has no port {name}")

    # Chain lengths and inversion parity, through any block that has its
    # own netlist here
    tracer = Tracer(modules)
    chains = []
    for chain in range(args.chains):
        try:
            chains.append(tracer.chain(args.top, chain, args.chains))
        except TraceError as error:
            if not args.lengths:
                fail(f"trace            {error}")
            print(f"NOTE     trace            {error}")
            chains.append((0, None))
    for (module_name, chain), (length, parity) in sorted(tracer.done.items()):
        if module_name != args.top:
            print(f"NOTE     trace            {module_name} chain {chain}: {length} flops")
    # Route of each chain through blocks and flop segments
    failures = 0
    routes = [tracer.routes.get((args.top, chain)) for chain in range(args.chains)]
    if args.expect:
        expected = read_routes(args.expect)
        if sorted(expected) != list(range(args.chains)):
            fail(f"expect           {args.expect} does not list chains 0 to {args.chains - 1}")
        for chain in range(args.chains):
            if routes[chain] is None:
                print(f"FAIL     route {chain:<3d} not traced")
                failures += 1
            elif routes[chain] != expected[chain]:
                print(f"FAIL     route {chain:<3d} {' '.join(routes[chain])}, expected {' '.join(expected[chain])}")
                failures += 1
            else:
                print(f"PASS     route {chain:<3d} {' '.join(routes[chain])}")

    if args.lengths:
        lengths = [int(value) for value in args.lengths.split(",")]
        if len(lengths) != args.chains:
            fail(f"lengths          {len(lengths)} given for {args.chains} chains")
        chains = [(length, parity) for length, (_, parity) in zip(lengths, chains)]
    for chain, (length, parity) in enumerate(chains):
        if length == 0:
            fail(f"chain {chain:<10d} holds no scan flop")

    # The longest chain sets the shift time
    if args.balance is not None:
        lengths = [length for length, _ in chains]
        mean = sum(lengths) / len(lengths)
        excess = 100.0 * (max(lengths) / mean - 1.0)
        verdict = "PASS" if excess <= args.balance else "FAIL"
        print(f"{verdict}     balance          longest {max(lengths)}, shortest {min(lengths)}, mean {mean:.1f}: "
              f"{excess:.1f}% over the mean, limit {args.balance:g}%")
        if verdict == "FAIL":
            failures += 1

    # Random bits with a walking one in front, 64 cycles past the longest chain
    longest = max(length for length, _ in chains)
    cycles = longest + 64
    generator = random.Random(1)
    stimulus = [[0] * args.chains for _ in range(cycles)]
    for chain in range(args.chains):
        for t in range(cycles):
            if t < 8:
                stimulus[t][chain] = int(t == chain % 8)
            else:
                stimulus[t][chain] = generator.getrandbits(1)
    stimulus_file = os.path.join(work, "stimulus.txt")
    with open(stimulus_file, "w") as handle:
        for row in stimulus:
            handle.write("".join(str(bit) for bit in reversed(row)) + "\n")

    # Compile and shift
    bench = write_bench(work, args.top, ports, args.chains, cycles, stimulus_file)
    if args.simulator == "verilator":
        log = simulate_verilator(work, netlists, modules, args.top, bench, args.threads, args.timeout)
    else:
        log = simulate_icarus(work, netlists, bench, args.timeout)

    seen = {}
    with open(log) as handle:
        text = handle.read()
    if "SHIFT END" not in text:
        fail(f"simulate         the bench did not finish, see {log}")
    for index, bits in re.findall(r"^SHIFT (\d+) ([01xzXZ]+)$", text, re.MULTILINE):
        seen[int(index)] = bits[::-1]

    # Bit t entered before edge t + 1, so it leaves after edge t + length
    for chain, (length, parity) in enumerate(chains):
        expected = [stimulus[t][chain] for t in range(cycles - length)]
        observed = [seen.get(t + length, "x" * args.chains)[chain] for t in range(cycles - length)]
        polarities = [parity] if parity is not None else [0, 1]
        matched = None
        for polarity in polarities:
            if all(observed[t] == str(expected[t] ^ polarity) for t in range(len(expected))):
                matched = polarity
        if matched is not None:
            inversion = "inverted" if matched else "true"
            print(f"PASS     chain {chain:<3d} {length} flops, {inversion}, {len(expected)} bits")
        else:
            wrong = sum(observed[t] != str(expected[t] ^ polarities[0]) for t in range(len(expected)))
            print(f"FAIL     chain {chain:<3d} {length} flops, {wrong} of {len(expected)} bits wrong")
            failures += 1

    seconds = time.time() - start
    if failures:
        print(f"SCAN FLUSH FAIL {failures} items ({seconds:.0f} s)")
        return 1
    print(f"SCAN FLUSH PASS {args.chains} chains ({seconds:.0f} s)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
