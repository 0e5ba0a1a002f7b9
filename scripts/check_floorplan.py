#!/usr/bin/env python3
"""Floorplan and scan targets of the placed databases"""

import argparse
import collections
import os
import re
import subprocess
import sys
import tempfile
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
TIMEOUT_S = 900

# Dump the facts that the checks need, one tab-separated record a line
DUMP_TCL = r"""
read_db $::env(CHECK_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set out [open $::env(CHECK_DUMP) w]
proc um {value} { return [format %.4f [expr {double($value) / $::dbu}]] }
proc box {b} { return "[um [$b xMin]]\t[um [$b yMin]]\t[um [$b xMax]]\t[um [$b yMax]]" }
puts $out "die\t[box [$block getDieArea]]"
puts $out "core\t[box [$block getCoreArea]]"
foreach row [$block getRows] { puts $out "row\t[box [$row getBBox]]" }
foreach grid [$block getTrackGrids] {
  set layer [$grid getTechLayer]
  puts $out "tracks\t[$layer getName]\t[llength [$grid getGridY]]\t[llength [$grid getGridX]]"
}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  puts $out "inst\t[$inst getName]\t[$master getName]\t[$master getType]\t[$master isBlock]\t[$inst getOrient]\t[$inst getPlacementStatus]\t[box [$inst getBBox]]"
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    set name [expr {$net eq "NULL" ? "" : [$net getName]}]
    set line "pin\t[$inst getName]\t[[$iterm getMTerm] getName]\t[$iterm getIoType]\t[$iterm getSigType]\t$name"
    if {[$master isBlock] && [$iterm getSigType] ni {POWER GROUND}} { append line "\t[box [$iterm getBBox]]" }
    puts $out $line
  }
}
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  set name [expr {$net eq "NULL" ? "" : [$net getName]}]
  foreach bpin [$bterm getBPins] {
    foreach shape [$bpin getBoxes] {
      puts $out "port\t[$bterm getName]\t[$bterm getIoType]\t[$bterm getSigType]\t$name\t[[$shape getTechLayer] getName]\t[box $shape]"
    }
  }
}
foreach obstruction [$block getObstructions] {
  set b [$obstruction getBBox]
  if {[$b getTechLayer] ne "NULL"} { puts $out "obstruction\t[[$b getTechLayer] getName]\t[box $b]" }
}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {![$master isBlock]} continue
    puts $out "master\t[$master getName]\t[um [$master getWidth]]\t[um [$master getHeight]]"
    foreach b [$master getObstructions] {
      if {[$b getTechLayer] ne "NULL"} { puts $out "master_obstruction\t[$master getName]\t[[$b getTechLayer] getName]\t[box $b]" }
    }
    foreach mterm [$master getMTerms] {
      foreach mpin [$mterm getMPins] {
        foreach b [$mpin getGeometry] {
          if {[$b getTechLayer] ne "NULL"} {
            puts $out "master_pin\t[$master getName]\t[$mterm getName]\t[$mterm getSigType]\t[[$b getTechLayer] getName]\t[box $b]"
          }
        }
      }
    }
  }
}
# Decode routed wires by path
# This OpenROAD has no dbWire getShapes, so each wire is walked with a path iterator.
set path_iterator [odb::dbWirePathItr]
set wire_path [odb::dbWirePath]
set path_shape [odb::dbWirePathShape]
proc wire_segments {wire} {
  set segments {}
  $::path_iterator begin $wire
  while {[$::path_iterator getNextPath $::wire_path]} {
    while {[$::path_iterator getNextShape $::path_shape]} {
      set shape [odb::dbWirePathShape_shape_get $::path_shape]
      if {[$shape isVia]} continue
      lappend segments [list [[odb::dbWirePathShape_layer_get $::path_shape] getName] [box $shape]]
    }
  }
  return $segments
}
foreach net [$block getNets] {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    set layers {}
    foreach segment [wire_segments $wire] {
      lassign $segment layer extent
      dict set layers $layer 1
      if {$layer eq "M6"} { puts $out "m6\tsignal\t[$net getName]\t$extent" }
    }
    if {[$net getSigType] ni {POWER GROUND}} { puts $out "wire\t[$net getName]\t[join [dict keys $layers] ,]" }
  }
  foreach swire [$net getSWires] {
    foreach shape [$swire getWires] {
      set layer [$shape getTechLayer]
      if {$layer ne "NULL" && [$layer getName] eq "M6"} { puts $out "m6\tspecial\t[$net getName]\t[box $shape]" }
    }
  }
}
foreach grid [$block getTrackGrids] {
  if {[[$grid getTechLayer] getName] eq "M6"} { puts $out "m6_tracks\t[join [lmap y [$grid getGridY] { um $y }] ,]" }
}
puts $out "end"
close $out
"""


