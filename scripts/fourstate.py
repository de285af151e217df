#!/usr/bin/env python3
# Four-state reset check

import argparse
import json
import re
import shutil
import subprocess
import sys
from collections import Counter
from pathlib import Path

sys.dont_write_bytecode = True
sys.path.insert(0, str(Path(__file__).resolve().parent))
import checklib  # noqa: E402

NAME = "fourstate"
TOP = "murter_rrm"
RESET_NS = 80.0
WINDOW_NS = 2000.0
CLOCKS_PS = {"clk_bb": 904.2245, "clk_ring": 10000.0}
RESETS = ("rst_bb_n", "rst_ring_n")
DATA_OUTPUTS = {"pt_out_data", "m_rpt_tdata"}
QUALIFIED_OUTPUTS = {"ring_out_data": "ring_out_valid"}

# Icarus reports these and still simulates the construct exactly; any other "sorry" fails the check.
HARMLESS = {
    "constant selects in always_* processes are not fully supported":
        "the process wakes on every bit of the vector, which changes no value",
    "Case unique/unique0 qualities are ignored":
        "no run-time uniqueness check, which does not change a value",
}


def top_ports(path):
    """Return [(direction, range text, name)] from the top's ANSI port list."""
    text = re.sub(r"//[^\n]*", "", path.read_text())
    header = re.search(rf"module\s+{TOP}\b.*?\((.*?)\);", text, flags=re.S)
    if not header:
        raise RuntimeError(f"no port list for {TOP} in {path}")
    ports = []
    for declaration in header.group(1).split(","):
        declaration = declaration.strip()
        match = re.fullmatch(r"(input|output)\s+(?:logic|wire)?\s*(\[[^\]]+\])?\s*(\w+)", declaration)
        if not match:
            raise RuntimeError(f"cannot read the port declaration '{declaration}' of {TOP}")
        ports.append((match.group(1), match.group(2) or "", match.group(3)))
    return ports


def testbench(ports, window_ns):
    """Write a bench that holds both resets for their minimum length with the clocks running."""
    lines = ["`timescale 1ps/1fs", "", "module fourstate_tb;", "  import rrm_pkg::*;", ""]
    for direction, width, name in ports:
        lines.append(f"  logic {width + ' ' if width else ''}{name};")
    lines += ["  integer samples = 0;", "  integer unknown = 0;", "", f"  {TOP} dut (.*);", ""]
    lines.append("  // Clocks from time zero")
    for clock, period in CLOCKS_PS.items():
        lines.append(f"  initial {clock} = 1'b0;")
        lines.append(f"  always #({period / 2:.5f}) {clock} = ~{clock};")
    lines += ["", "  // Inputs idle, both resets held for their minimum length", "  initial begin",
              '    $timeformat(-9, 3, " ns", 0);']
    for direction, _, name in ports:
        if direction == "input" and name not in CLOCKS_PS:
            lines.append(f"    {name} = '0;")
    lines.append(f"    #({RESET_NS * 1000:.1f});")
    for reset in RESETS:
        lines.append(f"    {reset} = 1'b1;")
    lines.append(f"    #({window_ns * 1000:.1f});")
    lines.append('    $display("FOURSTATE done %0d samples %0d unknown", samples, unknown);')
    lines.append("    $finish;")
    lines.append("  end")
    lines += ["", "  // Sample every control output at each falling clock edge once the resets are released"]
    controls = [(name, clock_of(name)) for direction, _, name in ports
                if direction == "output" and name not in DATA_OUTPUTS]
    for clock in CLOCKS_PS:
        lines.append(f"  always @(negedge {clock}) begin")
        lines.append(f"    if ($realtime >= {RESET_NS * 1000:.1f}) begin")
        for name, domain in controls:
            if domain != clock:
                continue
            condition = f"(^{name}) === 1'bx"
            if name in QUALIFIED_OUTPUTS:
                condition = f"{QUALIFIED_OUTPUTS[name]} === 1'b1 && {condition}"
            lines.append("      samples = samples + 1;")
            lines.append(f"      if ({condition}) begin")
            lines.append("        unknown = unknown + 1;")
            lines.append(f'        $display("FOURSTATE unknown %t {name} %b", $realtime, {name});')
            lines.append("      end")
        lines.append("    end")
        lines.append("  end")
    lines += ["", "endmodule", ""]
    return "\n".join(lines), controls


def clock_of(name):
    return "clk_ring" if name.startswith("ring_") else "clk_bb"


