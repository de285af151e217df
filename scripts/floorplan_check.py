#!/usr/bin/env python3
# Floorplan and scan targets

import argparse
import fnmatch
import re
import sys
from collections import Counter, defaultdict
from pathlib import Path

sys.dont_write_bytecode = True
sys.path.insert(0, str(Path(__file__).resolve().parent))
import checklib  # noqa: E402
import utilization  # noqa: E402
from checklib import Box  # noqa: E402

NAME = "floorplan_check"
PAIR_MASTER = "fakeram_256x64"
DRIFT_MASTER = "fakeram7_128x64"
GROUPS = {
    "ring banks": (PAIR_MASTER, "u_capture/*", 4),
    "reference stores": (PAIR_MASTER, "u_ref_store/*", 2),
    "energy banks": (PAIR_MASTER, "u_energy/*", 4),
    "drift store": (DRIFT_MASTER, "u_drift/*", 1),
}
CHANNEL_UM = (9.0, 11.0)
KEEP_OUT_UM = 1.0
PLACEMENT_SPREAD = 0.05
SCAN_CHAINS = 8

# Ports by edge and layer, first match wins
PIN_SIDES = [
    ("s_axis_*", "west", "M4"),
    ("pt_in_*", "west", "M4"),
    ("pt_out_*", "east", "M4"),
    ("m_rpt_*", "north", "M5"),
    ("ring_*", "north", "M5"),
    ("clk_ring", "north", "M5"),
    ("rst_ring_n", "north", "M5"),
    ("clk_bb", "south", "M5"),
    ("rst_bb_n", "south", "M5"),
    ("scan_*", "south", "M5"),
    ("test_mode", "south", "M5"),
]


def macro_pin_box(inst):
    boxes = [checklib.transform_box(inst, geometry)
             for iterm in inst.getITerms() if iterm.getSigType() not in ("POWER", "GROUND")
             for mpin in iterm.getMTerm().getMPins() for geometry in mpin.getGeometry()]
    if not boxes:
        return None
    return Box(min(box.x0 for box in boxes), min(box.y0 for box in boxes),
               max(box.x1 for box in boxes), max(box.y1 for box in boxes))


def pin_side(inst):
    """Side of the macro that carries its signal pins, from their placed geometry."""
    body = Box.of(inst.getBBox())
    pins = macro_pin_box(inst)
    if pins is None:
        return None
    if pins.x0 == body.x0 and pins.x1 - pins.x0 < (body.x1 - body.x0) / 4:
        return "west"
    if pins.x1 == body.x1 and pins.x1 - pins.x0 < (body.x1 - body.x0) / 4:
        return "east"
    if pins.y0 == body.y0 and pins.y1 - pins.y0 < (body.y1 - body.y0) / 4:
        return "south"
    if pins.y1 == body.y1 and pins.y1 - pins.y0 < (body.y1 - body.y0) / 4:
        return "north"
    return None


# Utilization
def check_utilization(block, verdict, settings):
    areas, _ = utilization.measure(block)
    core = block.getCoreArea()
    dbu = block.getDbUnitsPerMicron()
    core_area = core.dx() * core.dy() / dbu / dbu
    size = f"{core.dx() / dbu:.3f} x {core.dy() / dbu:.3f} um core"
    placed = 100.0 * (areas["cell"] + areas["tap"] + areas["macro"]) / core_area

    # Compare the outline with the fixed setting, which the routed area at RTL freeze sized
    def box_um(box):
        return [round(value / dbu, 3) for value in (box.xMin(), box.yMin(), box.xMax(), box.yMax())]

    for name, box in (("DIE_AREA", block.getDieArea()), ("CORE_AREA", core)):
        try:
            expected = [round(float(value), 3) for value in settings[name]]
        except ValueError:
            verdict.failed(f"outline: {name}", f"{name} is not a list of numbers: {settings[name]}")
            continue
        verdict.judge(f"outline: {name} as set", box_um(box) == expected,
                      f"layout {' '.join(f'{value:g}' for value in box_um(box))}, "
                      f"setting {' '.join(f'{value:g}' for value in expected)}")
    die = block.getDieArea()
    aspect = die.dx() / die.dy()
    verdict.judge(f"outline: die {utilization.ASPECT:g}:1", abs(aspect - utilization.ASPECT) <= utilization.ASPECT_TOLERANCE,
                  f"{die.dx() / dbu:.3f} x {die.dy() / dbu:.3f} um, {aspect:.3f}:1")
    verdict.judge(f"utilization at placement below {utilization.TARGET_PCT + utilization.TOLERANCE_PCT:g} %",
                  placed <= utilization.TARGET_PCT + utilization.TOLERANCE_PCT,
                  f"{placed:.2f} % of a {size}")