class Box:
    def __init__(self, x1, y1, x2, y2):
        self.x1, self.y1, self.x2, self.y2 = map(float, (x1, y1, x2, y2))

    def grown(self, d):
        return Box(self.x1 - d, self.y1 - d, self.x2 + d, self.y2 + d)

    def overlaps(self, other):
        eps = 1e-3
        return self.x1 < other.x2 - eps and other.x1 < self.x2 - eps and self.y1 < other.y2 - eps and other.y1 < self.y2 - eps

    @property
    def cx(self):
        return (self.x1 + self.x2) / 2

    @property
    def cy(self):
        return (self.y1 + self.y2) / 2

    @property
    def area(self):
        return (self.x2 - self.x1) * (self.y2 - self.y1)


class Design:
    """What one database holds, read through openroad."""

    def __init__(self, path):
        self.path = path
        self.insts, self.pins, self.ports, self.rows = {}, collections.defaultdict(dict), collections.defaultdict(list), []
        self.obstructions, self.masters, self.tracks, self.wires = [], {}, {}, {}
        self.master_obstructions, self.master_pins = collections.defaultdict(list), collections.defaultdict(list)
        self.net_pins = collections.defaultdict(list)
        self.m6_shapes, self.m6_tracks = [], []
        self._read()

    def _read(self):
        if not Path(self.path).is_file():
            raise RuntimeError(f"{self.path} does not exist")
        with tempfile.TemporaryDirectory() as scratch:
            script, dump = Path(scratch) / "dump.tcl", Path(scratch) / "dump.txt"
            script.write_text(DUMP_TCL)
            env = dict(os.environ, CHECK_DB=str(self.path), CHECK_DUMP=str(dump))
            command = ["openroad", "-no_init", "-no_splash", "-threads", "1", "-exit", str(script)]
            try:
                result = subprocess.run(command, env=env, capture_output=True, text=True, timeout=TIMEOUT_S)
            except (OSError, subprocess.TimeoutExpired) as error:
                raise RuntimeError(f"openroad could not read {self.path}: {error}")
            lines = dump.read_text().splitlines() if dump.is_file() else []
            if result.returncode or not lines or lines[-1] != "end":
                tail = (result.stdout + result.stderr).strip().splitlines()[-3:]
                raise RuntimeError(f"openroad could not read {self.path}: {' / '.join(tail)}")
        for line in lines[:-1]:
            kind, *fields = line.split("\t")
            if kind in ("die", "core"):
                setattr(self, kind, Box(*fields))
            elif kind == "row":
                self.rows.append(Box(*fields))
            elif kind == "tracks":
                self.tracks[fields[0]] = (int(fields[1]), int(fields[2]))
            elif kind == "inst":
                name, master, mtype, block, orient, status, *box = fields
                self.insts[name] = dict(master=master, type=mtype, block=block == "1", orient=orient, status=status, box=Box(*box))
            elif kind == "pin":
                inst, pin, io, sig, net, *box = fields
                self.pins[inst][pin] = dict(io=io, sig=sig, net=net, box=Box(*box) if box else None)
                if net:
                    self.net_pins[net].append((inst, pin))
            elif kind == "port":
                name, io, sig, net, layer, *box = fields
                self.ports[name].append(dict(io=io, sig=sig, net=net, layer=layer, box=Box(*box)))
            elif kind == "obstruction":
                self.obstructions.append((fields[0], Box(*fields[1:])))
            elif kind == "master":
                self.masters[fields[0]] = (float(fields[1]), float(fields[2]))
            elif kind == "master_obstruction":
                self.master_obstructions[fields[0]].append((fields[1], Box(*fields[2:])))
            elif kind == "master_pin":
                self.master_pins[fields[0]].append((fields[1], fields[2], fields[3], Box(*fields[4:])))
            elif kind == "wire":
                self.wires[fields[0]] = fields[1].split(",") if fields[1] else []
            elif kind == "m6":
                self.m6_shapes.append((fields[0], fields[1], Box(*fields[2:])))
            elif kind == "m6_tracks":
                self.m6_tracks += [float(y) for y in fields[0].split(",") if y]

    def macros(self):
        return {name: inst for name, inst in self.insts.items() if inst["block"]}

    def cells(self):
        return {name: inst for name, inst in self.insts.items() if not inst["block"]}

    def edge_of(self, box):
        """The die edge that a pin shape touches."""
        eps = 0.05
        if box.y2 >= self.die.y2 - eps:
            return "north"
        if box.y1 <= self.die.y1 + eps:
            return "south"
        if box.x1 <= self.die.x1 + eps:
            return "west"
        if box.x2 >= self.die.x2 - eps:
            return "east"
        return "inside"

    def signal_ports(self):
        return {name: shapes for name, shapes in self.ports.items() if shapes[0]["sig"] not in ("POWER", "GROUND")}


