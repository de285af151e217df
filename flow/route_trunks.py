# Clock trunk route on M5-M6

# The detailed router reads the trunk's M5-M6 range only as guide cost, so it leaves short jogs, links and
# climbs on M3, M4 and M7 (runs/trunk-diagnosis.rst). This step routes every trunk net again on its own,
# with every other net held as special wiring and M2-M4 and M7 blocked outside a small window round each
# trunk pin, so that the trunk can only climb at its pins and run on M5 and M6. The held wires are put
# back unchanged afterwards.

import os
import sys
import time

import odb
from openroad import Design, Tech

TRUNK_LAYERS = ("M5", "M6")
BLOCKED_LAYERS = ("M2", "M3", "M4")
CLOSED_LAYERS = ("M7",)
PIN_ACCESS_SLOTS = 16
WINDOW_UM = float(os.environ.get("TRUNK_WINDOW_UM", "0.6"))


def log(message):
    print(f"route_trunks: {message}", flush=True)


def wire_shapes(wire):
    """Yield ('wire', layer, box) and ('via', via, origin) for every shape of a routed wire."""
    paths = odb.dbWirePathItr()
    paths.begin(wire)
    path = odb.dbWirePath()
    entry = odb.dbWirePathShape()
    while paths.getNextPath(path):
        while paths.getNextShape(entry):
            shape = entry.shape
            if shape.isVia():
                via = shape.getTechVia() or shape.getVia()
                yield "via", via, (entry.point.x(), entry.point.y())
            else:
                yield "wire", shape.getTechLayer(), (shape.xMin(), shape.yMin(), shape.xMax(), shape.yMax())


def pin_box(iterm):
    """Bounding box of an instance pin in block coordinates."""
    rect = iterm.getBBox()
    return (rect.xMin(), rect.yMin(), rect.xMax(), rect.yMax())


def complement(area, windows):
    """Rectangles covering area minus the union of windows, by vertical slabs merged across equal neighbours."""
    x0, y0, x1, y1 = area
    edges = sorted({x0, x1} | {x for box in windows for x in (box[0], box[2]) if x0 < x < x1})
    by_start = sorted(windows)
    slabs = []
    for left, right in zip(edges, edges[1:]):
        covered = sorted((box[1], box[3]) for box in by_start if box[0] < right and box[2] > left)
        free = []
        cursor = y0
        for low, high in covered:
            if low > cursor:
                free.append((cursor, low))
            cursor = max(cursor, high)
        if cursor < y1:
            free.append((cursor, y1))
        if slabs and slabs[-1][2] == free:
            slabs[-1][1] = right
        else:
            slabs.append([left, right, free])
    return [(left, low, right, high) for left, right, free in slabs for low, high in free]


