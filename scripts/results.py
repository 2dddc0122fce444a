#!/usr/bin/env python3
# ------------------------------------------------------------------
# results.py    Result tables of a sign-off run
# ------------------------------------------------------------------
"""Writes doc/results.rst and its drop maps from one run's build."""

import argparse
import csv
import functools
import json
import re
import struct
import sys
import textwrap
import tomllib
import zlib
from pathlib import Path

import numpy

MODES = ["func", "mbist", "capture", "shift"]
CORNERS = [("slow", "slow_1p08V_125C"), ("typical", "typ_1p20V_25C"), ("fast", "fast_1p32V_m40C")]
RAILS = ["VDD", "VSS"]
SUPPLY_V = 1.20
IR_SCALE = 1.25
IR_LIMIT_PCT = 2.0
HOLD_SHARE_PCT = 8.0
SRAMS = 10
CHAINS = 8


class InputError(Exception):
    pass


def need(path):
    path = Path(path)
    if not path.is_file() or path.stat().st_size == 0:
        raise InputError(f"missing or empty: {path}")
    return path


def number(text, what):
    try:
        return float(text)
    except (TypeError, ValueError):
        raise InputError(f"{what}: '{text}' is not a number")


# ------------------------------------------------------------------
# Sign-off report
# ------------------------------------------------------------------

def load_report(folder):
    path = need(Path(folder) / "report.json")
    try:
        report = json.loads(path.read_text())
        checks = report["checks"]
        figures = report["figures"]
    except (ValueError, KeyError) as error:
        raise InputError(f"{path}: not a sign-off report ({error})")
    return report, checks, figures


def item(checks, check, name):
    for entry in checks.get(check, {}).get("items", []):
        if entry.get("name") == name:
            return entry
    raise InputError(f"report.json: no item {check}:{name}")


# "0.24636 ns (at least 0), A/Q to B/D", and on a miss with
# "; 1 of 25812 endpoints miss, by 0.1464 ns in all" after it
def slack_item(checks, check, name):
    entry = item(checks, check, name)
    match = re.match(r"(-?[\d.e+-]+) ns \(at least [^)]*\), (\S+) to ([^;\s]+)"
                     r"(?:; \d+ of \d+ endpoints miss, by [\d.]+ ns in all)?$", entry["text"])
    if not match:
        raise InputError(f"report.json: {check}:{name} not parsed: {entry['text']}")
    return number(match.group(1), name), match.group(2), match.group(3), entry["status"]


# ------------------------------------------------------------------
# Static drop
# ------------------------------------------------------------------

# Voltage file of analyze_power_grid: a header, then one node a line
# with its x and y in um and its voltage last.
def read_voltages(path):
    path = need(path)
    points = []
    with path.open() as handle:
        rows = csv.reader(handle)
        header = [field.strip().lower() for field in next(rows, [])]
        try:
            x_column = next(i for i, name in enumerate(header) if name.startswith("x"))
            y_column = next(i for i, name in enumerate(header) if name.startswith("y"))
        except StopIteration:
            raise InputError(f"{path}: no x and y columns in '{','.join(header)}'")
        for row in rows:
            if not row:
                continue
            points.append((number(row[x_column], path), number(row[y_column], path), number(row[-1], path)))
    if not points:
        raise InputError(f"{path}: no voltages")
    return numpy.array(points)


def rail_drop(points, rail):
    drops = SUPPLY_V - points[:, 2] if rail == "VDD" else points[:, 2]
    worst = int(numpy.argmax(drops))
    return drops, float(drops[worst]), float(points[worst, 0]), float(points[worst, 1])