class Report:
    def __init__(self):
        self.counts = collections.Counter()

    def item(self, status, name, detail):
        self.counts[status] += 1
        print(f"{status:4}  {name}: {detail}", flush=True)

    def check(self, ok, name, detail):
        self.item("PASS" if ok else "FAIL", name, detail)


def layer_number(layer):
    found = re.fullmatch(r"M(\d+)", layer)
    return int(found[1]) if found else 0


def union_length(spans):
    total, end = 0.0, None
    for low, high in sorted(spans):
        if end is None or low > end:
            total += high - low
            end = high
        elif high > end:
            total += high - end
            end = high
    return total


def free_spans(spans, low, high, least=0.064):
    """The stretches of [low, high] that no span covers."""
    gaps, cursor = [], low
    for start, stop in sorted(spans):
        if start > cursor + least:
            gaps.append((cursor, start))
        cursor = max(cursor, stop)
    if high > cursor + least:
        gaps.append((cursor, high))
    return gaps


def flow_setting(folder, pattern):
    """The first match of a pattern in the flow scripts of a folder, with its file."""
    for path in sorted((ROOT / folder).glob("*.tcl")):
        for line in path.read_text().splitlines():
            if line.lstrip().startswith("#"):
                continue
            found = re.search(pattern, line)
            if found:
                return found, path.relative_to(ROOT)
    return None, None


# Keep-outs
def check_keepouts(report, design, level, least):
    rows_bad, cells_bad = [], []
    for name, macro in design.macros().items():
        zone = macro["box"].grown(least)
        rows_bad += [name for row in design.rows if row.overlaps(zone)][:1]
        cells_bad += [f"{cell} near {name}" for cell, inst in design.cells().items() if inst["box"].overlaps(zone)][:3]
    ok = not rows_bad and not cells_bad and design.macros()
    detail = f"{len(design.macros())} macros keep {least:g} um clear of rows and cells"
    if not design.macros():
        detail = "no macro found"
    elif not ok:
        detail = "rows within the keep-out of " + ", ".join(rows_bad[:3]) if rows_bad else ""
        detail += ("; " if detail else "") + ", ".join(cells_bad[:3])
    report.check(ok, f"{level} keep-outs", detail)


