#!/usr/bin/env python3
import csv
import json
import os
import re
import sys
from collections import defaultdict
from pathlib import Path

PARTS = ["column path", "lane 0", "lane 1", "input path", "control, clock root and rest"]
KINDS = ["clock tree", "register clock pins", "register data", "logic", "repeaters", "hold buffers", "spares"]
CELL_KINDS = ["clock tree", "registers", "logic", "repeaters", "hold buffers", "spares"]
TOLERANCE = 0.005
csv.field_size_limit(1 << 20)


def fail(message):
    print(f"FAIL power_kinds: {message}")
    sys.exit(1)


def read_table(path):
    if not path.is_file() or path.stat().st_size == 0:
        fail(f"no {path}")
    with open(path, newline="") as handle:
        return list(csv.DictReader(handle, delimiter="\t"))


def tool_total(path):
    if not path.is_file():
        fail(f"no {path}")
    for line in path.read_text().splitlines():
        fields = line.split()
        if fields and fields[0] == "Total":
            return float(fields[4]) * 1e3
    fail(f"no Total line in {path}")


def within(value, reference):
    return abs(value - reference) <= TOLERANCE * abs(reference)


def drive(master):
    match = re.search(r"x(\d+)(?:p(\d+))?", master.split("_")[0])
    if not match:
        return 0.0
    return float(f"{match.group(1)}.{match.group(2) or 0}")


# CELL MAP
def read_cells(kinds_dir):
    cells = {}
    for row in read_table(kinds_dir / "cells.tsv"):
        row["area"] = float(row["area_um2"])
        if row["kind"] == "macro":
            row["part"] = "macros"
        cells[row["instance"]] = row
    return cells


def cell_kind(row):
    return {"register": "registers", "spare": "spares"}.get(row["kind"], row["kind"])


# BOOKING
class Booking:
    def __init__(self):
        self.power = defaultdict(lambda: [0.0, 0.0, 0.0])
        self.groups = defaultdict(lambda: [0.0, 0.0, 0.0, 0])
        self.clock_pins = {}
        self.macro_pin = defaultdict(float)
        self.clamped = [0, 0.0]

    def add(self, part, kind, internal, switching, leakage):
        entry = self.power[part, kind]
        entry[0] += internal
        entry[1] += switching
        entry[2] += leakage

    def book(self, row, internal, switching, leakage, clock_pin):
        part = row["part"]
        if row["kind"] == "macro":
            self.add(part, "macros", internal, switching, leakage)
            return
        if row["kind"] == "physical":
            return
        if row["kind"] == "register":
            if clock_pin > internal:
                self.clamped[0] += 1
                self.clamped[1] += clock_pin - internal
                clock_pin = internal
            self.clock_pins[row["instance"]] = clock_pin
            self.add(part, "register clock pins", clock_pin, 0.0, 0.0)
            self.add(part, "register data", internal - clock_pin, switching, leakage)
        else:
            self.add(part, cell_kind(row), internal, switching, leakage)
        group = self.groups[row["group"]]
        group[0] += internal
        group[1] += switching
        group[2] += leakage
        group[3] += 1
        if row["macro_pin"] == "1":
            self.macro_pin[part] += internal + switching + leakage

    def figure(self, parts, kinds, index=None):
        total = 0.0
        for part in parts:
            for kind in kinds:
                entry = self.power.get((part, kind), (0.0, 0.0, 0.0))
                total += sum(entry) if index is None else entry[index]
        return total


def book_load(cells, rows, clock_pins=None):
    booking = Booking()
    seen = set()
    for row in rows:
        name = row["instance"]
        if name not in cells:
            fail(f"{name} is not in the cell map")
        seen.add(name)
        internal = float(row["internal_w"]) * 1e3
        switching = float(row["switching_w"]) * 1e3
        leakage = float(row["leakage_w"]) * 1e3
        if clock_pins is None:
            clock_pin = float(row["clock_pin_internal_w"] or 0.0) * 1e3
        else:
            clock_pin = clock_pins.get(name, 0.0)
        booking.book(cells[name], internal, switching, leakage, clock_pin)
    missing = [name for name in cells if name not in seen]
    if missing:
        fail(f"{len(missing)} cells have no power figures, {missing[0]} first")
    return booking


