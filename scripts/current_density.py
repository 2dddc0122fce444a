#!/usr/bin/env python3
# ------------------------------------------------------------------
# current_density.py    Supply grid current density against LEF limits
# ------------------------------------------------------------------
"""Supply grid current density against the technology LEF's limits."""

import argparse
import collections
import csv
import json
import math
import re
import sys
from pathlib import Path

BUCKET_UM = 10.0

# The solver merges nodes closer than its node pitch, at most 10 um, so
# a via's node can lie up to that far from the via array.
VIA_REACH_UM = 10.0


class InputError(Exception):
    pass


def need(path):
    path = Path(path)
    if not path.is_file() or path.stat().st_size == 0:
        raise InputError(f"missing or empty: {path}")
    return path


# ------------------------------------------------------------------
# Technology LEF
# ------------------------------------------------------------------
# Every routing and cut layer in order, with its type and its
# DCCURRENTDENSITY AVERAGE (mA per um of width, mA per cut), or None.

def lef_layers(path):
    layers = collections.OrderedDict()
    name = None
    for number, line in enumerate(need(path).read_text().splitlines(), 1):
        text = line.split("#")[0].strip()
        words = text.replace(";", " ; ").split()
        if not words:
            continue
        if words[0] == "LAYER" and name is None and len(words) == 2:
            name = words[1]
            layers[name] = dict(type=None, limit=None)
        elif name is None:
            continue
        elif words[0] == "END" and words[1:2] == [name]:
            name = None
        elif words[0] == "TYPE":
            layers[name]["type"] = words[1]
        elif words[0] == "DCCURRENTDENSITY":
            match = re.fullmatch(r"DCCURRENTDENSITY\s+AVERAGE\s+([0-9.eE+-]+)\s*;", text)
            if not match:
                raise InputError(f"{path}:{number}: DCCURRENTDENSITY of {name} not parsed: {text}")
            layers[name]["limit"] = float(match.group(1))
    metal = [layer for layer, value in layers.items() if value["type"] in ("ROUTING", "CUT")]
    if not metal:
        raise InputError(f"{path}: no routing or cut layers")
    return collections.OrderedDict((layer, layers[layer]) for layer in metal)


def cut_between(layers, lower, upper):
    order = list(layers)
    if lower not in order or upper not in order:
        return None
    low, high = sorted((order.index(lower), order.index(upper)))
    between = order[low + 1:high]
    if len(between) != 1 or layers[between[0]]["type"] != "CUT":
        return None
    return between[0]


# ------------------------------------------------------------------
# Grid shapes
# ------------------------------------------------------------------

