#!/usr/bin/env python3
import argparse
import json
import sys
import tomllib
from collections import defaultdict

CLASS_ORDER = [
    "registers", "lock-up latches", "clock gates", "synthesized logic", "logic rebuilt by repair",
    "placement buffers", "port buffers", "hold repair, func", "hold repair, shift",
    "hold repair, not logged", "clock tree", "scan enable tree", "ECO cells", "ties", "other",
]
UNPLACED = {"fill", "taps and end caps", "macros"}
TOLERANCE = 0.005


class BreakdownError(Exception):
    pass


def read_table(path, columns, counted=False):
    try:
        with open(path) as file:
            lines = file.read().splitlines()
    except OSError as error:
        raise BreakdownError(f"{path}: {error.strerror}")
    if counted:
        last = lines.pop() if lines else ""
        if last != f"# {len(lines) - 1} instances":
            raise BreakdownError(f"{path}: cut short, the closing count is missing or wrong")
    if not lines or lines[0].split("\t") != columns:
        raise BreakdownError(f"{path}:1: header is not {' '.join(columns)}")
    rows = {}
    for number, line in enumerate(lines[1:], start=2):
        fields = line.split("\t")
        if len(fields) != len(columns):
            raise BreakdownError(f"{path}:{number}: {len(fields)} fields, expected {len(columns)}")
        row = dict(zip(columns, fields))
        if row["instance"] in rows:
            raise BreakdownError(f"{path}:{number}: {row['instance']} listed twice")
        rows[row["instance"]] = row
    return rows


def number(path, row, key):
    try:
        return float(row[key])
    except ValueError:
        raise BreakdownError(f"{path}: {row['instance']} has {key} = {row[key]!r}")


def read_layout(path):
    columns = ["instance", "master", "class", "unit", "area_um2", "hold_step", "hold_ends"]
    rows = read_table(path, columns, counted=True)
    for row in rows.values():
        row["area"] = number(path, row, "area_um2")
    return rows


def read_power(path):
    columns = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
    rows = read_table(path, columns)
    for row in rows.values():
        row["power"] = number(path, row, "total_w") * 1e3
        row["leakage"] = number(path, row, "leakage_w") * 1e3
    return rows


def read_figures(path):
    try:
        with open(path) as file:
            figures = json.load(file)["figures"]
        return {key: figures[key] for key in ("placed_cells", "cell_area_um2", "power_mw")}
    except OSError as error:
        raise BreakdownError(f"{path}: {error.strerror}")
    except (ValueError, KeyError) as error:
        raise BreakdownError(f"{path}: no sign-off figures ({error})")


def is_fill(master):
    return master.startswith(("FILLER", "DECAP"))


# Every layout instance must have its power row and the other way round. Fill and decap cells
# carry no power, so they may be missing on either side.
def join(layout_path, layout, power_path, power):
    for name, row in layout.items():
        entry = power.get(name)
        if entry is None:
            if row["class"] == "fill":
                row["power"] = row["leakage"] = 0.0
                continue
            raise BreakdownError(f"{name} of {layout_path} is not in {power_path}")
        if entry["cell"] != row["master"]:
            raise BreakdownError(f"{name} is {row['master']} in {layout_path}, {entry['cell']} in {power_path}")
        row["power"] = entry["power"]
        row["leakage"] = entry["leakage"]
    for name, entry in power.items():
        if name not in layout and not (is_fill(entry["cell"]) and entry["power"] == 0.0):
            raise BreakdownError(f"{name} of {power_path} is not in {layout_path}")


class Sum:
    def __init__(self):
        self.cells = 0
        self.area = 0.0
        self.power = 0.0
        self.leakage = 0.0

    def add(self, row, scale=1):
        self.cells += scale
        self.area += row["area"] * scale
        self.power += row["power"] * scale
        self.leakage += row["leakage"] * scale

    def scaled(self, factor):
        result = Sum()
        result.cells = self.cells * factor
        result.area = self.area * factor
        result.power = self.power * factor
        result.leakage = self.leakage * factor
        return result

    def plus(self, other):
        result = self.scaled(1)
        result.cells += other.cells
        result.area += other.area
        result.power += other.power
        result.leakage += other.leakage
        return result


