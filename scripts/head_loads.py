#!/usr/bin/env python3
# Partition head loads from a routed top

import argparse
import collections
import math
import re
import sys

BEGIN = "# Head loads, written by scripts/head_loads.py"
END = "# End of head loads"
PIN = re.compile(r"^u_cluster(\d)/(head_\w+?)(?:\[(\d+)\])?$")


def read_loads(path):
    loads = collections.defaultdict(list)
    with open(path) as handle:
        lines = handle.read().splitlines()
    if not lines or lines[0] != "pin,total_ff":
        sys.exit(f"head_loads: {path} has no header line")
    for line in lines[1:]:
        pin, _, total = line.partition(",")
        match = PIN.match(pin)
        values = [float(value) for value in total.split("-") if value] if re.fullmatch(r"[0-9.]+(-[0-9.]+)?", total) else []
        if not match or not values:
            sys.exit(f"head_loads: unparsed line in {path}: {line}")
        port = match.group(2) + (f"[{match.group(3)}]" if match.group(3) is not None else "")
        loads[port].append(max(values))
    return loads


def main():
    parser = argparse.ArgumentParser(description="write the partition's head loads into its mode SDCs")
    parser.add_argument("--loads", required=True, help="CSV written by scripts/head_loads.tcl")
    parser.add_argument("--run", required=True, help="name of the top run that the loads come from")
    parser.add_argument("--margin", type=float, default=20.0, help="margin in percent (default 20)")
    parser.add_argument("--floor", type=float, default=8.0, help="smallest load in fF, the default output load (default 8)")
    parser.add_argument("sdc", nargs="+", help="partition SDC files to update")
    args = parser.parse_args()

    print(f"head_loads: reading {args.loads}", flush=True)
    loads = read_loads(args.loads)
    copies = {len(values) for values in loads.values()}
    if copies != {4}:
        sys.exit(f"head_loads: expected four copies of every pin, found {sorted(copies)}")

    # Take the largest load over the copies, add the margin and round up
    def key(port):
        name, _, index = port.partition("[")
        return (name, int(index.rstrip("]")) if index else -1)
    block = [BEGIN, f"# Each head port takes its largest load over the four copies in run {args.run}, plus "
             f"{args.margin:g}%,", f"# and at least {args.floor:g} fF (doc/plan.rst, Partition port budgets)."]
    for port in sorted(loads, key=key):
        load = max(args.floor, math.ceil(max(loads[port]) * (1 + args.margin / 100.0)))
        block.append(f"set_load {load:g} [get_ports {{{port}}}]")
    block.append(END)
    text = "\n".join(block) + "\n"

    # Replace the block in each SDC
    for path in args.sdc:
        with open(path) as handle:
            sdc = handle.read()
        pattern = re.compile(re.escape(BEGIN) + r".*?" + re.escape(END) + r"\n", re.S)
        if len(pattern.findall(sdc)) != 1:
            sys.exit(f"head_loads: {path} must hold exactly one head load block")
        with open(path, "w") as handle:
            handle.write(pattern.sub(lambda _: text, sdc))
        print(f"head_loads: wrote {len(loads)} loads into {path}")
    total = sum(max(args.floor, math.ceil(max(v) * (1 + args.margin / 100.0))) for v in loads.values())
    print(f"head_loads: {len(loads)} ports, {total:.0f} fF in all")
    return 0


if __name__ == "__main__":
    sys.exit(main())
