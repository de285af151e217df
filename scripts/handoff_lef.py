#!/usr/bin/env python3
# LEF abstract of the block

import argparse
import fnmatch
import re
import sys
from pathlib import Path

sys.dont_write_bytecode = True
sys.path.insert(0, str(Path(__file__).resolve().parent))
import checklib  # noqa: E402
import floorplan_check  # noqa: E402
import rule_report  # noqa: E402
from checklib import Box  # noqa: E402

NAME = "handoff_lef"
DESIGN = "murter_rrm"
OBSTRUCTED = ("M1", "M2", "M3", "M4", "M5", "M6", "M7")
POWER_LAYER = "M9"
LISTED = 12


class Abstract:
    """Outline, pins and obstructions of one LEF macro, in database units."""

    def __init__(self, path, dbu):
        self.width = self.height = None
        self.pins = {}
        self.obstructions = {}
        name = None
        layer = None
        section = None
        for line in Path(path).read_text().splitlines():
            words = line.replace(";", " ").split()
            if not words:
                continue
            if words[0] == "SIZE" and section is None:
                self.width = round(float(words[1]) * dbu)
                self.height = round(float(words[3]) * dbu)
            elif words[0] == "PIN":
                name = words[1]
                section = "pin"
                self.pins[name] = {"direction": None, "use": None, "shapes": []}
            elif words[0] == "END" and section == "pin" and len(words) > 1 and words[1] == name:
                section = None
            elif words[0] == "OBS":
                section = "obs"
            elif words[0] == "END" and section == "obs" and len(words) == 1:
                section = None
            elif words[0] == "DIRECTION" and section == "pin":
                self.pins[name]["direction"] = words[1]
            elif words[0] == "USE" and section == "pin":
                self.pins[name]["use"] = words[1]
            elif words[0] == "LAYER":
                layer = words[1]
            elif words[0] == "RECT":
                box = Box(*(round(float(value) * dbu) for value in words[1:5]))
                if section == "pin":
                    self.pins[name]["shapes"].append((layer, box))
                elif section == "obs":
                    self.obstructions.setdefault(layer, []).append(box)


def reserved_geometry(block, tech):
    """First reserved M7 centre, their pitch and count, and the clearance of rule report item c."""
    layer = tech.findLayer(rule_report.RESERVED_LAYER)
    grid = block.findTrackGrid(layer)
    origin, count, step = grid.getGridPatternX(0)
    clearance = layer.getWidth() // 2 + layer.getSpacing()
    pitch = rule_report.RESERVED_EVERY * step
    reserved = (count + rule_report.RESERVED_EVERY - 1) // rule_report.RESERVED_EVERY
    return origin, pitch, reserved, clearance


def write_strips(raw, output, block, tech, verdict):
    """Replace the whole-layer M7 obstruction by strips between the reserved tracks, and drop the M9 one."""
    dbu = block.getDbUnitsPerMicron()
    die = Box.of(block.getDieArea())
    origin, pitch, reserved, clearance = reserved_geometry(block, tech)
    edges = [die.x0]
    for index in range(reserved):
        centre = origin + index * pitch
        edges += [centre - clearance, centre + clearance]
    edges.append(die.x1)
    strips = [(left, right) for left, right in zip(edges[0::2], edges[1::2]) if right > left]
    verdict.step(f"M7: {reserved} reserved tracks from x {origin / dbu:.3f} um every {pitch / dbu:.3f} um, "
                 f"{clearance / dbu:.3f} um kept open each side, {len(strips)} obstruction strips")

    def rect(left, right):
        return (f"     RECT  {left / dbu:.3f} {die.y0 / dbu:.3f} {right / dbu:.3f} {die.y1 / dbu:.3f} ;")

    lines = Path(raw).read_text().splitlines()
    text = []
    in_obs = False
    layer = None
    for line in lines:
        words = line.replace(";", " ").split()
        if words[:1] == ["OBS"]:
            in_obs = True
        elif in_obs and words == ["END"]:
            in_obs = False
        elif in_obs and words[:1] == ["LAYER"]:
            layer = words[1]
            if layer == "M7":
                text.append(line)
                text += [rect(left, right) for left, right in strips]
            if layer in ("M7", POWER_LAYER):
                continue
        elif in_obs and words[:1] == ["RECT"] and layer in ("M7", POWER_LAYER):
            continue
        text.append(line)
    Path(output).write_text("\n".join(text) + "\n")
    verdict.step(f"wrote {output}")