def group(rows, key):
    sums = defaultdict(Sum)
    for row in rows:
        sums[key(row)].add(row)
    return sums


def check(level, name, measured, signed_off, failures):
    status = "ok" if abs(measured - signed_off) <= TOLERANCE * abs(signed_off) else "FAIL"
    if status == "FAIL":
        failures.append(f"{level} {name}: {measured:.3f} here, {signed_off:.3f} signed off")
    return f"{level:<6} {name:<14} {measured:14.3f} {signed_off:14.3f}  {status}"


def table(title, header, rows):
    widths = [max(len(str(line[column])) for line in [header] + rows) for column in range(len(header))]
    lines = [title, ""]
    for line in [header] + rows:
        cells = [str(line[0]).ljust(widths[0])] + [str(value).rjust(width) for value, width in zip(line[1:], widths[1:])]
        lines.append("  ".join(cells))
    return "\n".join(lines) + "\n\n"


def sum_row(label, total):
    return [label, f"{total.cells:,}", f"{total.area:,.1f}", f"{total.power:.3f}", f"{total.leakage:.4f}"]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True)
    parser.add_argument("--lane", required=True)
    parser.add_argument("--top-power", required=True)
    parser.add_argument("--lane-power", required=True)
    parser.add_argument("--top-report", required=True)
    parser.add_argument("--lane-report", required=True)
    parser.add_argument("--limits", required=True)
    parser.add_argument("--output", required=True)
    parser.add_argument("--units", type=int, default=12)
    options = parser.parse_args()

    top = read_layout(options.top)
    lane = read_layout(options.lane)
    join(options.top, top, options.top_power, read_power(options.top_power))
    join(options.lane, lane, options.lane_power, read_power(options.lane_power))
    top_figures = read_figures(options.top_report)
    lane_figures = read_figures(options.lane_report)
    try:
        with open(options.limits, "rb") as file:
            macro_mw = tomllib.load(file).get("power", {}).get("macro_mw", {})
    except (OSError, tomllib.TOMLDecodeError) as error:
        raise BreakdownError(f"{options.limits}: {error}")

    # MACROS
    # The top's power run gives each lane row no power of its own and counts the lane's own
    # sign-off figure instead. Each SRAM counts with its Liberty power plus the allowance that
    # the limits add to every instance of the macro.
    lane_power = sum(row["power"] for row in lane.values())
    lane_leakage = sum(row["leakage"] for row in lane.values())
    lanes = [row for row in top.values() if row["class"] == "macros" and row["master"] == "pcs_lane"]
    srams = [row for row in top.values() if row["class"] == "macros" and row["master"] != "pcs_lane"]
    if len(lanes) != 8 or any(row["power"] != 0.0 for row in lanes):
        raise BreakdownError(f"{options.top}: expected eight lane macros without power of their own")
    sram = Sum()
    for row in srams:
        sram.add(row)
    allowance = sum(macro_mw.get(row["master"], 0.0) for row in srams)

    # TOTALS AGAINST SIGN-OFF
    failures = []
    lines = ["level  figure                   here     sign-off", ""]
    for level, rows, figures, extra in (
        ("lane", lane, lane_figures, 0.0),
        ("top", top, top_figures, allowance + len(lanes) * lane_figures["power_mw"]),
    ):
        placed = [row for row in rows.values() if row["class"] not in UNPLACED]
        lines.append(check(level, "placed_cells", len(placed), figures["placed_cells"], failures))
        lines.append(check(level, "cell_area_um2", sum(row["area"] for row in placed), figures["cell_area_um2"], failures))
        power = sum(row["power"] for row in rows.values()) + extra
        lines.append(check(level, "power_mw", power, figures["power_mw"], failures))
    report = "\n".join(lines) + "\n\n"

    # LEVELS
    lane_cells = [row for row in lane.values() if row["class"] not in UNPLACED]
    top_cells = [row for row in top.values() if row["class"] not in UNPLACED]
    one_lane = Sum()
    for row in lane.values():
        one_lane.add(row)
    one_lane.cells = len(lane_cells)
    one_lane.area = sum(row["area"] for row in lane_cells)
    own = Sum()
    for row in top_cells:
        own.add(row)
    sram_allowance = Sum()
    sram_allowance.power = allowance
    lanes_total = one_lane.scaled(8)
    block = lanes_total.plus(own).plus(sram_allowance)
    block.power += sram.power
    block.leakage += sram.leakage
    report += table(
        "Levels (placed cells and their area; SRAM macros apart)",
        ["level", "cells", "area um2", "power mW", "leakage mW"],
        [
            sum_row("lane", one_lane),
            sum_row("lanes x8", lanes_total),
            sum_row("top's own cells", own),
            ["SRAMs, Liberty", f"{len(srams)} macros", f"{sram.area:,.1f}", f"{sram.power:.3f}", f"{sram.leakage:.4f}"],
            ["SRAMs, allowance", "", "", f"{allowance:.3f}", ""],
            sum_row("block", block),
        ],
    )

    # CLASSES
    lane_classes = group(lane_cells, lambda row: row["class"])
    top_classes = group(top_cells, lambda row: row["class"])
    present = [name for name in CLASS_ORDER if name in lane_classes or name in top_classes]
    present += sorted((set(lane_classes) | set(top_classes)) - set(present))
    for title, field, style in (
        ("Cells by class", "cells", "{:,}"),
        ("Cell area by class (um2)", "area", "{:,.1f}"),
        ("Workload power by class (mW)", "power", "{:.3f}"),
        ("Leakage by class (mW, typical corner)", "leakage", "{:.4f}"),
    ):
        rows = []
        for name in present + ["all"]:
            if name == "all":
                in_lane, in_top = one_lane, own
            else:
                in_lane, in_top = lane_classes.get(name, Sum()), top_classes.get(name, Sum())
            values = [getattr(in_lane, field), getattr(in_lane, field) * 8, getattr(in_top, field)]
            values.append(values[1] + values[2])
            rows.append([name] + [style.format(value) for value in values])
        report += table(title, ["class", "lane", "lanes x8", "top", "lanes x8 + top"], rows)

    # HOLD CELLS
    for level, rows in (("lane", lane), ("top", top)):
        hold = [row for row in rows.values() if row["hold_step"] != "-"]
        steps = defaultdict(lambda: [Sum(), 0, 0])
        for row in hold:
            entry = steps[(row["hold_step"], row["class"].split(", ", 1)[1])]
            entry[0].add(row)
            entry[1 if row["hold_ends"] == "scan" else 2] += 1
        lines = []
        for (step, mode), (total, scan, functional) in steps.items():
            lines.append([step, mode, f"{total.cells:,}", f"{scan:,}", f"{functional:,}",
                          f"{total.area:.1f}", f"{total.power:.3f}"])
        total = Sum()
        for row in hold:
            total.add(row)
        scan = sum(1 for row in hold if row["hold_ends"] == "scan")
        lines.append(["all", "", f"{total.cells:,}", f"{scan:,}", f"{total.cells - scan:,}",
                      f"{total.area:.1f}", f"{total.power:.3f}"])
        report += table(f"Hold cells of the {level} by repair step and mode",
                        ["step", "mode", "cells", "scan ends", "functional ends", "area um2", "power mW"], lines)

    # UNITS
    for level, rows in (("lane", lane_cells), ("top", top_cells)):
        units = group(rows, lambda row: row["unit"])
        ranked = sorted(units.items(), key=lambda item: -item[1].power)
        lines = [sum_row(name, total) for name, total in ranked[:options.units]]
        rest = Sum()
        for name, total in ranked[options.units:]:
            rest = rest.plus(total)
        lines.append(sum_row(f"{len(ranked) - options.units} more units", rest))
        report += table(f"Units of the {level} by workload power", ["unit", "cells", "area um2", "power mW", "leakage mW"], lines)

    with open(options.output, "w") as file:
        file.write(report)
    print(report, end="")
    if failures:
        raise BreakdownError("totals differ from sign-off by more than 0.5%: " + "; ".join(failures))


if __name__ == "__main__":
    try:
        main()
    except BreakdownError as error:
        print(f"breakdown: {error}", file=sys.stderr)
        sys.exit(1)