def main():
    source, target = sys.argv[1:3]
    threads = int(os.environ.get("TRUNK_THREADS", "8"))
    tech = Tech()
    design = Design(tech)
    design.evalTclString(f"read_db {source}")
    block = design.getBlock()
    dbu = block.getDbUnitsPerMicron()
    layers = {layer.getName(): layer for layer in block.getTech().getLayers()}

    # Find the trunk nets by the flow's own clock walk
    flow_dir = os.path.dirname(os.path.abspath(__file__))
    trunk_list = os.path.splitext(target)[0] + "_trunk.txt"
    design.evalTclString(f"source {flow_dir}/lib/clock.tcl; set list [open {trunk_list} w]; "
                         f"puts $list [lindex [classify_clock_nets {{clk_bb clk_ring}}] 0]; close $list")
    with open(trunk_list) as handle:
        trunk_names = handle.read().split()
    trunk = [block.findNet(name) for name in trunk_names]
    missing = [name for name, net in zip(trunk_names, trunk) if net is None]
    if missing or not trunk:
        log(f"ERROR: {len(missing)} trunk nets not in the block ({' '.join(missing[:5])}), {len(trunk)} listed")
        sys.exit(1)
    unguided = [net.getName() for net in trunk if len(list(net.getGuides())) == 0]
    if unguided:
        log(f"ERROR: {len(unguided)} trunk nets have no route guide ({' '.join(unguided[:5])})")
        sys.exit(1)
    trunk_set = {net.getName() for net in trunk}
    log(f"{len(trunk)} trunk nets, window {WINDOW_UM:g} um round each pin")

    # Hold every other signal net as special wiring, keeping its own wire detached and its guides aside
    started = time.time()
    held = []
    shapes = 0
    for net in block.getNets():
        if net.getSigType() in ("POWER", "GROUND") or net.isSpecial() or net.getName() in trunk_set:
            continue
        wire = net.getWire()
        swire = odb.dbSWire.create(net, "ROUTED")
        if wire is not None:
            for kind, item, data in wire_shapes(wire):
                if kind == "via":
                    odb.dbSBox.create(swire, item, data[0], data[1], "NONE")
                else:
                    odb.dbSBox.create(swire, item, *data, "NONE")
                shapes += 1
            wire.detach()
        guides = []
        for guide in net.getGuides():
            box = guide.getBox()
            guides.append((guide.getLayer(), guide.getViaLayer(), (box.xMin(), box.yMin(), box.xMax(), box.yMax()),
                           guide.isCongested(), guide.isJumper(), guide.isConnectedToTerm()))
        net.clearGuides()
        net.setSpecial()
        held.append((net, wire, swire, guides))
    log(f"held {len(held)} nets as {shapes} special shapes in {time.time() - started:.0f} s")

    # Take the trunk nets' own wiring off
    before = {}
    for net in trunk:
        wire = net.getWire()
        if wire is not None:
            for kind, item, data in wire_shapes(wire):
                if kind == "wire":
                    name = item.getName()
                    length = max(data[2] - data[0], data[3] - data[1]) / dbu
                    before[name] = before.get(name, 0.0) + length
            odb.dbWire.destroy(wire)
    log("trunk wire before: " + ", ".join(f"{name} {length:.1f} um" for name, length in sorted(before.items())))

    # Block M2-M4 outside the pin windows and close M7
    grow = int(round(WINDOW_UM * dbu))
    windows = []
    for net in trunk:
        for iterm in net.getITerms():
            box = pin_box(iterm)
            windows.append((box[0] - grow, box[1] - grow, box[2] + grow, box[3] + grow))
    die = block.getDieArea()
    area = (die.xMin(), die.yMin(), die.xMax(), die.yMax())
    blocked = complement(area, windows)
    obstructions = []
    for name in BLOCKED_LAYERS:
        for box in blocked:
            obstructions.append(odb.dbObstruction.create(block, layers[name], *box))
    for name in CLOSED_LAYERS:
        obstructions.append(odb.dbObstruction.create(block, layers[name], *area))
    log(f"{len(windows)} pin windows, {len(blocked)} blockage boxes a layer on {' '.join(BLOCKED_LAYERS)}, "
        f"{' '.join(CLOSED_LAYERS)} closed")

    # Wipe the pin access catalog: the instances' indices, every master pin's access points and the block's
    # own list. The ECO's new cells have no access points, and the router's write-back of a mixed or half
    # cleared catalog crashes (dbITerm::setAccessPoint). The router then finds access for every cell again.
    highest = max(inst.getPinAccessIdx() for inst in block.getInsts())
    if highest >= PIN_ACCESS_SLOTS:
        log(f"ERROR: pin access index {highest} lies beyond the {PIN_ACCESS_SLOTS} slots that can be cleared")
        sys.exit(1)
    masters = {}
    for inst in block.getInsts():
        inst.setPinAccessIdx(-1)
        masters[inst.getMaster().getName()] = inst.getMaster()
    for master in masters.values():
        for mterm in master.getMTerms():
            for mpin in mterm.getMPins():
                for index in range(PIN_ACCESS_SLOTS):
                    mpin.clearPinAccess(index)
    for access_point in list(block.getAccessPoints()):
        odb.dbAccessPoint.destroy(access_point)
    log(f"pin access catalog wiped on {len(masters)} masters")

    # Route the trunk nets alone
    report = os.environ.get("TRUNK_DRC", os.path.splitext(target)[0] + "_drc.rpt")
    end_iteration = int(os.environ.get("TRUNK_END_ITERATION", "64"))
    design.evalTclString(f"set_thread_count {threads}")
    design.evalTclString("set_routing_layers -signal M2-M7 -clock M2-M7")
    design.evalTclString(f"if {{[catch {{detailed_route -output_drc {report} -droute_end_iter {end_iteration} -verbose 1}} message]}} "
                         f"{{puts \"route_trunks: ERROR: $message\"; exit 1}}")

    # Lift the blockages and put the held wires back
    for obstruction in obstructions:
        odb.dbObstruction.destroy(obstruction)
    for net, wire, swire, guides in held:
        odb.dbSWire.destroy(swire)
        net.clearSpecial()
        if wire is not None:
            if net.getWire() is not None:
                odb.dbWire.destroy(net.getWire())
            wire.attach(net)
        for layer, via_layer, box, congested, jumper, to_term in guides:
            guide = odb.dbGuide.create(net, layer, via_layer, odb.Rect(*box), congested)
            guide.setIsJumper(jumper)
            guide.setIsConnectedToTerm(to_term)

    # Count the new trunk wiring by layer
    after = {}
    unrouted = []
    for net in trunk:
        wire = net.getWire()
        if wire is None:
            unrouted.append(net.getName())
            continue
        for kind, item, data in wire_shapes(wire):
            if kind == "wire":
                name = item.getName()
                length = max(data[2] - data[0], data[3] - data[1]) / dbu
                after[name] = after.get(name, 0.0) + length
    log("trunk wire after: " + ", ".join(f"{name} {length:.1f} um" for name, length in sorted(after.items())))
    violations = 0
    if os.path.exists(report):
        with open(report) as handle:
            violations = sum(1 for line in handle if line.startswith("violation type"))
    log(f"{violations} routing violations, {len(unrouted)} trunk nets without wire")
    if violations or unrouted or end_iteration < 64:
        log(f"ERROR: the trunk route is not clean ({' '.join(unrouted[:5])})")
        sys.exit(1)

    odb.write_db(block.getDb(), target)
    log(f"wrote {target}")


main()
