#!/usr/bin/env python3
"""Delay edits of an ECO round for the hold misses that only flat timing sees.

Reads the endpoint lists that scripts/flat_timing.tcl writes with
CHECK_ENDPOINT_LIST set (one a mode and corner), the setup list of func at
SS, and a table of each top input port's load pin, and writes 'delay' lines
in the format of flow/loquat_duc/eco_fix.tcl.

- A miss whose path starts at a top input port gets its cells at the port's
  load pin (each band input drives one hold or input buffer), so that every
  register behind the port moves together.
- A miss that ends in a top register and starts elsewhere gets its cells at
  the register's D pin.
- A miss inside a partition cannot be mended at the top; it is reported and
  the script fails.

The number of cells brings the worst hold slack of the group to the target,
at the given delay per cell at FF. A group whose setup at SS (func) would
fall under the setup floor, at the given delay per cell at SS, gets fewer
cells, and the script fails if even one cell does not fit. An endpoint or
port that is missing from the setup list has at least the list's window
(100 ps) of setup slack.

    flat_hold_edits.py --hold func-FF.csv shift-FF.csv ... --setup func-SS.csv \
        --ports port_loads.csv --out edits.txt
"""

import argparse
import csv
import math
import sys

SETUP_WINDOW_PS = 100.0


def is_port(name):
    return "/" not in name


def read_rows(path, check):
    with open(path, newline="") as stream:
        rows = list(csv.DictReader(stream))
    if not rows:
        sys.exit(f"flat_hold_edits: {path} has no rows")
    want = {"check", "class", "slack_ps", "startpoint", "endpoint"}
    if not want <= set(rows[0]):
        sys.exit(f"flat_hold_edits: {path} lacks the columns {sorted(want - set(rows[0]))}")
    return [row for row in rows if row["check"] == check]


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--hold", nargs="+", required=True, help="endpoint lists, named MODE-CORNER.csv")
    parser.add_argument("--setup", required=True, help="endpoint list of func at SS")
    parser.add_argument("--ports", required=True, help="port,load_pin,load_master table")
    parser.add_argument("--out", required=True)
    parser.add_argument("--target", type=float, default=5.0, help="hold slack to reach, ps")
    parser.add_argument("--cell-ff", type=float, default=9.0, help="delay of one cell at FF, ps")
    parser.add_argument("--cell-ss", type=float, default=25.0, help="delay of one cell at SS, ps")
    parser.add_argument("--setup-floor", type=float, default=20.0, help="setup slack to keep at SS, ps")
    parser.add_argument("--header", default="", help="text file whose lines open the output as comments")
    args = parser.parse_args()

    with open(args.ports, newline="") as stream:
        port_load = {}
        for row in csv.DictReader(stream):
            if row["port"] in port_load:
                sys.exit(f"flat_hold_edits: port {row['port']} has more than one load")
            port_load[row["port"]] = row["load_pin"]

    # Worst hold miss of each group, with where it was read, and the
    # registers that each port reaches in the lists
    groups = {}
    inside = []
    reached = {}
    for path in args.hold:
        run = path.rsplit("/", 1)[-1].removesuffix(".csv").removeprefix("flat_")
        for row in read_rows(path, "hold"):
            slack = float(row["slack_ps"])
            start, end = row["startpoint"], row["endpoint"]
            if is_port(start):
                reached.setdefault(start, set()).add(end)
            if slack >= args.target:
                continue
            if is_port(start):
                if start not in port_load:
                    sys.exit(f"flat_hold_edits: no load pin for port {start}")
                key = ("port", start)
            elif not end.startswith("u_band"):
                key = ("pin", end)
            else:
                inside.append(f"{slack:.1f} ps {run}: {start} -> {end}")
                continue
            if key not in groups or slack < groups[key][0]:
                groups[key] = (slack, run, start, end)
    if inside:
        sys.exit("flat_hold_edits: misses inside a partition:\n  " + "\n  ".join(inside))

    # Worst setup of each group at SS. The lists hold the worst path to
    # each endpoint, so a port's paths are bounded by the worst setup of
    # every register that it reaches in the hold lists as well.
    port_of = {}
    for port, ends in reached.items():
        if ("port", port) in groups:
            for end in ends:
                port_of.setdefault(end, []).append(port)
    setup = {}
    for row in read_rows(args.setup, "setup"):
        slack = float(row["slack_ps"])
        keys = [("port", row["startpoint"]), ("pin", row["endpoint"])]
        keys += [("port", port) for port in port_of.get(row["endpoint"], [])]
        for key in keys:
            if key in groups:
                setup[key] = min(setup.get(key, SETUP_WINDOW_PS), slack)

    lines = []
    if args.header:
        with open(args.header) as stream:
            lines += ["# " + line.rstrip() if line.strip() else "#" for line in stream]
    short = []
    for key in sorted(groups, key=lambda key: groups[key][0]):
        slack, run, start, end = groups[key]
        cells = math.ceil((args.target - slack) / args.cell_ff)
        setup_slack = setup.get(key, SETUP_WINDOW_PS)
        fit = math.floor((setup_slack - args.setup_floor) / args.cell_ss)
        if fit < 1:
            short.append(f"{key[1]}: hold {slack:.1f} ps ({run}), setup {setup_slack:.1f} ps at SS")
            continue
        cells = min(cells, fit)
        pin = port_load[key[1]] if key[0] == "port" else key[1]
        setup_text = f"{setup_slack:.1f} ps" if key in setup else f"over {SETUP_WINDOW_PS:.0f} ps"
        lines.append(f"delay {pin} {cells} flat hold {slack:.1f} ps in {run} ({start} to {end}),"
                     f" setup {setup_text} at SS")
    if short:
        sys.exit("flat_hold_edits: no room for a cell:\n  " + "\n  ".join(short))
    with open(args.out, "w") as stream:
        stream.write("\n".join(lines) + "\n")
    print(f"flat_hold_edits: {len(groups)} groups, {sum(1 for l in lines if l.startswith('delay'))} edits"
          f" in {args.out}")


if __name__ == "__main__":
    main()