# TABLES
def part_kind_table(booking, parts, title):
    lines = [title, ""]
    lines.append(f"{'part':30} {'kind':22} {'internal':>9} {'switching':>9} {'leakage':>9} {'total':>9}")
    for part in parts:
        for kind in KINDS:
            entry = booking.power.get((part, kind))
            if entry is None:
                continue
            lines.append(f"{part:30} {kind:22} {entry[0]:9.3f} {entry[1]:9.3f} {entry[2]:9.3f} {sum(entry):9.3f}")
        totals = [booking.figure([part], KINDS, index) for index in range(3)]
        lines.append(f"{part:30} {'all':22} {totals[0]:9.3f} {totals[1]:9.3f} {totals[2]:9.3f} {sum(totals):9.3f}")
        lines.append("")
    for kind in KINDS + ["all"]:
        kinds = KINDS if kind == "all" else [kind]
        totals = [booking.figure(parts, kinds, index) for index in range(3)]
        lines.append(f"{'all parts':30} {kind:22} {totals[0]:9.3f} {totals[1]:9.3f} {totals[2]:9.3f} "
                     f"{sum(totals):9.3f}")
    lines.append("")
    return lines


def matrix(booking, parts, title):
    lines = [title, ""]
    names = {"control, clock root and rest": "control", "pass-through": "pass-thr", "column path": "column"}
    header = f"{'kind':22}" + "".join(f" {names.get(part, part):>9}" for part in parts) + f" {'total':>9}"
    lines.append(header)
    for kind in KINDS:
        values = [booking.figure([part], [kind]) for part in parts]
        lines.append(f"{kind:22}" + "".join(f" {value:9.3f}" for value in values) + f" {sum(values):9.3f}")
    values = [booking.figure([part], KINDS) for part in parts]
    lines.append(f"{'total':22}" + "".join(f" {value:9.3f}" for value in values) + f" {sum(values):9.3f}")
    return lines


def inventory(cells, leakage_cells, title):
    counts = defaultdict(int)
    areas = defaultdict(float)
    slvt = defaultdict(int)
    slvt_leakage = defaultdict(float)
    leakage = defaultdict(float)
    for row in cells.values():
        if row["kind"] in ("macro", "physical"):
            continue
        kind = cell_kind(row)
        counts[row["part"], kind] += 1
        areas[row["part"], kind] += row["area"]
        if row["vt"] == "SL":
            slvt[kind] += 1
    for part, kind, cell_leakage, vt in leakage_cells:
        leakage[kind] += cell_leakage
        if vt == "SL":
            slvt_leakage[kind] += cell_leakage

    parts = PARTS + ["pass-through"]
    lines = [title, ""]
    lines.append(f"{'kind':14}" + "".join(f" {part[:14]:>14}" for part in parts) + f" {'total':>16}")
    for kind in CELL_KINDS:
        row = [f"{counts[part, kind]:6d} {areas[part, kind]:7.1f}" for part in parts]
        total_count = sum(counts[part, kind] for part in parts)
        total_area = sum(areas[part, kind] for part in parts)
        lines.append(f"{kind:14}" + "".join(f" {cell:>14}" for cell in row) + f" {total_count:7d} {total_area:8.2f}")
    total_count = sum(counts.values())
    total_area = sum(areas.values())
    lines.append(f"{'cell area':14} {total_count:d} cells, {total_area:.2f} um2 (fill, decap and tap left out)")
    lines.append("")
    lines.append(f"{'kind':14} {'SLVT cells':>10} {'leakage':>9} {'SLVT leak':>9} {'share':>6}")
    for kind in CELL_KINDS:
        share = 100 * slvt_leakage[kind] / leakage[kind] if leakage[kind] else 0.0
        lines.append(f"{kind:14} {slvt[kind]:10d} {leakage[kind]:9.4f} {slvt_leakage[kind]:9.4f} {share:5.1f}%")
    total_leakage = sum(leakage.values())
    total_slvt = sum(slvt_leakage.values())
    lines.append(f"{'all':14} {sum(slvt.values()):10d} {total_leakage:9.4f} {total_slvt:9.4f} "
                 f"{100 * total_slvt / total_leakage:5.1f}%")
    return lines


