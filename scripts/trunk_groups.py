#!/usr/bin/env python3
# Trunk shapes grouped by cause

import argparse
import json
import statistics
import sys
from collections import Counter, defaultdict
from pathlib import Path

GROUPS = {
    "M7 hop": "an M6 wire changes track through M6-M7-M6",
    "M4 hop": "an M5 or M6 run moves sideways through M5-M4-M5",
    "load-to-load link": "two loads of one net joined below M5",
    "escape past 1 um": "the pin climbs to M5 1 to 1.6 um away",
}
PICTURE_MARGIN_UM = 2.5


def group_of(shapes):
    """Name the cause of one connected piece from its layers and the pins that it touches or lies near.

    A piece within 1.6 um of a pin that it does not touch is an escape too, because a stack that climbs to
    M5 inside the pin reach and jogs on M4 just outside it leaves the M4 jog alone in the piece."""
    layers = {shape["layer"] for shape in shapes}
    if layers & {"M7", "M6-M7"}:
        return "M7 hop"
    pins = len(shapes[0]["piece_pins"])
    if pins >= 2:
        return "load-to-load link"
    if pins == 1 or shapes[0]["piece_near_pins"]:
        return "escape past 1 um"
    wires = sorted(layer for layer in layers if "-" not in layer)
    return f"{wires[0]} hop" if wires else "M4 hop"


def median(values):
    values = [value for value in values if value is not None]
    return statistics.median(values) if values else float("nan")


def say(text=""):
    print(text, flush=True)


