#!/usr/bin/env python3
# Cell census by unit

import argparse
import re
import sys
from collections import Counter, defaultdict
from pathlib import Path

sys.dont_write_bytecode = True
sys.path.insert(0, str(Path(__file__).resolve().parent))
import checklib  # noqa: E402

NAME = "cell_census"

# Names that the flow gives the cells it inserts
INSERTED = [
    ("clock tree", re.compile(r"^(clkbuf_|delaybuf_|clkload\d+$)")),
    ("hold buffers", re.compile(r"^hold\d+$")),
    ("repair buffers", re.compile(r"^(place|wire|load_slew|eco_slew_buf)\d+$")),
    ("port buffers", re.compile(r"^(input|output)\d+$")),
    ("scan lockup latch", re.compile(r"^scan_lockup_")),
]
LANE = re.compile(r"^(u_corr_bank)/g_group\[\d+\]\.g_member\[\d+\]\.g_lane\.u_lane/")


def origin(leaf, master):
    if master.startswith("TIE"):
        return "tie cells"
    for label, pattern in INSERTED:
        if pattern.match(leaf):
            return label
    return "logic"


def unit_of(name):
    lane = LANE.match(name)
    if lane:
        return lane.group(1) + " lanes"
    parts = name.split("/")
    return parts[0] if len(parts) > 1 else None


def main():
    parser = argparse.ArgumentParser(prog=NAME)
    parser.add_argument("database", help="final database (.odb)")
    args = parser.parse_args(checklib.arguments())
    verdict = checklib.Verdict(NAME)
    checklib.ensure_openroad()
    _, block = checklib.load_block(args.database, verdict)

    # Sort every instance into a unit and an origin
    cells = defaultdict(Counter)
    area = defaultdict(float)
    physical = Counter()
    physical_area = Counter()
    macros = 0
    for inst in block.getInsts():
        master = inst.getMaster()
        size = checklib.master_area(master, block)
        if master.isBlock():
            macros += 1
            continue
        if checklib.is_tap(master) or checklib.is_fill(master):
            kind = "taps" if checklib.is_tap(master) else re.match(r"^[A-Z]+", master.getName()).group(0).lower()
            physical[kind] += 1
            physical_area[kind] += size
            continue
        name = inst.getName().replace("\\", "")
        kind = origin(name.split("/")[-1], master.getName())
        unit = unit_of(name) or f"({kind})"
        cells[unit][kind] += 1
        area[unit] += size
    verdict.step(f"{sum(sum(c.values()) for c in cells.values())} standard cells, {macros} macros, "
                 f"{sum(physical.values())} taps, fill and decap")

    # Print units, then the cells without a module path
    kinds = ["logic", "repair buffers", "hold buffers", "tie cells"]
    print(f"{'unit':<28} {'logic':>7} {'repair':>7} {'hold':>6} {'tie':>5} {'total':>7} {'um2':>10}")
    units = sorted(unit for unit in cells if not unit.startswith("("))
    for unit in units + sorted(unit for unit in cells if unit.startswith("(")):
        counts = cells[unit]
        row = " ".join(f"{counts[kind]:>{width}}" for kind, width in zip(kinds, (7, 7, 6, 5)))
        print(f"{unit:<28} {row} {sum(counts.values()):>7} {area[unit]:>10.1f}")
    total = sum(sum(c.values()) for c in cells.values())
    print(f"{'standard cells':<28} {'':>28} {total:>7} {sum(area.values()):>10.1f}")
    for kind in sorted(physical):
        print(f"{kind + ' (not counted)':<28} {'':>28} {physical[kind]:>7} {physical_area[kind]:>10.1f}")

    unmatched = cells.get("(logic)", Counter())["logic"]
    verdict.judge("every cell without a module path is a known flow insertion", unmatched == 0,
                  f"{unmatched} unexplained")
    verdict.finish()


if __name__ == "__main__":
    checklib.run(NAME, main)
