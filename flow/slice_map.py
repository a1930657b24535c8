#!/usr/bin/env python3
"""Slice map of cdr_tile: the site of each scripted register, from its netlist name."""

import argparse
import csv
import json
import math
import re
import sys
from collections import defaultdict

# columns as a fraction of the tile width, data flowing west to east
COLUMNS = {
    "input": 0.015,
    "slicer": 0.125,
    "detector": 0.22,
    "tree_stage1": 0.31,
    "tree_stage2": 0.385,
    "sum": 0.46,
    "proportional": 0.49,
    "frequency": 0.55,
    "increment": 0.61,
    "phase": 0.67,
    "code": 0.70,
}

SLICE_PATTERNS = [
    ("input", re.compile(r"^g_symbol\[(\d+)\]\.u_slice\.capture_sample_q\[(\d+)\]_reg$")),
    ("input", re.compile(r"^g_symbol\[(\d+)\]\.u_slice\.capture_decision_q\[(\d+)\]_reg$")),
    ("slicer", re.compile(r"^g_symbol\[(\d+)\]\.u_slice\.slice_sign_q_reg$")),
    ("slicer", re.compile(r"^g_symbol\[(\d+)\]\.u_slice\.slice_decision_q\[(\d+)\]_reg$")),
]
DETECTOR_PATTERN = re.compile(r"^u_detectors\.g_detector\[(\d+)\]\.u_detector\.vote_q\[(\d+)\]_reg$")
HISTORY_PATTERN = re.compile(r"^u_detectors\.history_(sign_q|decision_q\[\d+\]|valid_q)_reg$")
GROUP_PATTERN = re.compile(r"^u_vote_tree\.group_sum_q\[(\d+)\]\[(\d+)\]_reg$")
HALF_PATTERN = re.compile(r"^u_vote_tree\.(low|high)_sum_q\[(\d+)\]_reg$")
MIDDLE_PATTERNS = [
    ("tree_stage1", re.compile(r"^u_vote_tree\.group_valid_q_reg$")),
    ("tree_stage2", re.compile(r"^u_vote_tree\.half_valid_q_reg$")),
    ("sum", re.compile(r"^u_loop_filter\.sum_q\[(\d+)\]_reg$")),
    ("sum", re.compile(r"^u_loop_filter\.sum_valid_q_reg$")),
    ("proportional", re.compile(r"^u_loop_filter\.proportional_q\[(\d+)\]_reg$")),
    ("frequency", re.compile(r"^u_loop_filter\.frequency_q\[(\d+)\]_reg$")),
    ("increment", re.compile(r"^u_loop_filter\.increment_q\[(\d+)\]_reg$")),
    ("phase", re.compile(r"^u_loop_filter\.phase_q\[(\d+)\]_reg$")),
    ("code", re.compile(r"^pi_code\[(\d+)\]_reg$")),
]
TREE_SLOTS = 64
TREE_GROUP = 8


class Rows:
    """Free sites of each row, with the fixed cells and the map's own cells taken out."""

    def __init__(self, facts):
        self.site = facts["site_width"]
        self.height = facts["row_height"]
        self.sites = int(round(facts["die"][0] / self.site))
        self.y = [y for y, _ in sorted(facts["rows"])]
        self.orient = [orient for _, orient in sorted(facts["rows"])]
        self.bottom = self.y[0]
        self.used = [bytearray(self.sites) for _ in self.orient]
        for x0, y0, x1, y1 in facts["fixed"]:
            for row in range(self.row_at(y0), self.row_at(y1)):
                self.take(row, int(math.floor(x0 / self.site + 1e-6)), int(math.ceil(x1 / self.site - 1e-6)))

    def row_at(self, y):
        return int(round((y - self.bottom) / self.height))

    def take(self, row, first, last):
        for site in range(max(0, first), min(self.sites, last)):
            self.used[row][site] = 1

    def free(self, row, first, width):
        if first < 0 or first + width > self.sites:
            return False
        return not any(self.used[row][first:first + width])

    def place(self, row, x, width_um, reach_um=6.0):
        """Nearest free site to x in this row; returns the lower-left x."""
        width = int(round(width_um / self.site))
        wanted = int(round(x / self.site))
        for step in range(int(reach_um / self.site) + 1):
            for first in (wanted + step, wanted - step):
                if self.free(row, first, width):
                    self.take(row, first, first + width)
                    return first * self.site
        raise RuntimeError(f"no free site within {reach_um} um of x = {x:.3f} um in row {row}")