# Routing layers
def check_layers(report, design, level, folder, top_layer):
    found, where = flow_setting(folder, r"set_routing_layers\b.*-signal\s+\S+-(M\d+)")
    problems = []
    if not found:
        problems.append(f"no set_routing_layers -signal in {folder}/*.tcl")
    elif found[1] != top_layer:
        problems.append(f"{where} routes signals up to {found[1]}")
    high_pins = [name for name, shapes in design.signal_ports().items()
                 if any(layer_number(shape["layer"]) > layer_number(top_layer) for shape in shapes)]
    high_wires = [net for net, layers in design.wires.items() if any(layer_number(layer) > layer_number(top_layer) for layer in layers)]
    if high_pins:
        problems.append(f"pins above {top_layer}: {', '.join(high_pins[:3])}")
    if high_wires:
        problems.append(f"signal wires above {top_layer}: {', '.join(high_wires[:3])}")
    detail = f"signals up to {top_layer} ({where}), {len(design.signal_ports())} pins and {len(design.wires)} routed nets within it"
    report.check(not problems, f"{level} routing layers", "; ".join(problems) or detail)


# Scan chains
# Between two flops a chain may pass buffers, inverters, delay cells and lockup latches; the trace
# follows up to THROUGH_STAGES of them. Hold repair puts its cells in series there: in T28, chain 2
# passes seven hold buffers from slot_pc[450]_reg to ret_exc_pc[48]_reg, where a limit of six
# stopped the trace on a sound chain. Any other cell ends the trace, and the chain then fails.
SCAN_INPUT = "SI"
THROUGH = {("BUF", "A"): "Y", ("INV", "A"): "Y", ("HB", "A"): "Y", ("DLL", "D"): "Q", ("DLH", "D"): "Q"}
THROUGH_STAGES = 32


def through_pin(master, pin):
    for (prefix, into), out in THROUGH.items():
        if master.startswith(prefix) and pin == into:
            return out
    return None


def trace_chains(design, count, partition_lengths=None):
    """Flops on each chain from scan_in[k] to scan_out[k], or a reason why the chains can't be traced."""
    scan_flops = {name for name, inst in design.insts.items() if inst["master"].startswith("SDF")}
    if not scan_flops:
        return None, "the design has no scan flop yet"
    tied = 0
    for name in scan_flops:
        net = design.pins[name].get(SCAN_INPUT, {}).get("net", "")
        drivers = [(inst, pin) for inst, pin in design.net_pins.get(net, []) if design.pins[inst][pin]["io"] == "OUTPUT"]
        if not net or any(design.insts[inst]["master"].startswith("TIE") for inst, _ in drivers):
            tied += 1
    if tied == len(scan_flops):
        return None, f"every one of {len(scan_flops)} scan flops has its scan input tied off"
    port_net = {name: shapes[0]["net"] for name, shapes in design.ports.items()}
    ends = {net: name for name, net in port_net.items() if name.startswith("scan_out")}
    lengths = []
    for chain in range(count):
        net = port_net.get(f"scan_in[{chain}]")
        if not net:
            return lengths, f"there is no scan_in[{chain}] port"
        length, seen = 0, set()
        while True:
            if net in ends:
                if ends[net] != f"scan_out[{chain}]":
                    return lengths, f"chain {chain} ends at {ends[net]}"
                break
            if net in seen:
                return lengths, f"chain {chain} loops at net {net}"
            seen.add(net)
            steps = []
            frontier = [net]
            for _ in range(THROUGH_STAGES):
                following = []
                for current in frontier:
                    if current in ends:
                        steps.append(("end", current))
                    for inst, pin in design.net_pins.get(current, []):
                        master = design.insts[inst]["master"]
                        if pin == SCAN_INPUT and inst in scan_flops:
                            steps.append(("flop", inst))
                        elif design.insts[inst]["block"] and pin.startswith("scan_in"):
                            steps.append(("block", (inst, pin)))
                        elif through_pin(master, pin):
                            out_net = design.pins[inst].get(through_pin(master, pin), {}).get("net")
                            if out_net:
                                following.append(out_net)
                if steps:
                    break
                frontier = following
            if len(steps) != 1:
                return lengths, f"chain {chain} {'forks' if steps else 'stops'} after net {net}"
            kind, what = steps[0]
            if kind == "end":
                net = what
                continue
            if kind == "flop":
                length += 1
                outputs = [design.pins[what].get(pin, {}).get("net") for pin in ("QN", "Q")]
                net = next((out for out in outputs if out), None)
            else:
                inst, pin = what
                bit = int(re.search(r"\[(\d+)\]", pin)[1]) if "[" in pin else 0
                if partition_lengths is None:
                    return lengths, f"chain {chain} enters {inst}, and no partition database was given"
                length += partition_lengths[bit % len(partition_lengths)]
                net = design.pins[inst].get(f"scan_out[{bit}]", {}).get("net")
            if not net:
                return lengths, f"chain {chain} has no net after {what}"
        lengths.append(length)
    return lengths, ""