def main():
    parser = argparse.ArgumentParser(prog=NAME)
    parser.add_argument("--patch", help="apply this patch to a copy of the RTL first")
    parser.add_argument("--window", type=float, default=WINDOW_NS, help="ns checked after the resets are released")
    parser.add_argument("--output", default=str(checklib.BUILD / "fourstate"))
    args = parser.parse_args(checklib.arguments())
    verdict = checklib.Verdict(NAME)
    output = Path(args.output).absolute()
    root = checklib.REPOSITORY

    # Collect the sources, from a patched copy when asked
    with open(root / "design.json") as handle:
        design = json.load(handle)
    sources = [root / name for name in design["files"]]
    models = sorted((root / "sim").glob("*.v"))
    if args.patch:
        patch = Path(args.patch).resolve()
        copy = output / "patched"
        shutil.rmtree(copy, ignore_errors=True)
        (copy / "rtl").mkdir(parents=True)
        for source in sources:
            shutil.copy2(source, copy / source.relative_to(root))
        completed = subprocess.run(["patch", "-p1", "-d", str(copy), "-i", str(patch)], capture_output=True, text=True)
        if completed.returncode != 0:
            verdict.failed("patch", f"{patch} does not apply: {completed.stdout.strip()} {completed.stderr.strip()}")
            verdict.finish()
        verdict.step(f"applied {patch.name} to a copy in {copy}")
        sources = [copy / source.relative_to(root) for source in sources]
    missing = [str(path) for path in sources + models if not path.is_file()]
    if missing or not models:
        verdict.failed("sources", f"missing {' '.join(missing) or 'the simulation models'}")
        verdict.finish()

    output.mkdir(parents=True, exist_ok=True)
    top = next(path for path in sources if path.name == f"{TOP}.sv")
    ports = top_ports(top)
    bench, controls = testbench(ports, args.window)
    bench_file = output / "fourstate_tb.sv"
    bench_file.write_text("// Generated by scripts/fourstate.py\n" + bench)
    verdict.step(f"{len(ports)} ports, {len(controls)} control outputs checked: "
                 + ", ".join(name for name, _ in controls))

    # Compile with Icarus and sort its messages
    image = output / "fourstate_tb.vvp"
    image.unlink(missing_ok=True)
    command = ["iverilog", "-g2012", "-o", str(image), "-s", "fourstate_tb"] + \
        [str(path) for path in sources + models] + [str(bench_file)]
    verdict.step(f"compiling {len(sources)} RTL files and {len(models)} models with iverilog -g2012")
    try:
        completed = subprocess.run(command, capture_output=True, text=True, timeout=600)
    except FileNotFoundError:
        verdict.failed("compile", "iverilog is not installed")
        verdict.finish()
    messages = (completed.stdout + completed.stderr).splitlines()
    (output / "compile.log").write_text("\n".join(messages) + "\n")
    accepted = Counter()
    refused = []
    for line in messages:
        if "sorry" in line:
            reason = next((key for key in HARMLESS if key in line), None)
            if reason:
                accepted[reason] += 1
            else:
                refused.append(line)
        elif re.search(r"\berror\b", line, flags=re.I) or "syntax error" in line:
            refused.append(line)
    for reason, count in accepted.items():
        verdict.step(f"accepted {count} x '{reason}': {HARMLESS[reason]}")
    for line in refused[:20]:
        verdict.step(f"  {line}")
    if completed.returncode != 0 or refused or not image.is_file():
        verdict.failed("compile", f"iverilog exit {completed.returncode}, {len(refused)} constructs or errors refused "
                                  f"(log {output / 'compile.log'})")
        verdict.finish()
    verdict.passed("compile", f"{len(messages)} messages, all of known harmless kinds")

    # Simulate and read the samples
    verdict.step(f"simulating {RESET_NS:g} ns of reset and {args.window:g} ns after it")
    completed = subprocess.run(["vvp", "-n", str(image)], capture_output=True, text=True, timeout=900, cwd=output)
    (output / "simulation.log").write_text(completed.stdout + completed.stderr)
    unknown = [line for line in completed.stdout.splitlines() if line.startswith("FOURSTATE unknown")]
    done = re.search(r"FOURSTATE done (\d+) samples (\d+) unknown", completed.stdout)
    if completed.returncode != 0 or not done:
        verdict.failed("simulation", f"vvp exit {completed.returncode} without a summary (log {output / 'simulation.log'})")
        verdict.finish()
    per_output = Counter(line.split()[4] for line in unknown)
    for line in unknown[:10]:
        verdict.step(f"  {line[len('FOURSTATE '):]}")
    samples = int(done.group(1))
    verdict.judge("no control output unknown after both resets", samples > 0 and not unknown,
                  f"{samples} samples over {args.window:g} ns, {len(unknown)} unknown"
                  + (" (" + ", ".join(f"{name} {count}" for name, count in per_output.most_common()) + ")" if unknown else ""))
    verdict.finish()


if __name__ == "__main__":
    checklib.run(NAME, main)
