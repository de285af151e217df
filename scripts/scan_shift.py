#!/usr/bin/env python3
# Scan shift simulation

import argparse
import gzip
import os
import random
import re
import shutil
import subprocess
import sys
import time
import traceback
from collections import Counter, defaultdict
from pathlib import Path

sys.dont_write_bytecode = True
sys.path.insert(0, str(Path(__file__).resolve().parent))
import checklib  # noqa: E402

NAME = "scan_shift"
TOP = "murter_rrm"
ROOT = checklib.REPOSITORY
NETLIST = ROOT / "build/flow/results/asap7/murter_rrm/base/6_final.v"
ECO_NETLIST = ROOT / "build/flow/results/asap7/murter_rrm/eco/6_final.v"
CHAINS = ROOT / "build/flow/reports/scan_chains.txt"
OUTPUT = ROOT / "build/scan_shift"
SIM_MODELS = ROOT / "sim"

PERIOD_NS = 10.0
MARGIN = 256
SEED = "murter_rrm scan shift"
THREADS = 4
COMPILE_TIMEOUT = 1800
RUN_TIMEOUT = 900
CLOCKS = ("clk_bb", "clk_ring")
HELD_HIGH = ("test_mode", "scan_en", "rst_bb_n", "rst_ring_n")
VT_NAMES = {"L": "LVT", "SL": "SLVT", "R": "RVT", "SRAM": "SRAM"}

# Cells that may sit between two scan cells, and the ones among them that invert
PASS_PATTERN = re.compile(r"^(BUF|HB|INV|CKINV)")
INVERT_PATTERN = re.compile(r"^(INV|CKINV)")
SCAN_FLOP_PATTERN = re.compile(r"^SDF")
LATCH_PATTERN = re.compile(r"^(DLL|DHL)")
PHYSICAL_PATTERN = re.compile(r"^(FILLER|DECAP|TAPCELL)")
ICG_PATTERN = re.compile(r"^ICG")

TOKEN = re.compile(r"\\(\S+)|//[^\n]*|/\*.*?\*/|(\d+'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+)|([A-Za-z_][\w$]*)|(\d+)|(\S)",
                   flags=re.S)
KEYWORDS = {"input", "output", "inout", "wire", "reg", "logic", "signed"}


class CheckError(Exception):
    """An input that cannot be read or a tool that did not finish."""


class Verdict(checklib.Verdict):
    """Items of the check, with the one-line verdict at the end."""

    def __init__(self, name):
        super().__init__(name)
        self.labels = []

    def failed(self, item, detail="", label=None):
        super().failed(item, detail)
        self.labels.append(label or item)

    def finish(self):
        print(f"{self.name}: summary")
        for item, status, _ in self.items:
            print(f"  {status:<11} {item}")
        if not self.items:
            self.labels.append("nothing was decided")
        if self.labels:
            print(f"{self.name}: FAIL: " + ", ".join(self.labels), flush=True)
            sys.exit(1)
        print(f"{self.name}: PASS", flush=True)
        sys.exit(0)


class Netlist:
    """Ports, instances and nets of one flat module."""

    def __init__(self):
        self.name = None
        self.path = None
        self.ports = []
        self.instances = {}
        self.assigns = []