def check_chains(report, design, level, count, partition_lengths=None):
    lengths, problem = trace_chains(design, count, partition_lengths)
    if lengths is None:
        report.item("OPEN", f"{level} scan chains", f"chains are not stitched yet ({problem}), so count and balance are not judged")
        return None
    if problem:
        report.check(False, f"{level} scan chains", problem)
        return None
    spread = (max(lengths) - min(lengths)) / max(lengths) if max(lengths) else 1.0
    report.check(len(lengths) == count and spread <= 0.05, f"{level} scan chains",
                 f"{len(lengths)} chains of {min(lengths)} to {max(lengths)} flops, {100 * spread:.1f}% apart (at most 5%)")
    return lengths


# Reserved M6 bands left free of the level's own wires and straps
def check_band_use(report, design, level, bands):
    taken = collections.Counter()
    examples = []
    for kind, net, box in design.m6_shapes:
        for low, high in bands:
            if box.y1 < high - 1e-3 and box.y2 > low + 1e-3:
                taken[kind] += 1
                if len(examples) < 3:
                    examples.append(f"{net} at y {box.y1:.2f}-{box.y2:.2f}")
                break
    detail = f"{len(design.m6_shapes)} M6 shapes, none in the {len(bands)} bands"
    if taken:
        detail = f"{taken['signal']} signal and {taken['special']} supply shapes on M6 in the bands: {', '.join(examples)}"
    report.check(bands and not taken, f"{level} M6 bands free", detail if bands else "no band to check")


