#!/usr/bin/env python3
# Hand-off GDS and its contents

import argparse
import collections
import os
import re
import shutil
import sys

import klayout.db as db

parser = argparse.ArgumentParser(description="Copy a level's final GDS and list what it contains.")
parser.add_argument("--design", required=True, help="top cell name")
parser.add_argument("--gds", required=True, help="final GDS as the flow wrote it")
parser.add_argument("--def", dest="def_files", action="append", required=True,
                    help="DEF the GDS was streamed from, and that of each block merged into it")
parser.add_argument("--out", required=True, help="hand-off GDS")
parser.add_argument("--report", required=True, help="contents report")
args = parser.parse_args()


def fail(message):
    print(f"handoff: FAIL, {message}", flush=True)
    sys.exit(1)


for path in [args.gds] + args.def_files:
    if not os.path.isfile(path) or os.path.getsize(path) == 0:
        fail(f"{path} is missing or empty")

# Copy the stream as it is
os.makedirs(os.path.dirname(os.path.abspath(args.out)), exist_ok=True)
shutil.copyfile(args.gds, args.out)
if os.path.getsize(args.out) != os.path.getsize(args.gds):
    fail(f"{args.out} differs in size from {args.gds}")
print(f"handoff: copied {args.gds} to {args.out}", flush=True)

# Count the fill shapes of each DEF
# The GDS holds the DEF's shapes and the cell and block layouts, so metal fill can only come from a
# FILLS section of one of the DEFs.
fills = {}
for path in args.def_files:
    fills[path] = 0
    with open(path) as handle:
        for line in handle:
            match = re.match(r"\s*FILLS\s+(\d+)\s*;", line)
            if match:
                fills[path] += int(match.group(1))
    print(f"handoff: {path} has {fills[path]} fill shapes", flush=True)
fill_shapes = sum(fills.values())


# Sort cells by kind
def kind(name):
    if name.startswith("FILLER"):
        return "filler"
    if name.startswith("TAPCELL"):
        return "tap"
    if name.startswith("fakeregfile_"):
        return "macro"
    if re.search(r"_ASAP7_75t_(L|R|SL)$", name):
        return "standard cell"
    if name.startswith("VIA_"):
        return "via"
    return "block"


# Count the instances in the top cell and in each block
layout = db.Layout()
layout.read(args.out)
top = layout.cell(args.design)
if top is None:
    fail(f"{args.out} has no cell {args.design}")
lines = [f"design {args.design}", f"gds {args.out}", f"source {args.gds}",
         f"bytes {os.path.getsize(args.out)}", f"cells {layout.cells()}"]
for cell in [top] + [layout.cell(index) for index in top.called_cells()]:
    counts = collections.Counter()
    for instance in cell.each_inst():
        counts[kind(instance.cell.name)] += instance.size()
    if not counts:
        continue
    if cell.cell_index() == top.cell_index() or kind(cell.name) == "block":
        summary = ", ".join(f"{kind_name} {count}" for kind_name, count in sorted(counts.items()))
        lines.append(f"instances in {cell.name}: {summary}")

# List the drawn layers
layers = []
for index in layout.layer_indexes():
    info = layout.get_info(index)
    if not top.bbox_per_layer(index).empty():
        layers.append(f"{info.layer}/{info.datatype}")
lines.append("layers " + " ".join(sorted(layers, key=lambda text: tuple(int(part) for part in text.split("/")))))
empty = sorted(cell.name for cell in layout.each_cell() if cell.is_empty())
lines.append("empty cells " + (" ".join(empty) if empty else "none"))
lines += [f"def {path} fill shapes {count}" for path, count in fills.items()]
lines.append("metal fill " + ("none" if fill_shapes == 0 else f"{fill_shapes} shapes from the DEFs"))

with open(args.report, "w") as handle:
    handle.write("\n".join(lines) + "\n")
for line in lines:
    print(f"handoff: {line}", flush=True)