# Shift IR report: one line a rail
# "PASS VDD drop  4.75 mV at load,  5.94 mV at 1.25 x (0.495 % of ...), ..., worst at N (x, y)"
def shift_ir(report_file, folder):
    text = need(report_file).read_text()
    rows = {}
    for rail in RAILS:
        match = re.search(rf"^(PASS|FAIL) {rail} +drop +([\d.]+) mV at load, +([\d.]+) mV at ([\d.]+) x "
                          rf"\(([\d.]+) % of ([\d.]+) V, limit ([\d.]+) %\).*worst at \S+ \(([-\d.]+), ([-\d.]+)\)",
                          text, re.M)
        if not match:
            raise InputError(f"{report_file}: no drop line for {rail}")
        scale = number(match.group(4), "scale")
        if abs(scale - IR_SCALE) > 1e-6:
            raise InputError(f"{report_file}: load scaled by {scale}, not {IR_SCALE}")
        points = read_voltages(Path(folder) / f"{rail}.scaled.csv")
        drops, worst, x, y = rail_drop(points, rail)
        scaled = number(match.group(3), rail)
        if abs(1000 * worst - scaled) > max(0.01, 0.01 * scaled):
            raise InputError(f"{folder}/{rail}.scaled.csv: worst drop {1000 * worst:.2f} mV, report says {scaled} mV")
        rows[rail] = dict(load=number(match.group(2), rail), scaled=scaled, x=x, y=y, points=points,
                          drops=drops, source="own static IR script, chain-shift activity")
    return rows


# Sign-off's ir check solves the workload's own load, which is scaled
# here by 1.25, since static drop is linear in current.
def func_ir(checks, figures, folder):
    check = checks.get("ir")
    if check is None:
        raise InputError("report.json: no ir check")
    if check.get("status") not in ("pass", "fail"):
        reasons = "; ".join(entry.get("text", "").split("; see ")[0] for entry in check.get("items", []))
        return None, f"sign-off's ir check did not run ({check.get('status')}): {reasons}"
    rows = {}
    for rail in RAILS:
        points = read_voltages(Path(folder) / "ir" / f"{rail}.voltage.csv")
        drops, worst, x, y = rail_drop(points, rail)
        rows[rail] = dict(load=1000 * worst, scaled=1000 * worst * IR_SCALE, x=x, y=y, points=points,
                          drops=drops * IR_SCALE, source="sign-off ir check, workload window")
    reported = number(figures.get("ir_drop_mv"), "ir_drop_mv")
    worst = max(row["load"] for row in rows.values())
    if abs(worst - reported) > max(0.05, 0.02 * reported):
        raise InputError(f"ir voltage files give {worst:.2f} mV, sign-off's ir_drop_mv is {reported}")
    return rows, None


# ------------------------------------------------------------------
# Power by group
# ------------------------------------------------------------------
# Sign-off's power check gives the workload's power by group. The
# groups share out the total, leakage included.

POWER_GROUPS = [
    ("Pads", "pad_power_mw"),
    ("SRAMs", "macro_power_mw"),
    ("Clock network", "clock_power_mw"),
    ("Registers", "sequential_power_mw"),
    ("Combinational logic", "combinational_power_mw"),
]


# "119.7 mW on the run test=workload, mode func, corner typ_1p20V_25C"
def power_groups(checks):
    check = checks.get("power")
    if check is None:
        return None, "sign-off's report has no power check"
    if check.get("status") not in ("pass", "fail"):
        reasons = "; ".join(entry.get("text", "").split("; see ")[0] for entry in check.get("items", []))
        return None, f"sign-off's power check did not run ({check.get('status')}): {reasons}"
    figures = check.get("figures", {})

    def figure(key, name):
        value = figures.get(key)
        if not isinstance(value, dict) or "value" not in value:
            raise InputError(f"report.json: power of {name} ({key}) missing")
        return number(value["value"], f"power of {name} ({key})")

    rows = [(group, figure(key, group)) for group, key in POWER_GROUPS]
    text = item(checks, "power", "total")["text"]
    match = re.match(r"[\d.]+ mW on the run (\S+), mode (\S+), corner (\S+)$", text)
    if not match:
        raise InputError(f"report.json: power:total not parsed: {text}")
    return dict(rows=rows, leakage=figure("leakage_power_mw", "leakage"), total=figure("power_mw", "the total"),
                window=figure("workload_ns", "the window"), run=match.group(1), mode=match.group(2),
                corner=match.group(3)), None


# ------------------------------------------------------------------
# Drop map pictures
# ------------------------------------------------------------------