# Macros
def check_macros(block, verdict, keep_out_um):
    dbu = block.getDbUnitsPerMicron()
    core = Box.of(block.getCoreArea())
    core_width = core.x1 - core.x0
    macros = [inst for inst in block.getInsts() if inst.getMaster().isBlock()]
    groups = {}
    for label, (master, pattern, count) in GROUPS.items():
        found = sorted((inst for inst in macros if inst.getMaster().getName() == master
                        and fnmatch.fnmatchcase(inst.getName(), pattern)), key=lambda inst: inst.getBBox().xMin())
        groups[label] = found
        verdict.judge(f"macros: {count} {label}", len(found) == count, f"found {len(found)} {master} under {pattern}")
    grouped = {inst.getName() for found in groups.values() for inst in found}
    strays = [inst.getName() for inst in macros if inst.getName() not in grouped]
    verdict.judge("macros: none outside the groups", not strays, ", ".join(strays) or f"{len(macros)} macros")
    if any(len(found) != GROUPS[label][2] for label, found in groups.items()):
        return

    def um(value):
        return value / dbu

    # Placement status, core and overlap
    unplaced = [inst.getName() for inst in macros if inst.getPlacementStatus() not in ("PLACED", "FIXED", "LOCKED", "FIRM")]
    outside = [inst.getName() for inst in macros if not core.contains(Box.of(inst.getBBox()))]
    verdict.judge("macros: placed inside the core", not unplaced and not outside,
                  f"{len(unplaced)} unplaced, {len(outside)} outside: {', '.join(unplaced + outside)[:200]}")
    bodies = [(inst, Box.of(inst.getBBox())) for inst in macros]
    overlaps = [(a.getName(), b.getName()) for index, (a, box_a) in enumerate(bodies)
                for b, box_b in bodies[index + 1:] if box_a.overlaps(box_b)]
    covered = []
    for inst in block.getInsts():
        if inst.getMaster().isBlock():
            continue
        box = Box.of(inst.getBBox())
        for macro, body in bodies:
            if box.overlaps(body):
                covered.append((inst.getName(), macro.getName()))
    verdict.judge("macros: no overlap with macros or cells", not overlaps and not covered,
                  f"{len(overlaps)} macro pairs, {len(covered)} cells on macros "
                  + "; ".join(f"{a} / {b}" for a, b in (overlaps + covered)[:4]))

    # Rows, flush with their edges
    south = groups["ring banks"] + groups["reference stores"]
    north = groups["energy banks"] + groups["drift store"]
    # Flush means closer to the edge than one M4 track, the grid that the macros are placed on
    flush = block.getDb().getTech().findLayer("M4").getPitch()
    south_gaps = [inst.getBBox().yMin() - core.y0 for inst in south]
    north_gaps = [core.y1 - inst.getBBox().yMax() for inst in north]
    verdict.judge("macros: south row flush with the core's south edge", all(0 <= gap < flush for gap in south_gaps),
                  f"{len(south)} macros, {um(min(south_gaps)):.3f} to {um(max(south_gaps)):.3f} um from the edge "
                  f"(under {um(flush):.3f} um)")
    verdict.judge("macros: north row flush with the core's north edge", all(0 <= gap < flush for gap in north_gaps),
                  f"{len(north)} macros, {um(min(north_gaps)):.3f} to {um(max(north_gaps)):.3f} um from the edge "
                  f"(under {um(flush):.3f} um)")

    # Order along the rows
    spread = PLACEMENT_SPREAD * core_width
    ring_x0 = min(inst.getBBox().xMin() for inst in groups["ring banks"])
    ring_x1 = max(inst.getBBox().xMax() for inst in groups["ring banks"])
    reference_x0 = min(inst.getBBox().xMin() for inst in groups["reference stores"])
    reference_x1 = max(inst.getBBox().xMax() for inst in groups["reference stores"])
    centre_offset = (reference_x0 + reference_x1) / 2 - (core.x0 + core.x1) / 2
    verdict.judge("macros: ring banks at the west end of the south row", ring_x0 - core.x0 <= spread and ring_x1 <= reference_x0,
                  f"x {um(ring_x0):.3f} to {um(ring_x1):.3f} um, reference stores from {um(reference_x0):.3f} um")
    verdict.judge("macros: reference stores at the centre", abs(centre_offset) <= spread,
                  f"pair centre {um(centre_offset):+.3f} um from the core centre (allowed {um(spread):.1f} um)")
    energy_x0 = min(inst.getBBox().xMin() for inst in groups["energy banks"])
    energy_x1 = max(inst.getBBox().xMax() for inst in groups["energy banks"])
    drift = groups["drift store"][0].getBBox()
    verdict.judge("macros: energy banks at the east end, drift store west of them",
                  core.x1 - energy_x1 <= spread and drift.xMax() <= energy_x0 and energy_x0 - drift.xMax() <= spread,
                  f"energy banks x {um(energy_x0):.3f} to {um(energy_x1):.3f} um (core to {um(core.x1):.3f}), "
                  f"drift store x {um(drift.xMin()):.3f} to {um(drift.xMax()):.3f} um")

    # Facing pairs
    blockages = [Box.of(blockage.getBBox()) for blockage in block.getBlockages()]
    channels = []
    for label in ("ring banks", "reference stores", "energy banks"):
        found = groups[label]
        for west, east in zip(found[0::2], found[1::2]):
            west_box = Box.of(west.getBBox())
            east_box = Box.of(east.getBBox())
            width = east_box.x0 - west_box.x1
            sides = (pin_side(west), pin_side(east))
            mirrored = {west.getOrient(), east.getOrient()} in ({"R0", "MY"}, {"MX", "R180"})
            channel = Box(west_box.x1, max(west_box.y0, east_box.y0), east_box.x0, min(west_box.y1, east_box.y1))
            blocked = any(blockage.contains(Box(channel.x0, channel.y0, channel.x1, channel.y1)) for blockage in blockages)
            channels.append((label, west, east, channel))
            verdict.judge(f"macros: {label} pair {len(channels)}, mirrored, pins facing a "
                          f"{CHANNEL_UM[0]:g}-{CHANNEL_UM[1]:g} um channel under a placement blockage",
                          mirrored and sides == ("east", "west") and CHANNEL_UM[0] <= um(width) <= CHANNEL_UM[1] and blocked,
                          f"orientations {west.getOrient()}/{east.getOrient()}, pins on {sides[0]}/{sides[1]} sides, "
                          f"channel {um(width):.3f} um, blockage {'present' if blocked else 'missing'}")

    # Halos and keep-outs on the sides without pins
    missing = []
    for inst in macros:
        halo = inst.getHalo()
        if halo is None or min(halo.xMin(), halo.yMin(), halo.xMax(), halo.yMax()) <= 0:
            missing.append(inst.getName())
    halo = macros[0].getHalo()
    verdict.judge("macros: halo on every side", not missing,
                  f"{len(macros)} macros, halo {um(halo.xMin()):g} um" if not missing and halo else
                  "missing on " + ", ".join(missing))
    keep_out = int(round(keep_out_um * dbu))
    cells = [Box.of(inst.getBBox()) for inst in block.getInsts() if not inst.getMaster().isBlock()]
    short = []
    for inst in macros:
        body = Box.of(inst.getBBox())
        pins = pin_side(inst)
        strips = {
            "west": Box(body.x0 - keep_out, body.y0, body.x0, body.y1),
            "east": Box(body.x1, body.y0, body.x1 + keep_out, body.y1),
            "south": Box(body.x0, body.y0 - keep_out, body.x1, body.y0),
            "north": Box(body.x0, body.y1, body.x1, body.y1 + keep_out),
        }
        for side, strip in strips.items():
            if side == pins or not Box(core.x0, core.y0, core.x1, core.y1).overlaps(strip):
                continue
            clearance = None
            # Check standard cells only: the pairs stand back to back by design
            for box in cells:
                if box.overlaps(strip):
                    gap = {"west": body.x0 - box.x1, "east": box.x0 - body.x1,
                           "south": body.y0 - box.y1, "north": box.y0 - body.y1}[side]
                    clearance = gap if clearance is None else min(clearance, gap)
            if clearance is not None:
                short.append((inst.getName(), side, max(clearance, 0)))
    for name, side, clearance in short[:12]:
        verdict.step(f"  {name}: {side} side clear for {um(clearance):.3f} um")
    verdict.judge(f"macros: standard cells {keep_out_um:g} um clear of the sides without pins", not short,
                  f"{len(short)} sides closer, least {um(min(value for _, _, value in short)):.3f} um" if short else
                  f"{len(macros)} macros clear")
    return channels