def main():
    parser = argparse.ArgumentParser(prog="trunk_groups")
    parser.add_argument("--sites", required=True, type=Path, help="JSON from trunk_sites.py")
    parser.add_argument("--tracks", required=True, type=Path, help="JSON from trunk_tracks.py")
    parser.add_argument("--output", required=True, type=Path, help="JSON of the groups and one picture site each")
    parser.add_argument("--pictures", type=Path, help="picture sites for flow/trunk_sites_images.tcl, one a line")
    args = parser.parse_args()
    sites = json.loads(args.sites.read_text())
    tracks = json.loads(args.tracks.read_text())
    if tracks["database"] != sites["database"]:
        say(f"trunk_groups FAIL: {args.tracks} was made on {tracks['database']}, {args.sites} on {sites['database']}")
        sys.exit(1)
    free_tracks = {entry["pin"]: entry for entry in tracks["pins"]}
    shapes = sites["offenders"]
    say(f"# scripts/trunk_groups.py on {args.sites} and {args.tracks}")
    if not shapes:
        say(f"trunk_groups: no trunk shape outside M5-M6 in {sites['database']}")
    say(f"trunk_groups: {len(shapes)} shapes on {len({s['net'] for s in shapes})} nets in {sites['database']}")

    # Name each connected piece by its cause
    pieces = defaultdict(list)
    for shape in shapes:
        pieces[shape["piece"]].append(shape)
    group = {name: group_of(members) for name, members in pieces.items()}
    for shape in shapes:
        shape["group"] = group[shape["piece"]]
    names = list(GROUPS) + sorted({value for value in group.values() if value not in GROUPS})

    # Tabulate the groups
    say()
    say("group | shapes | nets | pieces | pins | um per layer | vias | pin to M5 pair x (median) | "
        "pin to M6 pair y (median) | shape to M5 pair x (median)")
    rows = []
    for name in names + ["total"]:
        members = shapes if name == "total" else [shape for shape in shapes if shape["group"] == name]
        lengths = Counter()
        vias = Counter()
        for shape in members:
            if shape["kind"] == "wire":
                lengths[shape["layer"]] += shape["length"]
            else:
                vias[shape["layer"]] += 1
        row = {"group": name, "description": GROUPS.get(name, ""), "shapes": len(members),
               "nets": len({s["net"] for s in members}), "pieces": len({s["piece"] for s in members}),
               "pins": len({pin for s in members for pin in s["piece_pins"]}),
               "wire_um": {layer: round(value, 2) for layer, value in sorted(lengths.items())},
               "vias": dict(sorted(vias.items()))}
        rows.append(row)
        say(f"{name} | {row['shapes']} | {row['nets']} | {row['pieces']} | {row['pins']} | "
            + (", ".join(f"{layer} {value:.2f}" for layer, value in row["wire_um"].items()) or "-") + " | "
            + (", ".join(f"{layer} {value}" for layer, value in row["vias"].items()) or "-") + " | "
            f"{median(s['pin_m5_pair_gap_x'] for s in members):.2f} | "
            f"{median(s['pin_m6_pair_gap_y'] for s in members):.2f} | "
            f"{median(s['shape_m5_pair_gap_x'] for s in members):.2f}")
    split = {net for net in {s["net"] for s in shapes} if len({s["group"] for s in shapes if s["net"] == net}) > 1}
    say(f"nets in more than one group: {', '.join(sorted(split)) or 'none'}")

    # Test the fixed obstacles at the shapes
    say()
    say(f"nearest SRAM to a shape: {min((s['macro_gap'] for s in shapes if s['macro_gap'] is not None), default='none')} um")
    m7 = [s for s in shapes if s["layer"] in ("M7", "M6-M7")]
    say(f"M7 shapes on or touching a reservation: {sum(1 for s in m7 if s['m7_block_gap'] == 0)} of {len(m7)}")
    say(f"shapes over a padding site: {sum(1 for s in shapes if s['padding_sites'])}")
    outside = sum(1 for shape in shapes if not set(shape["layer"].split("-")) <= set(shape["guides_here"]))
    say(f"shapes outside the net's guides, a via unless both its layers have one: {outside} of {len(shapes)}")
    producing = {s["pin"] for s in shapes}
    stack = {"M1-M2", "M2-M3", "M3-M4", "M4-M5"}
    with_stack = [pin for pin in sites["trunk_pins"]
                  if f"{pin['inst']}/{pin['pin']}" in producing and stack <= set(pin["via_guides"])]
    say(f"producing pins whose guides hold an M1-M5 via stack over the pin: {len(with_stack)} of {len(producing)}")

    # Count the free M5 tracks over the pins
    def free(entry):
        return entry["m5_tracks"] - entry["m5_taken"]["supply"] - entry["m5_taken"]["other"]

    made = [entry for entry in free_tracks.values() if entry["producing"]]
    other = [entry for entry in free_tracks.values() if not entry["producing"] and entry["role"] == "load"]
    say(f"free M5 tracks over producing pins: median {median(free(e) for e in made)} of "
        f"{median(e['m5_tracks'] for e in made)}; over other load pins: median {median(free(e) for e in other)} of "
        f"{median(e['m5_tracks'] for e in other)}")
    per_track = sites["tracks_per_gcell"]
    for layer in ("M4", "M5", "M6"):
        say(f"routed {layer} segments per track in the 3 x 3 gcells round a shape: median "
            f"{median(s['gcell3_usage'].get(layer, 0) / (9 * per_track[layer]) for s in shapes):.3f}")

    # List every shape
    say()
    say("net | group | layer | length um | centre (x, y) um | nearest pin | master | role | pin to shape um | "
        "pins of the piece | pin to M5 pair x | pin to M6 pair y | shape to M5 pair x | shape to M6 pair y | "
        "M7 blockage gap | SRAM gap | padding sites | other-net pins within 0.5 um | M5 tracks free over pin | guides here")
    for shape in shapes:
        entry = free_tracks.get(shape["pin"])
        free_text = f"{free(entry)}/{entry['m5_tracks']}" if entry else "-"
        say(" | ".join(str(value) for value in (
            shape["net"], shape["group"], shape["layer"], shape["length"], tuple(shape["center"]), shape["pin"],
            shape["pin_master"], shape["pin_role"], shape["pin_distance"], " ".join(shape["piece_pins"]) or "-",
            shape["pin_m5_pair_gap_x"], shape["pin_m6_pair_gap_y"], shape["shape_m5_pair_gap_x"],
            shape["shape_m6_pair_gap_y"], shape["m7_block_gap"], shape["macro_gap"], len(shape["padding_sites"]),
            shape["foreign_pins"], free_text, "+".join(shape["guides_here"]) or "none")))

    # Count the cells in the strap shadow
    say()
    bad_nets = {shape["net"] for shape in shapes}
    cells = defaultdict(list)
    for pin in sites["trunk_pins"]:
        cells[pin["inst"]].append(pin)
    for reach in (1.0, 0.0):
        say(f"strap shadow within {reach:g} um of a pair")
        for label, chosen in (("every trunk net", lambda net: True), ("failing nets", lambda net: net in bad_nets),
                              ("clean nets", lambda net: net not in bad_nets)):
            selected = {name: [p for p in pins if chosen(p["net"])] for name, pins in cells.items()}
            selected = {name: pins for name, pins in selected.items() if pins}
            made_cells = {name for name, pins in selected.items() if any(f"{name}/{p['pin']}" in producing for p in pins)}
            inside = {name for name, pins in selected.items()
                      if any(p["m5_pair_gap_x"] <= reach or p["m6_pair_gap_y"] <= reach for p in pins)}
            say(f"  {label}: {len(selected)} cells, {len(inside)} in shadow, {len(inside & made_cells)} of those "
                f"with a shape; {len(selected) - len(inside)} outside, {len(made_cells - inside)} of those with a shape")

    # Choose one picture site for each group, its largest piece
    pictures = []
    for name in names:
        members = [(piece, items) for piece, items in pieces.items() if group[piece] == name]
        if not members:
            continue
        piece, items = max(members, key=lambda member: (len(member[1]), member[0]))
        x0 = min(s["box"][0] for s in items) - PICTURE_MARGIN_UM
        y0 = min(s["box"][1] for s in items) - PICTURE_MARGIN_UM
        x1 = max(s["box"][2] for s in items) + PICTURE_MARGIN_UM
        y1 = max(s["box"][3] for s in items) + PICTURE_MARGIN_UM
        pictures.append({"group": name, "net": items[0]["net"], "area": [round(v, 2) for v in (x0, y0, x1, y1)],
                         "file": "trunk-site-" + name.replace(" ", "-").replace("-past-1-um", "") + ".png"})
    args.output.write_text(json.dumps({"generated_by": "scripts/trunk_groups.py", "database": sites["database"],
                                       "groups": rows, "pictures": pictures,
                                       "shapes": [{key: s[key] for key in ("net", "group", "piece", "layer", "box")}
                                                  for s in shapes]}, indent=1))
    say()
    say(f"trunk_groups: wrote {args.output}")
    if args.pictures:
        lines = [f"{picture['file']} {picture['net']} {' '.join(str(v) for v in picture['area'])}" for picture in pictures]
        args.pictures.write_text("# scripts/trunk_groups.py: picture, net, area in um\n" + "".join(line + "\n" for line in lines))
        say(f"trunk_groups: wrote {args.pictures}")


if __name__ == "__main__":
    main()