# Partition
def check_cluster(report, design, design_path=None):
    level = "partition"

    # Utilization against the flow's setting, or against the fixed outline's own report
    # A fixed outline has no setting; its floorplan log beside the database gives the start.
    found, where = flow_setting("flow/cluster", r"set utilization\s+([0-9.]+)")
    setting = float(found[1]) if found else None
    if setting is None and design_path is not None:
        log = Path(design_path).with_name("floorplan.log")
        reported = re.findall(r"^floorplan: .*, utilization ([0-9.]+)%$", log.read_text(), re.MULTILINE) if log.is_file() else []
        if reported:
            setting, where = float(reported[-1]) / 100, log
    filler = ("CORE_WELLTAP", "CORE_SPACER", "ENDCAP")
    cell_area = sum(inst["box"].area for inst in design.cells().values() if not inst["type"].startswith(filler))
    row_area = sum(row.area for row in design.rows)
    placed = cell_area / row_area if row_area else 0.0
    if setting is None:
        report.check(False, f"{level} utilization",
                     "flow/cluster sets no starting utilization, and no floorplan log beside the database reports one")
    else:
        report.check(abs(setting - 0.54) <= 0.02 and 0.50 <= placed <= 0.65, f"{level} utilization",
                     f"starts at {100 * setting:.1f}% ({where}, target 54%), {100 * placed:.1f}% of the rows once placed (50 to 65%)")

    check_keepouts(report, design, level, 1.0)

    # Pin sides
    sides = collections.defaultdict(list)
    for name, shapes in design.signal_ports().items():
        sides[design.edge_of(shapes[0]["box"])].append(name)
    wrong = [name for name in sides["west"] if not name.startswith("wb_")]
    wrong += [name for side, names in sides.items() if side != "west" for name in names if name.startswith("wb_")]
    wrong += [name for side in ("north", "south", "inside") for name in sides[side]]
    heads = [design.ports[name][0]["box"].cy for name in sides["east"] if name.startswith(("head_", "ret_heads"))]
    lanes = [design.ports[name][0]["box"].cy for name in sides["east"] if name.startswith("disp_")]
    if not heads or not lanes or max(heads) > min(lanes) or max(heads) > design.die.cy:
        wrong.append("head and retire pins not at the south end of the east edge")
    report.check(not wrong, f"{level} pin sides",
                 ", ".join(wrong[:4]) or f"{len(sides['west'])} writeback pins west, {len(sides['east'])} east with heads at the south end")

    # Reserved M6 bands
    width = design.die.x2 - design.die.x1
    bands = [box for layer, box in design.obstructions if layer == "M6" and box.x2 - box.x1 >= width - 0.1]
    share = union_length([(box.y1, box.y2) for box in bands]) / (design.die.y2 - design.die.y1)
    report.check(bands and 0.30 <= share <= 0.37, f"{level} M6 bands",
                 f"{len(bands)} full-width M6 blockages over {100 * share:.1f}% of the height (a third reserved)")

    # Share of the M6 tracks in the bands
    spans = [(box.y1, box.y2) for box in bands]
    if design.m6_tracks:
        inside = sum(1 for y in design.m6_tracks if any(low <= y <= high for low, high in spans))
        track_share = inside / len(design.m6_tracks)
        report.check(track_share >= 1 / 3 - 0.005, f"{level} M6 band tracks",
                     f"{inside} of {len(design.m6_tracks)} M6 tracks lie in the bands ({100 * track_share:.1f}%, a third at least)")
    else:
        report.check(False, f"{level} M6 band tracks", "the database has no M6 track grid")
    check_band_use(report, design, level, spans)

    check_layers(report, design, level, "flow/cluster", "M6")
    lengths = check_chains(report, design, level, 2)
    return lengths, [(box.y1 - design.die.y1, box.y2 - design.die.y1) for box in bands]


# Top
PARTITION_SITES = {"u_cluster0": ("R0", "west", "north"), "u_cluster1": ("MX", "west", "south"),
                   "u_cluster2": ("MY", "east", "north"), "u_cluster3": ("R180", "east", "south")}
NORTH = ("disp_", "flush_", "cmap_", "ret_", "commit_", "free_")
SOUTH = ("clk", "tck", "rst_n", "trst_n", "tms", "tdi", "tdo", "test_mode", "scan_en", "scan_in", "scan_out")