# Pins
def check_pins(block, verdict, channels):
    dbu = block.getDbUnitsPerMicron()
    die = Box.of(block.getDieArea())
    wrong = []
    unplaced = []
    unmatched = []
    placed = defaultdict(list)
    layers = Counter()
    for bterm in block.getBTerms():
        name = bterm.getName()
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        rule = next((rule for rule in PIN_SIDES if fnmatch.fnmatchcase(name, rule[0])), None)
        if rule is None:
            unmatched.append(name)
            continue
        boxes = [(bpin, box) for bpin in bterm.getBPins() for box in bpin.getBoxes()]
        if not boxes or any(bpin.getPlacementStatus() in ("NONE", "UNPLACED") for bpin, _ in boxes):
            unplaced.append(name)
            continue
        for _, box in boxes:
            shape = Box.of(box)
            touches = [side for side, hit in (("west", shape.x0 == die.x0), ("east", shape.x1 == die.x1),
                                              ("south", shape.y0 == die.y0), ("north", shape.y1 == die.y1)) if hit]
            layer = box.getTechLayer().getName()
            layers[layer] += 1
            placed[rule[0]].append((name, shape))
            if touches != [rule[1]] or layer != rule[2]:
                wrong.append(f"{name} on {'/'.join(touches) or 'no edge'} {layer}, expected {rule[1]} {rule[2]}")
    for line in wrong[:12]:
        verdict.step(f"  {line}")
    verdict.judge("pins: every port on its interface's edge and layer", not wrong and not unplaced and not unmatched,
                  f"{sum(len(entries) for entries in placed.values())} pin shapes "
                  f"({', '.join(f'{layer} {count}' for layer, count in sorted(layers.items()))}), {len(wrong)} misplaced, "
                  f"{len(unplaced)} unplaced, {len(unmatched)} ports of no interface {' '.join(unmatched[:5])}")

    # Positions along the edges
    north_macros = [inst.getBBox().xMin() for inst in block.getInsts() if inst.getMaster().isBlock()
                    and inst.getBBox().yMax() == block.getCoreArea().yMax()]
    north_pins = [shape for pattern in ("m_rpt_*", "ring_*", "clk_ring", "rst_ring_n") for _, shape in placed[pattern]]
    if north_macros and north_pins:
        verdict.judge("pins: north ports west of the north macro row", max(box.x1 for box in north_pins) <= min(north_macros),
                      f"east-most pin at x {max(box.x1 for box in north_pins) / dbu:.3f} um, "
                      f"row from {min(north_macros) / dbu:.3f} um")
    samples = [shape for _, shape in placed["s_axis_*"]]
    bus = [shape for _, shape in placed["pt_in_*"]]
    if samples and bus:
        verdict.judge("pins: samples below the pass-through input on the west edge",
                      max(box.y1 for box in samples) <= min(box.y0 for box in bus),
                      f"samples y {min(box.y0 for box in samples) / dbu:.3f} to {max(box.y1 for box in samples) / dbu:.3f} um, "
                      f"pass-through from {min(box.y0 for box in bus) / dbu:.3f} um")
    if channels:
        mouths = [(label, channel) for label, _, _, channel in channels if channel.y0 == block.getCoreArea().yMin()]
        reference = [channel for label, channel in mouths if label == "reference stores"]
        clock = [shape for _, shape in placed["clk_bb"]]
        if reference and clock:
            verdict.judge("pins: clk_bb at the mouth of the reference stores' channel",
                          all(reference[0].x0 <= box.x0 and box.x1 <= reference[0].x1 for box in clock),
                          f"x {clock[0].x0 / dbu:.3f} um, channel {reference[0].x0 / dbu:.3f} to {reference[0].x1 / dbu:.3f} um")
        south = [(name, shape) for pattern in ("rst_bb_n", "scan_*", "test_mode") for name, shape in placed[pattern]]
        astray = [name for name, shape in south
                  if not any(channel.x0 <= shape.x0 and shape.x1 <= channel.x1 for _, channel in mouths)]
        verdict.judge("pins: south ports at channel mouths", not astray,
                      f"{len(south)} ports, {len(astray)} elsewhere {' '.join(astray[:5])}")


