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
VOLTAGES = {"ss": 0.63, "tt": 0.70, "ff": 0.77}
# The view's arcs are the timer's own figures, and its tables are read back with the timer's linear
# interpolation, so 2 ps leaves room only for the printed digits
TOLERANCE_PS = 2.0


class View:
    """Arcs of the block's Liberty cell: (pin, related pin, timing type) to {table name: (index, values)}."""

    def __init__(self, path):
        self.header = {}
        self.arcs = {}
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
                continue
            if text.startswith("timing()"):
                related = None
                kind = None
                continue
            match = re.match(r'^related_pin\s*:\s*"?([^";]+)"?', text)
            if match:
                related = match.group(1)
                continue
            match = re.match(r"^timing_type\s*:\s*(\w+)", text)
            if match:
                kind = match.group(1)
                continue
            match = re.match(r"^(cell_rise|cell_fall|rise_constraint|fall_constraint)\(", text)
            if match:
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
                self.arcs.setdefault((pin, related, kind), {})[table] = (index, values)
                table = None

    def value(self, pin, related, kind, table, load=None):
        entry = self.arcs.get((pin, related, kind), {}).get(table)
        if entry is None:
            return None
        index, values = entry
        if index is None or len(values) == 1:
            return values[0]
        # Interpolate along the load axis, and extrapolate from the end segments
        position = min(max(bisect.bisect_left(index, load), 1), len(index) - 1)
        x0, x1 = index[position - 1], index[position]
        y0, y1 = values[position - 1], values[position]
        return y0 + (y1 - y0) * (load - x0) / (x1 - x0)

    def worst(self, pin, related, kind, tables, load=None):
        found = [self.value(pin, related, kind, table, load) for table in tables]
        found = [value for value in found if value is not None]
        return max(found) if found else None


def read_reference(path):
    """The block's own figures, as the view's session measured them on the layout."""
    reference = {"input": {}, "output": {}, "insertion": None, "sdc": None}
    for line in Path(path).read_text().splitlines():
        words = line.split()
        if not words or words[0].startswith("#"):
            continue
        if words[0] == "sdc":
            reference["sdc"] = Path(words[1])
        elif words[0] == "input" and words[3] != "none":
            reference["input"][words[1]] = {"clock": words[2], "setup": float(words[4]), "hold": float(words[6])}
        elif words[0] == "output" and words[3] != "none":
            reference["output"][words[1]] = {"clock": words[2], "delay": float(words[4]), "load": float(words[6])}
        elif words[0] == "insertion":
            reference["insertion"] = {"clock": words[1], "min": float(words[3]), "max": float(words[5])}
        elif words[0] in ("input", "output"):
            reference[words[0]][words[1]] = None
    return reference


def compare(view, reference, name, verdict):
    rows = []
    missing = []
    for port, entry in sorted(reference["input"].items()):
        if entry is None:
            missing.append(f"{port}: no path on the layout")
            continue
        for check, kind in (("setup", "setup_rising"), ("hold", "hold_rising")):
            model = view.worst(port, entry["clock"], kind, ("rise_constraint", "fall_constraint"))
            rows.append((f"{port} {check}", model, entry[check]))
    for port, entry in sorted(reference["output"].items()):
        if entry is None:
            missing.append(f"{port}: no path on the layout")
            continue
        model = view.worst(port, entry["clock"], "rising_edge", ("cell_rise", "cell_fall"), entry["load"])
        rows.append((f"{port} clock to output at {entry['load']:.2f} fF", model, entry["delay"]))
    insertion = reference["insertion"]
    if insertion is None:
        missing.append("clk_bb insertion: not measured")
    else:
        for bound in ("min", "max"):
            model = view.value("clk_bb", None, f"{bound}_clock_tree_path", "cell_rise")
            rows.append((f"clk_bb insertion {bound}", model, insertion[bound]))

    verdict.step(f"{name}: {'arc':<44} {'view ps':>10} {'layout ps':>10} {'diff':>8}")
    off = []
    for label, model, measured in rows:
        if model is None:
            off.append(f"{label}: not in the view")
            verdict.step(f"{name}: {label:<44} {'none':>10} {measured:>10.2f}")
            continue
        verdict.step(f"{name}: {label:<44} {model:>10.2f} {measured:>10.2f} {model - measured:>+8.2f}")
        if abs(model - measured) > TOLERANCE_PS:
            off.append(f"{label} {model - measured:+.2f} ps")
    for line in missing + off:
        verdict.step(f"  {name}: {line}")
    verdict.judge(f"{name}: setup, hold, clock to output and clk_bb insertion within {TOLERANCE_PS:g} ps of the layout",
                  rows and not missing and not off,
                  f"{len(rows)} arcs, {len(off)} off or absent, {len(missing)} not measured")


def main():
    parser = argparse.ArgumentParser(prog=NAME)
    parser.add_argument("views", help="folder of the views, murter_rrm_MODE_CORNER.lib")
    parser.add_argument("--references", required=True, help="folder of each view's reference_MODE_CORNER.txt")
    args = parser.parse_args(checklib.arguments())
    verdict = checklib.Verdict(NAME)
    views = {}
    references = {}
    for name in VIEWS:
        path = Path(args.views) / f"{DESIGN}_{name}.lib"
        reference = Path(args.references) / f"reference_{name}.txt"
        if not path.is_file() or not reference.is_file():
            verdict.failed(f"{name}: view and layout figures present", f"{path} or {reference} missing")
            continue
        verdict.step(f"reading {path}")
        views[name] = View(path)
        references[name] = read_reference(reference)

    for name, view in views.items():
        corner = name.split("_")[1]
        voltage = view.header.get("nom_voltage")
        verdict.judge(f"{name}: library of its corner", voltage is not None
                      and abs(float(voltage) - VOLTAGES[corner]) < 1e-6 and view.header.get("library") == f"{DESIGN}_{name}",
                      f"library {view.header.get('library')}, {voltage} V, {view.header.get('nom_temperature')} C "
                      f"(expected {VOLTAGES[corner]:g} V)")
        sdc = references[name]["sdc"]
        drivers = [line for line in sdc.read_text().splitlines()
                   if line.strip().startswith("set_driving_cell")] if sdc and sdc.is_file() else None
        verdict.judge(f"{name}: written from an SDC without set_driving_cell", drivers == [],
                      f"{sdc}: " + ("not found" if drivers is None else f"{len(drivers)} set_driving_cell lines"))
        compare(view, references[name], name, verdict)

    # Show that each fast view is not the slow view's numbers under another name
    for mode in ("func", "shift"):
        fast = views.get(f"{mode}_ff")
        slow = references.get(f"{mode}_ss")
        if fast is None or slow is None:
            verdict.failed(f"{mode}_ff: clock to output below the SS layout's", "a view or its figures are missing")
            continue
        same = []
        compared = 0
        for port, entry in sorted(slow["output"].items()):
            if entry is None:
                continue
            model = fast.worst(port, entry["clock"], "rising_edge", ("cell_rise", "cell_fall"), entry["load"])
            compared += 1
            verdict.step(f"{mode}_ff: {port} clock to output {model if model is None else round(model, 2)} ps, "
                         f"SS layout {entry['delay']:.2f} ps")
            if model is None or model > entry["delay"] - TOLERANCE_PS:
                same.append(port)
        verdict.judge(f"{mode}_ff: clock to output below the SS layout's by more than {TOLERANCE_PS:g} ps",
                      compared and not same, f"{compared} outputs, {len(same)} at the SS figure or above "
                      + " ".join(same[:6]))
    verdict.finish()


if __name__ == "__main__":
    checklib.run(NAME, main)
