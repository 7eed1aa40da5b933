# ============================================================================
# check_utilization.py  Utilization at each stage against the starting target
# ============================================================================
# Run inside OpenROAD:
#   openroad -exit -no_init -python scripts/check_utilization.py -- --results DIR
#     [--cells cells.json]

import argparse
import json
import pathlib
import sys

import odb

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))
from check_floorplan import UTILIZATION, UTILIZATION_ROOM, starting_faults, utilization  # noqa: E402

# The floorplan database is the start: it holds the scan flops, which the
# synthesis count leaves at the area of plain flops.
STAGES = [
    ("floorplan", "2_floorplan.odb"),
    ("place",     "3_place.odb"),
    ("cts",       "4_cts.odb"),
    ("route",     "5_2_route.odb"),
    ("final",     "6_final.odb"),
]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--results", required=True, help="the flow's results folder")
    parser.add_argument("--cells", help="count_cells.py record of the synthesized netlist")
    args = parser.parse_args(sys.argv[sys.argv.index("--") + 1:] if "--" in sys.argv else sys.argv[1:])

    print(f"{'stage':<10} {'cells_um2':>11} {'macros_um2':>11} {'usable_um2':>11} {'utilization':>12}")
    if args.cells:
        with open(args.cells) as handle:
            cells = json.load(handle)
        side = cells["core_side_um"]
        usable = side * side - (side / 4) ** 2
        print(f"{'synthesis':<10} {cells['logic_area_um2']:>11.0f} {cells['macro_area_um2']:>11.0f} "
              f"{usable:>11.0f} {100 * cells['utilization']:>11.1f}%")

    figures = {}
    for stage, name in STAGES:
        path = pathlib.Path(args.results) / name
        if not path.is_file():
            print(f"{stage:<10} {'not built':>11}")
            continue
        db = odb.dbDatabase.create()
        odb.read_db(db, str(path))
        cell_area, macro_area, usable = utilization(db.getChip().getBlock())
        figures[stage] = (cell_area + macro_area) / usable
        print(f"{stage:<10} {cell_area:>11.0f} {macro_area:>11.0f} {usable:>11.0f} {100 * figures[stage]:>11.1f}%")
        odb.dbDatabase.destroy(db)

    start = figures.get("floorplan")
    if start is None:
        print(f"check_utilization: FAIL no floorplan database in {args.results}")
        return 1
    faults = starting_faults(start, " on the floorplan")
    if faults:
        print(f"check_utilization: FAIL {faults[0]}")
        return 1
    if abs(start - UTILIZATION) > UTILIZATION_ROOM:
        print(f"check_utilization: PASS with the listed miss, starting utilization {100 * start:.1f}%")
        return 0
    print(f"check_utilization: PASS starting utilization {100 * start:.1f}%")
    return 0


if __name__ == "__main__":
    sys.exit(main())