def read_netlist(path):
    """Parse a flat structural Verilog netlist into ports and instances."""
    text = path.read_text()
    tokens = []
    for escaped, constant, word, number, other in TOKEN.findall(text):
        if escaped:
            tokens.append(("id", escaped))
        elif constant:
            tokens.append(("const", constant))
        elif word:
            tokens.append(("kw" if word in KEYWORDS or word in ("module", "endmodule", "assign") else "id", word))
        elif number:
            tokens.append(("num", number))
        elif other:
            tokens.append(("sym", other))
    netlist = Netlist()
    position = 0

    def peek(offset=0):
        return tokens[position + offset] if position + offset < len(tokens) else ("end", "")

    def take(expected=None):
        nonlocal position
        token = peek()
        if token[0] == "end" or (expected is not None and token[1] != expected):
            raise CheckError(f"{path}: expected '{expected or 'a token'}' near token {position} "
                             f"({' '.join(value for _, value in tokens[max(0, position - 6):position + 3])})")
        position += 1
        return token[1]

    def signal():
        """One net reference: a name with an optional bit, a constant, or a concatenation."""
        kind, value = peek()
        if value == "{":
            take("{")
            parts = signal()
            while peek()[1] == ",":
                take(",")
                parts += signal()
            take("}")
            return parts
        if kind == "const":
            return [take()]
        if kind != "id":
            raise CheckError(f"{path}: unexpected '{value}' in a connection near token {position}")
        name = take()
        if peek()[1] == "[":
            take("[")
            index = take()
            if peek()[1] == ":":
                raise CheckError(f"{path}: part-select of {name} in a connection is not read")
            take("]")
            name = f"{name}[{index}]"
        return [name]

    while peek()[1] != "module":
        if peek()[0] == "end":
            raise CheckError(f"{path}: no module")
        take()
    take("module")
    netlist.name = take()
    take("(")
    while peek()[1] != ")":
        take()
    take(")")
    take(";")
    while True:
        kind, value = peek()
        if kind == "end":
            raise CheckError(f"{path}: no endmodule")
        if value == "endmodule":
            break
        if value in ("input", "output", "inout", "wire"):
            take()
            width = None
            if peek()[1] == "[":
                take("[")
                high = int(take())
                take(":")
                low = int(take())
                take("]")
                width = (high, low)
            names = [take()]
            while peek()[1] == ",":
                take(",")
                names.append(take())
            take(";")
            if value != "wire":
                netlist.ports += [(value, width, name) for name in names]
            continue
        if value == "assign":
            take()
            left = signal()
            take("=")
            right = signal()
            take(";")
            netlist.assigns.append((left, right))
            continue
        cell = take()
        instance = take()
        take("(")
        pins = {}
        while peek()[1] != ")":
            take(".")
            pin = take()
            take("(")
            pins[pin] = signal() if peek()[1] != ")" else []
            take(")")
            if peek()[1] == ",":
                take(",")
        take(")")
        take(";")
        if instance in netlist.instances:
            raise CheckError(f"{path}: instance {instance} is declared twice")
        netlist.instances[instance] = (cell, pins)
    return netlist


def read_chains(path):
    """Return [{index, scan_in, scan_out, flops, cells: [(kind, clock net, instance)]}] from the chain list."""
    header = re.compile(r"^chain\s+(\d+)\s+(scan_in\[\d+\])\s+(scan_out\[\d+\])\s+(\d+)\s+flops\s+\d+\s+on\s+\w+$")
    entry = re.compile(r"^(\d+)\s+(\d+)\s+(flop|latch)\s+(\S+)\s+(\S+)$")
    chains = []
    for number, line in enumerate(path.read_text().splitlines(), 1):
        line = line.strip()
        if not line or line.startswith("#"):
            continue
        match = header.match(line)
        if match:
            chains.append({"index": int(match.group(1)), "scan_in": match.group(2), "scan_out": match.group(3),
                           "flops": int(match.group(4)), "cells": []})
            continue
        match = entry.match(line)
        if not match:
            raise CheckError(f"{path}:{number}: cannot read '{line}'")
        if not chains or int(match.group(1)) != chains[-1]["index"]:
            raise CheckError(f"{path}:{number}: cell of chain {match.group(1)} outside its chain's block")
        cells = chains[-1]["cells"]
        if int(match.group(2)) != len(cells):
            raise CheckError(f"{path}:{number}: position {match.group(2)} where {len(cells)} was due")
        cells.append((match.group(3), match.group(4), match.group(5)))
    if not chains:
        raise CheckError(f"{path}: no chain")
    for chain in chains:
        count = sum(1 for kind, _, _ in chain["cells"] if kind == "flop")
        if count != chain["flops"]:
            raise CheckError(f"{path}: chain {chain['index']} lists {count} flops under a header of {chain['flops']}")
    return chains


