#!/usr/bin/env python3
"""Clock arrival at the registers of each clock, from the sign-off run's timing tables.

Reads the 'sink' rows (clock, pin, arrival in ns) of timing/MODE/CORNER/sta.tsv in a sign-off run's
folder and prints, for each clock, the number of sinks, the mean arrival and the spread (latest less
earliest). A missing table, a corner without sinks or a sink row that does not parse is an error.
"""

import argparse
import sys
from pathlib import Path


def read_sinks(table):
    sinks = {}
    with open(table) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.rstrip("\n").split("\t")
            if fields[0] != "sink":
                continue
            if len(fields) != 4:
                raise ValueError(f"{table}:{number}: sink row with {len(fields)} fields")
            try:
                arrival = float(fields[3])
            except ValueError:
                raise ValueError(f"{table}:{number}: arrival '{fields[3]}' is not a number") from None
            sinks.setdefault(fields[1], []).append(arrival * 1000.0)
    return sinks


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("signoff", help="folder of a sign-off run, such as build/signoff/murter_rrm")
    parser.add_argument("--mode", default="func")
    parser.add_argument("--corners", default="SS,TT,FF")
    parser.add_argument("--clocks", default="clk_bb,clk_ring", help="clocks that must have sinks")
    args = parser.parse_args()

    failed = False
    for corner in args.corners.split(","):
        table = Path(args.signoff) / "timing" / args.mode / corner / "sta.tsv"
        if not table.is_file():
            print(f"clock_arrivals: ERROR {table} is missing")
            failed = True
            continue
        try:
            sinks = read_sinks(table)
        except ValueError as error:
            print(f"clock_arrivals: ERROR {error}")
            failed = True
            continue
        for clock in args.clocks.split(","):
            values = sinks.get(clock, [])
            if not values:
                print(f"clock_arrivals: ERROR {args.mode} {corner}: no sinks of {clock} in {table}")
                failed = True
                continue
            mean = sum(values) / len(values)
            print(f"clock_arrivals: {args.mode} {corner} {clock}: {len(values)} sinks, mean {mean:.1f} ps, "
                  f"earliest {min(values):.1f} ps, latest {max(values):.1f} ps, spread {max(values) - min(values):.1f} ps")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
