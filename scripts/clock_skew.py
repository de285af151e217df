#!/usr/bin/env python3
# Clock skew and clock slew

import argparse
import json
import os
import subprocess
import sys
import time
import tomllib
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

sys.dont_write_bytecode = True
sys.path.insert(0, str(Path(__file__).resolve().parent))
import checklib  # noqa: E402

NAME = "clock_skew"
CLOCK = "clk_bb"
SKEW_LIMIT_PS = 80.0
SDC = checklib.REPOSITORY / "flow" / "murter_rrm.sdc"
CONFIGURATION = checklib.REPOSITORY / "signoff" / "murter_rrm.toml"

# Corners by the flow's Liberty sets; the flow times SS and FF, and the platform's TC set gives TT
CORNERS = {
    "SS": ["SLOW_LIB_FILES"],
    "TT": ["TC_NLDM_LIB_FILES", "ADDITIONAL_LIBS"],
    "FF": ["FAST_LIB_FILES"],
}

# Record every set_max_transition while the SDC is read, so the clock-path limits are known by value.
SLEW_LIMIT_TCL = r"""
rename set_max_transition murter_set_max_transition
set ::murter_slew_limits {}
proc set_max_transition {args} {
    set value ""
    set flags {}
    set names {}
    foreach arg $args {
        if {[string match -* $arg]} {
            lappend flags $arg
        } elseif {$value eq "" && [string is double -strict $arg]} {
            set value $arg
        } else {
            foreach object $arg {
                if {[catch {lappend names [get_full_name $object]}]} {
                    lappend names $object
                }
            }
        }
    }
    lappend ::murter_slew_limits [list $value [join $flags ,] [join $names ,]]
    uplevel 1 [list murter_set_max_transition {*}$args]
}
"""


def pin_name(term):
    if hasattr(term, "getInst"):
        return f"{term.getInst().getName()}/{term.getMTerm().getName()}"
    return term.getName()


def parse_limits(records, clocks):
    """Return {clock: limit in ps} for the clock-path limits among the recorded commands."""
    limits = {}
    for value, flags, names in records:
        if "-clock_path" not in flags.split(","):
            continue
        if not is_number(value):
            raise RuntimeError(f"cannot read the value of set_max_transition {flags} {value} {names}")
        for name in [name for name in names.split(",") if name] or clocks:
            limits[name] = min(limits.get(name, float(value)), float(value))
    return limits


def is_number(text):
    try:
        float(text)
        return True
    except ValueError:
        return False


PROPERTY_TCL = r"""
proc murter_pin_properties {request answer} {
    set input [open $request]
    set output [open $answer w]
    while {[gets $input line] >= 0} {
        set fields [split $line "\t"]
        set pin [get_pins -quiet [lindex $fields 0]]
        if {$pin eq ""} {
            set pin [get_ports -quiet [lindex $fields 0]]
        }
        if {$pin eq ""} {
            puts $output "missing"
            continue
        }
        set values {}
        foreach property [lrange $fields 1 end] {
            lappend values [get_property $pin $property]
        }
        puts $output [join $values " "]
    }
    close $input
    close $output
}
"""


def pin_properties(tcl, scratch, names, *properties):
    """Read STA properties of many pins in one Tcl call, through files to keep the names unquoted."""
    request = Path(f"{scratch}.pins")
    answer = Path(f"{scratch}.values")
    with open(request, "w") as handle:
        for index, name in enumerate(names):
            handle.write("\t".join([name] + [column[index] for column in properties]) + "\n")
    tcl(PROPERTY_TCL)
    tcl(f"murter_pin_properties {{{request}}} {{{answer}}}")
    values = []
    for line in answer.read_text().splitlines():
        if line == "missing" or not line.strip():
            values.append(None)
            continue
        try:
            numbers = [float(word) for word in line.split()]
        except ValueError:
            values.append(None)
            continue
        values.append(None if len(numbers) != len(properties) or any(abs(number) > 1e9 for number in numbers)
                      else numbers)
    if len(values) != len(names):
        raise RuntimeError(f"{answer} holds {len(values)} answers for {len(names)} pins")
    return values


