#!/usr/bin/env python3
# Timing views against the routed layout

import argparse
import bisect
import re
import sys
from pathlib import Path

sys.dont_write_bytecode = True
sys.path.insert(0, str(Path(__file__).resolve().parent))
import checklib  # noqa: E402

NAME = "handoff_liberty"
DESIGN = "murter_rrm"
VIEWS = ("func_ss", "func_tt", "func_ff", "shift_ss", "shift_ff")
SCENES = {"ss": "slow", "tt": "typ", "ff": "fast"}
VOLTAGES = {"ss": 0.63, "tt": 0.70, "ff": 0.77}
TABLES = ("cell_rise", "cell_fall", "rise_constraint", "fall_constraint")
OUTPUT_KINDS = ("rising_edge", "falling_edge")
# The view's arcs are the timer's own figures, and its load tables are read back with the timer's
# linear interpolation, so the view and the layout agree to well under 0.01 ps. A swapped bit, a
# shifted table or another corner's figures show as tens of picoseconds.
TOLERANCE_PS = 2.0


class View:
    """Arcs of the block's Liberty cell: (pin, related pin, timing type) to {table name: (index, values)}."""

    def __init__(self, path):
        self.header = {}
        self.pins = []
        self.arcs = {}
        self.repeated = []
        pin = related = kind = table = None
        index = None
        for line in Path(path).read_text().splitlines():
            text = line.strip()
            match = re.match(r"^(library|nom_voltage|nom_temperature)\s*[(:]\s*([^);]+)", text)
            if match:
                self.header[match.group(1)] = match.group(2).strip()
                continue
            match = re.match(r'^pin\("?([^")]+)"?\)\s*\{', text)
            if match:
                pin = match.group(1)
                self.pins.append(pin)
                continue
            if text.startswith("timing()"):
                related = None
                kind = "combinational"
                continue
            match = re.match(r'^related_pin\s*:\s*"?([^";]+)"?', text)
            if match:
                related = match.group(1)
                continue
            match = re.match(r"^timing_type\s*:\s*(\w+)", text)
            if match:
                kind = match.group(1)
                continue
            match = re.match(r"^(\w+)\(", text)
            if match and match.group(1) in TABLES:
                table = match.group(1)
                index = None
                continue
            match = re.match(r'^index_1\("([^"]*)"\)', text)
            if match and table:
                index = [float(value) for value in match.group(1).split(",")]
                continue
            match = re.match(r'^values\("([^"]*)"\)', text)
            if match and table and pin:
                values = [float(value) for value in match.group(1).split(",")]
                tables = self.arcs.setdefault((pin, related, kind), {})
                if table in tables:
                    self.repeated.append(f"{pin} {related} {kind} {table}")
                tables[table] = (index, values)
                table = None

    def value(self, pin, related, kind, table, load=None):
        entry = self.arcs.get((pin, related, kind), {}).get(table)
        if entry is None:
            return None
        index, values = entry
        if index is None or len(values) == 1:
            return values[0]
        if load is None:
            return None
        # Interpolate along the load axis, and extrapolate from the end segments
        position = min(max(bisect.bisect_left(index, load), 1), len(index) - 1)
        x0, x1 = index[position - 1], index[position]
        y0, y1 = values[position - 1], values[position]
        return y0 + (y1 - y0) * (load - x0) / (x1 - x0)


def read_layout(path):
    """Every port's arcs as the view's corner times the layout: (pin, related, kind, table) to (ps, where)."""
    layout = {"ports": None, "arcs": {}, "loads": {}, "unread": []}
    for line in Path(path).read_text().splitlines():
        words = line.split()
        if not words or words[0].startswith("#"):
            continue
        if words[0] == "ports" and len(words) == 7:
            layout["ports"] = {"mode": words[1], "scene": words[2], "inputs": int(words[4]), "outputs": int(words[6])}
        elif words[0] == "arc" and len(words) == 7:
            related = None if words[2] == "-" else words[2]
            layout["arcs"][(words[1], related, words[3], words[4])] = (float(words[5]), words[6])
        elif words[0] == "load" and len(words) == 3:
            layout["loads"][words[1]] = float(words[2])
        else:
            layout["unread"].append(line)
    return layout


