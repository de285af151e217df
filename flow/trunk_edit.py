# Clock trunk wire edits on the routed database

# The keep-out route (flow/trunk_keepout.py) leaves a trunk link that no obstruction can move without
# closing a pin's access window: two loads abutted in one row, whose via stacks the router joins below
# M5. This step edits such a net's routed wiring as listed in flow/trunk_edits.txt, each line a routing
# statement of the net as DEF writes it (a segment, a via or a patch), to remove or to add:
#
#   NET remove|add LAYER ( X Y ) ( X2|* Y2|* )     a wire segment, database units
#   NET remove|add LAYER ( X Y ) VIA               a via, LAYER its bottom layer
#   NET remove|add LAYER ( X Y ) RECT ( DX1 DY1 DX2 DY2 )   a patch
#
# It reads each listed net's routing from a DEF of the database, fails unless every statement to remove
# is there exactly once, writes the net's wire again from the edited statements, and checks:
#   - the net's routing in a DEF of the edited database equals the edited statements;
#   - the detailed router's design rule checker (drt::check_drc) finds no marker in a box 2 um round
#     the edits, run before the edit as well, where it must find none either;
#   - the wire touches every pin of the net (the edit leaves no pin open).
# Any failure, a line it cannot parse included, stops the step with an error.
#
#   openroad -python trunk_edit.py ROUTED.odb EDITS OUT.odb WORK_DIR

import os
import re
import subprocess
import sys
from collections import Counter, defaultdict
from pathlib import Path

import odb

FLOW_DIR = Path(__file__).resolve().parent
sys.path.insert(0, str(FLOW_DIR.parent / "scripts"))
import checklib  # noqa: E402
from checklib import Box  # noqa: E402
from rule_report import net_pin_boxes, wire_shapes  # noqa: E402

NAME = "trunk_edit"
MARGIN_UM = 2.0
STATEMENT = re.compile(r"^(\S+) \( (-?\d+) (-?\d+) \)(?: \( (-?\d+|\*) (-?\d+|\*) \)| (RECT) \( (-?\d+) (-?\d+) (-?\d+) (-?\d+) \)| ([A-Za-z]\S*))$")


def log(message):
    print(f"{NAME}: {message}", flush=True)


def fail(message):
    print(f"{NAME}: ERROR: {message}", flush=True)
    raise SystemExit(1)


def normal(text):
    """One routing statement in a canonical form: 'M4 ( 1 2 ) ( 3 * )', 'M3 ( 1 2 ) VIA34', ..."""
    tokens = " ".join(text.replace("(", " ( ").replace(")", " ) ").split())
    match = STATEMENT.match(tokens)
    if not match:
        return None
    return tokens


def parse(statement):
    match = STATEMENT.match(statement)
    layer, x, y = match.group(1), int(match.group(2)), int(match.group(3))
    if match.group(4) is not None:
        x2 = x if match.group(4) == "*" else int(match.group(4))
        y2 = y if match.group(5) == "*" else int(match.group(5))
        return ("wire", layer, (x, y), (x2, y2))
    if match.group(6):
        return ("rect", layer, (x, y), tuple(int(match.group(index)) for index in range(7, 11)))
    return ("via", layer, (x, y), match.group(11))


def read_edits(path):
    edits = defaultdict(lambda: {"remove": [], "add": []})
    with open(path) as handle:
        for number, raw in enumerate(handle, 1):
            line = raw.split("#", 1)[0].strip()
            if not line:
                continue
            fields = line.split(None, 2)
            statement = normal(fields[2]) if len(fields) == 3 else None
            if len(fields) != 3 or fields[1] not in ("remove", "add") or statement is None:
                fail(f"{path}:{number}: cannot parse '{line}'")
            edits[fields[0]][fields[1]].append(statement)
    if not edits:
        fail(f"{path} lists no edit")
    return edits


def def_routing(block, names, work, tag):
    """Each named net's routing statements, from a DEF of the block."""
    path = work / f"{tag}.def"
    odb.write_def(block, str(path))
    routing = {}
    wanted = set(names)
    current = None
    text = []
    with open(path) as handle:
        in_nets = False
        for line in handle:
            if line.startswith("NETS "):
                in_nets = True
                continue
            if not in_nets:
                continue
            if line.startswith("END NETS"):
                break
            stripped = line.strip()
            if stripped.startswith("- "):
                current = stripped.split()[1] if stripped.split()[1] in wanted else None
                text = []
            if current is None:
                continue
            text.append(stripped)
            if stripped.endswith(";"):
                routing[current] = split_routing(current, " ".join(text))
                current = None
    path.unlink()
    missing = wanted - set(routing)
    if missing:
        fail(f"no routing in the DEF for {', '.join(sorted(missing))}")
    return routing


def split_routing(name, text):
    body = text.rstrip(";").strip()
    if "+ ROUTED" not in body:
        fail(f"{name} has no ROUTED wiring")
    head, routed = body.split("+ ROUTED", 1)
    if "+" in routed.replace("+ USE CLOCK", ""):
        fail(f"{name}: unexpected routing attributes after ROUTED: '{routed[:80]}'")
    routed = routed.replace("+ USE CLOCK", "")
    statements = []
    for part in routed.split(" NEW "):
        statement = normal(part)
        if statement is None:
            fail(f"{name}: cannot parse the routing statement '{part.strip()}'")
        statements.append(statement)
    return statements