# Worker: one corner and one mode in its own OpenROAD session
def worker(job_file):
    from openroad import Design, Tech
    with open(job_file) as handle:
        job = json.load(handle)
    started = time.time()
    tech = Tech()
    for library in job["libraries"]:
        tech.readLiberty(library)
    design = Design(tech)
    design.readDb(job["database"])
    tcl = design.evalTclString

    tcl(SLEW_LIMIT_TCL)
    for key, value in job["mode_vars"].items():
        os.environ[key] = value
        tcl(f"set ::{key} {{{value}}}")
    tcl("set ::clock_tree_built 1")
    tcl(f"read_sdc {{{job['sdc']}}}")
    records = []
    for index in range(int(tcl("llength $::murter_slew_limits"))):
        records.append([tcl(f"lindex [lindex $::murter_slew_limits {index}] {field}") for field in range(3)])

    platform = Path(os.environ["FLOW_HOME"]) / "platforms" / "asap7"
    tcl(f"source {{{platform / 'setRC.tcl'}}}")
    if job["spef"]:
        tcl(f"read_spef {{{job['spef']}}}")
        parasitics = f"SPEF {job['spef']}"
    elif checklib.has_routing(design.getBlock()):
        tcl("define_process_corner -ext_model_index 0 X")
        tcl(f"extract_parasitics -ext_model_file {{{platform / 'rcx_patterns.rules'}}}")
        parasitics = "extracted from the routed wires with the platform's rules"
    else:
        tcl("estimate_parasitics -placement")
        parasitics = "estimated from placement"

    block = design.getBlock()
    network = checklib.ClockNetwork(block, checklib.design_clock_ports())
    clocks = sorted(set(network.net_port.values()))
    limits = parse_limits(records, clocks)
    result = {"corner": job["corner"], "mode": job["mode"], "parasitics": parasitics, "limits": limits,
              "stages": sum(1 for inst, port in network.stages
                            if port == CLOCK and not checklib.CLOCK_GATE_PATTERN.match(inst.getMaster().getName()))}
    scratch = Path(job["output"]).with_suffix("")

    # Measure latencies at every sink of the checked clock
    if job["skew"]:
        held_kinds = ("flop", "macro", "gate") if job["include_gates"] else ("flop", "macro")
        sinks = [(term, inverted, kind) for term, inverted, port, kind in network.sinks if port == CLOCK]
        names = [pin_name(term) for term, _, _ in sinks]
        edges = ["fall" if inverted else "rise" for _, inverted, _ in sinks]
        held = [index for index, (_, _, kind) in enumerate(sinks) if kind in held_kinds]
        derated = pin_properties(tcl, scratch, names, [f"arrival_min_{edge}" for edge in edges],
                                 [f"arrival_max_{edge}" for edge in edges])
        # Take the skew as STA does, the latest late arrival less the earliest early one, here without derates
        tcl("unset_timing_derate")
        nominal = pin_properties(tcl, scratch, names, [f"arrival_min_{edge}" for edge in edges],
                                 [f"arrival_max_{edge}" for edge in edges])
        unreached = [name for name, values in zip(names, nominal) if values is None]
        result["unreached"] = unreached[:20]
        result["unreached_count"] = len(unreached)
        if held and not unreached:
            result["derated_skew_ps"] = max(derated[index][1] for index in held) - min(derated[index][0] for index in held)
        kinds = {}
        for name, (_, _, kind), values in zip(names, sinks, nominal):
            if values is None:
                continue
            entry = kinds.setdefault(kind, {"count": 0, "min": None, "max": None})
            entry["count"] += 1
            if entry["min"] is None or values[0] < entry["min"][0]:
                entry["min"] = (values[0], name)
            if entry["max"] is None or values[1] > entry["max"][0]:
                entry["max"] = (values[1], name)
        result["kinds"] = kinds
        result["held"] = list(held_kinds)
        result["sinks"] = len(held)

    # Read the slew at every pin of the tree against the SDC's clock-path limits
    if limits:
        pins = []
        for net in network.trunk + network.leaf:
            port = network.net_port[net.getName()]
            if port in limits:
                pins += [(pin_name(term), port) for term in list(net.getITerms()) + list(net.getBTerms())]
        slews = pin_properties(tcl, scratch, [name for name, _ in pins], ["slew_max"] * len(pins))
        over = []
        worst = {}
        missing = [name for (name, _), values in zip(pins, slews) if values is None]
        for (name, port), values in zip(pins, slews):
            if values is None:
                continue
            if port not in worst or values[0] > worst[port][0]:
                worst[port] = (values[0], name)
            if values[0] > limits[port]:
                over.append((values[0], name, port))
        over.sort(reverse=True)
        result["slew"] = {"checked": len(pins) - len(missing), "missing": missing[:20], "missing_count": len(missing),
                          "over_count": len(over), "over": over[:20], "worst": worst}
    result["seconds"] = time.time() - started
    with open(job["output"], "w") as handle:
        json.dump(result, handle)