def check_top(report, design, partition_lengths, partition_bands):
    level = "top"
    partitions = {name: design.insts.get(name) for name in PARTITION_SITES}
    missing = [name for name, inst in partitions.items() if inst is None]
    if missing:
        report.check(False, f"{level} outline", f"no partition instance {', '.join(missing)}")
        return

    # Outline: column, channel and pin strip
    boxes = {name: inst["box"] for name, inst in partitions.items()}
    column = boxes["u_cluster2"].x1 - boxes["u_cluster0"].x2
    channels = [boxes["u_cluster0"].y1 - boxes["u_cluster1"].y2, boxes["u_cluster2"].y1 - boxes["u_cluster3"].y2]
    strip = design.die.y2 - max(boxes["u_cluster0"].y2, boxes["u_cluster2"].y2)
    ok = 85.0 <= column <= 100.0 and all(0.0 <= gap <= 12.0 for gap in channels) and 18.0 <= strip <= 24.0
    report.check(ok, f"{level} outline", f"die {design.die.x2 - design.die.x1:.1f} x {design.die.y2 - design.die.y1:.1f} um, "
                 f"column {column:.1f} um (plan 92), channels {channels[0]:.1f} and {channels[1]:.1f} um (at most 12), pin strip {strip:.1f} um (plan 21.7)")

    # Channels between the partitions and the PC macros
    pc_boxes = sorted((inst["box"] for inst in design.insts.values() if inst["master"] == "fakeregfile_64x64"), key=lambda b: (b.y1, b.x1))
    if pc_boxes:
        west = max(boxes["u_cluster0"].x2, boxes["u_cluster1"].x2)
        east = min(boxes["u_cluster2"].x1, boxes["u_cluster3"].x1)
        west_gap = min(b.x1 for b in pc_boxes) - west
        east_gap = east - max(b.x2 for b in pc_boxes)
        print(f"      top channels: west partitions to PC table {west_gap:.1f} um, PC table to east partitions {east_gap:.1f} um, "
              f"between north and south partitions {channels[0]:.1f} (west) and {channels[1]:.1f} um (east)", flush=True)
        report.check(min(west_gap, east_gap) >= 2.0, f"{level} macro channels",
                     f"PC table {west_gap:.1f} um from the west partitions and {east_gap:.1f} um from the east ones (2 um keep-out at least)")
    else:
        report.check(False, f"{level} macro channels", "no PC macro found")

    check_keepouts(report, design, level, 2.0)

    # Pin sides
    wrong, counts = [], collections.Counter()
    for name, shapes in design.signal_ports().items():
        side = design.edge_of(shapes[0]["box"])
        counts[side] += 1
        wanted = ("north" if name.startswith(NORTH) else "west" if name.startswith(("wb0_", "wb1_"))
                  else "east" if name.startswith(("wb2_", "wb3_")) else "south" if name.startswith(SOUTH) else None)
        if side != wanted:
            wrong.append(f"{name} on the {side} edge")
    report.check(not wrong, f"{level} pin sides", ", ".join(wrong[:4]) or ", ".join(f"{count} {side}" for side, count in sorted(counts.items())))

    # Partition orientation, inner edge and head end
    problems = []
    for name, (orient, side, row) in PARTITION_SITES.items():
        inst, box = partitions[name], boxes[name]
        heads = [pin["box"] for pin_name, pin in design.pins[name].items() if pin_name.startswith("head_") and pin["box"]]
        if inst["orient"] != orient:
            problems.append(f"{name} is {inst['orient']}, not {orient}")
        if not heads:
            problems.append(f"{name} has no head pins")
            continue
        head_x = sum(b.cx for b in heads) / len(heads)
        head_y = sum(b.cy for b in heads) / len(heads)
        inner = box.x2 if side == "west" else box.x1
        channel_end = box.y1 if row == "north" else box.y2
        far_end = box.y2 if row == "north" else box.y1
        if abs(head_x - inner) > 1.0:
            problems.append(f"{name} heads are not on its inner edge")
        if abs(head_y - channel_end) > abs(head_y - far_end):
            problems.append(f"{name} heads are at the far end")
    report.check(not problems, f"{level} partition orientation", "; ".join(problems) or "R0, MX, MY and R180, heads on the inner edge at the channel")

    # PC table: two rows of four, pins toward the centre line
    centre = (boxes["u_cluster0"].x2 + boxes["u_cluster2"].x1) / 2
    pc = {name: inst for name, inst in design.insts.items() if inst["master"] == "fakeregfile_64x64"}
    problems = []
    rows = collections.Counter(round(inst["box"].y1, 2) for inst in pc.values())
    if len(pc) != 8 or sorted(rows.values()) != [4, 4]:
        problems.append(f"{len(pc)} PC macros in rows of {sorted(rows.values())}")
    # The upper row may sit up to one M4 pitch (0.048 um) above abutment, which keeps its pins on
    # the M4 tracks for a macro height that is not a whole number of tracks.
    elif not -0.01 <= max(rows) - min(rows) - (next(iter(pc.values()))["box"].y2 - next(iter(pc.values()))["box"].y1) <= 0.049:
        problems.append("the two rows are not stacked within one M4 pitch")
    for name, inst in pc.items():
        signal = [pin["box"] for pin in design.pins[name].values() if pin["box"]]
        pin_x = sum(b.cx for b in signal) / len(signal) if signal else inst["box"].cx
        facing = (pin_x > inst["box"].cx) == (inst["box"].cx < centre)
        if not facing:
            problems.append(f"{name} ({inst['orient']}) turns its pins away from the centre line")
    height = (max(inst["box"].y2 for inst in pc.values()) - min(inst["box"].y1 for inst in pc.values())) if pc else 0.0
    report.check(not problems, f"{level} PC macro orientation",
                 "; ".join(problems[:3]) or f"8 macros in two rows of four, {height:.1f} um tall, pins toward x = {centre:.1f} um")

    # Reserved M6 bands of the partition, blocked across the whole die
    width = design.die.x2 - design.die.x1
    master_height = design.masters["rob_cluster"][1]
    if partition_bands is not None:
        bands, source = partition_bands, "partition database"
    else:
        taken = [(box.y1, box.y2) for layer, box in design.master_obstructions["rob_cluster"] if layer == "M6"]
        taken += [(box.y1, box.y2) for pin, sig, layer, box in design.master_pins["rob_cluster"] if layer == "M6"]
        bands, source = free_spans(taken, 0.0, master_height), "partition abstract"
        if not any(layer == "M6" for layer, _ in design.master_obstructions["rob_cluster"]):
            report.check(False, f"{level} M6 bands", "the partition abstract has no M6 blockage to show the bands (give --cluster)")
            bands = None
    blocked = [(box.y1, box.y2) for layer, box in design.obstructions if layer == "M6" and box.x2 - box.x1 >= width - 0.1]
    uncovered = []
    for name, inst in partitions.items():
        box = inst["box"]
        for low, high in bands or []:
            y1, y2 = (box.y2 - high, box.y2 - low) if inst["orient"] in ("MX", "R180") else (box.y1 + low, box.y1 + high)
            if union_length([(max(a, y1), min(b, y2)) for a, b in blocked if b > y1 and a < y2]) < (y2 - y1) - 0.01:
                uncovered.append(f"{y1:.2f}-{y2:.2f} at {name}")
    share = sum(high - low for low, high in bands or []) / master_height
    if bands is not None:
        report.check(bands and not uncovered and 0.30 <= share <= 0.37, f"{level} M6 bands",
                     ", ".join(uncovered[:3]) or f"{len(bands)} bands from the {source} ({100 * share:.1f}% of its height) blocked across the die")
        spans = []
        for inst in partitions.values():
            box = inst["box"]
            for low, high in bands:
                spans.append((box.y2 - high, box.y2 - low) if inst["orient"] in ("MX", "R180") else (box.y1 + low, box.y1 + high))
        check_band_use(report, design, level, spans)

    check_layers(report, design, level, "flow/top", "M7")
    check_chains(report, design, level, 8, partition_lengths)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--cluster", help="placed partition database")
    parser.add_argument("--top", help="placed top database")
    args = parser.parse_args()
    if not args.cluster and not args.top:
        parser.error("give --cluster, --top or both")

    report = Report()
    partition_lengths, partition_bands = None, None
    for level, path in (("partition", args.cluster), ("top", args.top)):
        if not path:
            continue
        print(f"check_floorplan: reading {path}", flush=True)
        try:
            design = Design(path)
        except RuntimeError as error:
            report.check(False, f"{level} database", str(error))
            continue
        try:
            if level == "partition":
                partition_lengths, partition_bands = check_cluster(report, design, path)
            else:
                check_top(report, design, partition_lengths, partition_bands)
        except (KeyError, ValueError, ZeroDivisionError, TypeError) as error:
            report.check(False, f"{level} facts", f"the database lacks what the checks need ({type(error).__name__}: {error})")

    print(f"check_floorplan: {report.counts['PASS']} passed, {report.counts['FAIL']} failed")
    if report.counts["OPEN"]:
        print(f"check_floorplan: {report.counts['OPEN']} open, not counted as passed")
    return 1 if report.counts["FAIL"] else 0


if __name__ == "__main__":
    sys.exit(main())