def encode(block, tech, net, statements):
    encoder = odb.dbWireEncoder()
    wire = net.getWire()
    if wire is None:
        wire = odb.dbWire.create(net)
    encoder.begin(wire)
    for statement in statements:
        kind, layer_name, point, rest = parse(statement)
        layer = tech.findLayer(layer_name)
        if layer is None:
            fail(f"unknown layer {layer_name} in '{statement}'")
        encoder.newPath(layer, "ROUTED")
        encoder.addPoint(*point)
        if kind == "wire":
            encoder.addPoint(*rest)
        elif kind == "rect":
            encoder.addRect(*rest)
        else:
            via = tech.findVia(rest)
            if via is None:
                fail(f"unknown via {rest} in '{statement}'")
            if via.getBottomLayer().getName() != layer_name:
                fail(f"via {rest} does not start on {layer_name} in '{statement}'")
            encoder.addTechVia(via)
    encoder.end()


def edit_box(statements, dbu):
    xs, ys = [], []
    for statement in statements:
        kind, _, point, rest = parse(statement)
        xs.append(point[0])
        ys.append(point[1])
        if kind == "wire":
            xs.append(rest[0])
            ys.append(rest[1])
    margin = int(round(MARGIN_UM * dbu))
    return min(xs) - margin, min(ys) - margin, max(xs) + margin, max(ys) + margin


def drc_markers(database, box, work, tag):
    """The detailed router's checker on the box, in a session of its own; the number of markers."""
    report = work / f"{tag}.drc"
    script = work / f"{tag}.tcl"
    script.write_text(f"read_db {database}\n"
                      f"drt::check_drc -box {{{' '.join(str(value) for value in box)}}} -output_file {report}\n"
                      f"puts \"{NAME}: check_drc done\"\n")
    if report.exists():
        report.unlink()
    threads = os.environ.get("TRUNK_EDIT_THREADS", "4")
    result = subprocess.run(["openroad", "-no_init", "-no_splash", "-exit", "-threads", threads, str(script)],
                            capture_output=True, text=True, stdin=subprocess.DEVNULL)
    (work / f"{tag}.log").write_text(result.stdout + result.stderr)
    if result.returncode != 0 or f"{NAME}: check_drc done" not in result.stdout or not report.exists():
        fail(f"the design rule checker did not finish on {database} (see {work / (tag + '.log')})")
    text = report.read_text()
    markers = len(re.findall(r"^violation type:", text, flags=re.MULTILINE))
    if text.strip() and markers == 0:
        fail(f"cannot read the checker's report {report}")
    return markers, text


def open_pins(net, dbu):
    """Pins of the net whose shapes no wire or via of the net touches."""
    shapes = [box for _, _, box, _ in wire_shapes(net.getWire())]
    pins = defaultdict(list)
    for term in net.getITerms():
        name = f"{term.getInst().getName()}/{term.getMTerm().getName()}"
        for mpin in term.getMTerm().getMPins():
            for geometry in mpin.getGeometry():
                if geometry.getTechLayer() is None or geometry.getTechLayer().getName() != "M1":
                    continue
                pins[name].append(checklib.transform_box(term.getInst(), geometry))
    return [name for name, boxes in pins.items()
            if not any(pin.overlaps(shape) for pin in boxes for shape in shapes)]


def main():
    if len(sys.argv) != 5:
        fail("usage: openroad -python trunk_edit.py ROUTED.odb EDITS OUT.odb WORK_DIR")
    source, edits_path, target, work = sys.argv[1:5]
    work = Path(work)
    work.mkdir(parents=True, exist_ok=True)
    edits = read_edits(edits_path)

    db = odb.dbDatabase.create()
    odb.read_db(db, source)
    block = db.getChip().getBlock()
    tech = db.getTech()
    dbu = block.getDbUnitsPerMicron()
    nets = {}
    for name in edits:
        net = block.findNet(name)
        if net is None:
            fail(f"no net {name}")
        nets[name] = net
    routing = def_routing(block, list(edits), work, "before")

    expected = {}
    boxes = []
    for name, edit in edits.items():
        have = Counter(routing[name])
        for statement in edit["remove"]:
            if have[statement] != 1:
                fail(f"{name}: '{statement}' is in its routing {have[statement]} times, not once; "
                     f"the edits were written for another route")
            have[statement] -= 1
        for statement in edit["add"]:
            if have[statement]:
                fail(f"{name}: '{statement}' is in its routing already")
            have[statement] += 1
        expected[name] = [statement for statement in routing[name] if statement not in edit["remove"]] + edit["add"]
        boxes.append(edit_box(edit["remove"] + edit["add"], dbu))
        log(f"{name}: {len(routing[name])} routing statements, {len(edit['remove'])} removed, "
            f"{len(edit['add'])} added")

    box = (min(b[0] for b in boxes), min(b[1] for b in boxes), max(b[2] for b in boxes), max(b[3] for b in boxes))
    before, _ = drc_markers(source, box, work, "drc_before")
    log(f"design rule checker before the edit: {before} markers in ({box[0] / dbu:.3f}, {box[1] / dbu:.3f})-"
        f"({box[2] / dbu:.3f}, {box[3] / dbu:.3f}) um")
    if before:
        fail("the routed database has markers in the edit's box already")

    for name, statements in expected.items():
        encode(block, tech, nets[name], statements)
    written = def_routing(block, list(edits), work, "after")
    for name, statements in expected.items():
        if Counter(written[name]) != Counter(statements):
            fail(f"{name}: the written wire differs from the edited statements")
        missing = open_pins(nets[name], dbu)
        if missing:
            fail(f"{name}: no wire touches {', '.join(missing)}")
        log(f"{name}: wire written again, {len(statements)} statements, every pin touched")

    odb.write_db(db, target)
    after, text = drc_markers(target, box, work, "drc_after")
    log(f"design rule checker after the edit: {after} markers")
    if after:
        print(text[:4000])
        os.unlink(target)
        fail("the edit breaks a design rule")
    log(f"wrote {target}")


if __name__ == "__main__":
    main()