# Routing layers
def check_layers(block, tech, verdict, settings):
    top_name = settings["MAX_ROUTING_LAYER"][0]
    top = tech.findLayer(top_name)
    verdict.judge("layers: flow's top signal layer is M7", top_name == "M7", f"MAX_ROUTING_LAYER {top_name}")
    text = (checklib.FLOW_DIR / "route_layers.tcl").read_text()
    signal = re.search(r"set_routing_layers\b[^\n]*-signal\s+(\w+)-(\w+)", text)
    clock = re.search(r"set_routing_layers\b[^\n]*-clock\s+(\w+)-(\w+)", text)
    if not signal or not clock:
        verdict.failed("layers: router settings", "route_layers.tcl sets no -signal and -clock range")
    else:
        verdict.judge("layers: router signal range within M1-M7 and trunk range M5-M6",
                      tech.findLayer(signal.group(2)).getRoutingLevel() <= top.getRoutingLevel()
                      and (clock.group(1), clock.group(2)) == ("M5", "M6"),
                      f"-signal {signal.group(1)}-{signal.group(2)}, -clock {clock.group(1)}-{clock.group(2)}")

    # Keep M8 and M9 for supplies, in shapes and pins
    high_signal = []
    for net in block.getNets():
        supply = net.getSigType() in ("POWER", "GROUND")
        for swire in net.getSWires():
            for sbox in swire.getWires():
                layer = sbox.getTechLayer() if not sbox.isVia() else (sbox.getTechVia() or sbox.getBlockVia()).getTopLayer()
                if not supply and layer.getRoutingLevel() > top.getRoutingLevel():
                    high_signal.append(net.getName())
        wire = net.getWire()
        if wire is not None and not supply and wire.length() > 0:
            import rule_report
            for kind, owner, _, _ in rule_report.wire_shapes(wire):
                layer = owner if kind == "wire" else owner.getTopLayer()
                if layer.getRoutingLevel() > top.getRoutingLevel():
                    high_signal.append(net.getName())
                    break
    high_pins = [bterm.getName() for bterm in block.getBTerms() if bterm.getSigType() not in ("POWER", "GROUND")
                 for bpin in bterm.getBPins() for box in bpin.getBoxes()
                 if box.getTechLayer().getRoutingLevel() >= top.getRoutingLevel()]
    verdict.judge(f"layers: signal wires on {top_name} or below, signal pins below {top_name}",
                  not high_signal and not high_pins,
                  f"{len(set(high_signal))} nets, {len(high_pins)} pins {' '.join(sorted(set(high_signal + high_pins))[:5])}")