def model_directions(text):
    """Map module name to {port: direction} for the modules of a Verilog file."""
    result = {}
    for name, body in re.findall(r"\bmodule\s+(\w+)(.*?)\bendmodule\b", text, flags=re.S):
        body = re.sub(r"//[^\n]*", "", body)
        ports = {}
        direction = None
        for word in re.findall(r"\[[^\]]*\]|\w+|[;()]", body):
            if word in ("input", "output", "inout"):
                direction = word
            elif word in (";", ")"):
                direction = None
            elif direction and word not in KEYWORDS and not word.startswith("["):
                ports[word] = direction
        result[name] = ports
    return result


def build_models(netlist, output, verdict):
    """Write the cell models that the netlist needs and return (files, {cell: {pin: direction}})."""
    used = Counter(cell for cell, _ in netlist.instances.values())
    kit = {}
    gates = []
    macros = []
    physical = []
    unknown = []
    for cell in sorted(used):
        match = checklib.KIT_CELL_PATTERN.match(cell)
        if (SIM_MODELS / f"{cell}.v").is_file() and not match:
            macros.append(cell)
        elif match and ICG_PATTERN.match(cell):
            gates.append(cell)
        elif PHYSICAL_PATTERN.match(cell):
            physical.append(cell)
        elif match:
            kit.setdefault(match.group(2), []).append(cell)
        else:
            unknown.append(cell)
    if unknown:
        raise CheckError(f"no model for {' '.join(unknown)}")

    # Build functional models from the kit's typical-corner Liberty
    flow_home = os.environ.get("FLOW_HOME")
    if not flow_home:
        raise CheckError("FLOW_HOME is not set, so the kit's Liberty cannot be found")
    library = Path(flow_home) / "platforms/asap7/lib/NLDM"
    libraries = []
    for suffix in sorted(kit):
        found = sorted(library.glob(f"asap7sc7p5t_*_{VT_NAMES[suffix]}_TT_*.lib*"))
        if not found:
            raise CheckError(f"no {VT_NAMES[suffix]} TT Liberty in {library}")
        libraries += found
    cells_file = output / "cells.v"
    script = "".join(f"read_liberty -ignore_miss_func {path}\n" for path in libraries)
    names = [cell for cells in kit.values() for cell in cells]
    script += "select " + " ".join(names) + "\nopt -purge\n" + f"write_verilog -selected -noattr {cells_file}\n"
    (output / "cells.ys").write_text(script)
    verdict.step(f"reading {len(libraries)} Liberty files with yosys for {len(names)} cell types")
    try:
        completed = subprocess.run(["yosys", "-q", "-s", str(output / "cells.ys")], capture_output=True, text=True,
                                   timeout=600)
    except FileNotFoundError:
        raise CheckError("yosys is not installed")
    (output / "cells.log").write_text(completed.stdout + completed.stderr)
    if completed.returncode != 0 or not cells_file.is_file():
        raise CheckError(f"yosys read_liberty failed (log {output / 'cells.log'})")
    text = cells_file.read_text()
    directions = model_directions(text)

    # Refuse a model whose Liberty function left an output open
    for cell in names:
        if cell not in directions:
            raise CheckError(f"read_liberty gave no model of {cell}")
        body = re.search(rf"\bmodule\s+{cell}\b(.*?)\bendmodule\b", text, flags=re.S).group(1)
        for pin, direction in directions[cell].items():
            if direction == "output" and not re.search(rf"\b{pin}\s*<?=(?!=)", body):
                raise CheckError(f"the Liberty model of {cell} leaves output {pin} undriven")
    files = [cells_file]

    # Copy the project's ICGx2 model for other gate sizes with the same Liberty state table
    template = SIM_MODELS / "ICGx2_ASAP7_75t_L.v"
    for cell in gates:
        own = SIM_MODELS / f"{cell}.v"
        if own.is_file():
            files.append(own)
            continue
        if not template.is_file():
            raise CheckError(f"no model for {cell} and no {template}")
        tables = [liberty_state_table(libraries, name) for name in (cell, "ICGx2_ASAP7_75t_L")]
        if tables[0] is None or tables[0] != tables[1]:
            raise CheckError(f"{cell} does not share the state table of ICGx2_ASAP7_75t_L, so it needs its own model")
        clone = output / f"{cell}.v"
        clone.write_text(re.sub(r"\bICGx2_ASAP7_75t_L\b", cell, template.read_text()))
        files.append(clone)
        verdict.step(f"{cell}: state table as ICGx2_ASAP7_75t_L, model copied from {template.name}")
    files += [SIM_MODELS / f"{cell}.v" for cell in macros]

    # Give physical-only cells empty models
    if physical:
        empty = output / "physical.v"
        empty.write_text("".join(f"module {cell} ();\nendmodule\n\n" for cell in physical))
        files.append(empty)
    for path in files[1:]:
        directions.update(model_directions(path.read_text()))
    verdict.step(f"models: {len(names)} kit cells ({', '.join(VT_NAMES[suffix] for suffix in sorted(kit))} TT), "
                 f"{len(gates)} clock gate, {len(macros)} SRAM and {len(physical)} physical-only cell types")
    return files, directions


