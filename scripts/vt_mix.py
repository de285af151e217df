#!/usr/bin/env python3
# Threshold-voltage mix

import argparse
import re
import sys
from collections import Counter
from pathlib import Path

sys.dont_write_bytecode = True
sys.path.insert(0, str(Path(__file__).resolve().parent))
import checklib  # noqa: E402

NAME = "vt_mix"
SLVT_LIMIT_PCT = 28.0
FLAVOURS = {"R": "RVT", "L": "LVT", "SL": "SLVT", "SRAM": "SRAM"}
MACROS = re.compile(r"^fakeram")
KEYWORDS = {"input", "output", "inout", "wire", "reg", "tri", "supply0", "supply1", "assign", "parameter",
            "localparam", "defparam", "specify", "endspecify", "genvar", "integer", "real", "time", "wand", "wor"}


def tokens(text):
    """Split structural Verilog into identifiers and punctuation, escaped names whole, attributes and comments dropped."""
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    text = re.sub(r"\(\*.*?\*\)", " ", text, flags=re.S)
    pattern = re.compile(r"\\\S+|[A-Za-z_][\w$]*|'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d[\w']*|\S")
    return pattern.findall(text)


def netlist_counts(path, verdict):
    """Count kit cells of every instance in a structural netlist, through its hierarchy."""
    words = tokens(Path(path).read_text())
    modules = {}
    order = []
    index = 0
    current = None
    problems = []
    while index < len(words):
        word = words[index]
        if word == "module":
            current = words[index + 1].lstrip("\\")
            modules[current] = Counter()
            order.append(current)
            index = words.index(";", index) + 1
            continue
        if word == "endmodule":
            current = None
            index += 1
            continue
        if current is None:
            problems.append(f"text outside a module near '{' '.join(words[index:index + 4])}'")
            index += 1
            continue
        end = words.index(";", index)
        statement = words[index:end]
        index = end + 1
        if statement[0] in KEYWORDS:
            continue
        # An instance reads TYPE [#(...)] NAME ( ... )
        position = 1
        if statement[position:position + 1] == ["#"]:
            depth = 0
            position += 1
            while position < len(statement):
                depth += {"(": 1, ")": -1}.get(statement[position], 0)
                position += 1
                if depth == 0:
                    break
        if position + 1 >= len(statement) or statement[position + 1] != "(" or statement[-1] != ")":
            problems.append(f"unparsed statement in {current}: {' '.join(statement[:8])}")
            continue
        modules[current][statement[0].lstrip("\\")] += 1
    if problems:
        for problem in problems[:10]:
            verdict.step(problem)
        verdict.failed("netlist", f"{len(problems)} statements not understood in {path}")
        verdict.finish()
    instantiated = {name for counts in modules.values() for name in counts}
    tops = [name for name in order if name not in instantiated]
    if len(tops) != 1:
        verdict.failed("netlist", f"expected one top module, found {', '.join(tops) or 'none'}")
        verdict.finish()
    verdict.step(f"{len(modules)} modules, top {tops[0]}")

    flattened = Counter()
    unknown = Counter()

    def expand(module, factor, depth):
        if depth > 64:
            raise RuntimeError(f"module {module} instantiates itself")
        for name, count in modules[module].items():
            if name in modules:
                expand(name, factor * count, depth + 1)
            elif checklib.KIT_CELL_PATTERN.match(name) or MACROS.match(name):
                flattened[name] += factor * count
            else:
                unknown[name] += factor * count

    expand(tops[0], 1, 0)
    if unknown:
        verdict.failed("netlist", "cells that are neither modules nor kit cells: "
                       + ", ".join(f"{name} x{count}" for name, count in unknown.most_common(5)))
        verdict.finish()
    return flattened


def database_counts(path, verdict):
    checklib.ensure_openroad()
    _, block = checklib.load_block(path, verdict)
    counts = Counter()
    for inst in block.getInsts():
        counts[inst.getMaster().getName()] += 1
    return counts


def main():
    args_list = checklib.arguments()
    parser = argparse.ArgumentParser(prog=NAME)
    parser.add_argument("design", help="database (.odb) or structural netlist (.v)")
    args = parser.parse_args(args_list)
    verdict = checklib.Verdict(NAME)
    path = Path(args.design)
    if not path.is_file():
        verdict.failed("input", f"{path} does not exist")
        verdict.finish()
    if path.suffix == ".odb":
        counts = database_counts(path, verdict)
    elif path.suffix in (".v", ".sv"):
        verdict.step(f"reading {path}")
        counts = netlist_counts(path, verdict)
    else:
        verdict.failed("input", f"{path} is neither a database (.odb) nor a netlist (.v)")
        verdict.finish()

    # Count by flavour, leaving out the cells without logic
    flavours = Counter()
    physical = Counter()
    macros = 0
    unknown = Counter()
    for name, count in counts.items():
        match = checklib.KIT_CELL_PATTERN.match(name)
        if MACROS.match(name):
            macros += count
        elif not match:
            unknown[name] += count
        elif checklib.FILL_PATTERN.match(name) or checklib.TAP_PATTERN.match(name):
            physical[FLAVOURS[match.group(2)]] += count
        else:
            flavours[FLAVOURS[match.group(2)]] += count
    if unknown:
        verdict.failed("cells", "masters of no known flavour: "
                       + ", ".join(f"{name} x{count}" for name, count in unknown.most_common(5)))
        verdict.finish()
    total = sum(flavours.values())
    if total == 0:
        verdict.failed("cells", "no standard cell found")
        verdict.finish()
    print(f"{'flavour':<8} {'cells':>8} {'share':>8}")
    for flavour in FLAVOURS.values():
        print(f"{flavour:<8} {flavours[flavour]:>8} {100.0 * flavours[flavour] / total:>7.2f}%")
    print(f"{'total':<8} {total:>8}")
    verdict.step(f"not counted: {sum(physical.values())} taps, fill and decap "
                 f"({', '.join(f'{key} {value}' for key, value in sorted(physical.items())) or 'none'}), {macros} macros")

    share = 100.0 * flavours["SLVT"] / total
    verdict.judge(f"SLVT share at most {SLVT_LIMIT_PCT:g} %", share <= SLVT_LIMIT_PCT,
                  f"{flavours['SLVT']} of {total} standard cells, {share:.2f} %")
    verdict.finish()


if __name__ == "__main__":
    checklib.run(NAME, main)