# Scan
def read_scan_report(path, verdict):
    kept = {}
    lines = path.read_text().splitlines()
    if not lines or not lines[0].startswith("Flops kept without scan"):
        verdict.failed("scan: flow's report", f"{path} does not start with its title")
        return None
    for line in lines[1:]:
        if not line.strip() or re.match(r"^instance\s+master\s+reason", line):
            continue
        fields = line.split(None, 2)
        if len(fields) != 3:
            verdict.failed("scan: flow's report", f"unparsed line in {path}: {line}")
            return None
        kept[fields[0]] = (fields[1], fields[2])
    return kept


def trace_root(net, cache, block):
    """Follow a net back through buffers and inverters to the port or cell output that drives it."""
    start = net.getName()
    for _ in range(64):
        if net.getName() in cache:
            cache[start] = cache[net.getName()]
            return cache[start]
        inputs = [bterm for bterm in net.getBTerms() if bterm.getIoType() == "INPUT"]
        if inputs:
            root = ("port", inputs[0].getName())
            break
        drivers = [iterm for iterm in net.getITerms() if iterm.isOutputSignal()]
        if len(drivers) != 1:
            root = ("driver", f"{len(drivers)} drivers on {net.getName()}")
            break
        inst = drivers[0].getInst()
        if re.match(r"^(BUF|HB|INV)", inst.getMaster().getName()):
            source = inst.findITerm("A")
            if source is None or source.getNet() is None:
                root = ("driver", inst.getName())
                break
            net = source.getNet()
            continue
        root = ("cell", f"{inst.getName()}/{drivers[0].getMTerm().getName()}")
        break
    else:
        root = ("driver", "too deep")
    cache[start] = root
    return root