def group_table(booking, title, limit=30):
    lines = [title, ""]
    lines.append(f"{'group':56} {'cells':>6} {'internal':>9} {'switching':>9} {'leakage':>9} {'total':>9}")
    ranked = sorted(booking.groups.items(), key=lambda item: -sum(item[1][:3]))
    for group, (internal, switching, leakage, count) in ranked[:limit]:
        lines.append(f"{group:56} {count:6d} {internal:9.3f} {switching:9.3f} {leakage:9.3f} "
                     f"{internal + switching + leakage:9.3f}")
    return lines


# CLOCK TREES
def clock_table(cells, power, booking, title):
    trees = defaultdict(lambda: {"buffers": 0, "levels": 0, "leaves": 0, "registers": 0, "leaf_cap": 0.0,
                                 "tree": 0.0, "pins": 0.0})
    for row in cells.values():
        root = row["clock_root"]
        if row["kind"] == "clock tree" and row["master"].startswith("ICG"):
            tree = trees[row["instance"]]
            tree["part"] = row["part"]
            tree["tree"] += power[row["instance"]]
            if int(row["registers"] or 0):
                tree["leaves"] += 1
                tree["leaf_cap"] += float(row["pin_cap_ff"] or 0) + float(row["wire_cap_ff"] or 0)
            continue
        if not root:
            continue
        tree = trees[root]
        tree.setdefault("part", row["part"])
        if row["kind"] == "clock tree":
            tree["buffers"] += 1
            if float(row["pin_cap_ff"] or 0) > 0:
                tree["levels"] = max(tree["levels"], int(row["clock_level"] or 0))
            tree["tree"] += power[row["instance"]]
            if int(row["registers"] or 0):
                tree["leaves"] += 1
                tree["leaf_cap"] += float(row["pin_cap_ff"] or 0) + float(row["wire_cap_ff"] or 0)
        elif row["kind"] == "register":
            tree["registers"] += 1
            tree["pins"] += booking.clock_pins.get(row["instance"], 0.0)

    lines = [title, ""]
    lines.append(f"{'tree':48} {'part':14} {'bufs':>5} {'levels':>6} {'leaves':>6} {'regs':>5} {'regs/leaf':>9} "
                 f"{'fF/leaf':>7} {'tree':>7} {'pins':>7}")
    order = sorted(trees.items(), key=lambda item: (PARTS + ["pass-through"]).index(item[1]["part"])
                   if item[1]["part"] in PARTS + ["pass-through"] else 9)
    for root, tree in order:
        leaves = tree["leaves"] or 1
        lines.append(f"{root[:48]:48} {tree['part'][:14]:14} {tree['buffers']:5d} {tree['levels']:6d} "
                     f"{tree['leaves']:6d} {tree['registers']:5d} {tree['registers'] / leaves:9.1f} "
                     f"{tree['leaf_cap'] / leaves:7.2f} {tree['tree']:7.3f} {tree['pins']:7.3f}")
    return lines


def wire_table(cells, rows, title):
    switching = defaultdict(float)
    on_wire = defaultdict(float)
    for row in rows:
        cell = cells[row["instance"]]
        if cell["kind"] in ("macro", "physical") or not cell["pin_cap_ff"]:
            continue
        pin_cap = float(cell["pin_cap_ff"])
        wire_cap = float(cell["wire_cap_ff"])
        value = float(row["switching_w"]) * 1e3
        kind = cell_kind(cell)
        switching[cell["part"], kind] += value
        if pin_cap + wire_cap > 0:
            on_wire[cell["part"], kind] += value * wire_cap / (pin_cap + wire_cap)
    parts = PARTS + ["pass-through"]
    lines = [title, ""]
    lines.append(f"{'kind':14}" + "".join(f" {part[:15]:>15}" for part in parts))
    for kind in CELL_KINDS:
        lines.append(f"{kind:14}" + "".join(f" {switching[part, kind]:7.3f} {on_wire[part, kind]:7.3f}"
                                            for part in parts))
    lines.append(f"{'all':14}" + "".join(
        f" {sum(switching[part, kind] for kind in CELL_KINDS):7.3f} "
        f"{sum(on_wire[part, kind] for kind in CELL_KINDS):7.3f}" for part in parts))
    return lines