def png(path, image):
    height, width, _ = image.shape
    raw = b"".join(b"\x00" + image[row].astype(numpy.uint8).tobytes() for row in range(height))

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)

    header = struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)
    path.write_bytes(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", header) + chunk(b"IDAT", zlib.compress(raw, 9))
                     + chunk(b"IEND", b""))


# Worst drop in each bin, blue at the map's least (its first percentile)
# through green and yellow to red at its worst,
# grey where no node lies; the worst node is marked by a white cross.
def drop_map(path, row, die, size=240):
    bins = numpy.full((size, size), -1.0)
    columns = numpy.clip((row["points"][:, 0] / die * size).astype(int), 0, size - 1)
    lines = numpy.clip(((die - row["points"][:, 1]) / die * size).astype(int), 0, size - 1)
    numpy.maximum.at(bins, (lines, columns), row["drops"])
    least = float(numpy.percentile(row["drops"], 1))
    span = max(float(numpy.max(bins)) - least, 1e-12)
    share = numpy.clip((bins - least) / span, 0.0, 1.0)
    stops = [0.0, 0.25, 0.5, 0.75, 1.0]
    image = numpy.zeros((size, size, 3))
    for channel, levels in enumerate(([0, 0, 0, 255, 255], [0, 255, 255, 255, 0], [255, 255, 0, 0, 0])):
        image[..., channel] = numpy.interp(share, stops, levels)
    image[bins < 0] = 60
    column = min(size - 1, int(row["x"] / die * size))
    line = min(size - 1, int((die - row["y"]) / die * size))
    for offset in range(-6, 7):
        image[line, min(size - 1, max(0, column + offset))] = 255
        image[min(size - 1, max(0, line + offset)), column] = 255
    png(path, image)


# ------------------------------------------------------------------
# Port budgets
# ------------------------------------------------------------------

INTERFACES = [
    ("Host A ULPI", r"ulpi_a_"),
    ("Host B ULPI", r"ulpi_b_"),
    ("Downstream ULPI", r"ulpi_d_"),
    ("SPI", r"spi_"),
    ("GPIO", r"(vbus_[ab]|overcurrent_n|port_power|irq)$"),
    ("Clocks, reset, test", r"(core_clk|usb_clk|rst_n|test_mode|scan_en)$"),
]


# Worst slack of each endpoint, by sign-off's timing session of one mode
# and corner: "slack max|min KIND FLAG VALUE ENDPOINT STARTPOINT".
@functools.cache
def port_slacks(folder, mode, corner):
    path = need(Path(folder) / "timing" / mode / corner / "sta.tsv")
    found = {}
    lines = 0
    with path.open() as handle:
        for line in handle:
            if not line.startswith("slack\t"):
                continue
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 7:
                raise InputError(f"{path}: slack line not parsed: {line.strip()}")
            lines += 1
            _, side, kind, _, value, end, start = fields
            if kind not in ("setup", "hold", "output setup", "output hold"):
                continue
            value = number(value, path)
            for port, direction in ((start, "in"), (end, "out")):
                if "/" in port:
                    continue
                key = (port.split("[")[0], direction, side)
                if key not in found or value < found[key][0]:
                    found[key] = (value, start, end)
    if not lines:
        raise InputError(f"{path}: no slack lines")
    return found


# Board load of the outputs as sign-off read the SDC, in pF
def board_loads(folder):
    path = need(Path(folder) / "timing" / "func" / "slow_1p08V_125C" / "sta.tsv")
    loads = set()
    with path.open() as handle:
        for line in handle:
            fields = line.rstrip("\n").split("\t")
            if fields[:3] == ["sdc", "set_load", "-pin_load"]:
                loads.add(number(fields[3], path) / 1000.0)
    if not loads:
        raise InputError(f"{path}: no set_load")
    return sorted(loads)


def budgets(limits):
    text = tomllib.loads(need(limits).read_text())
    entries = []
    for port in text.get("timing", {}).get("port", []):
        if "input_ns" in port or "output_ns" in port:
            entries.append(port)
    if not entries:
        raise InputError(f"{limits}: no port budgets")
    return entries


# ------------------------------------------------------------------
# Own checks
# ------------------------------------------------------------------

