#!/usr/bin/env python3
# ============================================================================
# count_cells.py  Cell count by unit and core outline from synthesis
# ============================================================================
"""Counts the cells of the synthesized netlist by unit, and writes the core outline.

Logic cells leave out buffers and ties, which the flow strips or adds at will.
The utilization counts the standard cells (buffers aside, every flop at the
area of its scan twin, which the floorplan swaps in) and the macros over the
core less the north-east keep-out, whose side is a quarter of the core's.
"""

import argparse
import collections
import json
import re
import sys

# The core keeps the side that the freeze's count gave at 53% utilization
# (run synth_fifth), a multiple of the site width and the row height, so
# that later repairs move the utilization and not the outline.
CORE_SIDE = 2358.72
CORE_MARGIN = 362.88    # die edge to core: seal ring, bond pad, pad, core ring

STATEMENT = re.compile(r"^\s*(\\\S+|[A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(")
KEYWORDS = {"module", "input", "output", "inout", "wire", "reg", "assign", "endmodule", "parameter"}


def liberty_areas(paths):
    areas = {}
    for path in paths:
        with open(path) as handle:
            text = handle.read()
        for match in re.finditer(r"\bcell\s*\(\s*\"?([\w$]+)\"?\s*\)\s*\{", text):
            area = re.search(r"\barea\s*:\s*([\d.eE+-]+)", text[match.end():match.end() + 4000])
            if area:
                areas[match.group(1)] = float(area.group(1))
    return areas


def lef_areas(paths):
    areas = {}
    for path in paths:
        with open(path) as handle:
            text = handle.read()
        for name, width, height in re.findall(r"MACRO\s+(\S+).*?SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", text, re.S):
            areas[name] = float(width) * float(height)
    return areas


def read_netlist(path):
    """Modules as {name: [(cell type, instance name)]}."""
    modules = {}
    current = None
    with open(path) as handle:
        for line in handle:
            if line.startswith("module "):
                current = line.split()[1].split("(")[0].lstrip("\\")
                modules[current] = []
                continue
            if line.startswith("endmodule"):
                current = None
                continue
            if current is None:
                continue
            match = STATEMENT.match(line)
            if match and match.group(1) not in KEYWORDS:
                modules[current].append((match.group(1).lstrip("\\"), match.group(2).lstrip("\\")))
    return modules


def flatten(modules, top):
    """Leaf cells as (unit, cell type) pairs, the unit being the top-level instance."""
    leaves = []

    def walk(module, unit):
        for kind, name in modules[module]:
            if kind in modules:
                walk(kind, unit or name)
            else:
                leaves.append((unit or "(top)", kind))

    walk(top, None)
    return leaves


def classify(kind, macros):
    if kind in macros:
        return "macro"
    if kind.startswith("sg13g2_IOPad"):
        return "pad"
    if re.match(r"sg13g2_buf_\d+$", kind):
        return "buffer"
    if kind in ("sg13g2_tiehi", "sg13g2_tielo"):
        return "tie"
    return "logic"


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("netlist")
    parser.add_argument("--top", default="noni_demod")
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--lef", nargs="*", default=[])
    parser.add_argument("--outline", help="write DIE_AREA and CORE_AREA here (make syntax)")
    parser.add_argument("--json", help="write the counts here")
    args = parser.parse_args()

    areas = liberty_areas(args.liberty)
    macros = lef_areas(args.lef)
    modules = read_netlist(args.netlist)
    if args.top not in modules:
        sys.exit(f"count_cells: no module {args.top} in {args.netlist}")

    by_unit = collections.defaultdict(lambda: collections.Counter())
    unit_area = collections.Counter()
    totals = collections.Counter()
    total_area = collections.Counter()
    flops = collections.Counter()
    missing = set()
    for unit, kind in flatten(modules, args.top):
        group = classify(kind, macros)
        area = macros.get(kind) if group == "macro" else areas.get(kind)
        if area is None and group != "pad":
            missing.add(kind)
            area = 0.0
        totals[group] += 1
        total_area[group] += area or 0.0
        if group == "logic":
            by_unit[unit]["logic"] += 1
            unit_area[unit] += area
            if "df" in kind:
                flops[unit] += 1
                totals["flop"] += 1
                twin = areas.get(kind.replace("sg13g2_df", "sg13g2_sdf"))
                if twin is None:
                    missing.add(f"{kind} (scan twin)")
                else:
                    total_area["scan"] += twin - area
        elif group == "macro":
            by_unit[unit]["macro"] += 1
    if missing:
        sys.exit("count_cells: no area for " + ", ".join(sorted(missing)))

    print(f"{'unit':<12} {'logic':>8} {'flops':>7} {'area_um2':>11} {'macros':>7}")
    for unit in sorted(by_unit, key=lambda name: -by_unit[name]["logic"]):
        print(f"{unit:<12} {by_unit[unit]['logic']:>8} {flops[unit]:>7} {unit_area[unit]:>11.0f} {by_unit[unit]['macro']:>7}")
    print(f"{'total':<12} {totals['logic']:>8} {totals['flop']:>7} {total_area['logic']:>11.0f} {totals['macro']:>7}")
    print(f"buffers {totals['buffer']} ({total_area['buffer']:.0f} um2), ties {totals['tie']}, pads {totals['pad']}, "
          f"macro area {total_area['macro']:.0f} um2")

    print(f"scan flops add {total_area['scan']:.0f} um2")
    cell_area = total_area["logic"] + total_area["tie"] + total_area["scan"]
    core_side, die_side = CORE_SIDE, CORE_SIDE + 2 * CORE_MARGIN
    keepout = (core_side / 4.0) ** 2
    utilization = (cell_area + total_area["macro"]) / (core_side ** 2 - keepout)
    print(f"core {core_side:.2f} um square, die {die_side:.2f} um, utilization {100 * utilization:.1f}% "
          f"of the core less the keep-out")

    if args.outline:
        low, high = CORE_MARGIN, CORE_MARGIN + core_side
        with open(args.outline, "w") as handle:
            handle.write(f"export DIE_AREA  = 0 0 {die_side:.2f} {die_side:.2f}\n")
            handle.write(f"export CORE_AREA = {low:.2f} {low:.2f} {high:.2f} {high:.2f}\n")
    if args.json:
        record = {
            "logic_cells": totals["logic"], "flops": totals["flop"], "buffers": totals["buffer"],
            "ties": totals["tie"], "macros": totals["macro"], "pads": totals["pad"],
            "logic_area_um2": round(total_area["logic"], 1), "macro_area_um2": round(total_area["macro"], 1),
            "core_side_um": round(core_side, 2), "die_side_um": round(die_side, 2),
            "utilization": round(utilization, 4),
            "units": {unit: {"logic": by_unit[unit]["logic"], "flops": flops[unit],
                             "area_um2": round(unit_area[unit], 1)} for unit in by_unit},
        }
        with open(args.json, "w") as handle:
            json.dump(record, handle, indent=1, sort_keys=True)
    return 0


if __name__ == "__main__":
    sys.exit(main())