def liberty_state_table(libraries, cell):
    """Return the statetable text of one cell, read from the Liberty files."""
    for path in libraries:
        opener = gzip.open if path.suffix == ".gz" else open
        with opener(path, "rt") as handle:
            text = handle.read()
        start = text.find(f"cell ({cell})")
        if start < 0:
            continue
        match = re.search(r"statetable\s*\(([^)]*)\)\s*\{(.*?)\}", text[start:start + 200000], flags=re.S)
        return re.sub(r"[\s\\]+", "", match.group(1) + match.group(2)) if match else None
    return None


def connections(netlist, directions):
    """Return the drivers of every net as lists of (instance, pin), an input port as (None, port)."""
    drivers = defaultdict(list)
    for direction, width, name in netlist.ports:
        if direction != "input":
            continue
        bits = [f"{name}[{index}]" for index in range(min(width), max(width) + 1)] if width else [name]
        for bit in bits:
            drivers[bit].append((None, bit))
    for instance, (cell, pins) in netlist.instances.items():
        ports = directions.get(cell, {})
        for pin, nets in pins.items():
            direction = ports.get(pin)
            if direction is None:
                raise CheckError(f"{instance}: pin {pin} is not a port of the {cell} model")
            if direction == "input":
                continue
            for bit, net in enumerate(reversed(nets)):
                drivers[net].append((instance, pin if len(nets) == 1 else f"{pin}[{bit}]"))
    for left, right in netlist.assigns:
        if len(left) != len(right):
            raise CheckError(f"assign of {len(right)} bits to {len(left)}")
        for target, source in zip(left, right):
            drivers[target].append(("assign", source))
    return drivers


