#!/usr/bin/env python3
# Trunk shapes outside M5-M6

import argparse
import bisect
import json
import re
import sys
import time
from collections import Counter, defaultdict
from pathlib import Path

sys.dont_write_bytecode = True
sys.path.insert(0, str(Path(__file__).resolve().parent))
import checklib  # noqa: E402
import rule_report  # noqa: E402
from checklib import Box  # noqa: E402

NAME = "trunk_sites"
NEAR_PIN_UM = 1.6
STARTED = time.time()


def say(text):
    print(f"{NAME} [{time.time() - STARTED:6.0f} s]: {text}", flush=True)


def gap(a0, a1, b0, b1):
    """Distance between two intervals, 0 when they overlap."""
    return max(0, max(a0, b0) - min(a1, b1))


def touches(a, b):
    return a.x0 <= b.x1 and b.x0 <= a.x1 and a.y0 <= b.y1 and b.y0 <= a.y1


def clusters(net, pin_shapes, near_reach):
    """Join a trunk net's shapes off M5-M6 into connected pieces.

    Returns a list of (shape indices, pins touched, pins within near_reach, contacts to M5 or M6), where the
    indices count the net's wire shapes in the order of rule_report.wire_shapes."""
    items = []
    for index, (kind, owner, box, _) in enumerate(rule_report.wire_shapes(net.getWire())):
        if kind == "wire":
            layers = {owner.getName()}
        else:
            layers = set(rule_report.via_layers(owner))
        if layers <= set(rule_report.TRUNK_LAYERS):
            continue
        items.append((index, layers - set(rule_report.TRUNK_LAYERS), box, len(layers & set(rule_report.TRUNK_LAYERS))))

    # Union of shapes that share a layer and touch
    parent = list(range(len(items)))

    def root(node):
        while parent[node] != node:
            parent[node] = parent[parent[node]]
            node = parent[node]
        return node

    for first in range(len(items)):
        for second in range(first + 1, len(items)):
            if items[first][1] & items[second][1] and touches(items[first][2], items[second][2]):
                parent[root(first)] = root(second)
    pieces = defaultdict(list)
    for node in range(len(items)):
        pieces[root(node)].append(node)

    found = []
    for members in pieces.values():
        pins = sorted({name for node in members for name, layer, box in pin_shapes
                       if layer in items[node][1] and touches(box, items[node][2])})
        near = sorted({name for node in members for name, _, box in pin_shapes
                       if touches(box.grown(near_reach), items[node][2])})
        found.append(([items[node][0] for node in members], pins, near, sum(items[node][3] for node in members)))
    return found