class Index:
    """Boxes on a grid of buckets, found by point or by box."""

    def __init__(self):
        self.boxes = []
        self.buckets = collections.defaultdict(list)

    def add(self, box, value):
        number = len(self.boxes)
        self.boxes.append((box, value))
        x0, y0, x1, y1 = box
        for column in range(int(x0 // BUCKET_UM), int(x1 // BUCKET_UM) + 1):
            for row in range(int(y0 // BUCKET_UM), int(y1 // BUCKET_UM) + 1):
                self.buckets[column, row].append(number)

    def near(self, x0, y0, x1, y1):
        found = set()
        for column in range(int(x0 // BUCKET_UM), int(x1 // BUCKET_UM) + 1):
            for row in range(int(y0 // BUCKET_UM), int(y1 // BUCKET_UM) + 1):
                found.update(self.buckets.get((column, row), ()))
        return [self.boxes[number] + (number,) for number in found]

    def holding(self, x, y):
        return [(box, value, number) for box, value, number in self.near(x, y, x, y)
                if box[0] <= x <= box[2] and box[1] <= y <= box[3]]


def distance(box, x, y):
    return math.hypot(max(box[0] - x, 0.0, x - box[2]), max(box[1] - y, 0.0, y - box[3]))


# grid_shapes.tcl: wire, metal (a via's metal), pin and via lines in um
def load_shapes(path):
    metals = collections.defaultdict(Index)
    pins = collections.defaultdict(Index)
    vias = collections.defaultdict(Index)
    with need(path).open() as handle:
        for number, line in enumerate(handle, 1):
            words = line.split()
            try:
                if words[0] in ("wire", "metal", "pin") and len(words) == 8:
                    box = tuple(float(word) for word in words[3:7])
                    target = pins if words[0] == "pin" else metals
                    target[words[1], words[2]].add(box, f"{words[0]} {words[7]}")
                elif words[0] == "via" and len(words) == 11:
                    box = tuple(float(word) for word in words[5:9])
                    vias[words[1], words[2]].add(box, (int(words[9]), words[10]))
                else:
                    raise ValueError
            except (ValueError, IndexError):
                raise InputError(f"{path}:{number}: not parsed: {line.strip()}")
    if not metals or not vias:
        raise InputError(f"{path}: no supply wires or vias")
    return metals, pins, vias


# ------------------------------------------------------------------
# Currents
# ------------------------------------------------------------------
# analyze_power_grid -em_outfile: a header, then one resistor a line,
# node 0 layer, x, y, node 1 layer, x, y (um) and current (A).

HEADER = ["Node0 Layer", "Node0 X location", "Node0 Y location",
          "Node1 Layer", "Node1 X location", "Node1 Y location", "Current"]


def read_currents(path):
    rows = []
    unparsed = []
    with need(path).open() as handle:
        reader = csv.reader(handle)
        header = [field.strip() for field in next(reader, [])]
        if header != HEADER:
            raise InputError(f"{path}: header '{','.join(header)}' is not the solver's current file")
        for row in reader:
            try:
                if len(row) != 7:
                    raise ValueError
                rows.append((row[0].strip(), float(row[1]), float(row[2]),
                              row[3].strip(), float(row[4]), float(row[5]), abs(float(row[6]))))
            except ValueError:
                unparsed.append(reader.line_num)
    return rows, unparsed


# ------------------------------------------------------------------
# Wire widths
# ------------------------------------------------------------------

# Part of the segment from (x0, y0) to (x1, y1) inside a box, as a range
# of its parameter from 0 to 1, or None
def clip(box, x0, y0, x1, y1):
    low, high = 0.0, 1.0
    for start, step, least, most in ((x0, x1 - x0, box[0], box[2]), (y0, y1 - y0, box[1], box[3])):
        if step == 0:
            if not least - 1e-6 <= start <= most + 1e-6:
                return None
            continue
        first, second = (least - start) / step, (most - start) / step
        low, high = max(low, min(first, second)), min(high, max(first, second))
    return (low, high) if low <= high + 1e-9 else None


# Width of the metal that carries a segment, and its owner, or None. As
# in the solver, the width is a shape's extent across the segment's main
# direction. Where shapes overlap the widest counts, and along the
# segment the narrowest place counts.
def wire_width(indexes, x0, y0, x1, y1):
    along_x = abs(x1 - x0) > abs(y1 - y0)
    pieces = []
    for index in indexes:
        for box, owner, _ in index.near(min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1)):
            span = clip(box, x0, y0, x1, y1)
            if span:
                pieces.append((span[0], span[1], box[3] - box[1] if along_x else box[2] - box[0], owner))
    if not pieces:
        return None
    cuts = sorted({0.0, 1.0} | {piece[0] for piece in pieces} | {piece[1] for piece in pieces})
    cuts = [cut for cut in cuts if 0.0 <= cut <= 1.0]
    narrowest = None
    for low, high in zip(cuts, cuts[1:]) if len(cuts) > 1 else [(0.0, 0.0)]:
        middle = (low + high) / 2
        covering = [(width, owner) for start, end, width, owner in pieces if start - 1e-9 <= middle <= end + 1e-9]
        if not covering:
            return None
        widest = max(covering)
        if narrowest is None or widest[0] < narrowest[0]:
            narrowest = widest
    return narrowest


# ------------------------------------------------------------------
# Judgement
# ------------------------------------------------------------------
# Each layer is judged twice where it has both: on the grid's own
# metal (special wires and the metal of its vias) and on the supply
# pins of cells, macros and pads.

def judge(net, rows, scale, layers, metals, pins, vias, failures):
    """Worst density and the count over the limit, by (layer, kind)."""
    worst = {}

    def keep(layer, kind, density, text):
        entry = worst.setdefault((layer, kind), dict(density=-1.0, text="", over=0, segments=0))
        entry["segments"] += 1
        limit = layers[layer]["limit"]
        if limit is not None and density > limit:
            entry["over"] += 1
        if density > entry["density"]:
            entry.update(density=density, text=text)

    array_current = collections.defaultdict(float)
    array_segments = collections.Counter()
    for lower, x0, y0, upper, x1, y1, current in rows:
        milliamps = 1000.0 * current * scale

        # wire piece
        if lower == upper:
            if layers.get(lower, {}).get("type") != "ROUTING":
                failures.append(f"{net} {lower}: not a routing layer of the LEF, segment at ({x0}, {y0})")
                continue
            held = wire_width((metals[net, lower], pins[net, lower]), x0, y0, x1, y1)
            if not held:
                failures.append(f"{net} {lower}: no shape holds the segment ({x0}, {y0}) to ({x1}, {y1})")
                continue
            width, owner = held
            keep(lower, "pins" if owner.startswith("pin") else "grid", milliamps / width,
                 f"{milliamps:.4f} mA in {width:g} um ({owner}) from ({x0:.3f}, {y0:.3f}) to ({x1:.3f}, {y1:.3f})")
            continue

        # Via position: the array there, or else the nearest within
        # reach. The solver gives each level of a stack its own
        # resistor, so each cut layer is judged with its own level's
        # current, with nothing shared between stacked cuts.
        cut = cut_between(layers, lower, upper)
        if cut is None:
            failures.append(f"{net} {lower} to {upper}: no single cut layer between them in the LEF")
            continue
        index = vias[net, cut]
        found = {number for x, y in ((x0, y0), (x1, y1)) for _, _, number in index.holding(x, y)}
        if not found:
            candidates = index.near(min(x0, x1) - VIA_REACH_UM, min(y0, y1) - VIA_REACH_UM,
                                    max(x0, x1) + VIA_REACH_UM, max(y0, y1) + VIA_REACH_UM)
            reach = [(min(distance(box, x0, y0), distance(box, x1, y1)), number)
                     for box, _, number in candidates]
            reach = [entry for entry in reach if entry[0] <= VIA_REACH_UM]
            if not reach:
                failures.append(f"{net} {cut}: no via array within {VIA_REACH_UM:g} um of "
                                f"({x0}, {y0}) to ({x1}, {y1})")
                continue
            found = {min(reach)[1]}

        # A segment on two arrays is charged to each in full
        for number in found:
            array_current[cut, number] += milliamps
            array_segments[cut, number] += 1

    # An array that the solver split into several resistors carries
    # their sum, shared evenly over its cuts.
    for (cut, number), milliamps in array_current.items():
        box, (cuts, name) = vias[net, cut].boxes[number]
        keep(cut, "grid", milliamps / cuts,
             f"{milliamps:.4f} mA over {cuts} cuts ({name}, {array_segments[cut, number]} segments) "
             f"at ({(box[0] + box[2]) / 2:.3f}, {(box[1] + box[3]) / 2:.3f})")
    return worst


# ------------------------------------------------------------------
# Loads
# ------------------------------------------------------------------
# Both loads are judged at the specification's 1.25 times their own
# load, as static drop is.

SCALE = 1.25


# Sign-off solves the workload's own power. Its log's total is held to
# the core power of its power check, so that a solve at another scale
# is never scaled again.
def signoff_load(folder, failures):
    folder = Path(folder)
    entries = []
    try:
        report = json.loads(need(folder / "report.json").read_text())
        figures = report["checks"]["power"]["figures"]
        core = figures["power_mw"]["value"] - figures["pad_power_mw"]["value"]
    except (ValueError, KeyError, TypeError) as error:
        raise InputError(f"{folder}/report.json: no power figures ({error})")
    for net in ("VDD", "VSS"):
        log = need(folder / "ir" / f"{net}.log").read_text()
        match = re.search(r"^Total power\s*:\s*([0-9.eE+-]+) W", log, re.M)
        if not match:
            failures.append(f"workload {net}: no total power in {folder}/ir/{net}.log")
            continue
        solved = 1000.0 * float(match.group(1))
        if abs(solved - core) > 0.02 * core:
            failures.append(f"workload {net}: sign-off solved {solved:.2f} mW, the workload's core power is "
                            f"{core:.2f} mW, so its currents are not at the workload's own load")
            continue
        entries.append(("workload", SCALE, net, folder / "ir" / f"{net}.current.csv"))
    return entries


# static_ir.tcl writes the currents of its solve at the load
def shift_load(folder):
    return [("shift", SCALE, net, Path(folder) / f"{net}.load.current.csv") for net in ("VDD", "VSS")]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--lef", required=True, help="technology LEF with the limits")
    parser.add_argument("--shapes", required=True, help="grid_shapes.tcl's file")
    parser.add_argument("--signoff", help="sign-off's out folder, for the workload's currents")
    parser.add_argument("--shift", help="the shift IR folder, for the chain-shift currents")
    parser.add_argument("--current", nargs=4, action="append", default=[],
                        metavar=("LOAD", "SCALE", "NET", "FILE"),
                        help="a load's name, the factor that brings its currents to the judged load, "
                             "the net and its current file")
    parser.add_argument("--out", help="the table, also written to standard output")
    arguments = parser.parse_args()

    failures = []
    loads = []
    if arguments.signoff:
        loads += signoff_load(arguments.signoff, failures)
    if arguments.shift:
        loads += shift_load(arguments.shift)
    loads += [(load, float(scale), net, Path(path)) for load, scale, net, path in arguments.current]
    if not loads and not failures:
        raise InputError("no current files given")

    layers = lef_layers(arguments.lef)
    metals, pins, vias = load_shapes(arguments.shapes)

    lines = []
    for load, scale, net, path in loads:
        rows, unparsed = read_currents(path)
        if unparsed:
            failures.append(f"{load} {net}: {len(unparsed)} rows of {path} not parsed, first at line {unparsed[0]}")
        if not rows:
            failures.append(f"{load} {net}: {path} holds no segments")
            continue
        misses = []
        worst = judge(net, rows, scale, layers, metals, pins, vias, misses)
        failures += [f"{load} {message}" for message in misses[:20]]
        if len(misses) > 20:
            failures.append(f"{load} {net}: {len(misses) - 20} more segments not found")

        lines.append("")
        lines.append(f"load {load}, net {net}, {len(rows)} segments of {path}, currents times {scale:g}")
        net_failed = bool(unparsed or misses)
        for layer, value in layers.items():
            for kind in ("grid", "pins"):
                if (layer, kind) not in worst:
                    continue
                entry = worst[layer, kind]
                unit = "mA/um" if value["type"] == "ROUTING" else "mA/cut"
                limit = value["limit"]
                if limit is None:
                    verdict, bound, share = "FAIL", "none", ""
                    failures.append(f"{load} {net} {layer}: carries current but has no DCCURRENTDENSITY in the LEF")
                else:
                    verdict = "FAIL" if entry["over"] else "PASS"
                    bound, share = f"{limit:g}", f"{100.0 * entry['density'] / limit:.1f} %"
                    if entry["over"]:
                        failures.append(f"{load} {net} {layer} {kind}: {entry['over']} of {entry['segments']} "
                                        f"over {limit:g} {unit}, worst {entry['density']:.4f} {unit}, "
                                        f"{entry['text']}")
                net_failed |= verdict == "FAIL"
                lines.append(f"{verdict}  {load:<8} {net:<3} {layer:<9} {kind:<4} {entry['density']:8.4f} {unit:<6} "
                             f"limit {bound:<4} {share:>7}  {entry['text']}")
        lines.append(f"{'FAIL' if net_failed else 'PASS'}  {load} {net}")

    lines.append("")
    for message in failures:
        lines.append(f"FAIL  {message}")
    lines.append(f"current_density: {'FAIL' if failures else 'PASS'}, {len(failures)} misses")
    text = "\n".join(lines) + "\n"
    if arguments.out:
        Path(arguments.out).parent.mkdir(parents=True, exist_ok=True)
        Path(arguments.out).write_text(text)
    sys.stdout.write(text)
    return 1 if failures else 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except InputError as error:
        print(f"current_density: FAIL, {error}", file=sys.stderr)
        sys.exit(1)