def trace_chains(netlist, drivers, chains, verdict, prefix=""):
    """Walk each chain back from scan_out through SI, latch D and buffers, compare it with the list, and
    return the chains that differ."""
    on_chain = set()
    failed = []
    for chain in chains:
        label = f"{prefix}trace chain {chain['index']}"
        net = chain["scan_out"]
        cells = []
        passes = Counter()
        inversions = 0
        start = None
        problem = None
        seen = set()
        while problem is None:
            if net in seen:
                problem = f"loop at net {net}"
                break
            seen.add(net)
            sources = drivers.get(net, [])
            if len(sources) != 1:
                problem = f"net {net} has {len(sources)} drivers"
                break
            instance, pin = sources[0]
            if instance is None:
                start = pin
                break
            if instance == "assign":
                net = pin
                continue
            cell, pins = netlist.instances[instance]
            if SCAN_FLOP_PATTERN.match(cell) and pin == "QN":
                cells.append(("flop", instance))
                inversions += 1
                following = "SI"
            elif LATCH_PATTERN.match(cell) and pin == "Q":
                cells.append(("latch", instance))
                following = "D"
            elif PASS_PATTERN.match(cell):
                passes["inverters" if INVERT_PATTERN.match(cell) else "buffers"] += 1
                inversions += 1 if INVERT_PATTERN.match(cell) else 0
                following = "A"
            else:
                problem = f"net {net} is driven by {cell} {instance}/{pin}"
                break
            if len(pins.get(following, [])) != 1:
                problem = f"{instance}/{following} is not connected"
                break
            net = pins[following][0]
        cells.reverse()
        on_chain.update(instance for _, instance in cells)
        listed = [(kind, instance) for kind, _, instance in chain["cells"]]
        flops = sum(1 for kind, _ in cells if kind == "flop")
        inverted = inversions % 2 == 1
        summary = (f"{start or '?'} to {chain['scan_out']}, {flops} flops, {len(cells) - flops} lockup latches, "
                   f"{passes['buffers']} buffers, {passes['inverters']} inverters, {'inverted' if inverted else 'true'}")
        if problem is None and start != chain["scan_in"]:
            problem = f"starts at {start}, listed from {chain['scan_in']}"
        if problem is None and cells != listed:
            position = next((index for index, pair in enumerate(zip(cells, listed)) if pair[0] != pair[1]),
                            min(len(cells), len(listed)))
            found = cells[position][1] if position < len(cells) else "the end of the chain"
            wanted = listed[position][1] if position < len(listed) else "the end of the chain"
            problem = f"{len(cells)} cells against {len(listed)} listed, first difference at position {position}: " \
                      f"{found} where the list has {wanted}"
        if problem is None and inverted != (chain["flops"] % 2 == 1):
            problem = f"polarity {'inverted' if inverted else 'true'} against {chain['flops']} listed flops"
        if problem:
            verdict.record(label, "FAIL", f"{summary}: {problem}")
            failed.append(chain["index"])
        else:
            verdict.passed(label, f"{summary}, order as listed")

    # Find scan flops on no traced chain
    flops = [instance for instance, (cell, _) in netlist.instances.items() if SCAN_FLOP_PATTERN.match(cell)]
    missing = [instance for instance in flops if instance not in on_chain]
    if missing:
        verdict.failed(f"{prefix}trace: every scan flop on a chain", f"{len(missing)} of {len(flops)} on no chain: "
                       + ", ".join(missing[:5]) + (" ..." if len(missing) > 5 else ""),
                       label=f"{prefix}{len(missing)} scan flop{'s' if len(missing) != 1 else ''} on no chain")
    else:
        verdict.passed(f"{prefix}trace: every scan flop on a chain", f"{len(flops)} scan flops")
    return failed


def make_patterns(chains, cycles):
    """Give every chain its own pseudo-random stream, with both values at every chain position."""
    streams = {}
    longest = max(chain["flops"] for chain in chains)
    for chain in chains:
        generator = random.Random(f"{SEED} {chain['index']}")
        while True:
            bits = [generator.getrandbits(1) for _ in range(cycles)]
            # Check both values in every window that one chain position sees after the flush
            window = cycles - longest
            ones = [0]
            for bit in bits:
                ones.append(ones[-1] + bit)
            if all(0 < ones[start + window] - ones[start] < window for start in range(0, longest + 1)):
                break
        streams[chain["scan_in"]] = bits
    return streams


def testbench(netlist, cycles, pattern_file, scan_in_width):
    """Write a bench that holds test mode and shift and prints scan_out once per cycle."""
    lines = ["// Generated by scripts/scan_shift.py", "`timescale 1ns/1ps", "", "module scan_shift_tb;", ""]
    for direction, width, name in netlist.ports:
        lines.append(f"  logic {f'[{width[0]}:{width[1]}] ' if width else ''}{name};")
    lines += [f"  logic [{scan_in_width - 1}:0] pattern [0:{cycles - 1}];", "  integer cycle;", "",
              f"  {TOP} dut (.*);", "", "  initial begin", f'    $readmemh("{pattern_file}", pattern);', ""]
    lines.append("    // Hold test mode and shift, resets deasserted, other inputs low")
    for direction, width, name in netlist.ports:
        if direction == "input" and name not in CLOCKS and name != "scan_in":
            value = "'1" if name in HELD_HIGH else "'0"
            lines.append(f"    {name} = {value};")
    for clock in CLOCKS:
        lines.append(f"    {clock} = 1'b0;")
    lines.append("    scan_in = '0;")
    quarter = PERIOD_NS / 4
    lines += ["", "    // Sample and drive mid-way through the low phase, then pulse both clocks in phase",
              f"    for (cycle = 0; cycle < {cycles}; cycle = cycle + 1) begin",
              f"      #{quarter:g};", '      $display("SHIFT %0d %b", cycle, scan_out);', "      scan_in = pattern[cycle];",
              f"      #{quarter:g};"]
    lines += [f"      {clock} = 1'b1;" for clock in CLOCKS]
    lines.append(f"      #{2 * quarter:g};")
    lines += [f"      {clock} = 1'b0;" for clock in CLOCKS]
    lines += ["    end", f'    $display("SHIFT done %0d", {cycles});', "    $finish;", "  end", "", "endmodule", ""]
    return "\n".join(lines)


