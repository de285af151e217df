#!/usr/bin/env python3
# SRAM hold margin from the flop spread

import argparse
import math
import os
import re
import sys
from pathlib import Path

SRAM_HOLD_PS = 50.0
CELLS = ["DFFHQNx1", "DFFHQNx2", "DFFHQNx3", "SDFHx1", "SDFHx2", "SDFHx3", "SDFHx4"]
FLAVOURS = {"LVT": "L", "SLVT": "SL"}
CORNERS = ["TT", "SS", "FF"]
LIBRARY = "asap7sc7p5t_SEQ_{flavour}_{corner}_nldm_220123.lib"


def parse(text):
    """Read a Liberty file into nested groups of (type, arguments, attributes, children)."""
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = text.replace("\\\n", " ")
    token = re.compile(r'"[^"]*"|[{}();:,]|[^\s{}();:,"]+')
    words = token.findall(text)
    root = ("root", [], {}, [])
    stack = [root]
    position = 0
    while position < len(words):
        word = words[position]
        if word == "}":
            stack.pop()
            position += 1
            continue
        if position + 1 < len(words) and words[position + 1] == ":":
            value = words[position + 2].strip('"')
            stack[-1][2][word] = value
            position += 3
            if position < len(words) and words[position] == ";":
                position += 1
            continue
        if position + 1 < len(words) and words[position + 1] == "(":
            end = words.index(")", position)
            arguments = [item.strip('"') for item in words[position + 2:end] if item != ","]
            position = end + 1
            if position < len(words) and words[position] == "{":
                group = (word, arguments, {}, [])
                stack[-1][3].append(group)
                stack.append(group)
                position += 1
            else:
                stack[-1][2].setdefault(word, []).append(arguments)
                if position < len(words) and words[position] == ";":
                    position += 1
            continue
        position += 1
    return root


def numbers(values):
    return [float(item) for item in re.split(r"[,\s]+", values.strip()) if item]


def lookup(table, first, second):
    """Interpolate a 2-D table bilinearly, with index_1 the row and index_2 the column."""
    attributes = table[2]
    rows = numbers(attributes["index_1"][0][0])
    columns = numbers(attributes["index_2"][0][0])
    grid = [numbers(row) for row in attributes["values"][0]]

    def bracket(axis, value):
        for index in range(len(axis) - 1):
            if value <= axis[index + 1]:
                return index
        return len(axis) - 2

    row = bracket(rows, first)
    column = bracket(columns, second)
    row_weight = (first - rows[row]) / (rows[row + 1] - rows[row])
    column_weight = (second - columns[column]) / (columns[column + 1] - columns[column])
    low = grid[row][column] * (1 - column_weight) + grid[row][column + 1] * column_weight
    high = grid[row + 1][column] * (1 - column_weight) + grid[row + 1][column + 1] * column_weight
    return low * (1 - row_weight) + high * row_weight


def children(group, kind):
    return [child for child in group[3] if child[0] == kind]


def flop_figures(library, cell_name, clock_slew, data_slew, load):
    """Clock-to-QN delay and D hold of one flop, the worst edge and arc of each."""
    cells = [cell for cell in children(library, "cell") if cell[1][0] == cell_name]
    if not cells:
        raise SystemExit(f"sram_hold_margin: {cell_name} is not in the library")
    delay = None
    hold = None
    for pin in children(cells[0], "pin"):
        for timing in children(pin, "timing"):
            if timing[2].get("related_pin") != "CLK":
                continue
            kind = timing[2].get("timing_type")
            if pin[1][0] in ("QN", "Q") and kind == "rising_edge":
                for table in children(timing, "cell_rise") + children(timing, "cell_fall"):
                    value = lookup(table, clock_slew, load)
                    delay = value if delay is None else max(delay, value)
            if pin[1][0] == "D" and kind == "hold_rising":
                for table in children(timing, "rise_constraint") + children(timing, "fall_constraint"):
                    value = lookup(table, data_slew, clock_slew)
                    hold = value if hold is None else max(hold, value)
    if delay is None or hold is None:
        raise SystemExit(f"sram_hold_margin: {cell_name} lacks a CLK to QN arc or a D hold check")
    return delay, hold


def main():
    parser = argparse.ArgumentParser(description="Hold margin for the typical-only SRAM view, from the flops' corner spread")
    parser.add_argument("platform", nargs="?", default=os.environ.get("PLATFORM_DIR"),
                        help="ASAP7 platform folder (default $PLATFORM_DIR)")
    parser.add_argument("--clock-slew", type=float, default=20.0, help="clock pin slew, ps")
    parser.add_argument("--data-slew", type=float, default=20.0, help="D pin slew, ps")
    parser.add_argument("--load", type=float, default=2.88, help="QN load, fF")
    arguments = parser.parse_args()
    if not arguments.platform:
        raise SystemExit("sram_hold_margin: give the platform folder or set PLATFORM_DIR")
    folder = Path(arguments.platform) / "lib" / "NLDM"

    # Read the kit's SEQ libraries
    figures = {}
    for flavour, suffix in FLAVOURS.items():
        for corner in CORNERS:
            path = folder / LIBRARY.format(flavour=flavour, corner=corner)
            if not path.is_file():
                raise SystemExit(f"sram_hold_margin: {path} does not exist")
            print(f"sram_hold_margin: reading {path}", file=sys.stderr)
            library = children(parse(path.read_text()), "library")[0]
            for cell in CELLS:
                figures[cell, flavour, corner] = flop_figures(library, f"{cell}_ASAP7_75t_{suffix}", arguments.clock_slew,
                                                              arguments.data_slew, arguments.load)

    # Tabulate the spread against TT
    print(f"Flop spread against TT at {arguments.clock_slew:g} ps clock slew, {arguments.data_slew:g} ps D slew "
          f"and {arguments.load:g} fF on QN (estimate)")
    print(f"{'Cell':<10} {'Vt':<5} {'Corner':<6} {'CLK-QN ps':>9} {'ratio':>6} {'hold ps':>8} {'shift ps':>8}")
    scaled = {corner: (-math.inf, "") for corner in ("SS", "FF")}
    shifted = {corner: (-math.inf, "") for corner in ("SS", "FF")}
    for cell in CELLS:
        for flavour in FLAVOURS:
            typical_delay, typical_hold = figures[cell, flavour, "TT"]
            for corner in CORNERS:
                delay, hold = figures[cell, flavour, corner]
                ratio = delay / typical_delay
                shift = hold - typical_hold
                print(f"{cell:<10} {flavour:<5} {corner:<6} {delay:9.2f} {ratio:6.3f} {hold:8.2f} {shift:+8.2f}")
                if corner == "TT":
                    continue
                source = f"{cell} {flavour}"
                if SRAM_HOLD_PS * (ratio - 1.0) > scaled[corner][0]:
                    scaled[corner] = (SRAM_HOLD_PS * (ratio - 1.0), source)
                if shift > shifted[corner][0]:
                    shifted[corner] = (shift, source)

    # Take the larger of the scaled check and the flops' own hold shift, corner by corner
    for corner in ("SS", "FF"):
        print(f"{corner}: the {SRAM_HOLD_PS:g} ps check scaled by clock to QN moves by {scaled[corner][0]:+.1f} ps "
              f"({scaled[corner][1]}), the flops' hold by at most {shifted[corner][0]:+.1f} ps ({shifted[corner][1]})")
        implied = max(scaled[corner][0], shifted[corner][0], 0.0)
        print(f"SRAM hold margin at {corner}: {math.ceil(implied)} ps")


if __name__ == "__main__":
    main()
