# Clock trunk blockage ECO

# The detailed router takes the trunk's M5-M6 range as guide cost only, so a few trunk nets keep jogs and
# links on M2-M4 and M7 (runs/trunk-diagnosis.rst). The router obeys routing obstructions for every net,
# so this step blocks each stray shape's layer in a box round it, with every pin's access window left
# open, removes the wiring of the trunk net and of every net that a box covers, and routes those nets
# again with all other wiring in place as signal wiring. A pass that leaves shapes grows the boxes.

import os
import shutil
import sys
import time
from pathlib import Path

import odb
from openroad import Design, Tech

sys.dont_write_bytecode = True
sys.path.insert(0, str(Path(__file__).resolve().parent.parent / "scripts"))
import checklib  # noqa: E402
import rule_report  # noqa: E402
from checklib import Box  # noqa: E402

BLOCKABLE = ("M2", "M3", "M4", "M7")
REACH_UM = 1.0
OWN_WINDOW_UM = 0.9
PIN_WINDOW_UM = float(os.environ.get("TRUNK_BLOCK_PIN_UM", "0.2"))
SPACING_UM = 0.1
ATTEMPTS = 6
MARGINS_UM = [float(value) for value in os.environ.get("TRUNK_BLOCK_MARGINS", "1.5 3 5").split()]
BUCKET_UM = 10.0
FLOW_DIR = str(Path(__file__).resolve().parent)
os.environ.setdefault("FLOW_DIR", FLOW_DIR + "/")


def log(message):
    print(f"trunk_block: {message}", flush=True)


def complement(area, windows):
    """Rectangles covering area minus the union of windows, by vertical slabs merged across equal neighbours."""
    edges = sorted({area.x0, area.x1} | {x for box in windows for x in (box.x0, box.x1) if area.x0 < x < area.x1})
    slabs = []
    for left, right in zip(edges, edges[1:]):
        covered = sorted((box.y0, box.y1) for box in windows if box.x0 < right and box.x1 > left)
        free = []
        cursor = area.y0
        for low, high in covered:
            if low > cursor:
                free.append((cursor, min(low, area.y1)))
            cursor = max(cursor, high)
            if cursor >= area.y1:
                break
        if cursor < area.y1:
            free.append((cursor, area.y1))
        if slabs and slabs[-1][2] == free:
            slabs[-1][1] = right
        else:
            slabs.append([left, right, free])
    return [Box(left, low, right, high) for left, right, free in slabs for low, high in free if high > low]