def read_sdc_path(path):
    """The SDC that the view's own session read."""
    for line in Path(path).read_text().splitlines():
        words = line.split()
        if len(words) == 2 and words[0] == "sdc":
            return Path(words[1])
    return None


def bus_name(pin):
    return re.sub(r"\[\d+\]$", "", pin)


def compare(view, layout, name, verdict):
    measured = layout["arcs"]
    loads = layout["loads"]
    rows = []
    absent = []
    for (pin, related, kind), tables in sorted(view.arcs.items(), key=str):
        for table in sorted(tables):
            key = (pin, related, kind, table)
            if key not in measured:
                absent.append(f"{pin} {kind} {table} from {related}: not on the layout")
                continue
            model = view.value(pin, related, kind, table, loads.get(pin))
            if model is None:
                absent.append(f"{pin} {kind} {table}: no load on the layout to read the table at")
                continue
            rows.append((key, model, measured[key][0]))
    for pin, related, kind, table in sorted(set(measured) - {row[0] for row in rows}, key=str):
        if (pin, related, kind) not in view.arcs or table not in view.arcs[(pin, related, kind)]:
            absent.append(f"{pin} {kind} {table} from {related}: not in the view")

    # Show each bus and arc type with its worst bit
    groups = {}
    for key, model, figure in rows:
        pin, _, kind, _ = key
        groups.setdefault((bus_name(pin), kind), []).append((abs(model - figure), model - figure, pin))
    verdict.step(f"{name}: {'ports':<22} {'arc':<20} {'tables':>6} {'worst ps':>10}  at")
    for (bus, kind), entries in sorted(groups.items()):
        _, difference, pin = max(entries)
        bits = sorted({int(re.search(r"\[(\d+)\]$", entry[2]).group(1)) for entry in entries
                       if re.search(r"\[(\d+)\]$", entry[2])})
        label = f"{bus}[{bits[-1]}:{bits[0]}]" if bits else bus
        verdict.step(f"{name}: {label:<22} {kind:<20} {len(entries):>6} {difference:>+10.4f}  {pin}")

    off = [(abs(model - figure), key, model, figure) for key, model, figure in rows
           if abs(model - figure) > TOLERANCE_PS]
    for _, (pin, related, kind, table), model, figure in sorted(off, key=str, reverse=True)[:20]:
        verdict.step(f"  {name}: {pin} {kind} {table} from {related}: view {model:.2f} ps, layout {figure:.2f} ps "
                     f"({model - figure:+.2f} ps, layout path at {measured[(pin, related, kind, table)][1]})")
    for line in absent[:20]:
        verdict.step(f"  {name}: {line}")
    if len(off) + len(absent) > 40:
        verdict.step(f"  {name}: {len(off) + len(absent) - 40} more not shown")

    arcs = {row[0][:3] for row in rows}
    ports = {row[0][0] for row in rows} | {row[0][1] for row in rows if row[0][2] == "combinational"}
    timed = {key[0] for key in measured} | {key[1] for key in measured if key[2] == "combinational"}
    quiet = [pin for pin in view.pins if pin not in ports and pin not in timed and pin not in ("VDD", "VSS")]
    verdict.step(f"{name}: {len(quiet)} ports without an arc in the view or on the layout: " + " ".join(quiet))
    if rows:
        _, (pin, related, kind, table), model, figure = max((abs(model - figure), key, model, figure)
                                                           for key, model, figure in rows)
        worst = f"worst {model - figure:+.4f} ps at {pin} {kind} {table}"
    else:
        worst = "nothing compared"
    verdict.judge(f"{name}: arcs of every port within {TOLERANCE_PS:g} ps of the layout",
                  rows and not off and not absent and not view.repeated,
                  f"{len(arcs)} arcs, {len(rows)} tables, {len(ports)} ports, {worst}, {len(off)} over, "
                  f"{len(absent)} on one side only, {len(view.repeated)} repeated")
    return rows