def check_scan(block, verdict, report_path):
    flops = [inst for inst in block.getInsts() if checklib.FLOP_PATTERN.match(inst.getMaster().getName())]
    scan = [inst for inst in flops if inst.getMaster().getName().startswith("SDF")]
    plain = [inst for inst in flops if not inst.getMaster().getName().startswith("SDF")]
    verdict.step(f"scan: {len(flops)} flops, {len(scan)} scan flops, {len(plain)} without scan")
    if report_path is None or not report_path.is_file():
        verdict.failed("scan: every functional flop a scan flop", f"the flow's scan report {report_path} is missing")
    else:
        kept = read_scan_report(report_path, verdict)
        if kept is not None:
            names = {inst.getName() for inst in plain}
            unlisted = [inst.getName() for inst in plain if inst.getName() not in kept]
            stale = [name for name in kept if name not in names]
            for inst in plain:
                if inst.getName() in kept:
                    verdict.step(f"  kept {inst.getName()} ({inst.getMaster().getName()}): {kept[inst.getName()][1]}")
            verdict.judge("scan: every functional flop a scan flop, exceptions listed with a reason",
                          not unlisted and not stale,
                          f"{len(plain)} exceptions, {len(unlisted)} not in {report_path.name}, {len(stale)} listed but absent "
                          + " ".join((unlisted + stale)[:4]))

    # Test pins of the clock gates and scan enables
    cache = {}
    gates = [inst for inst in block.getInsts() if checklib.CLOCK_GATE_PATTERN.match(inst.getMaster().getName())]
    untied = []
    for gate in gates:
        pin = gate.findITerm("SE")
        root = trace_root(pin.getNet(), cache, block) if pin is not None and pin.getNet() is not None else ("none", "")
        if root != ("port", "test_mode"):
            untied.append(f"{gate.getName()}: {root[1] or 'open'}")
    verdict.judge("scan: every clock gate's test pin tied to test_mode", bool(gates) and not untied,
                  f"{len(gates)} gates" + (", " + "; ".join(untied[:4]) if untied else ""))
    loose = []
    for inst in scan:
        pin = inst.findITerm("SE")
        root = trace_root(pin.getNet(), cache, block) if pin.getNet() is not None else ("none", "open")
        if root != ("port", "scan_en"):
            loose.append(inst.getName())
    verdict.judge("scan: every scan flop's SE driven by scan_en", not loose,
                  f"{len(scan)} scan flops, {len(loose)} not {' '.join(loose[:3])}")

    # Chains, once stitched
    inputs = [block.findBTerm(f"scan_in[{index}]") for index in range(SCAN_CHAINS)]
    driven = [bterm for bterm in inputs if bterm is not None and bterm.getNet() is not None
              and any(iterm.isInputSignal() for iterm in bterm.getNet().getITerms())]
    if not driven:
        tied_back = sum(1 for inst in scan if inst.findITerm("SI").getNet() is not None and
                        trace_root(inst.findITerm("SI").getNet(), cache, block) == ("cell", f"{inst.getName()}/QN"))
        verdict.judge("scan: unstitched scan inputs tied to their own output", tied_back == len(scan),
                      f"{tied_back} of {len(scan)} SI pins follow their own QN")
        verdict.not_applicable(f"scan: {SCAN_CHAINS} chains balanced within one flop",
                               "chains not stitched yet: no scan_in port drives a cell")
        return
    sequences = {}
    chains = trace_chains(block, scan, verdict, sequences)
    if chains is None:
        return

    # Clock domains along the chains, in shift order
    domain = {term.getInst().getName(): port for term, _, port, kind in
              checklib.ClockNetwork(block, checklib.design_clock_ports()).sinks if kind == "flop"}
    unguarded = []
    latches = 0
    endings = []
    for index, sequence in sequences.items():
        order = list(reversed(sequence))
        latches += sum(1 for kind, _ in order if kind == "latch")
        previous = None
        guarded = False
        for kind, inst in order:
            if kind == "latch":
                guarded = True
                continue
            if previous is not None and domain.get(previous.getName()) != domain.get(inst.getName()) and not guarded:
                unguarded.append(f"chain {index}: {previous.getName()} -> {inst.getName()}")
            previous = inst
            guarded = False
        if order and re.search(r"stage1_q", order[-1][1].getName()):
            endings.append(f"chain {index} ends on {order[-1][1].getName()}")
    verdict.judge("scan: a lockup latch wherever a chain changes clock", not unguarded,
                  f"{latches} lockup latches, {len(unguarded)} unguarded changes {'; '.join(unguarded[:3])}")
    verdict.judge("scan: no chain ends on a synchronizer's first stage", not endings,
                  "; ".join(endings) or f"{len(sequences)} chains end on other flops")
    lengths = [len(chain) for chain in chains.values()]
    members = Counter(name for chain in chains.values() for name in chain)
    twice = [name for name, count in members.items() if count > 1]
    missing = len(scan) - len(members)
    verdict.judge(f"scan: {SCAN_CHAINS} chains balanced within one flop",
                  len(chains) == SCAN_CHAINS and max(lengths) - min(lengths) <= 1 and not twice and missing == 0,
                  f"{len(chains)} chains of {min(lengths)} to {max(lengths)} flops, {missing} flops in no chain, "
                  f"{len(twice)} in two")