class Buckets:
    """Boxes indexed by a coarse grid, for overlap queries."""

    def __init__(self, size):
        self.size = size
        self.cells = {}

    def keys(self, box):
        for i in range(box.x0 // self.size, box.x1 // self.size + 1):
            for j in range(box.y0 // self.size, box.y1 // self.size + 1):
                yield i, j

    def add(self, box, item):
        for key in self.keys(box):
            self.cells.setdefault(key, []).append((box, item))

    def overlapping(self, box):
        found = {}
        for key in self.keys(box):
            for other, item in self.cells.get(key, ()):
                if other.overlaps(box):
                    found[id(item)] = item
        return list(found.values())


def stray_layers(layer):
    """Layers to block for a stray wire (M4) or via (M3-M4)."""
    return [name for name in layer.split("-") if name in BLOCKABLE]


def instance_index(block, dbu):
    index = Buckets(int(BUCKET_UM * dbu))
    for inst in block.getInsts():
        master = inst.getMaster()
        if checklib.is_fill(master) or checklib.is_tap(master):
            continue
        index.add(Box.of(inst.getBBox()), inst)
    return index


def wiring_index(block, layers, dbu):
    """Every signal wire and via shape on the blockable layers, by layer."""
    index = {name: Buckets(int(BUCKET_UM * dbu)) for name in layers}
    for net in block.getNets():
        if net.getSigType() in ("POWER", "GROUND") or net.isSpecial():
            continue
        wire = net.getWire()
        if wire is None:
            continue
        for kind, owner, box, _ in rule_report.wire_shapes(wire):
            names = [owner.getName()] if kind == "wire" else list(rule_report.via_layers(owner))
            for name in names:
                if name in index:
                    index[name].add(box, net)
    return index


def plan_blockages(block, strays, trunk_names, margin, dbu, instances):
    """Obstruction boxes a layer for the stray shapes, with every pin window in them left open."""
    die = Box.of(block.getDieArea())
    own = int(round(OWN_WINDOW_UM * dbu))
    other = int(round(PIN_WINDOW_UM * dbu))
    grow = int(round(margin * dbu))
    areas = {}
    for name, layer, box in strays:
        for blocked in stray_layers(layer):
            area = box.grown(grow)
            area = Box(max(area.x0, die.x0), max(area.y0, die.y0), min(area.x1, die.x1), min(area.y1, die.y1))
            areas.setdefault(blocked, []).append(area)

    plan = {}
    for blocked, boxes in areas.items():
        windows = []
        for area in boxes:
            for inst in instances.overlapping(area):
                for iterm in inst.getITerms():
                    if iterm.getNet() is None or iterm.getNet().getSigType() in ("POWER", "GROUND"):
                        continue
                    reach = own if iterm.getNet().getName() in trunk_names else other
                    for _, rect in iterm.getGeometries():
                        pin = Box.of(rect)
                        if pin.grown(own).overlaps(area):
                            windows.append(pin.grown(reach))
        plan[blocked] = [piece for area in boxes for piece in complement(area, windows)]
    return plan


def route(design, block, threads, report):
    """Run the detailed router; a net whose pin is left without an access point loses its wiring too."""
    if os.path.exists(report):
        os.remove(report)
    design.evalTclString(f"set_thread_count {threads}")
    for attempt in range(1, ATTEMPTS + 1):
        result = design.evalTclString(
            "utl::teeStringBegin\n"
            f"set ::trunk_block_failed [catch {{detailed_route -output_drc {report} -droute_end_iter 64 "
            "-verbose 1} ::trunk_block_message]\n"
            "set ::trunk_block_log [utl::teeStringEnd]\n"
            "set ::trunk_block_failed")
        if result.strip() == "0":
            return
        message = design.evalTclString("set ::trunk_block_message")
        text = design.evalTclString("set ::trunk_block_log")
        pins = [line.split("Pin ", 1)[1].split()[0] for line in text.splitlines() if "DRT-1231" in line and "Pin " in line]
        if not pins or attempt == ATTEMPTS:
            log(f"ERROR: detailed routing failed: {message}")
            sys.exit(1)
        for name in pins:
            inst_name, _, pin_name = name.rpartition("/")
            net = block.findInst(inst_name).findITerm(pin_name).getNet()
            if net.getWire() is not None:
                odb.dbWire.destroy(net.getWire())
            log(f"no access point on {name}, {net.getName()} routed again")


def fingerprints(block):
    """Length and extent of every signal net's wiring, to tell which nets the router changed."""
    prints = {}
    for net in block.getNets():
        if net.getSigType() in ("POWER", "GROUND") or net.isSpecial():
            continue
        wire = net.getWire()
        if wire is not None:
            shapes = [(box.x0, box.y0, box.x1, box.y1) for _, _, box, _ in rule_report.wire_shapes(wire)]
            prints[net.getName()] = (wire.length(), len(shapes), hash(tuple(sorted(shapes))))
    return prints


def violations(report):
    if not os.path.exists(report):
        return None
    with open(report) as handle:
        return sum(1 for line in handle if line.startswith("violation type"))


def main():
    source, target = sys.argv[1:3]
    threads = int(os.environ.get("TRUNK_BLOCK_THREADS", "8"))
    only = os.environ.get("TRUNK_BLOCK_NETS", "").split()
    stem = os.path.splitext(target)[0]
    tech = Tech()
    design = Design(tech)
    design.evalTclString(f"read_db {source}")
    block = design.getBlock()
    dbu = block.getDbUnitsPerMicron()
    layers = {layer.getName(): layer for layer in block.getTech().getLayers()}
    design.evalTclString("set_routing_layers -signal M2-M7 -clock M2-M7")

    network = checklib.ClockNetwork(block, checklib.design_clock_ports())
    trunk_names = {net.getName() for net in network.trunk}
    _, _, strays = rule_report.trunk_offenders(block, block.getTech(), network, REACH_UM)
    log(f"{len(network.trunk)} trunk nets; before: {len(strays)} shapes outside M5-M6 and the pin reach on "
        f"{len({name for name, _, _ in strays})} nets")
    instances = instance_index(block, dbu)

    # Control run: route the layout as it stands, with nothing blocked or removed
    if os.environ.get("TRUNK_BLOCK_CONTROL") == "1":
        kept = fingerprints(block)
        design.evalTclString("remove_fillers")
        route(design, block, threads, f"{stem}_control_drc.rpt")
        now = fingerprints(block)
        changed = sorted(name for name, value in kept.items() if now.get(name) != value)
        log(f"control: {violations(f'{stem}_control_drc.rpt')} routing violations, the router changed the wiring "
            f"of {len(changed)} of {len(kept)} nets ({' '.join(changed[:6])})")
        return

    best = (len(strays), 0, source)
    last_violations = 0
    for number, margin in enumerate(MARGINS_UM, start=1):
        if only:
            strays = [stray for stray in strays if stray[0] in only]
        unblockable = [stray for stray in strays if stray[2] is None or not stray_layers(stray[1])]
        if unblockable:
            log(f"ERROR: {len(unblockable)} stray shapes have no layer to block ({unblockable[0][0]} {unblockable[0][1]})")
            sys.exit(1)
        if not strays:
            break
        started = time.time()

        # Block the strays' layers round them
        plan = plan_blockages(block, strays, trunk_names, margin, dbu, instances)
        obstructions = [odb.dbObstruction.create(block, layers[name], piece.x0, piece.y0, piece.x1, piece.y1)
                        for name, pieces in plan.items() for piece in pieces]
        log(f"pass {number}: {len(strays)} shapes, boxes grown by {margin:g} um, "
            + ", ".join(f"{len(pieces)} obstructions on {name}" for name, pieces in sorted(plan.items())))

        # Take off the trunk nets' wiring and every net's that an obstruction covers
        wiring = wiring_index(block, plan, dbu)
        ripped = {name: block.findNet(name) for name, _, _ in strays}
        spacing = int(round(SPACING_UM * dbu))
        for name, pieces in plan.items():
            for piece in pieces:
                for net in wiring[name].overlapping(piece.grown(spacing)):
                    ripped[net.getName()] = net
        unguided = [name for name, net in ripped.items() if len(list(net.getGuides())) == 0]
        if unguided:
            log(f"ERROR: {len(unguided)} nets to route have no guide ({' '.join(unguided[:5])})")
            sys.exit(1)
        for net in ripped.values():
            if net.getWire() is not None:
                odb.dbWire.destroy(net.getWire())
        others = sorted(name for name in ripped if name not in trunk_names)
        log(f"pass {number}: wiring removed from {len(ripped) - len(others)} trunk nets and {len(others)} other nets "
            f"({' '.join(others[:6])}{' ...' if len(others) > 6 else ''})")

        # Route the nets without wiring against everything else. The fill goes first and comes back
        # after, as in the ECO, because the router never saw it and reads the decaps' M1 shapes as
        # spacing violations of the wiring round them.
        kept = fingerprints(block)
        fill = [inst.getMaster().getName() for inst in block.getInsts() if checklib.is_fill(inst.getMaster())]
        design.evalTclString("remove_fillers")
        report = f"{stem}_drc{number}.rpt"
        route(design, block, threads, report)
        for obstruction in obstructions:
            odb.dbObstruction.destroy(obstruction)
        design.evalTclString(f"source {FLOW_DIR}/padding.tcl; filler_placement {{{' '.join(sorted(set(fill)))}}}; "
                             "check_placement; global_connect")
        refill = sum(1 for inst in block.getInsts() if checklib.is_fill(inst.getMaster()))
        log(f"pass {number}: {len(fill)} fill cells taken out for the route, {refill} placed again")
        count = violations(report)
        now = fingerprints(block)
        changed = sorted(name for name, value in kept.items() if now.get(name) != value)
        log(f"pass {number}: the router changed the wiring of {len(changed)} of {len(kept)} nets that kept theirs "
            f"({' '.join(changed[:6])}{' ...' if len(changed) > 6 else ''})")
        unrouted = [name for name, net in ripped.items() if net.getWire() is None]
        _, _, strays = rule_report.trunk_offenders(block, block.getTech(), network, REACH_UM)
        log(f"pass {number}: {len(strays)} shapes outside the rule on {len({name for name, _, _ in strays})} nets, "
            f"{count} routing violations, {len(unrouted)} routed nets without wire, {time.time() - started:.0f} s")
        for name, layer, box in strays[:10]:
            log(f"  {name}: {layer} at ({box.x0 / dbu:.3f}, {box.y0 / dbu:.3f})-({box.x1 / dbu:.3f}, {box.y1 / dbu:.3f}) um")
        if count is None or unrouted:
            log("ERROR: the router wrote no report or left nets without wire")
            sys.exit(1)

        # Keep the best clean pass, and stop when a pass removes nothing or adds violations
        passed = f"{stem}_pass{number}.odb"
        odb.write_db(block.getDb(), passed)
        if count == 0 and len(strays) < best[0]:
            best = (len(strays), count, passed)
        if count > last_violations or len(strays) >= best[0] and best[2] != passed:
            log(f"pass {number}: stopping, the pass removed no shape or added routing violations")
            break
        last_violations = count

    shutil.copyfile(best[2], target)
    log(f"wrote {target} from {os.path.basename(best[2])}: {best[0]} shapes outside the rule, {best[1]} violations")


if __name__ == "__main__":
    main()
