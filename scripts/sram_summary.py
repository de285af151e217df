#!/usr/bin/env python3
# SRAM timing summary

import argparse
import sys
from pathlib import Path

CHECKS = {"SS": ("setup", "hold"), "FF": ("hold",), "TT": ("setup",)}
SIDES = {"setup": "max", "hold": "min"}
TOLERANCE_PS = 0.1


def ps(value):
    return f"{value * 1000:+,.1f} ps"


def read_table(path):
    rows = []
    for line in path.read_text().splitlines():
        if line and not line.startswith("#"):
            rows.append(line.split("\t"))
    return rows


def signoff_worst(folder, mode, corner):
    """Worst slack by side from the sign-off run's timing facts, in ns."""
    worst = {}
    facts = folder / "timing" / mode / corner / "sta.tsv"
    if not facts.is_file():
        return worst, facts
    with facts.open() as handle:
        for line in handle:
            if line.startswith("worst\t"):
                _, side, value = line.rstrip("\n").split("\t")
                worst[side] = float(value)
    return worst, facts


def slack_session(folder, mode, corner, signoff, problems):
    path = folder / mode / corner / "sram_slack.tsv"
    if not path.is_file():
        problems.append(f"{mode} {corner}: {path} is missing")
        return f"{mode} {corner}: no table"
    rows = read_table(path)
    worst, facts = signoff_worst(signoff, mode, corner) if signoff else ({}, None)
    parts = []
    for check in CHECKS[corner]:
        found = {}
        for row in rows:
            if row[0] != check:
                continue
            key = (row[1], row[2])
            if len(row) < 4 or row[3] == "none":
                problems.append(f"{mode} {corner} {check}: no path for {row[1]} {row[2]}")
                continue
            found[key] = float(row[3])
        srams = sorted({scope for direction, scope in found if direction in ("from", "to") and scope != "all"})
        wanted = [("design", "-"), ("from", "all"), ("to", "all")]
        wanted += [(direction, sram) for sram in srams for direction in ("from", "to")]
        missing = [f"{direction} {scope}" for direction, scope in wanted if (direction, scope) not in found]
        if not srams:
            missing.append("every SRAM")
        if missing:
            problems.append(f"{mode} {corner} {check}: missing {', '.join(missing)}")
            parts.append(f"{check} incomplete")
            continue
        design = found[("design", "-")]
        text = (f"{check} from SRAMs {ps(found[('from', 'all')])}, into SRAMs {ps(found[('to', 'all')])}, "
                f"design {ps(design)}")
        if signoff:
            side = SIDES[check]
            if side not in worst:
                problems.append(f"{mode} {corner} {check}: no worst {side} slack in {facts}")
            elif abs(worst[side] - design) * 1000 > TOLERANCE_PS:
                problems.append(f"{mode} {corner} {check}: design {ps(design)} against sign-off's {ps(worst[side])}")
                text += f" (sign-off {ps(worst[side])})"
            else:
                text += " (matches sign-off)"
        parts.append(text)
    return f"{mode} {corner}: {len(srams)} SRAMs, " + "; ".join(parts)


def port_session(folder, mode, corner, problems):
    path = folder / mode / corner / "port_sram.tsv"
    if not path.is_file():
        problems.append(f"{mode} {corner} ports: {path} is missing")
        return f"{mode} {corner} ports: no table"
    counts = {row[1]: (int(row[2]), int(row[3])) for row in read_table(path) if row[0] == "count"}
    missing = [label for label in ("inputs_to_sram", "sram_to_outputs") if label not in counts]
    if missing:
        problems.append(f"{mode} {corner} ports: missing {', '.join(missing)}")
        return f"{mode} {corner} ports: incomplete"
    into, data_in = counts["inputs_to_sram"]
    out, data_out = counts["sram_to_outputs"]
    return (f"{mode} {corner} ports: {into} paths from inputs into SRAMs ({data_in} data), "
            f"{out} from SRAMs to outputs ({data_out} data)")


def main():
    parser = argparse.ArgumentParser(prog="sram_summary")
    parser.add_argument("folder", type=Path, help="records folder with one <mode>/<corner>/ per session")
    parser.add_argument("--slack", nargs="+", default=[], metavar="MODE/CORNER")
    parser.add_argument("--ports", nargs="+", default=[], metavar="MODE/CORNER")
    parser.add_argument("--signoff", type=Path, help="sign-off output folder, to compare the design's worst slack")
    args = parser.parse_args()

    problems = []
    for session in args.slack:
        mode, corner = session.split("/")
        if corner not in CHECKS:
            problems.append(f"{session}: unknown corner")
            continue
        print(f"sram-timing: {slack_session(args.folder, mode, corner, args.signoff, problems)}")
    for session in args.ports:
        mode, corner = session.split("/")
        print(f"sram-timing: {port_session(args.folder, mode, corner, problems)}")
    if not args.slack and not args.ports:
        problems.append("no session given")

    for problem in problems:
        print(f"sram-timing: FAIL {problem}")
    if problems:
        sys.exit(1)
    print(f"sram-timing: PASS {len(args.slack)} slack and {len(args.ports)} port sessions complete")


if __name__ == "__main__":
    main()
