#!/usr/bin/env python3
# Bump feed points in the top's sign-off configuration

import argparse
import re
import sys

BLOCK = re.compile(r"(?ms)^# Bump feed points on M9.*?^\[power\]\n(sources\.VDD = \[.*?^\]\n)(sources\.VSS = \[.*?^\]\n)")
POINT = re.compile(r'^\s*\["M9", (-?\d+\.\d+), (-?\d+\.\d+)\],?\s*$')


def read_points(text, where):
    match = BLOCK.search(text)
    if not match:
        sys.exit(f"power_sources: no bump feed point block in {where}")
    points = {}
    for net, body in zip(("VDD", "VSS"), match.groups()):
        lines = body.splitlines()[1:-1]
        parsed = [POINT.match(line) for line in lines]
        if not lines or not all(parsed):
            sys.exit(f"power_sources: unparsed {net} point in {where}")
        points[net] = [(float(m.group(1)), float(m.group(2))) for m in parsed]
    return match, points


def main():
    parser = argparse.ArgumentParser(description="compare or copy the floorplan's bump feed points into the sign-off configuration")
    parser.add_argument("--floorplan", required=True, help="power_sources.toml written by the top's floorplan stage")
    parser.add_argument("--config", required=True, help="the top's sign-off configuration")
    parser.add_argument("--write", action="store_true", help="copy the floorplan's points into the configuration")
    args = parser.parse_args()

    print(f"power_sources: reading {args.floorplan} and {args.config}", flush=True)
    with open(args.floorplan) as handle:
        floorplan_text = handle.read()
    with open(args.config) as handle:
        config_text = handle.read()
    floorplan_match, floorplan_points = read_points(floorplan_text, args.floorplan)
    config_match, config_points = read_points(config_text, args.config)

    # Copy the floorplan's block over the configuration's
    if args.write:
        new_text = config_text[:config_match.start(1)] + floorplan_match.group(1) + floorplan_match.group(2) \
            + config_text[config_match.end(2):]
        with open(args.config, "w") as handle:
            handle.write(new_text)
        print(f"power_sources: wrote {sum(len(p) for p in floorplan_points.values())} points into {args.config}")
        return 0

    failed = 0
    for net in ("VDD", "VSS"):
        if floorplan_points[net] == config_points[net]:
            print(f"power_sources: {net} {len(config_points[net])} points agree")
        else:
            print(f"power_sources: {net} FAIL, the floorplan has {len(floorplan_points[net])} points and the configuration "
                  f"{len(config_points[net])}, or their positions differ; run with --write")
            failed += 1
    print(f"power_sources: {2 - failed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
