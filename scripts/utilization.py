#!/usr/bin/env python3
# Core utilization and outline

import argparse
import sys
from collections import Counter
from pathlib import Path

sys.dont_write_bytecode = True
sys.path.insert(0, str(Path(__file__).resolve().parent))
import checklib  # noqa: E402

NAME = "utilization"
TARGET_PCT = 52.0
# The outline grows in steps of 2.16 um in height (and twice that in width), which moves the utilization
# of a 120 um high core by about 1.8 points a step. The nearest step lies within 1 point of the target.
TOLERANCE_PCT = 1.0
ASPECT = 2.0
ASPECT_TOLERANCE = 0.01


def measure(block):
    """Return the areas in um2 by kind and the core's size."""
    areas = Counter()
    counts = Counter()
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.isBlock():
            kind = "macro"
        elif checklib.is_fill(master):
            kind = "fill"
        elif checklib.is_tap(master):
            kind = "tap"
        else:
            kind = "cell"
        areas[kind] += checklib.master_area(master, block)
        counts[kind] += 1
    return areas, counts


def main():
    checklib.ensure_openroad()
    parser = argparse.ArgumentParser(prog=NAME)
    parser.add_argument("database")
    args = parser.parse_args(checklib.arguments())
    verdict = checklib.Verdict(NAME)
    db, block = checklib.load_block(args.database, verdict)

    areas, counts = measure(block)
    core = block.getCoreArea()
    die = block.getDieArea()
    dbu = block.getDbUnitsPerMicron()
    core_width = core.dx() / dbu
    core_height = core.dy() / dbu
    core_area = core_width * core_height
    if core_area <= 0:
        verdict.failed("core", "the core has no area")
        verdict.finish()

    # Print the areas
    print(f"{'kind':<8} {'cells':>8} {'area_um2':>12}")
    for kind in ("cell", "tap", "macro", "fill"):
        print(f"{kind:<8} {counts[kind]:>8} {areas[kind]:>12.1f}")
    covered = areas["cell"] + areas["tap"] + areas["macro"]
    print(f"core {core_width:.3f} x {core_height:.3f} um = {core_area:.1f} um2, covered {covered:.1f} um2")

    unplaced = sum(1 for inst in block.getInsts() if not inst.isPlaced())
    if unplaced:
        verdict.step(f"note: {unplaced} instances are not placed, and their area counts all the same")

    utilization = 100.0 * covered / core_area
    verdict.judge(f"utilization {TARGET_PCT:g} +/- {TOLERANCE_PCT:g} %", abs(utilization - TARGET_PCT) <= TOLERANCE_PCT,
                  f"{utilization:.2f} % (cells and taps {areas['cell'] + areas['tap']:.1f} um2, macros "
                  f"{areas['macro']:.1f} um2, over a core of {core_area:.1f} um2; fill {areas['fill']:.1f} um2 not counted)")

    # Judge the outline, which is the die, and print the core's ratio beside it
    die_width = die.dx() / dbu
    die_height = die.dy() / dbu
    ratio = die_width / die_height
    verdict.step(f"die {die_width:.3f} x {die_height:.3f} um, ratio {ratio:.4f}; core ratio {core_width / core_height:.4f}")
    verdict.judge("outline 2:1, long side east-west",
                  die_width > die_height and abs(ratio / ASPECT - 1.0) <= ASPECT_TOLERANCE,
                  f"die {die_width:.3f} x {die_height:.3f} um, {ratio:.4f}:1 (within {100 * ASPECT_TOLERANCE:g} % of 2:1)")
    verdict.finish()


if __name__ == "__main__":
    checklib.run(NAME, main)
