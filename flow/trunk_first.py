# Clock trunk routed first

# The other order to the blockage ECO: on the global-routed database, route the trunk nets alone while no
# other net has wiring, with M2-M4 blocked outside a window round each trunk pin and M7 closed, then lift
# the blockages and route every other net round the trunk's wiring, which stays signal wiring throughout.

import os
import sys
import time
from pathlib import Path

import odb
from openroad import Design, Tech

sys.dont_write_bytecode = True
sys.path.insert(0, str(Path(__file__).resolve().parent))
sys.path.insert(0, str(Path(__file__).resolve().parent.parent / "scripts"))
import checklib  # noqa: E402
import rule_report  # noqa: E402
from checklib import Box  # noqa: E402
from trunk_block import REACH_UM, complement, fingerprints, route, violations  # noqa: E402

BLOCKED_LAYERS = ("M2", "M3", "M4")
CLOSED_LAYERS = ("M7",)
WINDOW_UM = 0.9
PIN_ACCESS_SLOTS = 16


def log(message):
    print(f"trunk_first: {message}", flush=True)


def wipe_pin_access(block):
    """Clear the pin access catalog, which the router then builds again for every cell."""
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


def main():
    source, target = sys.argv[1:3]
    threads = int(os.environ.get("TRUNK_FIRST_THREADS", "8"))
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

    # Continue a database whose trunk is routed already
    if os.environ.get("TRUNK_FIRST_PHASE") == "rest":
        route_rest(design, block, network, threads, stem, dbu)
        odb.write_db(block.getDb(), target)
        log(f"wrote {target}")
        return

    wired = [net.getName() for net in block.getNets() if net.getWire() is not None and not net.isSpecial()]
    if wired:
        log(f"ERROR: {len(wired)} signal nets already carry wiring ({' '.join(wired[:5])})")
        sys.exit(1)

    # Set every other signal net aside, with its guides
    started = time.time()
    aside = []
    for net in block.getNets():
        if net.getSigType() in ("POWER", "GROUND") or net.isSpecial() or net.getName() in trunk_names:
            continue
        guides = []
        for guide in net.getGuides():
            box = guide.getBox()
            guides.append((guide.getLayer(), guide.getViaLayer(), (box.xMin(), box.yMin(), box.xMax(), box.yMax()),
                           guide.isCongested(), guide.isJumper(), guide.isConnectedToTerm()))
        net.clearGuides()
        net.setSpecial()
        aside.append((net, guides))
    log(f"{len(network.trunk)} trunk nets to route first, {len(aside)} other nets set aside")

    # Block M2-M4 outside the trunk pins' windows and close M7
    window = int(round(WINDOW_UM * dbu))
    windows = [Box.of(rect).grown(window) for net in network.trunk for iterm in net.getITerms()
               for _, rect in iterm.getGeometries()]
    die = Box.of(block.getDieArea())
    pieces = complement(die, windows)
    obstructions = [odb.dbObstruction.create(block, layers[name], piece.x0, piece.y0, piece.x1, piece.y1)
                    for name in BLOCKED_LAYERS for piece in pieces]
    obstructions += [odb.dbObstruction.create(block, layers[name], die.x0, die.y0, die.x1, die.y1)
                     for name in CLOSED_LAYERS]
    log(f"{len(windows)} pin windows of {WINDOW_UM:g} um, {len(pieces)} obstructions a layer on "
        f"{' '.join(BLOCKED_LAYERS)}, {' '.join(CLOSED_LAYERS)} closed")

    # Route the trunk alone. The router's write-back of access points crashes on the global-routed
    # database's catalog (dbITerm::setAccessPoint), so the catalog is cleared first.
    wipe_pin_access(block)
    route(design, block, threads, f"{stem}_trunk_drc.rpt")
    for obstruction in obstructions:
        odb.dbObstruction.destroy(obstruction)
    _, _, strays = rule_report.trunk_offenders(block, block.getTech(), network, REACH_UM)
    log(f"trunk alone: {violations(f'{stem}_trunk_drc.rpt')} routing violations, {len(strays)} shapes outside "
        f"the rule, {time.time() - started:.0f} s")

    # Route every other net round the trunk
    for net, guides in aside:
        net.clearSpecial()
        for layer, via_layer, box, congested, jumper, to_term in guides:
            guide = odb.dbGuide.create(net, layer, via_layer, odb.Rect(*box), congested)
            guide.setIsJumper(jumper)
            guide.setIsConnectedToTerm(to_term)
    if os.environ.get("TRUNK_FIRST_PHASE") == "trunk":
        odb.write_db(block.getDb(), target)
        log(f"wrote {target} with the trunk routed and every other net unrouted")
        return
    route_rest(design, block, network, threads, stem, dbu)
    odb.write_db(block.getDb(), target)
    log(f"wrote {target}")


def route_rest(design, block, network, threads, stem, dbu):
    """Route every net without wiring round the trunk's wiring, and report what the router did to it."""
    kept = fingerprints(block)
    started = time.time()
    route(design, block, threads, f"{stem}_drc.rpt")
    now = fingerprints(block)
    changed = sorted(name for name, value in kept.items() if now.get(name) != value)
    _, _, strays = rule_report.trunk_offenders(block, block.getTech(), network, REACH_UM)
    log(f"all nets: {violations(f'{stem}_drc.rpt')} routing violations, the router changed {len(changed)} of "
        f"{len(kept)} trunk nets' wiring, {len(strays)} shapes outside the rule on "
        f"{len({name for name, _, _ in strays})} nets, {time.time() - started:.0f} s")
    for name, layer, box in strays[:10]:
        log(f"  {name}: {layer} at ({box.x0 / dbu:.3f}, {box.y0 / dbu:.3f})-({box.x1 / dbu:.3f}, {box.y1 / dbu:.3f}) um")


if __name__ == "__main__":
    main()