def main():
    checklib.ensure_openroad()
    parser = argparse.ArgumentParser(prog=NAME)
    parser.add_argument("database")
    parser.add_argument("--output", required=True, type=Path, help="JSON file for every shape and trunk pin")
    args = parser.parse_args(checklib.arguments())
    verdict = checklib.Verdict(NAME)
    db, block = checklib.load_block(args.database, verdict)
    tech = db.getTech()
    dbu = block.getDbUnitsPerMicron()
    um = lambda value: round(value / dbu, 4)
    reach = int(round(1.0 * dbu))
    level5 = tech.findLayer("M5").getRoutingLevel()

    # Find the clock network
    network = checklib.ClockNetwork(block, checklib.design_clock_ports())
    balancing = {(term.getInst().getName(), term.getMTerm().getName()) for term in network.loads}
    say(f"{len(network.trunk)} trunk nets, {len(network.loads)} balancing loads")

    # Collect macros
    macros = []
    for inst in block.getInsts():
        if inst.getMaster().isBlock():
            box = Box.of(inst.getBBox())
            macros.append({"name": inst.getName(), "master": inst.getMaster().getName(),
                           "box": [um(box.x0), um(box.y0), um(box.x1), um(box.y1)], "raw": box})

    def near_macro(box):
        best = None
        for macro in macros:
            raw = macro["raw"]
            distance = max(gap(box.x0, box.x1, raw.x0, raw.x1), gap(box.y0, box.y1, raw.y0, raw.y1))
            if best is None or distance < best[0]:
                best = (distance, macro["name"])
        return best

    # Collect supply straps and via arrays
    straps = {"M5": [], "M6": [], "M7": []}
    supply_vias = defaultdict(list)
    for net in block.getNets():
        if net.getSigType() not in ("POWER", "GROUND"):
            continue
        for swire in net.getSWires():
            for sbox in swire.getWires():
                box = Box.of(sbox)
                if sbox.isVia():
                    via = sbox.getTechVia() or sbox.getBlockVia()
                    supply_vias[f"{via.getBottomLayer().getName()}-{via.getTopLayer().getName()}"].append(box)
                    continue
                layer = sbox.getTechLayer().getName()
                if layer in straps:
                    # Short M5 straps beside a macro belong to its own grid
                    macro = near_macro(box)
                    short = (box.y1 - box.y0) < 200 * dbu
                    kind = "sram" if macro and macro[0] <= reach and short and layer == "M5" else "core"
                    straps[layer].append((box, net.getName(), kind))
    say("supply shapes: " + ", ".join(f"{key} {len(value)}" for key, value in straps.items())
        + "; vias " + ", ".join(f"{key} {len(value)}" for key, value in sorted(supply_vias.items())))

    # Merge straps into supply pairs, M5 by x and M6 by y
    def pairs(layer, axis):
        spans = sorted(((box.x0, box.x1) if axis == "x" else (box.y0, box.y1))
                       for box, _, kind in straps[layer] if kind == "core")
        merged = []
        for low, high in spans:
            if merged and low - merged[-1][1] <= 0.2 * dbu:
                merged[-1][1] = max(merged[-1][1], high)
            else:
                merged.append([low, high])
        return merged

    m5_pairs = pairs("M5", "x")
    m6_pairs = pairs("M6", "y")
    m5_edges = sorted({edge for box, _, kind in straps["M5"] if kind == "core" for edge in (box.x0, box.x1)})
    m6_edges = sorted({edge for box, _, _ in straps["M6"] for edge in (box.y0, box.y1)})
    sram_m5 = [box for box, _, kind in straps["M5"] if kind == "sram"]
    say(f"{len(m5_pairs)} M5 core pairs, {len(m6_pairs)} M6 pairs, {len(sram_m5)} M5 straps at macros")
    if not m5_pairs or not m6_pairs:
        verdict.failed("supply pairs", "no M5 or M6 supply pair found")
        verdict.finish()

    def nearest_pair(spans, low, high):
        starts = [span[0] for span in spans]
        index = bisect.bisect_left(starts, low)
        best = None
        for candidate in spans[max(0, index - 2):index + 2]:
            distance = gap(low, high, candidate[0], candidate[1])
            if best is None or distance < best[0]:
                best = (distance, candidate)
        return best

    def nearest_edge(edges, low, high):
        index = bisect.bisect_left(edges, low)
        best = None
        for edge in edges[max(0, index - 2):index + 2]:
            distance = 0 if low <= edge <= high else min(abs(edge - low), abs(edge - high))
            if best is None or distance < best:
                best = distance
        return best

    # Collect M7 blockages
    m7_blocks = sorted((obstruction.getBBox().xMin(), obstruction.getBBox().xMax())
                       for obstruction in block.getObstructions()
                       if obstruction.getBBox().getTechLayer() is not None
                       and obstruction.getBBox().getTechLayer().getName() == "M7")
    m7_lines = sorted((box.x0, box.x1) for box, _, _ in straps["M7"])
    say(f"{len(m7_blocks)} M7 blockages, {len(m7_lines)} M7 supply lines")

    # Index every pin shape by gcell
    grid = block.getGCellGrid()
    grid_x = list(grid.getGridX())
    grid_y = list(grid.getGridY())
    tile = grid_x[1] - grid_x[0]
    say(f"gcell grid {len(grid_x)} x {len(grid_y)}, tile {um(tile)} um")

    def cell_of(x, y):
        return (bisect.bisect_right(grid_x, x) - 1, bisect.bisect_right(grid_y, y) - 1)

    pin_bins = defaultdict(list)
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.isBlock() or checklib.is_fill(master):
            continue
        for iterm in inst.getITerms():
            if iterm.getSigType() in ("POWER", "GROUND"):
                continue
            net = iterm.getNet()
            for mpin in iterm.getMTerm().getMPins():
                for geometry in mpin.getGeometry():
                    box = checklib.transform_box(inst, geometry)
                    pin_bins[cell_of(box.x0, box.y0)].append((box, net.getId() if net else -1, inst.getId()))

    # Index placed cells by gcell, for the padding neighbours
    padded_masters = set()
    for lib in db.getLibs():
        for master in lib.getMasters():
            if not master.isBlock() and checklib.signal_pin_count(master) >= 5:
                padded_masters.add(master.getName())
    cell_bins = defaultdict(list)
    for inst in block.getInsts():
        if inst.getMaster().isBlock() or checklib.is_fill(inst.getMaster()):
            continue
        box = Box.of(inst.getBBox())
        cell_bins[cell_of(box.x0, box.y0)].append((box, inst))
    site_width = block.getRows()[0].getSite().getWidth()

    def around(bins, box, margin):
        low = cell_of(box.x0 - margin, box.y0 - margin)
        high = cell_of(box.x1 + margin, box.y1 + margin)
        for i in range(low[0] - 1, high[0] + 1):
            for j in range(low[1] - 1, high[1] + 1):
                yield from bins.get((i, j), ())

    def pin_geometry(iterm):
        shapes = [(checklib.transform_box(iterm.getInst(), geometry), geometry.getTechLayer().getName())
                  for mpin in iterm.getMTerm().getMPins() for geometry in mpin.getGeometry()]
        boxes = [box for box, _ in shapes]
        outline = Box(min(b.x0 for b in boxes), min(b.y0 for b in boxes), max(b.x1 for b in boxes), max(b.y1 for b in boxes))
        return outline, shapes

    def shadow(box):
        m5 = nearest_pair(m5_pairs, box.x0, box.x1)
        m6 = nearest_pair(m6_pairs, box.y0, box.y1)
        sram_gaps = [gap(box.x0, box.x1, strap.x0, strap.x1) for strap in sram_m5
                     if gap(box.y0, box.y1, strap.y0, strap.y1) == 0]
        return {"m5_pair_gap_x": um(m5[0]), "m5_pair": [um(m5[1][0]), um(m5[1][1])],
                "m6_pair_gap_y": um(m6[0]), "m6_pair": [um(m6[1][0]), um(m6[1][1])],
                "m5_edge_x": um(nearest_edge(m5_edges, box.x0, box.x1)),
                "m6_edge_y": um(nearest_edge(m6_edges, box.y0, box.y1)),
                "sram_m5_gap_x": um(min(sram_gaps)) if sram_gaps else None}

    # Describe every trunk pin, with the via layers that the net's guides hold over it
    trunk_pins = []
    pin_records = {}
    net_pin_shapes = {}
    for net in network.trunk:
        guides = [(Box.of(guide.getBox()), guide.getLayer().getName(), guide.getViaLayer().getName())
                  for guide in net.getGuides()]
        net_pin_shapes[net.getId()] = []
        for iterm in net.getITerms():
            inst = iterm.getInst()
            name = f"{inst.getName()}/{iterm.getMTerm().getName()}"
            box, shapes = pin_geometry(iterm)
            net_pin_shapes[net.getId()] += [(name, layer, shape) for shape, layer in shapes]
            pads = [other.getName() for other_box, other in around(cell_bins, Box.of(inst.getBBox()), site_width)
                    if other.getMaster().getName() in padded_masters and other.getId() != inst.getId()
                    and Box.of(other.getBBox()).grown(site_width).overlaps(Box.of(inst.getBBox()))
                    and other_box.y0 == inst.getBBox().yMin()]
            via_guides = sorted({f"{layer}-{via}" for guide, layer, via in guides
                                 if via != layer and touches(guide, box)})
            macro = near_macro(box)
            record = {"net": net.getName(), "inst": inst.getName(), "master": inst.getMaster().getName(),
                      "pin": iterm.getMTerm().getName(), "role": "driver" if iterm.isOutputSignal() else "load",
                      "balancing": (inst.getName(), iterm.getMTerm().getName()) in balancing,
                      "layers": sorted({layer for _, layer in shapes}),
                      "box": [um(box.x0), um(box.y0), um(box.x1), um(box.y1)],
                      "padded_neighbours": pads, "macro_gap": um(macro[0]) if macro else None,
                      "macro": macro[1] if macro else None, "via_guides": via_guides, "shapes": 0}
            record.update(shadow(box))
            pin_records[(net.getId(), iterm.getId())] = (record, box)
            trunk_pins.append(record)
    say(f"{len(trunk_pins)} trunk pins described")

    # Find every shape outside the rule, as the rule report does
    offenders = []
    for net in network.trunk:
        wire = net.getWire()
        if wire is None:
            continue
        pins = [box.grown(reach) for box in rule_report.net_pin_boxes(net)]
        first = len(offenders)
        for index, (kind, owner, box, _) in enumerate(rule_report.wire_shapes(wire)):
            if kind == "wire":
                layer = owner.getName()
                on_trunk = layer in rule_report.TRUNK_LAYERS
                low = owner.getRoutingLevel() < level5
            else:
                bottom, top = rule_report.via_layers(owner)
                layer = f"{bottom}-{top}"
                on_trunk = bottom in rule_report.TRUNK_LAYERS and top in rule_report.TRUNK_LAYERS
                low = tech.findLayer(top).getRoutingLevel() <= level5
            if on_trunk or (low and any(pin.contains(box) for pin in pins)):
                continue

            # Take the nearest pin of the net
            best = None
            for iterm in net.getITerms():
                record, pin_box = pin_records[(net.getId(), iterm.getId())]
                distance = max(gap(box.x0, box.x1, pin_box.x0, pin_box.x1), gap(box.y0, box.y1, pin_box.y0, pin_box.y1))
                if best is None or distance < best[0]:
                    best = (distance, record)
            distance, record = best
            record["shapes"] += 1

            # Look at what lies at the shape
            foreign = [(b, n) for b, n, _ in around(pin_bins, box, dbu) if n != net.getId() and b.overlaps(box.grown(dbu // 2))]
            pads = [other.getName() for other_box, other in around(cell_bins, box, site_width)
                    if other.getMaster().getName() in padded_masters
                    and (Box(other_box.x0 - site_width, other_box.y0, other_box.x0, other_box.y1).overlaps(box)
                         or Box(other_box.x1, other_box.y0, other_box.x1 + site_width, other_box.y1).overlaps(box))]
            macro = near_macro(box)
            m7_block_gap = min((gap(box.x0, box.x1, a, b) for a, b in m7_blocks), default=None)
            m7_line_gap = min((gap(box.x0, box.x1, a, b) for a, b in m7_lines), default=None)
            vias_hit = {key: sum(1 for via in boxes if via.overlaps(box.grown(dbu // 10)))
                        for key, boxes in supply_vias.items() if key in ("M2-M3", "M3-M4", "M4-M5", "M5-M6", "M6-M7")}
            entry = {"net": net.getName(), "index": index, "layer": layer, "kind": kind,
                     "box": [um(box.x0), um(box.y0), um(box.x1), um(box.y1)],
                     "length": um(max(box.x1 - box.x0, box.y1 - box.y0)) if kind == "wire" else 0,
                     "center": [um((box.x0 + box.x1) // 2), um((box.y0 + box.y1) // 2)],
                     "pin": f"{record['inst']}/{record['pin']}", "pin_master": record["master"],
                     "pin_role": record["role"], "pin_layers": record["layers"], "pin_distance": um(distance),
                     "pin_box": record["box"], "foreign_pins": len(foreign), "foreign_nets": len({n for _, n in foreign}),
                     "padding_sites": pads, "macro": macro[1] if macro else None,
                     "macro_gap": um(macro[0]) if macro else None,
                     "m7_block_gap": um(m7_block_gap) if m7_block_gap is not None else None,
                     "m7_line_gap": um(m7_line_gap) if m7_line_gap is not None else None,
                     "supply_vias_touching": vias_hit, "gcell": cell_of((box.x0 + box.x1) // 2, (box.y0 + box.y1) // 2)}
            entry.update({f"shape_{key}": value for key, value in shadow(box).items()})
            entry.update({f"pin_{key}": record[key] for key in ("m5_pair_gap_x", "m6_pair_gap_y", "m5_edge_x",
                                                                "m6_edge_y", "sram_m5_gap_x")})
            offenders.append(entry)

        # Join the net's shapes into pieces, so that each shape knows the pins and trunk wires it connects
        if len(offenders) > first:
            by_index = {entry["index"]: entry for entry in offenders[first:]}
            pieces = clusters(net, net_pin_shapes[net.getId()], int(round(NEAR_PIN_UM * dbu)))
            for number, (members, touched, near, contacts) in enumerate(pieces):
                for index in members:
                    if index in by_index:
                        by_index[index].update({"piece": f"{net.getName()}#{number}", "piece_pins": touched,
                                                "piece_near_pins": near, "piece_contacts": contacts})
    nets = len({entry["net"] for entry in offenders})
    say(f"{len(offenders)} shapes outside the rule on {nets} nets")

    # Hold the count to the rule report's own
    rule_verdict = checklib.Verdict(rule_report.NAME)
    rule_report.check_trunks(block, tech, rule_verdict, True, "routed", 1.0)
    match = re.search(r"(\d+) shapes outside .* on (\d+) nets", rule_verdict.items[-1][2])
    if not match or (int(match.group(1)), int(match.group(2))) != (len(offenders), nets):
        verdict.failed("shape count", f"{len(offenders)} shapes on {nets} nets, the rule report gives "
                       f"'{rule_verdict.items[-1][2]}'")
        verdict.finish()
    unjoined = [entry for entry in offenders if "piece" not in entry]
    if unjoined:
        verdict.failed("pieces", f"{len(unjoined)} shapes belong to no piece, first {unjoined[0]['net']} {unjoined[0]['layer']}")
        verdict.finish()

    # Set the net's guides at each shape
    for entry in offenders:
        net = block.findNet(entry["net"])
        x, y = [int(round(value * dbu)) for value in entry["center"]]
        entry["guides_here"] = sorted({guide.getLayer().getName() for guide in net.getGuides()
                                       if guide.getBox().xMin() <= x <= guide.getBox().xMax()
                                       and guide.getBox().yMin() <= y <= guide.getBox().yMax()})
        entry["net_guides"] = len(list(net.getGuides()))

    # Count routed wires per gcell and layer around the shapes and the trunk pins
    wanted = set()
    for entry in offenders:
        i, j = entry["gcell"]
        wanted.update((i + di, j + dj) for di in (-1, 0, 1) for dj in (-1, 0, 1))
    for record in trunk_pins:
        x0, y0 = [int(round(value * dbu)) for value in record["box"][:2]]
        wanted.add(cell_of(x0, y0))
    usage = defaultdict(Counter)
    say(f"counting routed wires in {len(wanted)} gcells")
    count = 0
    for net in block.getNets():
        if net.getSigType() in ("POWER", "GROUND"):
            continue
        wire = net.getWire()
        if wire is None:
            continue
        for kind, owner, box, _ in rule_report.wire_shapes(wire):
            count += 1
            if kind != "wire" or owner.getName() not in ("M2", "M3", "M4", "M5", "M6", "M7"):
                continue
            low = cell_of(box.x0, box.y0)
            high = cell_of(box.x1, box.y1)
            for i in range(low[0], high[0] + 1):
                for j in range(low[1], high[1] + 1):
                    if (i, j) in wanted:
                        usage[(i, j)][owner.getName()] += 1
    say(f"{count} routed shapes read")

    # Take the track capacity per gcell from the track grids
    tracks = {}
    for name in ("M2", "M3", "M4", "M5", "M6", "M7"):
        layer = tech.findLayer(name)
        track_grid = block.findTrackGrid(layer)
        if layer.getDirection() == "VERTICAL":
            _, _, step = track_grid.getGridPatternX(0)
        else:
            _, _, step = track_grid.getGridPatternY(0)
        tracks[name] = tile / step
    for entry in offenders:
        i, j = entry["gcell"]
        entry["gcell_usage"] = dict(usage[(i, j)])
        nearby = Counter()
        for di in (-1, 0, 1):
            for dj in (-1, 0, 1):
                nearby.update(usage[(i + di, j + dj)])
        entry["gcell3_usage"] = dict(nearby)
        entry["gcell_box"] = [um(grid_x[i]), um(grid_y[j]), um(grid_x[i] + tile), um(grid_y[j] + tile)]
    for record in trunk_pins:
        x0, y0 = [int(round(value * dbu)) for value in record["box"][:2]]
        record["gcell_usage"] = dict(usage[cell_of(x0, y0)])

    result = {"generated_by": "scripts/trunk_sites.py", "database": str(Path(args.database).resolve()),
              "dbu": dbu, "tile_um": um(tile), "tracks_per_gcell": tracks,
              "trunk_nets": [net.getName() for net in network.trunk],
              "m5_pairs": [[um(a), um(b)] for a, b in m5_pairs], "m6_pairs": [[um(a), um(b)] for a, b in m6_pairs],
              "macros": [{key: value for key, value in macro.items() if key != "raw"} for macro in macros],
              "offenders": offenders, "trunk_pins": trunk_pins}
    args.output.parent.mkdir(parents=True, exist_ok=True)
    with open(args.output, "w") as handle:
        json.dump(result, handle, indent=1)
    say(f"wrote {args.output}")


if __name__ == "__main__":
    checklib.run(NAME, main)