# Driver: start the sessions and judge their results
def run_job(job):
    log = Path(job["output"]).with_suffix(".log")
    environment = dict(os.environ)
    environment[checklib.ARGUMENT_VARIABLE] = json.dumps(["--worker", job["file"]])
    command = ["openroad", "-python", "-exit", "-no_splash", "-threads", "1", str(Path(__file__).resolve())]
    with open(log, "w") as handle:
        completed = subprocess.run(command, env=environment, stdout=handle, stderr=subprocess.STDOUT,
                                   timeout=job["timeout"])
    return job, completed.returncode, log


def main():
    args_list = checklib.arguments()
    if args_list[:1] == ["--worker"]:
        worker(args_list[1])
        return
    parser = argparse.ArgumentParser(prog=NAME)
    parser.add_argument("database")
    parser.add_argument("--spef", help="parasitics; default: the database's name with .spef, if it exists")
    parser.add_argument("--corners", nargs="+", default=list(CORNERS), choices=list(CORNERS))
    parser.add_argument("--jobs", type=int, default=3, choices=(1, 2, 3, 4))
    parser.add_argument("--timeout", type=int, default=1800, help="seconds for one session")
    parser.add_argument("--sdc", default=str(SDC), help="constraints; default: the flow's")
    parser.add_argument("--include-gates", action="store_true",
                        help="hold the clock gates' own clock pins to the skew window as well")
    parser.add_argument("--output", default=str(checklib.BUILD / "skew"))
    args = parser.parse_args(args_list)
    verdict = checklib.Verdict(NAME)

    database = Path(args.database).absolute()
    if not database.is_file():
        verdict.failed("database", f"{database} does not exist")
        verdict.finish()
    spef = Path(args.spef).absolute() if args.spef else database.with_suffix(".spef")
    if args.spef and not spef.is_file():
        verdict.failed("parasitics", f"{spef} does not exist")
        verdict.finish()
    spef = str(spef) if spef.is_file() else ""
    if not Path(args.sdc).is_file():
        verdict.failed("constraints", f"{args.sdc} does not exist")
        verdict.finish()
    verdict.step(f"parasitics: {spef}" if spef else
                 "parasitics: no SPEF beside the database, so they are extracted from its wires, or estimated "
                 "from placement where it has none")

    with open(CONFIGURATION, "rb") as handle:
        modes = {mode["name"]: mode.get("vars", {}) for mode in tomllib.load(handle)["mode"]}
    variables = sorted({name for corner in args.corners for name in CORNERS[corner]})
    settings = checklib.flow_settings(variables, verdict)

    output = Path(args.output)
    output.mkdir(parents=True, exist_ok=True)
    jobs = []
    for corner in args.corners:
        libraries = [path for name in CORNERS[corner] for path in settings[name]]
        missing = [path for path in libraries if not Path(path).is_file()]
        if missing or not libraries:
            verdict.failed(f"{corner} libraries", f"missing {' '.join(missing) or 'every file'}")
            continue
        for mode, mode_vars in modes.items():
            stem = output / f"{corner}_{mode}"
            job = {"corner": corner, "mode": mode, "mode_vars": mode_vars, "libraries": libraries,
                   "database": str(database), "sdc": str(Path(args.sdc).absolute()), "spef": spef,
                   "skew": mode == "func", "include_gates": args.include_gates,
                   "output": f"{stem}.json", "file": f"{stem}.job.json", "timeout": args.timeout}
            Path(job["output"]).unlink(missing_ok=True)
            with open(job["file"], "w") as handle:
                json.dump(job, handle)
            jobs.append(job)

    verdict.step(f"{len(jobs)} sessions ({', '.join(args.corners)} x {', '.join(modes)}), {args.jobs} at a time")
    results = {}
    with ThreadPoolExecutor(max_workers=args.jobs) as pool:
        for job, code, log in pool.map(run_job, jobs):
            key = (job["corner"], job["mode"])
            if code != 0 or not Path(job["output"]).is_file():
                tail = log.read_text(errors="replace").strip().splitlines()[-5:]
                verdict.failed(f"{job['corner']} {job['mode']} session", f"exit {code}, log {log}: " + " | ".join(tail))
                continue
            with open(job["output"]) as handle:
                results[key] = json.load(handle)
            verdict.step(f"{job['corner']} {job['mode']} session done in {results[key]['seconds']:.0f} s")

    # Judge skew in the functional mode
    for corner in args.corners:
        result = results.get((corner, "func"))
        item = f"{CLOCK} skew at {corner} within {SKEW_LIMIT_PS:g} ps"
        if result is None:
            verdict.not_checked(item, "no timing result")
            continue
        if result["stages"] == 0:
            verdict.failed(item, f"no clock tree: {CLOCK} reaches its sinks through no buffer")
            continue
        if result["unreached_count"]:
            verdict.failed(item, f"{result['unreached_count']} sinks get no clock arrival, "
                                 f"first {', '.join(result['unreached'][:3])}")
            continue
        kinds = result["kinds"]
        held = [kinds[kind] for kind in result["held"] if kind in kinds]
        if not held:
            verdict.failed(item, "no register or SRAM clock pin found")
            continue
        low = min(entry["min"] for entry in held)
        high = max(entry["max"] for entry in held)
        for kind, entry in sorted(kinds.items()):
            verdict.step(f"{corner}: {entry['count']:>5} {kind} pins, latency {entry['min'][0]:.1f} to "
                         f"{entry['max'][0]:.1f} ps" + ("" if kind in result["held"] else
                                                        f", {low[0] - entry['max'][0]:.1f} ps ahead of the earliest sink"))
        if "gate" in kinds and "gate" not in result["held"]:
            verdict.step(f"{corner}: the clock gate's clock pin feeds the gated tree, so it is reported and not held "
                         f"to the window (--include-gates holds it)")
        verdict.step(f"{corner}: with the SDC's derates the sinks span {result['derated_skew_ps']:.1f} ps "
                     f"(late maximum less early minimum)")
        skew = high[0] - low[0]
        verdict.judge(item, skew <= SKEW_LIMIT_PS,
                      f"{result['sinks']} sinks ({', '.join(result['held'])}), {result['stages']} buffers, "
                      f"latency {low[0]:.1f} to {high[0]:.1f} ps, skew {skew:.1f} ps between {low[1]} and {high[1]} "
                      f"({result['parasitics']})")

    # Judge clock-path slews where the SDC limits them
    limited = {key: result for key, result in results.items() if result["limits"]}
    if results and not limited:
        verdict.passed("clock-path slew", "the SDC sets no set_max_transition -clock_path in any mode")
    for (corner, mode), result in sorted(limited.items()):
        slew = result["slew"]
        limits = ", ".join(f"{clock} {value:g} ps" for clock, value in sorted(result["limits"].items()))
        worst = ", ".join(f"{clock} {value[0]:.1f} ps at {value[1]}" for clock, value in sorted(slew["worst"].items()))
        for value, name, clock in slew["over"][:10]:
            verdict.step(f"  {corner} {mode}: {name} ({clock}) slew {value:.1f} ps")
        verdict.judge(f"clock-path slew at {corner} in {mode}", slew["over_count"] == 0 and slew["missing_count"] == 0,
                      f"limit {limits}; {slew['checked']} pins, {slew['over_count']} over, {slew['missing_count']} "
                      f"without a slew {' '.join(slew['missing'][:3])}; worst {worst}")
    verdict.finish()


if __name__ == "__main__":
    checklib.run(NAME, main)