def run_tool(command, timeout, log, cwd, verdict, what):
    """Run one tool with a time limit, keep its output, and return it."""
    started = time.monotonic()
    try:
        completed = subprocess.run(command, capture_output=True, text=True, timeout=timeout, cwd=cwd)
    except FileNotFoundError:
        raise CheckError(f"{command[0]} is not installed")
    except subprocess.TimeoutExpired as error:
        log.write_text((error.stdout or b"").decode(errors="replace") if isinstance(error.stdout, bytes)
                       else (error.stdout or ""))
        raise CheckError(f"{what} timed out after {timeout} s (log {log})")
    log.write_text(completed.stdout + completed.stderr)
    elapsed = time.monotonic() - started
    if completed.returncode != 0:
        tail = (completed.stdout + completed.stderr).strip().splitlines()[-10:]
        for line in tail:
            verdict.step(f"  {line}")
        raise CheckError(f"{what} exit {completed.returncode} after {elapsed:.0f} s (log {log})")
    verdict.step(f"{what} finished in {elapsed:.0f} s")
    return completed.stdout


def simulate(netlist, models, chains, output, simulator, verdict):
    """Compile and run the shift, and return the scan_out samples as one string per cycle."""
    longest = max(chain["flops"] for chain in chains)
    cycles = 2 * longest + MARGIN
    widths = {name: width for _, width, name in netlist.ports}
    for port in ("scan_in", "scan_out") + CLOCKS + HELD_HIGH:
        if port not in widths:
            raise CheckError(f"the netlist has no port {port}")
    scan_in_width = widths["scan_in"][0] - widths["scan_in"][1] + 1
    streams = make_patterns(chains, cycles)
    pattern_file = output / "pattern.hex"
    with open(pattern_file, "w") as handle:
        for cycle in range(cycles):
            word = 0
            for port, bits in streams.items():
                word |= bits[cycle] << int(port[len("scan_in["):-1])
            handle.write(f"{word:0{(scan_in_width + 3) // 4}x}\n")
    bench = output / "scan_shift_tb.sv"
    bench.write_text(testbench(netlist, cycles, pattern_file, scan_in_width))
    verdict.step(f"pattern: {cycles} cycles on every scan_in, each chain its own seeded stream, "
                 f"both values at every chain position after the flush")
    verdict.step(f"shift: {cycles} cycles at {PERIOD_NS:g} ns, clk_bb and clk_ring in phase, test_mode and scan_en high")
    verdict.step("resets: rst_bb_n and rst_ring_n held high (deasserted) from time zero and never asserted")
    sources = [str(path) for path in models] + [str(netlist.path), str(bench)]

    if simulator == "verilator":
        objects = output / "obj"
        shutil.rmtree(objects, ignore_errors=True)
        command = ["verilator", "--binary", "--timing", "-j", str(THREADS), "--top-module", "scan_shift_tb",
                   "--Mdir", str(objects), "-o", "scan_shift_tb", "-Wno-fatal", "-Wno-lint", "-Wno-style",
                   "-Wno-MULTIDRIVEN", "-Wno-UNOPTFLAT", "-Wno-TIMESCALEMOD",
                   "--x-assign", "unique", "--x-initial", "unique",
                   "-MAKEFLAGS", "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0"] + sources
        verdict.step(f"compiling {len(netlist.instances)} instances with verilator -j {THREADS}")
        run_tool(command, COMPILE_TIMEOUT, output / "compile.log", output, verdict, "verilator")
        runs = [[str(objects / "scan_shift_tb"), "+verilator+rand+reset+2", f"+verilator+seed+{seed}"] for seed in (1, 2)]
    else:
        image = output / "scan_shift_tb.vvp"
        image.unlink(missing_ok=True)
        command = ["iverilog", "-g2012", "-o", str(image), "-s", "scan_shift_tb"] + sources
        verdict.step(f"compiling {len(netlist.instances)} instances with iverilog")
        run_tool(command, COMPILE_TIMEOUT, output / "compile.log", output, verdict, "iverilog")
        runs = [["vvp", "-n", str(image)]]
    results = []
    for number, run in enumerate(runs, 1):
        log = output / (f"simulation_{number}.log" if len(runs) > 1 else "simulation.log")
        verdict.step(f"simulating with {simulator}" + (f", state and undriven nets random (seed {number})"
                                                        if len(runs) > 1 else ", four-state"))
        stdout = run_tool(run, RUN_TIMEOUT, log, output, verdict, "simulation")
        samples = {}
        for line in stdout.splitlines():
            match = re.match(r"^SHIFT (\d+) ([01xzXZ]+)$", line)
            if match:
                samples[int(match.group(1))] = match.group(2).lower()
        if f"SHIFT done {cycles}" not in stdout or sorted(samples) != list(range(cycles)):
            raise CheckError(f"the simulation printed {len(samples)} of {cycles} samples (log {log})")
        results.append([samples[cycle] for cycle in range(cycles)])

    # Mark a bit that differs between the two random starts as unknown, since a two-state run shows no X
    merged = ["".join(bits[0] if len(set(bits)) == 1 else "x" for bits in zip(*words)) for words in zip(*results)]
    return merged, streams, cycles