def main():
    parser = argparse.ArgumentParser(prog=NAME)
    parser.add_argument("views", help="folder of the views, murter_rrm_MODE_CORNER.lib")
    parser.add_argument("--references", required=True,
                        help="folder of each view's reference_MODE_CORNER.txt and ports_MODE_CORNER.txt")
    args = parser.parse_args(checklib.arguments())
    verdict = checklib.Verdict(NAME)
    views = {}
    layouts = {}
    for name in VIEWS:
        mode, corner = name.split("_")
        path = Path(args.views) / f"{DESIGN}_{name}.lib"
        reference = Path(args.references) / f"reference_{name}.txt"
        timing = Path(args.references) / f"ports_{name}.txt"
        missing = [str(file) for file in (path, reference, timing) if not file.is_file()]
        if missing:
            verdict.failed(f"{name}: view and layout timing present", " ".join(missing) + " missing")
            continue
        verdict.step(f"reading {path} and {timing}")
        view = View(path)
        layout = read_layout(timing)
        ports = layout["ports"]
        if not verdict.judge(f"{name}: layout timing of its mode and corner, every line read",
                             ports is not None and ports["mode"] == mode and ports["scene"] == SCENES[corner]
                             and not layout["unread"],
                             f"{timing.name}: {ports}, {len(layout['arcs'])} arcs, {len(layout['loads'])} loads, "
                             f"{len(layout['unread'])} lines not read"):
            continue
        views[name] = view
        layouts[name] = layout

        voltage = view.header.get("nom_voltage")
        verdict.judge(f"{name}: library of its corner", voltage is not None
                      and abs(float(voltage) - VOLTAGES[corner]) < 1e-6 and view.header.get("library") == f"{DESIGN}_{name}",
                      f"library {view.header.get('library')}, {voltage} V, {view.header.get('nom_temperature')} C "
                      f"(expected {VOLTAGES[corner]:g} V)")
        sdc = read_sdc_path(reference)
        drivers = [line for line in sdc.read_text().splitlines()
                   if line.strip().startswith("set_driving_cell")] if sdc and sdc.is_file() else None
        verdict.judge(f"{name}: written from an SDC without set_driving_cell", drivers == [],
                      f"{sdc}: " + ("not found" if drivers is None else f"{len(drivers)} set_driving_cell lines"))
        compare(view, layout, name, verdict)

    # Show that each fast view is not the slow view's numbers under another name
    for mode in ("func", "shift"):
        fast = views.get(f"{mode}_ff")
        slow = layouts.get(f"{mode}_ss")
        if fast is None or slow is None:
            verdict.failed(f"{mode}_ff: clock to output below the SS layout's", "a view or its layout timing is missing")
            continue
        same = []
        compared = 0
        for (pin, related, kind, table), (figure, _) in sorted(slow["arcs"].items(), key=str):
            if kind not in OUTPUT_KINDS:
                continue
            model = fast.value(pin, related, kind, table, slow["loads"].get(pin))
            compared += 1
            if model is None or model > figure - TOLERANCE_PS:
                same.append(f"{pin} {table}")
        verdict.step(f"{mode}_ff: {compared} clock-to-output tables against the SS layout, {len(same)} not below it")
        verdict.judge(f"{mode}_ff: clock to output below the SS layout's by more than {TOLERANCE_PS:g} ps",
                      compared and not same, f"{compared} tables, {len(same)} at the SS figure or above "
                      + " ".join(same[:6]))
    verdict.finish()


if __name__ == "__main__":
    checklib.run(NAME, main)
