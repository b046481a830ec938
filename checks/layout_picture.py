#!/usr/bin/env python3
"""Draw a placed or routed loess_tpg DEF as a PNG: outline, macros, cells, flops, drivers, clock roots, spares, pins.
Fill and decap cells of a routed layout are left out."""

import argparse
import json
import struct
import sys
import zlib

from floorplan_check import cell_box, default_lefs, oriented, read_def, read_lef_sizes

COLORS = {
    "die": (236, 236, 236), "macro": (150, 150, 205), "tap": (205, 205, 205), "cell": (60, 145, 60),
    "flop": (35, 95, 205), "driver": (235, 120, 0), "reset": (220, 0, 0), "root": (200, 0, 200), "pin": (0, 0, 0), "spare": (230, 190, 0),
    "used": (0, 200, 230),
}
MINIMUM_PIXELS = {"driver": 3, "reset": 4, "root": 5, "pin": 3, "spare": 3}


def kind_of(name, master):
    if "__fill_" in master or "__decap_" in master:
        return None
    if master.startswith("sky130_sram"):
        return "macro"
    if "tapvpwrvgnd" in master:
        return "tap"
    if name.startswith("spare_"):
        return "spare"
    if ".u_drv_" in name:
        return "driver"
    if name.startswith("u_reset_"):
        return "reset"
    if name.startswith("u_root_"):
        return "root"
    if "__sdf" in master or "__sedf" in master or "__df" in master:
        return "flop"
    return "cell"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--png", required=True)
    parser.add_argument("--width", type=int, default=900)
    parser.add_argument("--used", metavar="JSON", help="ECO plan whose used spares are marked")
    parser.add_argument("--mark", metavar="FILE", help="cells to mark, one name a line, such as an ECO's new cells")
    args = parser.parse_args()
    used = set()
    if args.used:
        used = {item["instance"] for item in json.load(open(args.used))["used"]}
    if args.mark:
        used |= {line.strip() for line in open(args.mark) if line.strip()}

    design = read_def(args.def_path)
    sizes = read_lef_sizes(default_lefs())
    xs = [x for x, _ in design["points"]]
    ys = [y for _, y in design["points"]]
    pad = 0.02 * (max(xs) - min(xs))
    x0, y0, x1, y1 = min(xs) - pad, min(ys) - pad, max(xs) + pad, max(ys) + pad
    scale = args.width / (x1 - x0)
    width, height = args.width, int((y1 - y0) * scale)
    image = bytearray(b"\xff" * (3 * width * height))

    def fill(box, color, minimum=1):
        left = max(int((box[0] - x0) * scale), 0)
        right = min(max(int((box[2] - x0) * scale), left + minimum), width)
        top = max(int((y1 - box[3]) * scale), 0)
        bottom = min(max(int((y1 - box[1]) * scale), top + minimum), height)
        row = bytes(color) * max(right - left, 0)
        for line in range(top, bottom):
            start = 3 * (line * width + left)
            image[start:start + len(row)] = row

    # Outline, one scan line at a time
    edges = list(zip(design["points"], design["points"][1:] + design["points"][:1]))
    for line in range(height):
        y = y1 - (line + 0.5) / scale
        cuts = sorted(ax for (ax, ay), (bx, by) in edges if ax == bx and min(ay, by) <= y < max(ay, by))
        for left, right in zip(cuts[0::2], cuts[1::2]):
            fill((left, y, right, y), COLORS["die"])

    # Instances, largest kinds first
    placed = {kind: [] for kind in COLORS}
    for name, (master, place) in design["components"].items():
        if place is None or master not in sizes:
            continue
        kind = "used" if name in used else kind_of(name, master)
        if kind is not None:
            placed[kind].append(cell_box(master, place, sizes))
    for name, (use, shapes, origin) in design["pins"].items():
        if use not in ("POWER", "GROUND") and shapes and origin:
            placed["pin"].append(oriented(shapes[0][1:], origin))
    for kind in ("macro", "tap", "cell", "flop", "driver", "reset", "root", "spare", "pin"):
        for box in placed[kind]:
            fill(box, COLORS[kind], MINIMUM_PIXELS.get(kind, 1))

    # Used spares as framed squares, since the cells are below a pixel
    missing = used - {name for name in design["components"]}
    if missing:
        print(f"layout picture: used spares not in the DEF: {' '.join(sorted(missing))}", file=sys.stderr)
        return 1
    for box in placed["used"]:
        middle_x, middle_y = (box[0] + box[2]) / 2, (box[1] + box[3]) / 2
        for half, color in ((4.5, (0, 0, 0)), (3.0, COLORS["used"])):
            size = half / scale
            fill((middle_x - size, middle_y - size, middle_x + size, middle_y + size), color)

    rows = b"".join(b"\x00" + bytes(image[3 * width * line:3 * width * (line + 1)]) for line in range(height))

    def chunk(tag, data):
        return struct.pack(">I", len(data)) + tag + data + struct.pack(">I", zlib.crc32(tag + data) & 0xFFFFFFFF)

    with open(args.png, "wb") as out:
        out.write(b"\x89PNG\r\n\x1a\n")
        out.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        out.write(chunk(b"IDAT", zlib.compress(rows, 9)))
        out.write(chunk(b"IEND", b""))
    return 0


if __name__ == "__main__":
    sys.exit(main())