def judge_shift(chains, samples, streams, cycles, verdict, prefix=""):
    """Find each scan_out's latency and polarity, compare every bit after the flush, and return the chains
    that fail."""
    failed = []
    width = len(samples[0])
    full = (1 << cycles) - 1
    observed = {}
    for index in range(width):
        value = 0
        unknown = 0
        for cycle, word in enumerate(samples):
            bit = word[width - 1 - index]
            if bit == "1":
                value |= 1 << cycle
            elif bit != "0":
                unknown |= 1 << cycle
        observed[f"scan_out[{index}]"] = (value, unknown)
    inputs = {port: sum(bit << cycle for cycle, bit in enumerate(bits)) for port, bits in streams.items()}

    def compare(port, source, lag, inverted):
        value, unknown = observed[port]
        window = full & ~((1 << lag) - 1)
        expected = (inputs[source] << lag) ^ (full if inverted else 0)
        wrong = (value ^ expected) & window & ~unknown
        return wrong.bit_count(), (unknown & window).bit_count(), cycles - lag

    rows = []
    print(f"{NAME}: results")
    print(f"  {'chain':<6} {'in':<11} {'out':<12} {'length':>6} {'latency':>8} {'polarity':>9} {'expected':>9} "
          f"{'compared':>9} {'mismatch':>9} {'unknown':>8}  follows")
    for chain in chains:
        port = chain["scan_out"]
        if port not in observed:
            rows.append((chain["index"], f"{port} is not on the top", True))
            continue
        length = chain["flops"]
        inverted = chain["flops"] % 2 == 1
        wrong, unknown, compared = compare(port, chain["scan_in"], length, inverted)

        # Find the source and lag at which this scan_out matches exactly
        found = None
        for source in [chain["scan_in"]] + sorted(set(inputs) - {chain["scan_in"]}):
            for lag in range(0, cycles - MARGIN + 1):
                for polarity in (False, True):
                    if compare(port, source, lag, polarity)[:2] == (0, 0):
                        found = (source, lag, polarity)
                        break
                if found:
                    break
            if found:
                break
        latency = str(found[1]) if found else "none"
        polarity = ("inverted" if found[2] else "true") if found else "-"
        print(f"  {chain['index']:<6} {chain['scan_in']:<11} {port:<12} {length:>6} {latency:>8} {polarity:>9} "
              f"{'inverted' if inverted else 'true':>9} {compared:>9} {wrong:>9} {unknown:>8}  {found[0] if found else '-'}",
              flush=True)
        detail = f"latency {latency} against {length} listed, {polarity} against {'inverted' if inverted else 'true'}, " \
                 f"{compared} bits compared, {wrong} mismatches, {unknown} unknown"
        if found and found[0] != chain["scan_in"]:
            detail += f", {port} follows {found[0]}"
        elif not found:
            detail += f", {port} matches no scan_in at any lag"
        rows.append((chain["index"], detail, wrong or unknown or compared < length + MARGIN))
    for index, detail, bad in rows:
        verdict.record(f"{prefix}shift chain {index}", "FAIL" if bad else "PASS", detail)
        if bad:
            failed.append(index)
    return failed


