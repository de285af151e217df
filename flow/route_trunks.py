# Clock trunk route on M5-M6

# The detailed router reads the trunk's M5-M6 range only as guide cost, so it leaves short jogs, links and
# climbs on M3, M4 and M7 (runs/trunk-diagnosis.rst). This step routes every trunk net again on its own,
# with every other net held as special wiring and M2-M4 and M7 blocked outside a small window round each
# trunk pin shape, so that the trunk can only climb at its pins and run on M5 and M6. A net that then
# hops through another trunk net's window is routed once more alone, with only its own windows open.
# The held wires are put back unchanged afterwards.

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
REACH_UM = 0.9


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


def pin_shapes(net):
    """Boxes of every pin shape of a net's instance pins, in block coordinates."""
    boxes = []
    for iterm in net.getITerms():
        for _, rect in iterm.getGeometries():
            boxes.append((rect.xMin(), rect.yMin(), rect.xMax(), rect.yMax()))
    return boxes


def grown(boxes, margin):
    return [(box[0] - margin, box[1] - margin, box[2] + margin, box[3] + margin) for box in boxes]


def inside(box, windows):
    return any(box[0] >= w[0] and box[1] >= w[1] and box[2] <= w[2] and box[3] <= w[3] for w in windows)


def strays(net, reach, layers):
    """Shapes of a trunk net below M5 or on M7 that lie outside its own pins' reach."""
    windows = grown(pin_shapes(net), reach)
    found = 0
    wire = net.getWire()
    if wire is None:
        return found
    for kind, item, data in wire_shapes(wire):
        if kind == "via":
            placed = [(box.getTechLayer().getName(),
                       (box.xMin() + data[0], box.yMin() + data[1], box.xMax() + data[0], box.yMax() + data[1]))
                      for box in item.getBoxes() if box.getTechLayer() is not None]
            low = min(layers[name].getNumber() for name, _ in placed)
            if any(name in CLOSED_LAYERS for name, _ in placed):
                found += 1
            elif low < layers[TRUNK_LAYERS[0]].getNumber() and not all(inside(box, windows) for _, box in placed):
                found += 1
        elif item.getName() in CLOSED_LAYERS:
            found += 1
        elif item.getName() not in TRUNK_LAYERS and not inside(data, windows):
            found += 1
    return found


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


def layer_lengths(nets, dbu):
    lengths = {}
    for net in nets:
        wire = net.getWire()
        if wire is None:
            continue
        for kind, item, data in wire_shapes(wire):
            if kind == "wire":
                name = item.getName()
                lengths[name] = lengths.get(name, 0.0) + max(data[2] - data[0], data[3] - data[1]) / dbu
    return ", ".join(f"{name} {length:.1f} um" for name, length in sorted(lengths.items()))


def route_alone(design, block, layers, nets, threads, report, end_iteration):
    """Route the given nets again with every other signal net held, M2-M4 open only round their own pins."""
    dbu = block.getDbUnitsPerMicron()
    names = {net.getName() for net in nets}

    # Hold every other signal net as special wiring, keeping its own wire detached and its guides aside
    started = time.time()
    held = []
    shapes = 0
    for net in block.getNets():
        if net.getSigType() in ("POWER", "GROUND") or net.isSpecial() or net.getName() in names:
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

    # Take the routed nets' own wiring off
    log(f"{len(nets)} nets, wire before: {layer_lengths(nets, dbu)}")
    for net in nets:
        if net.getWire() is not None:
            odb.dbWire.destroy(net.getWire())

    # Block M2-M4 outside the windows round the nets' own pin shapes and close M7
    windows = grown([box for net in nets for box in pin_shapes(net)], int(round(WINDOW_UM * dbu)))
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

    # Route the nets alone
    design.evalTclString(f"set_thread_count {threads}")
    design.evalTclString("set_routing_layers -signal M2-M7 -clock M2-M7")
    design.evalTclString(f"if {{[catch {{detailed_route -output_drc {report} -droute_end_iter {end_iteration} "
                         f"-verbose 1}} message]}} {{puts \"route_trunks: ERROR: $message\"; exit 1}}")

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

    # Count the new wiring and the router's violations
    log(f"wire after: {layer_lengths(nets, dbu)}")
    unrouted = [net.getName() for net in nets if net.getWire() is None]
    violations = 0
    if os.path.exists(report):
        with open(report) as handle:
            violations = sum(1 for line in handle if line.startswith("violation type"))
    log(f"{violations} routing violations, {len(unrouted)} nets without wire")
    if violations or unrouted or end_iteration < 64:
        log(f"ERROR: the route is not clean ({' '.join(unrouted[:5])})")
        sys.exit(1)


def main():
    source, target = sys.argv[1:3]
    threads = int(os.environ.get("TRUNK_THREADS", "8"))
    end_iteration = int(os.environ.get("TRUNK_END_ITERATION", "64"))
    tech = Tech()
    design = Design(tech)
    design.evalTclString(f"read_db {source}")
    block = design.getBlock()
    dbu = block.getDbUnitsPerMicron()
    layers = {layer.getName(): layer for layer in block.getTech().getLayers()}

    # Find the trunk nets by the flow's own clock walk
    flow_dir = os.path.dirname(os.path.abspath(__file__))
    stem = os.path.splitext(target)[0]
    design.evalTclString(f"source {flow_dir}/lib/clock.tcl; set list [open {stem}_trunk.txt w]; "
                         f"puts $list [lindex [classify_clock_nets {{clk_bb clk_ring}}] 0]; close $list")
    with open(f"{stem}_trunk.txt") as handle:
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
    reach = int(round(REACH_UM * dbu))
    log(f"{len(trunk)} trunk nets, window {WINDOW_UM:g} um round each pin shape")
    log(f"before: {sum(strays(net, reach, layers) for net in trunk)} shapes outside the pins' reach")

    # Route every trunk net, then again alone each one that strayed through another trunk net's window
    route_alone(design, block, layers, trunk, threads, f"{stem}_drc.rpt", end_iteration)
    strayed = [net for net in trunk if strays(net, reach, layers)]
    log(f"first pass: {sum(strays(net, reach, layers) for net in strayed)} shapes outside the pins' reach on "
        f"{len(strayed)} nets ({' '.join(net.getName() for net in strayed[:8])})")
    if strayed:
        route_alone(design, block, layers, strayed, threads, f"{stem}_drc2.rpt", end_iteration)
        left = [net for net in strayed if strays(net, reach, layers)]
        log(f"second pass: {sum(strays(net, reach, layers) for net in left)} shapes outside the pins' reach on "
            f"{len(left)} nets ({' '.join(net.getName() for net in left[:8])})")

    odb.write_db(block.getDb(), target)
    log(f"wrote {target}")


main()