def level_table(cells, power, title):
    # A clock cell whose output reaches no pin is a dummy load left by the tree builder for balance.
    stats = defaultdict(lambda: [0, 0.0, 0.0, 0, 0.0, 0.0])
    for row in cells.values():
        if row["kind"] != "clock tree":
            continue
        registers = int(row["registers"] or 0)
        pin_cap = float(row["pin_cap_ff"] or 0)
        if row["master"].startswith("ICG"):
            layer = "gates"
        elif row["clock_root"] in ("core_clk", "axi_clk"):
            layer = "trunk"
        elif pin_cap == 0 and registers == 0:
            layer = "dummy loads"
        elif registers:
            layer = "leaves"
        else:
            layer = "upper levels"
        entry = stats[row["part"], layer]
        entry[0] += 1
        entry[1] += power[row["instance"]]
        entry[2] += row["area"]
        entry[3] += registers
        entry[4] += pin_cap
        entry[5] += float(row["wire_cap_ff"] or 0)
    lines = [title, ""]
    lines.append(f"{'part':30} {'layer':13} {'cells':>6} {'power':>7} {'area':>7} {'regs':>5} {'regs/leaf':>9} "
                 f"{'pin fF':>7} {'wire fF':>7}")
    for part in PARTS + ["pass-through"]:
        for layer in ("trunk", "gates", "upper levels", "leaves", "dummy loads"):
            if (part, layer) not in stats:
                continue
            count, value, area, registers, pin_cap, wire_cap = stats[part, layer]
            per_leaf = f"{registers / count:9.1f}" if layer == "leaves" else f"{'':9}"
            lines.append(f"{part:30} {layer:13} {count:6d} {value:7.3f} {area:7.2f} {registers:5d} {per_leaf} "
                         f"{pin_cap:7.0f} {wire_cap:7.0f}")
    return lines


def cell_totals(rows):
    return {row["instance"]: (float(row["internal_w"]) + float(row["switching_w"]) + float(row["leakage_w"])) * 1e3
            for row in rows}


def leakage_by_cell(cells, rows):
    result = []
    for row in rows:
        cell = cells[row["instance"]]
        if cell["kind"] not in ("macro", "physical"):
            result.append((cell["part"], cell_kind(cell), float(row["leakage_w"]) * 1e3, cell["vt"]))
    return result


def macro_pin_line(booking):
    shares = ", ".join(f"{part} {booking.macro_pin[part]:.3f}" for part in PARTS + ["pass-through"]
                       if booking.macro_pin[part] >= 0.0005)
    return f"cells on a macro pin, estimates: {sum(booking.macro_pin.values()):.3f} ({shares})"


def drive_table(cells, rows, title):
    sums = defaultdict(lambda: [0, 0.0, 0.0])
    for row in rows:
        cell = cells[row["instance"]]
        kind = cell_kind(cell)
        if kind not in ("repeaters", "logic", "hold buffers", "clock tree", "registers"):
            continue
        size = drive(cell["master"])
        band = "x1 or less" if size <= 1 else "x2 to x3" if size < 4 else "x4 and up"
        entry = sums[kind, band]
        entry[0] += 1
        entry[1] += cell["area"]
        entry[2] += (float(row["internal_w"]) + float(row["switching_w"]) + float(row["leakage_w"])) * 1e3
    lines = [title, ""]
    lines.append(f"{'kind':14} {'drive':12} {'cells':>6} {'area':>8} {'power':>8}")
    for kind in ("clock tree", "registers", "logic", "repeaters", "hold buffers"):
        for band in ("x1 or less", "x2 to x3", "x4 and up"):
            count, area, power = sums[kind, band]
            if count:
                lines.append(f"{kind:14} {band:12} {count:6d} {area:8.2f} {power:8.3f}")
    return lines


def write(path, lines):
    path.write_text("\n".join(lines) + "\n")