def check_netlist(path, chains, output, simulator, verdict, prefix):
    """Trace and simulate one netlist against the chain list."""
    verdict.step(f"{prefix}netlist {path}")
    if not path.is_file():
        raise CheckError(f"{path} does not exist")
    started = time.monotonic()
    netlist = read_netlist(path)
    netlist.path = path
    if netlist.name != TOP:
        raise CheckError(f"{path} holds module {netlist.name}, not {TOP}")
    verdict.step(f"{len(netlist.instances)} instances of {len(set(cell for cell, _ in netlist.instances.values()))} "
                 f"cell types read in {time.monotonic() - started:.0f} s")
    output.mkdir(parents=True, exist_ok=True)
    models, directions = build_models(netlist, output, verdict)

    # Trace the chains
    drivers = connections(netlist, directions)
    traced = trace_chains(netlist, drivers, chains, verdict, prefix)
    if traced:
        verdict.labels.append(f"{prefix}trace chains " + " ".join(str(index) for index in traced))

    # Simulate the shift
    samples, streams, cycles = simulate(netlist, models, chains, output, simulator, verdict)
    shifted = judge_shift(chains, samples, streams, cycles, verdict, prefix)
    if shifted:
        verdict.labels.append(f"{prefix}shift chains " + " ".join(str(index) for index in shifted))


def main():
    parser = argparse.ArgumentParser(prog=NAME)
    parser.add_argument("netlist", nargs="?", default=str(NETLIST), help="final netlist")
    parser.add_argument("--chains", default=str(CHAINS), help="chain list written at stitching")
    parser.add_argument("--eco", nargs="?", const=str(ECO_NETLIST), help="also check the ECO netlist")
    parser.add_argument("--simulator", choices=("icarus", "verilator"), default="icarus")
    parser.add_argument("--output", default=str(OUTPUT), help="directory for models, bench and logs")
    args = parser.parse_args()
    verdict = Verdict(NAME)
    started = time.monotonic()
    try:
        chain_path = Path(args.chains).absolute()
        verdict.step(f"chain list {chain_path}")
        if not chain_path.is_file():
            raise CheckError(f"{chain_path} does not exist")
        chains = read_chains(chain_path)
        latches = sum(1 for chain in chains for kind, _, _ in chain["cells"] if kind == "latch")
        verdict.step(f"{len(chains)} chains, {sum(chain['flops'] for chain in chains)} flops, {latches} lockup latch{'es' if latches != 1 else ''}, "
                     f"{min(chain['flops'] for chain in chains)} to {max(chain['flops'] for chain in chains)} flops each")
        netlists = [("base", Path(args.netlist).absolute())]
        if args.eco:
            netlists.append(("eco", Path(args.eco).absolute()))
        for label, path in netlists:
            prefix = f"{label} " if len(netlists) > 1 else ""
            output = Path(args.output).absolute() / label if len(netlists) > 1 else Path(args.output).absolute()
            try:
                check_netlist(path, chains, output, args.simulator, verdict, prefix)
            except CheckError as error:
                verdict.failed(f"{prefix}netlist {path.name}", str(error), label=f"{prefix}{error}")
    except CheckError as error:
        verdict.failed("inputs", str(error), label=str(error))
    except Exception as error:
        traceback.print_exc()
        verdict.failed("crash", f"{type(error).__name__}: {error}", label=f"crash {type(error).__name__}: {error}")
    verdict.step(f"finished in {time.monotonic() - started:.0f} s")
    verdict.finish()


if __name__ == "__main__":
    main()
