#!/usr/bin/env python3
# Track occupancy at trunk pin sites

import argparse
import json
import sys
from collections import defaultdict
from pathlib import Path

sys.dont_write_bytecode = True
sys.path.insert(0, str(Path(__file__).resolve().parent))
import checklib  # noqa: E402
import rule_report  # noqa: E402
from checklib import Box  # noqa: E402

NAME = "trunk_tracks"


def main():
    checklib.ensure_openroad()
    parser = argparse.ArgumentParser(prog=NAME)
    parser.add_argument("database")
    parser.add_argument("--sites", required=True, type=Path, help="JSON from trunk_sites.py on the same database")
    parser.add_argument("--output", required=True, type=Path)
    args = parser.parse_args(checklib.arguments())
    verdict = checklib.Verdict(NAME)
    db, block = checklib.load_block(args.database, verdict)
    tech = db.getTech()
    dbu = block.getDbUnitsPerMicron()
    sites = json.loads(args.sites.read_text())
    if Path(sites["database"]) != Path(args.database).resolve():
        verdict.failed("sites", f"{args.sites} was made on {sites['database']}")
        verdict.finish()

    # Take every pin that leads to a shape and every load pin, with a window 0.5 um wider in x and 0.25 um in y
    producing = {entry["pin"] for entry in sites["offenders"]}
    chosen = [pin for pin in sites["trunk_pins"] if f"{pin['inst']}/{pin['pin']}" in producing or pin["role"] == "load"]
    windows = []
    for record in chosen:
        x0, y0, x1, y1 = [int(round(value * dbu)) for value in record["box"]]
        windows.append((record, Box(x0 - dbu // 2, y0 - dbu // 4, x1 + dbu // 2, y1 + dbu // 4)))
    bins = defaultdict(list)
    step = 2 * dbu
    for index, (_, window) in enumerate(windows):
        for i in range(window.x0 // step, window.x1 // step + 1):
            for j in range(window.y0 // step, window.y1 // step + 1):
                bins[(i, j)].append(index)
    verdict.step(f"{len(windows)} pin windows")

    # Gather the M4 and M5 shapes of every net in the windows
    found = defaultdict(lambda: defaultdict(set))

    def visit(layer, box, owner):
        hits = set()
        for i in range(box.x0 // step, box.x1 // step + 1):
            for j in range(box.y0 // step, box.y1 // step + 1):
                hits.update(bins.get((i, j), ()))
        for index in hits:
            if windows[index][1].overlaps(box):
                span = (box.x0, box.x1, owner) if layer == "M5" else (box.y0, box.y1, owner)
                found[index][layer].add(span)

    for net in block.getNets():
        if net.getSigType() in ("POWER", "GROUND"):
            for swire in net.getSWires():
                for sbox in swire.getWires():
                    if not sbox.isVia() and sbox.getTechLayer().getName() in ("M4", "M5"):
                        visit(sbox.getTechLayer().getName(), Box.of(sbox), "supply")
            continue
        wire = net.getWire()
        if wire is None:
            continue
        for kind, owner, box, _ in rule_report.wire_shapes(wire):
            if kind == "wire" and owner.getName() in ("M4", "M5"):
                visit(owner.getName(), box, net.getName())

    # Count the M5 tracks over each window that supply or other nets take
    grid = block.findTrackGrid(tech.findLayer("M5"))
    origin, _, pitch = grid.getGridPatternX(0)
    results = []
    for index, (record, window) in enumerate(windows):
        tracks = [origin + k * pitch for k in range((window.x0 - origin) // pitch + 1, (window.x1 - origin) // pitch + 1)]
        taken = {"supply": 0, "other": 0, "own": 0}
        for track in tracks:
            owners = {owner for x0, x1, owner in found[index]["M5"] if x0 - 20 <= track <= x1 + 20}
            if "supply" in owners:
                taken["supply"] += 1
            elif owners - {record["net"]}:
                taken["other"] += 1
            elif owners:
                taken["own"] += 1
        m4_owners = {owner for _, _, owner in found[index]["M4"]}
        name = f"{record['inst']}/{record['pin']}"
        results.append({"pin": name, "net": record["net"], "role": record["role"], "producing": name in producing,
                        "m5_tracks": len(tracks), "m5_taken": taken,
                        "m4_nets": len(m4_owners - {record["net"], "supply"}), "m4_supply": "supply" in m4_owners})
    args.output.write_text(json.dumps({"generated_by": "scripts/trunk_tracks.py", "database": sites["database"],
                                       "pins": results}, indent=1))
    verdict.step(f"wrote {args.output}")


if __name__ == "__main__":
    checklib.run(NAME, main)