def hold_cells(physical):
    text = need(physical).read_text()
    match = re.search(r"^(PASS|FAIL)  hold buffer share +(\d+) buffers, (\d+) um2 of (\d+) um2", text, re.M)
    if not match:
        raise InputError(f"{physical}: no hold buffer share line")
    sram = re.search(r"^INFO  hold on SRAM inputs +(\d+) buffers, (\d+) um2", text, re.M)
    if not sram:
        raise InputError(f"{physical}: no SRAM input hold line")
    count, area, cells = int(match.group(2)), number(match.group(3), "area"), number(match.group(4), "area")
    if cells <= 0:
        raise InputError(f"{physical}: standard-cell area of {cells}")
    return dict(count=count, area=area, cells=cells, share=100.0 * area / cells,
                sram_count=int(sram.group(1)), sram_area=number(sram.group(2), "area"))


def scan_shift(log):
    text = need(log).read_text()
    chains = re.findall(r"^ +(\d) +(\d) +(\d+) +(\d+) +(\d+) +(\d+) +(\d+) +(pass|FAIL)$", text, re.M)
    groups = re.findall(r"^capture group (\d): (\d+) flops clocked, (\d+) held by their gates, (\d+) in reset, "
                        r"(\d+) errors, (pass|FAIL)$", text, re.M)
    if len(chains) != CHAINS:
        raise InputError(f"{log}: {len(chains)} chain rows, {CHAINS} expected")
    if len(groups) != 4:
        raise InputError(f"{log}: {len(groups)} capture rows, 4 expected")
    return chains, groups


def mbist(result):
    text = need(result).read_text()
    srams = re.findall(r"^sram (\d+) +(\S+) +(pass|FAIL)$", text, re.M)
    cycles = re.search(r"^start to irq: (\d+) core cycles \(([\d.]+) us\)", text, re.M)
    registers = re.search(r"^STATUS ([0-9a-f]{8})  MBIST_RESULT ([0-9a-f]{8})", text, re.M)
    if len(srams) != SRAMS or not cycles or not registers:
        raise InputError(f"{result}: {len(srams)} SRAM rows, or no cycle count or register line")
    errors = [line for line in text.splitlines() if line.startswith("error:")]
    return srams, cycles.groups(), registers.groups(), errors


# ------------------------------------------------------------------
# Tables
# ------------------------------------------------------------------

# A simple table; a long last cell goes on over lines of its own
def table(header, rows, last=64):
    split = [list(row[:-1]) + [textwrap.wrap(str(row[-1]), last) or [""]] for row in rows]
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *[row[:-1] for row in split])]
    widths.append(max([len(header[-1])] + [len(part) for row in split for part in row[-1]]))
    rule = "  ".join("=" * width for width in widths)
    line = lambda cells: "  ".join(str(cell).ljust(width) for cell, width in zip(cells, widths)).rstrip()
    lines = [rule, line(header), rule]
    for row in split:
        lines.append(line(row[:-1] + [row[-1][0]]))
        lines += [line([""] * (len(row) - 1) + [part]) for part in row[-1][1:]]
    return "\n".join(lines + [rule])


def paragraph(text):
    return textwrap.fill(text, 92) + "\n"


