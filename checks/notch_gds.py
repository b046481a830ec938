#!/usr/bin/env python3
"""Check that no shape of the loess_tpg GDS, on any layer, lies inside the northeast notch."""

import argparse
import sys
import tempfile
import tomllib
from pathlib import Path

import klayout.db as kdb


def notch_box(targets, layout):
    outline = targets["outline"]
    left = (outline["width_um"] - outline["notch_width_um"]) / layout.dbu
    bottom = (outline["height_um"] - outline["notch_height_um"]) / layout.dbu
    right = outline["width_um"] / layout.dbu
    top = outline["height_um"] / layout.dbu
    return kdb.Box(round(left), round(bottom), round(right), round(top))


def check(gds_path, targets, top_name):
    layout = kdb.Layout()
    layout.read(str(gds_path))
    top = layout.cell(top_name)
    if top is None:
        raise SystemExit(f"notch check: {gds_path} has no cell {top_name}")
    notch = notch_box(targets, layout)

    # Shapes that touch the notch's edge from outside are allowed, so only the interior counts
    interior = kdb.Region(notch.enlarged(-1, -1))
    bounds = top.bbox()
    print(f"die bounding box {bounds.width() * layout.dbu:.3f} x {bounds.height() * layout.dbu:.3f} um, "
          f"notch from ({notch.left * layout.dbu:.3f}, {notch.bottom * layout.dbu:.3f}) um")
    if bounds.right > notch.right or bounds.top > notch.top:
        print(f"FAIL outline: shapes reach beyond the die to ({bounds.right * layout.dbu:.3f}, "
              f"{bounds.top * layout.dbu:.3f}) um")
        return 1

    failures = 0
    layers = 0
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        shapes = kdb.Region(top.begin_shapes_rec_touching(index, notch))
        layers += 1
        inside = shapes & interior
        if not inside.is_empty():
            box = inside.bbox()
            print(f"FAIL notch: layer {info.layer}/{info.datatype} has {inside.count()} shapes in the notch, "
                  f"within ({box.left * layout.dbu:.3f}, {box.bottom * layout.dbu:.3f}) to "
                  f"({box.right * layout.dbu:.3f}, {box.top * layout.dbu:.3f}) um")
            failures += 1
    print(f"layers searched: {layers}, layers with shapes in the notch: {failures}")
    return 1 if failures else 0


def self_test(gds_path, targets, top_name):
    """A copy with one met5 rectangle in the notch, and one with a cell placed there, must fail."""
    if check(gds_path, targets, top_name):
        print("self-test: the unchanged GDS fails, so the bad copies prove nothing")
        return 1
    missed = 0
    with tempfile.TemporaryDirectory() as scratch:
        for case in ("met5_strap", "placed_cell"):
            layout = kdb.Layout()
            layout.read(str(gds_path))
            top = layout.cell(top_name)
            notch = notch_box(targets, layout)
            centre = notch.center()
            if case == "met5_strap":
                top.shapes(layout.layer(72, 20)).insert(kdb.Box(centre.x, centre.y, centre.x + 1600, centre.y + 100000))
            else:
                child = next(layout.each_cell_bottom_up())
                top.insert(kdb.CellInstArray(child, kdb.Trans(centre.x, centre.y)))
            bad = Path(scratch) / f"{case}.gds"
            layout.write(str(bad))
            print(f"self-test {case}:")
            if check(bad, targets, top_name):
                print(f"self-test {case}: fails as expected")
            else:
                print(f"self-test {case}: NOT caught")
                missed += 1
    print(f"self-test: {2 - missed} of 2 bad copies caught")
    return 1 if missed else 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--gds", required=True)
    parser.add_argument("--targets", default=str(Path(__file__).with_name("floorplan_targets.toml")))
    parser.add_argument("--top", default="loess_tpg")
    parser.add_argument("--self-test", action="store_true")
    args = parser.parse_args()
    for path in (args.gds, args.targets):
        if not Path(path).is_file():
            raise SystemExit(f"notch check: {path} is missing")
    targets = tomllib.loads(Path(args.targets).read_text())
    if args.self_test:
        return self_test(args.gds, targets, args.top)
    status = check(args.gds, targets, args.top)
    print("notch check: " + ("FAIL" if status else "PASS"))
    return status


if __name__ == "__main__":
    sys.exit(main())
