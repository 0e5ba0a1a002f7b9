#!/usr/bin/env python3
# Hand-off manifest

import argparse
import csv
import hashlib
import os
import re
import subprocess
import sys

CORNERS = ("SS", "TT", "FF")
MODES = ("func", "shift", "capture", "bist")
FINAL_STAGE = {"rob_cluster": "final-cluster", "rob_top": "final-top"}
GDS_STAGE = {"rob_cluster": "gds-cluster", "rob_top": "final-top"}

parser = argparse.ArgumentParser(description="Check the hand-off views and list them with their origin.")
parser.add_argument("--dir", required=True, help="hand-off folder")
parser.add_argument("--level", action="append", required=True, metavar="NAME=BUILD",
                    help="level and the build folder of its final database")
parser.add_argument("--constraints", default="constraints", help="folder of the mode constraints")
args = parser.parse_args()

errors = []


def fail(message):
    print(f"handoff: FAIL, {message}", flush=True)
    errors.append(message)


def read(path):
    with open(path, errors="replace") as handle:
        return handle.read()


def sha256(path, skip=None):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for line in handle:
            if skip is None or not line.startswith(skip):
                digest.update(line)
    return digest.hexdigest()


# Check a view's content by its kind
def check(path, view, level):
    if view == "sdc":
        text = read(path)
        if re.search(r"\b(at_mean_arrival|mean_clock_arrival)\b", text):
            fail(f"{path} calls a sign-off helper")
        if "/opt/signoff" in text:
            fail(f"{path} sources /opt/signoff")
        if "create_clock" not in text:
            fail(f"{path} creates no clock")
    elif view == "liberty":
        if not re.search(rf'cell\s*\(\s*"?{level}"?\s*\)', read(path)):
            fail(f"{path} has no cell {level}")
    elif view == "spef":
        with open(path, errors="replace") as handle:
            if f'*DESIGN "{level}"' not in handle.read(4096):
                fail(f"{path} is not a SPEF of {level}")
    elif view in ("netlist", "lvs netlist"):
        with open(path, errors="replace") as handle:
            if not re.search(rf"(?m)^module {level}\b", handle.read(4096)):
                fail(f"{path} has no module {level}")
    elif view == "abstract":
        if not re.search(rf"(?m)^MACRO {level}\s*$", read(path)):
            fail(f"{path} has no macro {level}")
    elif view == "gds contents":
        text = read(path)
        for key in ("instances in ", "empty cells ", "metal fill "):
            if not re.search(rf"(?m)^{key}", text):
                fail(f"{path} has no '{key.strip()}' line")


# Describe the GDS from its contents report
def gds_note(report):
    text = read(report)
    cells = re.findall(r"(?m)^instances in (.*)$", text)
    empty = re.search(r"(?m)^empty cells (.*)$", text)
    metal = re.search(r"(?m)^metal fill (.*)$", text)
    if not cells or empty is None or metal is None:
        return ""
    fill = "none, the flow has no fill step" if metal.group(1) == "none" else metal.group(1)
    return f"{'; '.join(cells)}; cells without layout: {empty.group(1)}; metal density fill: {fill}"


# Remove the last manifest, so that a failed check leaves none behind
manifest = os.path.join(args.dir, "manifest.csv")
if os.path.exists(manifest):
    os.remove(manifest)

# Take the commit, marked dirty when the tree has uncommitted changes
try:
    commit = subprocess.run(["git", "rev-parse", "HEAD"], check=True, capture_output=True, text=True).stdout.strip()
    changes = subprocess.run(["git", "status", "--porcelain"], check=True, capture_output=True, text=True).stdout
except (OSError, subprocess.CalledProcessError) as error:
    commit, changes = "", ""
    fail(f"git cannot name the commit: {error}")
if changes.strip():
    commit += "-dirty"

table = []
for entry in args.level:
    level, build = entry.split("=", 1)
    folder = os.path.join(args.dir, level)
    odb = os.path.join(build, "final.odb")
    final = FINAL_STAGE[level]
    print(f"handoff: checking {folder}", flush=True)

    # List the expected views
    if level == "rob_cluster":
        lef = ("views-cluster-SS", "taken from the partition's views, without the M6 band obstructions, "
               "as the top was built against it")
    else:
        lef = (final, "write_abstract_lef")
    views = [
        (f"{level}.gds", "gds", "", GDS_STAGE[level], os.path.join(build, "final.gds"), None),
        (f"{level}.gds.txt", "gds contents", "", GDS_STAGE[level], os.path.join(build, "final.gds"),
         "cells, layers and fill of the GDS"),
        (f"{level}.lef", "abstract", "", lef[0], odb, lef[1]),
        (f"{level}.v", "netlist", "", final, odb, "without taps and fillers"),
        (f"{level}_lvs.v", "lvs netlist", "", final, odb, "with supplies, taps and fillers"),
    ]
    views += [(f"{level}_{corner}.lib", "liberty", corner, final, odb,
               "func constraints without driving cell, derates or uncertainty") for corner in CORNERS]
    views += [(f"{level}_{corner}.spef", "spef", corner, final, odb, None) for corner in CORNERS]
    views += [(f"{level}.{mode}.{corner}.sdc", "sdc", f"{mode} {corner}", final,
               f"{odb} {args.constraints}/{level}.{mode}.sdc",
               f"resolved by write_sdc on the propagated tree, {corner} alone in the session")
              for mode in MODES for corner in CORNERS]

    # Check each view
    rows = []
    for name, view, corner_mode, stage, source, note in views:
        path = os.path.join(folder, name)
        if not os.path.isfile(path):
            fail(f"{path} is missing")
            continue
        size = os.path.getsize(path)
        if size == 0:
            fail(f"{path} is empty")
            continue
        check(path, view, level)
        rows.append([os.path.join(level, name), level, view, corner_mode, stage, source, commit, size,
                     sha256(path), note])
        print(f"handoff: {level}/{name} {size} bytes", flush=True)

    # State what the GDS and the SPEF contain
    # ASAP7 has one extraction rule set, so the corners' SPEF files can differ in their date line only.
    spef_note = None
    spef = [os.path.join(folder, f"{level}_{corner}.spef") for corner in CORNERS]
    if all(os.path.isfile(path) for path in spef):
        same = len({sha256(path, skip=b"*DATE") for path in spef}) == 1
        spef_note = ("one rule set (rcx_patterns.rules) for SS, TT and FF, "
                     + ("so the three files differ in their date line only" if same else "yet the three files differ"))
    for row in rows:
        if row[2] == "gds":
            row[9] = gds_note(os.path.join(folder, f"{level}.gds.txt"))
        elif row[2] == "spef":
            row[9] = spef_note
    table += rows

    # Stop on a file that the manifest would leave out
    if os.path.isdir(folder):
        expected = {name for name, *_ in views}
        for name in sorted(set(os.listdir(folder)) - expected):
            fail(f"{os.path.join(folder, name)} is not a hand-off view")

if errors:
    print(f"handoff: FAIL, {len(errors)} problems, no manifest written", flush=True)
    sys.exit(1)

# Write the manifest
temporary = manifest + ".tmp"
with open(temporary, "w", newline="") as handle:
    writer = csv.writer(handle)
    writer.writerow(["file", "level", "view", "corner_or_mode", "stage", "input", "commit", "bytes", "sha256", "note"])
    writer.writerows(table)
os.replace(temporary, manifest)
print(f"handoff: wrote {manifest}, {len(table)} views at {commit}", flush=True)