def section(title, mark):
    return f"{title}\n{mark * len(title)}\n"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--run", required=True, help="the run's name in the document")
    parser.add_argument("--signoff", default="build/signoff/naxos_umb")
    parser.add_argument("--limits", default="signoff/naxos_umb.limits.toml")
    parser.add_argument("--physical", default="build/reports/physical.txt")
    parser.add_argument("--shift-ir", default="build/reports/shift_ir.txt")
    parser.add_argument("--shift-ir-files", default="build/reports/shift_ir")
    parser.add_argument("--scan", default="build/sim/scan_shift.log")
    parser.add_argument("--mbist", default="build/sim/mbist_gate/result.txt")
    parser.add_argument("--out", default="doc/results.rst")
    parser.add_argument("--pictures", default="doc/results")
    parser.add_argument("--note", default="", help="a sentence on how the run's figures were made")
    parser.add_argument("--partial", action="store_true",
                        help="write the document with figures that the run did not measure marked as such")
    arguments = parser.parse_args()

    report, checks, figures = load_report(arguments.signoff)
    die = number(figures.get("die_width_um"), "die_width_um")
    missing = []

    # Power by group
    power, reason = power_groups(checks)
    if not power:
        missing.append(("Power by group", reason))

    # Setup at slow and hold at every corner
    setup_rows = []
    for mode in MODES:
        slack, start, end, status = slack_item(checks, "slack", f"setup/{mode}/slow_1p08V_125C")
        output, _, port, _ = slack_item(checks, "slack", f"output_setup/{mode}/slow_1p08V_125C")
        setup_rows.append((mode, f"{slack:+.3f}", end, f"{output:+.3f}", port, status))
    hold_rows = []
    for mode in MODES:
        for name, corner in CORNERS:
            slack, start, end, status = slack_item(checks, "slack", f"hold/{mode}/{corner}")
            output, _, port, _ = slack_item(checks, "slack", f"output_hold/{mode}/{corner}")
            hold_rows.append((mode, name, f"{slack:+.3f}", end, f"{output:+.3f}", port, status))
    hold = hold_cells(arguments.physical)

    # Static drop
    ir_rows = {"shift": shift_ir(arguments.shift_ir, arguments.shift_ir_files)}
    func_rows, reason = func_ir(checks, figures, arguments.signoff)
    if func_rows:
        ir_rows["func"] = func_rows
    else:
        missing.append(("Static drop in func", reason))

    pictures = Path(arguments.pictures)
    pictures.mkdir(parents=True, exist_ok=True)
    for old in pictures.glob("ir_*.png"):
        old.unlink()
    drop_rows = []
    images = []
    for mode in ("func", "shift"):
        for rail in RAILS:
            if mode not in ir_rows:
                drop_rows.append((mode, rail, "not measured", "", "", "", "", "open"))
                continue
            row = ir_rows[mode][rail]
            share = 100.0 * row["scaled"] / 1000.0 / SUPPLY_V
            picture = pictures / f"ir_{mode}_{rail.lower()}.png"
            drop_map(picture, row, die)
            images.append((mode, rail, picture))
            drop_rows.append((mode, rail, f"{row['load']:.2f}", f"{row['scaled']:.2f}", f"{share:.3f}",
                              f"{IR_LIMIT_PCT:.1f}", f"{row['x']:.0f}, {row['y']:.0f}",
                              "pass" if share <= IR_LIMIT_PCT else "FAIL"))

    # Port budgets
    port_rows = []
    for entry in budgets(arguments.limits):
        for mode in entry.get("modes", MODES):
            setup = port_slacks(arguments.signoff, mode, "slow_1p08V_125C")
            early = port_slacks(arguments.signoff, mode, "fast_1p32V_m40C")
            pattern = entry["name"][0].replace("*", ".*")
            for interface, prefix in INTERFACES:
                cells = []
                for direction in ("in", "out"):
                    for slacks, side in ((setup, "max"), (early, "min")):
                        values = [value for (port, way, kind), value in slacks.items()
                                  if way == direction and kind == side and re.match(prefix, port)
                                  and re.fullmatch(pattern, port)]
                        cells.append(min(values)[0] if values else None)
                if all(cell is None for cell in cells):
                    continue
                budget = "in {0[0]:g} to {0[1]:g}, out {1[0]:g} to {1[1]:g}".format(
                    entry.get("input_ns", [0, 0]), entry.get("output_ns", [0, 0]))
                sdc = [item(checks, "sdc", f"{kind}/{mode}")["status"] for kind in ("input_delay", "output_delay")]
                met = all(cell is None or cell >= 0 for cell in cells) and all(status == "pass" for status in sdc)
                port_rows.append((interface, mode, budget) +
                                 tuple("" if cell is None else f"{cell:+.3f}" for cell in cells) +
                                 ("met" if met else "MISSED",))

    loads = board_loads(arguments.signoff)

    # Simulations
    chains, groups = scan_shift(arguments.scan)
    srams, cycles, registers, mbist_errors = mbist(arguments.mbist)

    if missing and not arguments.partial:
        for what, why in missing:
            print(f"results: {what} not measured: {why}", file=sys.stderr)
        sys.exit(1)

    # ------------------------------------------------------------------
    # Document
    # ------------------------------------------------------------------

    odb = report.get("inputs", {}).get("build/flow/6_final.odb", "")
    out = []
    out.append("=" * 26 + "\nNaxos-UMB Results\n" + "=" * 26 + "\n")
    out.append(".. sectnum::\n")
    out.append(f".. Generated by scripts/results.py from the build of the {arguments.run}. "
               "Run 'make results' again rather than edit by hand.\n")
    out.append(section("Run", "="))
    out.append(paragraph(f"The figures below come from the {arguments.run}: sign-off {report.get('version')} "
                         f"(verdict {report.get('verdict')}) on the final database of SHA-256 {odb[:16]}, the project's own "
                         "physical report and static drop script, and the gate-level scan shift and MBIST "
                         "simulations of the final netlist. Sign-off's constraints loaded every output with "
                         f"{' and '.join(f'{load:g}' for load in loads)} pF of board. {arguments.note}\n"))

    out.append(section("Power", "="))
    if power:
        grouped = sum(value for _, value in power["rows"])
        rows = [(group, f"{value:.2f}", f"{100.0 * value / power['total']:.1f}") for group, value in power["rows"]]
        if abs(grouped - power["total"]) > 1e-3 * power["total"]:
            rows.append(("Not in a group", f"{power['total'] - grouped:.2f}",
                         f"{100.0 * (power['total'] - grouped) / power['total']:.1f}"))
        rows.append(("Leakage, within the groups above", f"{power['leakage']:.3f}",
                     f"{100.0 * power['leakage'] / power['total']:.2f}"))
        rows.append(("Total", f"{power['total']:.2f}", "100.0"))
        core = power["total"] - power["rows"][0][1]
        out.append(paragraph(f"The workload's power is sign-off's power check over the bench's workload window "
                             f"({power['window'] / 1000:.1f} us of the bench run {power['run'].split('=')[-1]}), "
                             f"in mode {power['mode']} at the corner {power['corner']}, with the final layout's "
                             "parasitics. The table gives it by group.\n"))
        out.append(table(("Group", "Power (mW)", "Share (%)"), rows) + "\n")
        out.append(paragraph(f"Without the pads, the core draws {core:.2f} mW, or {core / SUPPLY_V:.1f} mA from the "
                             f"{SUPPLY_V:.2f} V core supply, at the workload's own load. At {IR_SCALE:g} times that "
                             f"load, as the static drop is judged, it draws {IR_SCALE * core:.2f} mW "
                             f"({IR_SCALE * core / SUPPLY_V:.1f} mA). The pad row is the pad cells' Liberty power, "
                             "which does not separate their core supply from their I/O supply.\n"))
    else:
        out.append(paragraph("The run did not measure the power (see Not measured).\n"))

    out.append(section("Static drop", "="))
    out.append(paragraph(f"Each rail is solved at {IR_SCALE:g} times its load and held to {IR_LIMIT_PCT:g}% of "
                         f"{SUPPLY_V:.2f} V. The functional load is sign-off's ir check on the workload window, "
                         "and the shift load is the chain-shift activity. The drop at the load is shown beside "
                         "the scaled one. The worst node is given in die coordinates.\n"))
    out.append(table(("Mode", "Rail", "At load (mV)", "Scaled (mV)", "Scaled (%)", "Limit (%)",
                      "Worst node (um)", "Result"), drop_rows) + "\n")
    if images:
        out.append(paragraph("The maps show the scaled drop over the die, from blue at the least drop of each map "
                             "(its first percentile) through green and yellow to red at its worst drop in the table. "
                             "A white cross marks the worst node, and grey has no supply node.\n"))
        for mode, rail, picture in images:
            out.append(f".. figure:: {Path(picture).relative_to(Path(arguments.out).parent).as_posix()}\n"
                       f"   :width: 240\n\n   {rail} in {mode}\n")

    out.append(section("Timing", "="))
    out.append(section("Setup", "-"))
    out.append(paragraph("Setup is signed off at the slow corner (1.08 V, 125 C) on sign-off's extraction. The "
                         "table gives the worst register endpoint and the worst output of each mode.\n"))
    out.append(table(("Mode", "Slack (ns)", "Endpoint", "Output (ns)", "Output port", "Result"),
                     setup_rows) + "\n")
    out.append(section("Hold", "-"))
    out.append(paragraph("Hold is signed off at every corner. The table gives the worst register endpoint and "
                         "the worst output of each mode and corner.\n"))
    out.append(table(("Mode", "Corner", "Slack (ns)", "Endpoint", "Output (ns)", "Output port", "Result"),
                     hold_rows) + "\n")
    out.append(section("Hold cells", "-"))
    out.append(paragraph("The hold cells are every cell that hold repair added: the buffers of repair_timing "
                         "and the delay cells of the hold stages and of the routed hold sessions. Their area "
                         f"must stay under {HOLD_SHARE_PCT:g}% of the standard-cell area.\n"))
    out.append(table(("Quantity", "Value"), [
        ("Hold buffers", f"{hold['count']:,}"),
        ("Hold buffer area", f"{hold['area']:,.0f} um2"),
        ("Standard-cell area", f"{hold['cells']:,.0f} um2"),
        ("Share", f"{hold['share']:.2f}% (under {HOLD_SHARE_PCT:g}%, "
                  f"{'met' if hold['share'] < HOLD_SHARE_PCT else 'MISSED'})"),
        ("Of these at SRAM inputs", f"{hold['sram_count']} buffers, {hold['sram_area']:,.0f} um2"),
    ]) + "\n")

    out.append(section("Port budgets", "="))
    out.append(paragraph("Each interface is timed against the budgets of the specification in the modes that "
                         "name them. Inputs and outputs are given as the worst setup slack at slow and the worst "
                         "hold slack at fast of any path that starts or ends at the interface's pads. An interface "
                         "meets its budget when every slack is positive and sign-off found the SDC's delays no "
                         "easier than the budget.\n"))
    out.append(table(("Interface", "Mode", "Budget (ns)", "In setup", "In hold", "Out setup", "Out hold",
                      "Result"), port_rows) + "\n")

    out.append(section("Simulations on the final netlist", "="))
    out.append(section("Scan shift", "-"))
    out.append(paragraph("The chains are loaded at the 100 MHz test clock with the four shift phases, captured "
                         "once at 50 MHz and unloaded, and then shifted with random, alternating and inverse "
                         "patterns. Every flop is compared at every shift of its group, and every bit at the "
                         "scan-out pad.\n"))
    out.append(table(("Chain", "Group", "Flops", "Pad bits", "Pad errors", "Flop checks", "Flop errors",
                      "Result"), chains) + "\n")
    out.append(paragraph("In the capture every flop whose clock rose must hold its D, and every other its "
                         "loaded value.\n"))
    out.append(table(("Group", "Clocked", "Held by a gate", "In reset", "Errors", "Result"), groups) + "\n")
    out.append(section("MBIST", "-"))
    out.append(paragraph(f"The BIST ran from its start over SPI to the irq pad in {cycles[0]} core cycles "
                         f"({cycles[1]} us). STATUS read {registers[0]}h and MBIST_RESULT {registers[1]}h.\n"))
    out.append(table(("SRAM", "Instance", "Result"), srams) + "\n")
    if mbist_errors:
        out.append("The run reported these errors.\n\n" + "\n".join(f"* {line}" for line in mbist_errors) + "\n")

    out.append(section("Not measured", "="))
    if missing:
        out.append(paragraph("The run did not measure the figures below.\n"))
        out.append(table(("Figure", "Reason"), missing) + "\n")
    else:
        out.append(paragraph("The run measured every figure of this document.\n"))

    Path(arguments.out).write_text("\n".join(out))
    print(f"results: {arguments.out} from the {arguments.run}, {len(images)} drop maps, "
          f"{len(missing)} figures not measured")


if __name__ == "__main__":
    try:
        main()
    except InputError as error:
        print(f"results: {error}", file=sys.stderr)
        sys.exit(1)