# MAIN
def main():
    if not os.environ.get("POWER_KINDS"):
        fail("POWER_KINDS is not set")
    kinds_dir = Path(os.environ["POWER_KINDS"])
    loads = os.environ.get("POWER_LOADS", "full half idle").split()
    signoff_dir = os.environ.get("SIGNOFF_DIR", "")
    cells = read_cells(kinds_dir)
    parts = PARTS + ["pass-through"]

    bookings = {}
    for load in loads:
        rows = read_table(kinds_dir / f"power_{load}.tsv")
        booking = book_load(cells, rows)
        tool = tool_total(kinds_dir / f"report_power_{load}.txt")
        table = booking.figure(parts + ["macros"], KINDS + ["macros"])
        if not within(table, tool):
            fail(f"{load} load: the table adds up to {table:.4f} mW, the tool's total is {tool:.4f} mW")
        bookings[load] = booking

        standard = booking.figure(PARTS, KINDS)
        lines = [f"{load} load, project activity ({kinds_dir}/power_{load}.tsv), TT, mW", ""]
        lines += [f"standard cells without the pass-through {standard:.3f}, pass-through "
                  f"{booking.figure(['pass-through'], KINDS):.3f}, macros {booking.figure(['macros'], ['macros']):.3f} "
                  f"(estimate), all {table:.3f} against the tool's {tool:.3f}",
                  macro_pin_line(booking), ""]
        lines += matrix(booking, parts, "Part by kind")
        lines.append("")
        lines += part_kind_table(booking, parts, "Part and kind, split")
        lines += group_table(booking, "Largest groups of power_breakdown.tcl")
        lines.append("")
        lines += clock_table(cells, cell_totals(rows), booking, "Clock trees (tree: gate and buffers; pins: "
                             "register clock pins)")
        lines.append("")
        lines += level_table(cells, cell_totals(rows), "Clock cells by layer")
        lines.append("")
        lines += wire_table(cells, rows, "Switching by part and kind, all and the share on wires")
        lines.append("")
        lines += inventory(cells, leakage_by_cell(cells, rows), "Cells and area (um2) by part and kind")
        write(kinds_dir / f"kinds_{load}.rpt", lines)
        print(f"power_kinds: {load} load {standard:.3f} mW in standard cells without the pass-through, "
              f"{table:.3f} mW in all against the tool's {tool:.3f} mW")

    if {"full", "half", "idle"} <= set(bookings):
        lines = ["Project activity by load, standard cells without the pass-through, TT, mW", ""]
        lines.append(f"{'part':30} {'full':>8} {'half':>8} {'idle':>8} {'full-half':>9}")
        for part in PARTS:
            values = [bookings[load].figure([part], KINDS) for load in ("full", "half", "idle")]
            lines.append(f"{part:30} {values[0]:8.3f} {values[1]:8.3f} {values[2]:8.3f} {values[0] - values[1]:9.3f}")
        lines.append("")
        lines.append(f"{'kind':30} {'full':>8} {'half':>8} {'idle':>8} {'full-half':>9}")
        for kind in KINDS:
            values = [bookings[load].figure(PARTS, [kind]) for load in ("full", "half", "idle")]
            lines.append(f"{kind:30} {values[0]:8.3f} {values[1]:8.3f} {values[2]:8.3f} {values[0] - values[1]:9.3f}")
        totals = [bookings[load].figure(PARTS, KINDS) for load in ("full", "half", "idle")]
        lines.append(f"{'total':30} {totals[0]:8.3f} {totals[1]:8.3f} {totals[2]:8.3f} {totals[0] - totals[1]:9.3f}")
        lines.append("")
        lines.append(f"half load at {100 * totals[1] / totals[0]:.1f}% of full, idle at {100 * totals[2] / totals[0]:.1f}%")
        write(kinds_dir / "kinds_summary.rpt", lines)

    if signoff_dir:
        signoff(Path(signoff_dir), kinds_dir, cells)