def trace_chains(block, scan, verdict, sequences):
    """Walk each chain back from scan_out[i] to scan_in[i] through SI, lockup latches and buffers."""
    cache = {}
    chains = {}
    problems = []
    for index in range(SCAN_CHAINS):
        end = block.findBTerm(f"scan_out[{index}]")
        if end is None or end.getNet() is None:
            problems.append(f"chain {index}: scan_out[{index}] missing or open")
            continue
        root = trace_root(end.getNet(), cache, block)
        chain = []
        sequence = []
        for _ in range(len(scan) + 1000):
            if root == ("port", f"scan_in[{index}]"):
                break
            if root[0] != "cell":
                problems.append(f"chain {index}: reaches {root[1]} after {len(chain)} flops")
                break
            inst = block.findInst(root[1].rsplit("/", 1)[0])
            name = inst.getMaster().getName()
            if name.startswith("SDF"):
                chain.append(inst.getName())
                sequence.append(("flop", inst))
                pin = inst.findITerm("SI")
            elif checklib.LATCH_PATTERN.match(name):
                sequence.append(("latch", inst))
                pin = inst.findITerm("D")
            else:
                problems.append(f"chain {index}: {inst.getName()} ({name}) is neither a scan flop nor a lockup latch")
                break
            if pin is None or pin.getNet() is None:
                problems.append(f"chain {index}: {inst.getName()} has an open scan input")
                break
            root = trace_root(pin.getNet(), cache, block)
        else:
            problems.append(f"chain {index}: does not reach scan_in[{index}]")
        chains[index] = chain
        sequences[index] = sequence
    if problems:
        for problem in problems[:8]:
            verdict.step(f"  {problem}")
        verdict.failed(f"scan: {SCAN_CHAINS} chains balanced within one flop", f"{len(problems)} chains cannot be traced")
        return None
    return chains


def default_scan_report(database):
    parts = list(database.resolve().parts)
    if "results" in parts:
        index = len(parts) - 1 - parts[::-1].index("results")
        parts[index] = "reports"
        candidate = Path(*parts).parent / "scan_swap.txt"
        if candidate.is_file():
            return candidate
    return database.resolve().parent / "scan_swap.txt"


def main():
    checklib.ensure_openroad()
    parser = argparse.ArgumentParser(prog=NAME)
    parser.add_argument("database", help="placed database")
    parser.add_argument("--scan-report", help="the flow's scan_swap.txt; default: beside the database's reports")
    parser.add_argument("--keep-out", type=float, default=KEEP_OUT_UM, help="um clear on a macro's sides without pins")
    args = parser.parse_args(checklib.arguments())
    verdict = checklib.Verdict(NAME)
    settings = checklib.flow_settings(["MAX_ROUTING_LAYER", "DIE_AREA", "CORE_AREA"], verdict)
    db, block = checklib.load_block(args.database, verdict)

    check_utilization(block, verdict, settings)
    channels = check_macros(block, verdict, args.keep_out)
    check_pins(block, verdict, channels)
    check_layers(block, db.getTech(), verdict, settings)
    report = Path(args.scan_report) if args.scan_report else default_scan_report(Path(args.database))
    check_scan(block, verdict, report)
    verdict.finish()


if __name__ == "__main__":
    checklib.run(NAME, main)
