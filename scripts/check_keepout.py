# ============================================================================
# check_keepout.py  Process-control keep-out holds markers only
# ============================================================================
# python3 scripts/check_keepout.py --gds 6_final.gds --box "x0 y0 x1 y1"

import argparse
import sys

import klayout.db as db

# Die-wide outlines that cover the box by design: prBoundary and the seal
# ring's EdgeSeal boundary
OUTLINES = {(189, 0), (189, 4), (39, 4)}
NOFILL   = 23
FILLER   = 22


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--gds", required=True)
    parser.add_argument("--box", required=True, help="keep-out box x0 y0 x1 y1 in um")
    args = parser.parse_args()

    try:
        x0, y0, x1, y1 = (float(value) for value in args.box.split())
    except ValueError:
        print(f"FAIL keep-out box '{args.box}' is not four numbers")
        return 1
    layout = db.Layout()
    try:
        layout.read(args.gds)
    except RuntimeError as error:
        print(f"FAIL cannot read {args.gds}: {error}")
        return 1
    if len(list(layout.top_cells())) != 1:
        print(f"FAIL {args.gds} has no single top cell")
        return 1
    top = layout.top_cell()
    keepout = db.DBox(x0, y0, x1, y1).to_itype(layout.dbu)
    if keepout.empty() or not top.bbox().contains(keepout.p1) or not top.bbox().contains(keepout.p2):
        print(f"FAIL keep-out box {args.box} is not inside the die {top.dbbox()}")
        return 1

    # Shapes that touch only the box's edge are outside it.
    inside = db.Region(keepout.enlarged(-1, -1))
    markers, found = [], []
    for layer in layout.layer_indexes():
        info = layout.get_info(layer)
        if (info.layer, info.datatype) in OUTLINES:
            continue
        shapes = db.Region(top.begin_shapes_rec_touching(layer, keepout)) & inside
        if shapes.is_empty():
            continue
        if info.datatype == NOFILL:
            markers.append(f"{info.layer}/{info.datatype}")
            continue
        first = shapes.bbox().to_dtype(layout.dbu)
        kind = "fill" if info.datatype == FILLER else "shape"
        found.append((f"{info.layer}/{info.datatype}", kind, shapes.count(), first))

    print(f"check_keepout: box {x0} {y0} {x1} {y1} um in {top.name}, no-fill markers on "
          f"{', '.join(markers) if markers else 'no layer'}")
    if found:
        fills = sum(count for _, kind, count, _ in found if kind == "fill")
        print(f"FAIL {len(found)} layers inside the keep-out box, {fills} fill shapes")
        for name, kind, count, where in found:
            print(f"  {name:8s} {kind:5s} {count:7d}  within {where}")
        return 1
    print("PASS the keep-out box holds no shape but no-fill markers and die outlines")
    return 0


if __name__ == "__main__":
    sys.exit(main())