def netlist_ports(path):
    """Port bits of the block's module and their directions, from the Verilog netlist."""
    text = Path(path).read_text()
    start = text.find(f"module {DESIGN}")
    if start < 0:
        raise RuntimeError(f"{path} has no module {DESIGN}")
    body = text[start:text.find("endmodule", start)]
    ports = {}
    for match in re.finditer(r"^\s*(input|output|inout)\s+(\[(\d+):(\d+)\]\s*)?([^;]+);", body, re.MULTILINE):
        kind, _, high, low, names = match.groups()
        direction = {"input": "INPUT", "output": "OUTPUT", "inout": "INOUT"}[kind]
        for name in (word.strip() for word in names.split(",")):
            name = name.lstrip("\\").strip()
            if high is None:
                ports[name] = direction
            else:
                step = 1 if int(high) >= int(low) else -1
                for bit in range(int(low), int(high) + step, step):
                    ports[f"{name}[{bit}]"] = direction
    return ports


def check(abstract, netlist, block, tech, verdict):
    dbu = block.getDbUnitsPerMicron()
    die = Box.of(block.getDieArea())
    verdict.judge("outline equals the layout's die", (abstract.width, abstract.height) == (die.x1 - die.x0, die.y1 - die.y0),
                  f"LEF {abstract.width / dbu:.3f} x {abstract.height / dbu:.3f} um, die "
                  f"{(die.x1 - die.x0) / dbu:.3f} x {(die.y1 - die.y0) / dbu:.3f} um")

    # Signal pins on their edges
    signals = {name: pin for name, pin in abstract.pins.items() if pin["use"] not in ("POWER", "GROUND")}
    wrong = []
    for name, pin in sorted(signals.items()):
        rule = next((rule for rule in floorplan_check.PIN_SIDES if fnmatch.fnmatchcase(name, rule[0])), None)
        if rule is None:
            wrong.append(f"{name}: no interface rule")
            continue
        if not pin["shapes"]:
            wrong.append(f"{name}: no shape")
        for layer, shape in pin["shapes"]:
            touches = [side for side, hit in (("west", shape.x0 == 0), ("east", shape.x1 == abstract.width),
                                              ("south", shape.y0 == 0), ("north", shape.y1 == abstract.height)) if hit]
            if touches != [rule[1]] or layer != rule[2]:
                wrong.append(f"{name} on {'/'.join(touches) or 'no edge'} {layer}, expected {rule[1]} {rule[2]}")
    for line in wrong[:LISTED]:
        verdict.step(f"  {line}")
    verdict.judge("pins: every signal pin on its interface's edge and layer", signals and not wrong,
                  f"{len(signals)} signal pins, {len(wrong)} misplaced")

    # Pins against the netlist
    ports = netlist_ports(netlist)
    missing = sorted(set(ports) - set(signals))
    extra = sorted(set(signals) - set(ports))
    turned = sorted(name for name in set(ports) & set(signals) if signals[name]["direction"] != ports[name])
    for label, names in (("in the netlist only", missing), ("in the LEF only", extra), ("direction differs", turned)):
        if names:
            verdict.step(f"  {label}: {' '.join(names[:LISTED])}")
    verdict.judge("pins: the netlist's ports exactly, with their directions", not missing and not extra and not turned,
                  f"{len(ports)} ports in {Path(netlist).name}, {len(missing)} without a pin, {len(extra)} pins without "
                  f"a port, {len(turned)} of another direction")

    # Supply pins
    supplies = {name: pin for name, pin in abstract.pins.items() if pin["use"] in ("POWER", "GROUND")}
    layers = sorted({layer for pin in supplies.values() for layer, _ in pin["shapes"]})
    uses = sorted(pin["use"] for pin in supplies.values())
    verdict.judge(f"supplies: one power and one ground pin, on {POWER_LAYER} only",
                  uses == ["GROUND", "POWER"] and layers == [POWER_LAYER],
                  ", ".join(f"{name} {pin['use']} {len(pin['shapes'])} shapes" for name, pin in sorted(supplies.items()))
                  + f" on {' '.join(layers) or 'no layer'}")

    # Obstructions
    outline = Box(0, 0, abstract.width, abstract.height)
    absent = [layer for layer in OBSTRUCTED if not abstract.obstructions.get(layer)]
    verdict.judge(f"obstructions on {OBSTRUCTED[0]} to {OBSTRUCTED[-1]}", not absent,
                  ", ".join(f"{layer} {len(abstract.obstructions.get(layer, []))}" for layer in OBSTRUCTED)
                  + (f"; missing {' '.join(absent)}" if absent else ""))
    whole = [layer for layer in OBSTRUCTED[:-1]
             if not any(box.contains(outline) for box in abstract.obstructions.get(layer, []))]
    verdict.judge(f"obstructions: {OBSTRUCTED[0]} to {OBSTRUCTED[-2]} cover the outline", not whole,
                  f"not covered: {' '.join(whole)}" if whole else "each layer one rectangle over the outline")

    conflict, _ = rule_report.reserved_tracks(block, tech, verdict)
    m7 = [("obstruction", box) for box in abstract.obstructions.get("M7", [])]
    m7 += [(f"pin {name}", box) for name, pin in abstract.pins.items() for layer, box in pin["shapes"] if layer == "M7"]
    blocked = [(owner, box) for owner, box in m7 if conflict(box)]
    for owner, box in blocked[:LISTED]:
        verdict.step(f"  {owner} at x {box.x0 / dbu:.3f}-{box.x1 / dbu:.3f}, y {box.y0 / dbu:.3f}-{box.y1 / dbu:.3f} um")
    verdict.judge("M7: every reserved track open across the block", not blocked,
                  f"{len(m7)} M7 shapes, {len(blocked)} on a reserved track")

    # Keep the rest of M7 obstructed, so that the top routes nothing over the block's own M7 wires
    origin, pitch, reserved, clearance = reserved_geometry(block, tech)
    covered = []
    for box in sorted(abstract.obstructions.get("M7", []), key=lambda box: box.x0):
        if box.y0 > 0 or box.y1 < abstract.height:
            continue
        if covered and box.x0 <= covered[-1][1]:
            covered[-1][1] = max(covered[-1][1], box.x1)
        else:
            covered.append([box.x0, box.x1])
    bands = [(origin + index * pitch - clearance, origin + index * pitch + clearance) for index in range(reserved)]
    free = [(left, right) for left, right in zip([0] + [band[1] for band in bands], [band[0] for band in bands]
                                                  + [abstract.width]) if right > left]
    gaps = [(left, right) for left, right in free
            if not any(start <= left and right <= end for start, end in covered)]
    for left, right in gaps[:LISTED]:
        verdict.step(f"  free M7 from x {left / dbu:.3f} to {right / dbu:.3f} um not obstructed over the full height")
    verdict.judge("M7: obstructed between the reserved tracks, full height", not gaps,
                  f"{len(free)} stretches between reserved tracks, {len(gaps)} not obstructed")


def main():
    checklib.ensure_openroad()
    parser = argparse.ArgumentParser(prog=NAME)
    parser.add_argument("action", choices=("strips", "check"))
    parser.add_argument("lef", help="strips: the abstract as write_abstract_lef wrote it; check: the abstract")
    parser.add_argument("output", nargs="?", help="strips: the abstract to write")
    parser.add_argument("--database", required=True, help="the final database, for its die, tracks and rules")
    parser.add_argument("--netlist", help="check: the block's Verilog netlist")
    args = parser.parse_args(checklib.arguments())
    verdict = checklib.Verdict(NAME)
    db, block = checklib.load_block(args.database, verdict)
    tech = db.getTech()

    if args.action == "strips":
        if not args.output:
            parser.error("strips needs an output")
        write_strips(args.lef, args.output, block, tech, verdict)
        return
    if not args.netlist:
        parser.error("check needs --netlist")
    verdict.step(f"reading {args.lef}")
    abstract = Abstract(args.lef, block.getDbUnitsPerMicron())
    check(abstract, args.netlist, block, tech, verdict)
    verdict.finish()


if __name__ == "__main__":
    checklib.run(NAME, main)