def symbol_of_detector(detector, detectors):
    return detector * 64 // detectors


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--facts", required=True)
    parser.add_argument("--output", required=True)
    arguments = parser.parse_args()

    with open(arguments.facts) as handle:
        facts = json.load(handle)
    rows = Rows(facts)
    width = facts["die"][0]
    band_rows = (len(rows.orient) - facts["bus_band_rows"]) // facts["symbol_bands"]
    height = band_rows * facts["symbol_bands"] * rows.height
    cells = facts["cells"]
    # the patterns match netlist names without the verilog reader's escapes
    registers = {name.replace("\\", ""): name for name in facts["registers"]}
    entries = []
    counts = defaultdict(int)

    def put(name, group, row, x):
        if name not in registers:
            raise RuntimeError(f"{name} is not a scan register of the netlist")
        instance = registers.pop(name)
        left = rows.place(row, x, cells[instance][1])
        entries.append((instance, left, rows.y[row], rows.orient[row], group))
        counts[group] += 1

    def column(names, group, x, first_row, height_rows):
        """Stack names bottom-up in rows first_row.., starting a new column when they are full."""
        for index, name in enumerate(names):
            offset, row = divmod(index, height_rows)
            put(name, group, first_row + row, x + offset * cells[registers[name]][1])

    def centred_column(names, group, x, centre_y):
        first_row = rows.row_at(centre_y) - len(names) // 2
        column(names, group, x, max(0, first_row), len(names))

    names = sorted(registers)

    # symbol slices, one band each
    slices = defaultdict(lambda: defaultdict(list))
    for name in names:
        for group, pattern in SLICE_PATTERNS:
            match = pattern.match(name)
            if match:
                slices[int(match.group(1))][group].append(name)
    detectors = {}
    for name in names:
        match = DETECTOR_PATTERN.match(name)
        if match:
            detectors.setdefault(int(match.group(1)), []).append(name)
    if not detectors:
        raise RuntimeError("no detector registers found")
    detector_count = max(detectors) + 1
    for detector, detector_names in detectors.items():
        slices[symbol_of_detector(detector, detector_count)]["detector"].extend(detector_names)
    for symbol in range(facts["symbol_bands"]):
        for group in ("input", "slicer"):
            if not slices[symbol][group]:
                raise RuntimeError(f"symbol {symbol} has no {group} registers")
        for group in ("input", "slicer", "detector"):
            column(sorted(slices[symbol][group], key=natural), group, COLUMNS[group] * width,
                   symbol * band_rows, band_rows)

    # history of symbols 62 and 63 beside the detectors of symbols 0 and 1, which read it
    history = sorted((name for name in names if HISTORY_PATTERN.match(name)), key=natural)
    if not history:
        raise RuntimeError("no history registers found")
    first = registers[history[0]]
    column(history, "history", COLUMNS["detector"] * width + cells[first][1], 0, 2 * band_rows)

    # vote tree, centred on the bands that feed it
    low_detectors = (detector_count + 1) // 2
    slot_symbol = {}
    for detector in range(detector_count):
        slot = detector if detector < low_detectors else detector - low_detectors + TREE_SLOTS // 2
        slot_symbol[slot] = symbol_of_detector(detector, detector_count)
    band_height = height / facts["symbol_bands"]

    def centre_of(slot_range):
        symbols = [slot_symbol[slot] for slot in slot_range if slot in slot_symbol]
        return rows.bottom + (sum(symbols) / len(symbols) + 0.5) * band_height

    # synthesis stores the unpacked group_sum_q array as words of several groups, so a
    # register's group follows from its flat bit index, not from the first subscript.
    stage1 = []
    halves = defaultdict(list)
    for name in names:
        match = GROUP_PATTERN.match(name)
        if match:
            stage1.append((int(match.group(1)), int(match.group(2)), name))
        match = HALF_PATTERN.match(name)
        if match:
            halves[match.group(1)].append(name)
    if not stage1 or sorted(halves) != ["high", "low"]:
        raise RuntimeError("vote tree registers not found")
    word_width = max(bit for _, bit, _ in stage1) + 1
    group_width = len(stage1) // (TREE_SLOTS // TREE_GROUP)
    groups = defaultdict(list)
    for word, bit, name in stage1:
        groups[(word * word_width + bit) // group_width].append(name)
    for group, group_names in groups.items():
        slots = range(group * TREE_GROUP, (group + 1) * TREE_GROUP)
        centred_column(sorted(group_names, key=natural), "tree_stage1", COLUMNS["tree_stage1"] * width, centre_of(slots))
    for half, half_names in halves.items():
        slots = range(0, TREE_SLOTS // 2) if half == "low" else range(TREE_SLOTS // 2, TREE_SLOTS)
        centred_column(sorted(half_names, key=natural), "tree_stage2", COLUMNS["tree_stage2"] * width, centre_of(slots))

    # loop filter and code at mid-height, one column a group
    middle = defaultdict(list)
    for name in names:
        for group, pattern in MIDDLE_PATTERNS:
            if pattern.match(name):
                middle[group].append(name)
    for group, _ in MIDDLE_PATTERNS:
        if not middle[group]:
            raise RuntimeError(f"no {group} registers found")
    for group, group_names in middle.items():
        centred_column(sorted(group_names, key=natural), group, COLUMNS[group] * width, rows.bottom + height / 2)

    # bus stage at the north edge, each bit under its pin
    band = facts["bus_band_rows"]
    top_row = len(rows.orient) - 1
    for index, (pin, flop, extra) in enumerate(sorted(facts["bus"], key=lambda bit: facts["pins"][bit[0]][0])):
        row = top_row - index % band
        pin_x = facts["pins"][pin][0]
        put(flop.replace("\\", ""), "bus", row, pin_x - cells[flop][1] / 2)
        for name in extra:
            left = rows.place(row, pin_x + cells[flop][1] / 2, cells[name][1])
            entries.append((name, left, rows.y[row], rows.orient[row], "bus"))
            counts["bus"] += 1

    with open(arguments.output, "w", newline="") as handle:
        handle.write(f"# generated by flow/slice_map.py from {arguments.facts}\n")
        writer = csv.writer(handle)
        writer.writerow(["instance", "x", "y", "orientation", "group"])
        for name, x, y, orient, group in entries:
            writer.writerow([name, f"{x:.3f}", f"{y:.3f}", orient, group])

    print(f"slice map: {len(entries)} cells, {len(registers)} registers left to the placer")
    for group in sorted(counts):
        print(f"  {group:14s} {counts[group]:5d}")


def natural(name):
    return [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", name)]


if __name__ == "__main__":
    try:
        main()
    except RuntimeError as error:
        print(f"slice map: {error}", file=sys.stderr)
        sys.exit(1)