# SIGN-OFF
# Sign-off's figure is the sum of instances.tsv and the fixed macro figures of power.macro_mw, so the macros'
# figure is taken from report.json and the standard cells from instances.tsv. Register clock pins come from
# power_kinds.tcl's run on sign-off's own activity.
def signoff(signoff_dir, kinds_dir, cells):
    report = signoff_dir / "report.json"
    if not report.is_file():
        fail(f"no {report}")
    figures = json.loads(report.read_text())["figures"]
    power_mw = figures["power_mw"]
    macro_mw = figures["macro_power_mw"]
    rows = read_table(signoff_dir / "power" / "instances.tsv")
    for row in rows:
        if row["instance"] in cells and row["cell"] != cells[row["instance"]]["master"]:
            fail(f"{row['instance']} is {row['cell']} at sign-off and {cells[row['instance']]['master']} in the map")

    rerun = read_table(kinds_dir / "power_signoff.tsv")
    clock_pins = {row["instance"]: float(row["clock_pin_internal_w"]) * 1e3 for row in rerun
                  if row["clock_pin_internal_w"]}
    booking = book_load(cells, rows, clock_pins)
    parts = PARTS + ["pass-through"]
    standard = booking.figure(parts, KINDS)
    liberty_macros = booking.figure(["macros"], ["macros"])
    if not within(standard, power_mw - macro_mw):
        fail(f"sign-off's standard cells add up to {standard:.4f} mW, power_mw - macro_power_mw is "
             f"{power_mw - macro_mw:.4f} mW")
    if liberty_macros > macro_mw * (1 + TOLERANCE):
        fail(f"the macros' Liberty power ({liberty_macros:.3f} mW) is above macro_power_mw ({macro_mw:.3f} mW)")

    project = book_load(cells, rerun)
    lines = [f"Sign-off, full load on sign-off's activity ({signoff_dir}/power/instances.tsv), TT, mW", ""]
    lines.append(f"power_mw {power_mw:.3f} = standard cells {standard:.3f} + macros {macro_mw:.3f} (estimate: "
                 f"Liberty {liberty_macros:.3f} and power.macro_mw {macro_mw - liberty_macros:.3f})")
    lines.append(f"standard cells in the table {standard:.4f} against power_mw - macro_power_mw "
                 f"{power_mw - macro_mw:.4f}, internal {booking.figure(parts, KINDS, 0):.3f}, switching "
                 f"{booking.figure(parts, KINDS, 1):.3f}, leakage {booking.figure(parts, KINDS, 2):.3f}")
    lines.append(macro_pin_line(booking))
    lines.append(f"registers whose clock pin share was above their sign-off internal power, cut to it: "
                 f"{booking.clamped[0]} ({booking.clamped[1]:.4f})")
    lines.append("")
    lines += matrix(booking, parts, "Part by kind")
    lines.append("")
    lines += part_kind_table(booking, parts, "Part and kind, split")

    lines.append("Sign-off against the project's power setup on the same activity (power_signoff.tsv)")
    lines.append("")
    lines.append(f"{'part':30} {'sign-off':>9} {'project':>9} {'missing':>9}")
    for part in parts:
        left = booking.figure([part], KINDS)
        right = project.figure([part], KINDS)
        lines.append(f"{part:30} {left:9.3f} {right:9.3f} {left - right:9.3f}")
    lines.append(f"{'kind':30} {'sign-off':>9} {'project':>9} {'missing':>9}")
    for kind in KINDS:
        left = booking.figure(parts, [kind])
        right = project.figure(parts, [kind])
        lines.append(f"{kind:30} {left:9.3f} {right:9.3f} {left - right:9.3f}")
    lines.append("")
    lines += group_table(booking, "Largest groups of power_breakdown.tcl")
    lines.append("")
    lines += clock_table(cells, cell_totals(rows), booking, "Clock trees (tree: gate and buffers; pins: "
                         "register clock pins)")
    lines.append("")
    lines += level_table(cells, cell_totals(rows), "Clock cells by layer")
    lines.append("")
    lines += wire_table(cells, rows, "Switching by part and kind, all and the share on wires")
    lines.append("")
    lines += inventory(cells, leakage_by_cell(cells, rows), "Cells and area (um2) by part and kind")
    lines.append("")
    lines += drive_table(cells, rows, "Repeaters and logic by drive")
    write(kinds_dir / "kinds_signoff.rpt", lines)
    print(f"power_kinds: sign-off {standard:.3f} mW in standard cells against power_mw - macro_power_mw "
          f"{power_mw - macro_mw:.3f} mW, macros {macro_mw:.3f} mW apart")


if __name__ == "__main__":
    main()
