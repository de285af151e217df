#!/usr/bin/env python3
# Damaged copies of the hand-off views

import argparse
import re
import shutil
import sys
from pathlib import Path

sys.dont_write_bytecode = True
sys.path.insert(0, str(Path(__file__).resolve().parent))
import checklib  # noqa: E402

NAME = "handoff_fault"
DESIGN = "murter_rrm"
MOVED_PIN = "pt_out_data[0]"
SHIFTED_OUTPUT = "pt_out_data[0]"
SHIFT_PS = 20.0
HELD_INPUT = "pt_in_data[137]"
# The fifth reserved M7 track: first track at 0.016 um, every fourth of a 0.064 um step
RESERVED_X = 0.016 + 4 * 4 * 0.064
M7_WIDTH = 0.032


def pin_block(text, pin):
    """Start and end of one PIN group of a LEF macro."""
    start = text.index(f"  PIN {pin}\n")
    end = text.index(f"  END {pin}\n", start)
    return start, end


def plant_edge(views, output):
    """Move one east pin of the LEF onto the west edge, at the same height."""
    text = (views / f"{DESIGN}.lef").read_text()
    start, end = pin_block(text, MOVED_PIN)
    group = text[start:end]
    match = re.search(r"RECT\s+([\d.]+) ([\d.]+) ([\d.]+) ([\d.]+) ;", group)
    x0, y0, x1, y1 = (float(value) for value in match.groups())
    moved = group.replace(match.group(0), f"RECT  0 {y0:g} {x1 - x0:g} {y1:g} ;")
    path = output / "edge.lef"
    path.write_text(text[:start] + moved + text[end:])
    print(f"{NAME}: {path}: {MOVED_PIN} moved from x {x0:g}-{x1:g} um to the west edge")


def plant_track(views, output):
    """Add an M7 obstruction over one reserved track, full height."""
    text = (views / f"{DESIGN}.lef").read_text()
    height = re.search(r"SIZE ([\d.]+) BY ([\d.]+) ;", text).group(2)
    left = RESERVED_X - M7_WIDTH / 2
    rect = f"     RECT  {left:.3f} 0 {left + M7_WIDTH:.3f} {height} ;\n"
    marker = "    LAYER M7 ;\n"
    position = text.index(marker, text.index("  OBS")) + len(marker)
    path = output / "track.lef"
    path.write_text(text[:position] + rect + text[position:])
    print(f"{NAME}: {path}: M7 obstruction at x {left:.3f}-{left + M7_WIDTH:.3f} um over the track at {RESERVED_X:.3f} um")


def copy_views(views, output, label):
    folder = output / label
    folder.mkdir(parents=True, exist_ok=True)
    for path in views.glob(f"{DESIGN}_*.lib"):
        shutil.copyfile(path, folder / path.name)
    return folder


def plant_shift(views, output):
    """Add 20 ps to one output's clock-to-output tables in the SS view."""
    folder = copy_views(views, output, "shift")
    path = folder / f"{DESIGN}_func_ss.lib"
    text = path.read_text()
    start = text.index(f'pin("{SHIFTED_OUTPUT}")')
    end = text.index("\n    }\n", start)
    group = text[start:end]

    def shifted(match):
        values = ",".join(f"{float(value) + SHIFT_PS:.5f}" for value in match.group(2).split(","))
        return f'{match.group(1)}values("{values}")'

    group = re.sub(r'((?:cell_rise|cell_fall)\(template_\d+\) \{\s*index_1\("[^"]*"\);\s*)values\("([^"]*)"\)',
                   shifted, group)
    path.write_text(text[:start] + group + text[end:])
    print(f"{NAME}: {path}: clock to output of {SHIFTED_OUTPUT} {SHIFT_PS:+g} ps")


def plant_bit(views, output):
    """Take 20 ps off one input bit's hold constraints in the TT view."""
    folder = copy_views(views, output, "bit")
    path = folder / f"{DESIGN}_func_tt.lib"
    text = path.read_text()
    start = text.index(f'pin("{HELD_INPUT}")')
    end = text.index("\n    }\n", start)
    group = text[start:end]
    hold_start = group.index("timing_type : hold_rising")
    hold_end = group.index("\n      }\n", hold_start)

    def lowered(match):
        return f'{match.group(1)}values("{float(match.group(2)) - SHIFT_PS:.5f}")'

    hold = re.sub(r'((?:rise|fall)_constraint\(scalar\) \{\s*)values\("([^"]*)"\)', lowered, group[hold_start:hold_end])
    group = group[:hold_start] + hold + group[hold_end:]
    path.write_text(text[:start] + group + text[end:])
    print(f"{NAME}: {path}: hold of {HELD_INPUT} {-SHIFT_PS:+g} ps")


def plant_corner(views, output):
    """Give both FF views the SS views' arcs under the FF header, as a session with both corners loaded would."""
    folder = copy_views(views, output, "corner")
    for mode in ("func", "shift"):
        fast = (views / f"{DESIGN}_{mode}_ff.lib").read_text()
        slow = (views / f"{DESIGN}_{mode}_ss.lib").read_text()
        header_end = fast.index("lu_table_template")
        arcs_start = slow.index("lu_table_template")
        path = folder / f"{DESIGN}_{mode}_ff.lib"
        path.write_text(fast[:header_end] + slow[arcs_start:])
        print(f"{NAME}: {path}: FF header over the SS arcs")


def main():
    parser = argparse.ArgumentParser(prog=NAME)
    parser.add_argument("kind", choices=("edge", "track", "shift", "bit", "corner"))
    parser.add_argument("views", help="the hand-off folder")
    parser.add_argument("--output", default=str(checklib.BUILD / "faults" / "handoff"))
    args = parser.parse_args(checklib.arguments())
    views = Path(args.views)
    output = Path(args.output)
    output.mkdir(parents=True, exist_ok=True)
    plants = {"edge": plant_edge, "track": plant_track, "shift": plant_shift, "bit": plant_bit, "corner": plant_corner}
    plants[args.kind](views, output)


if __name__ == "__main__":
    checklib.run(NAME, main)
