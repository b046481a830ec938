#!/usr/bin/env python3
"""Cut back the wiring of nets that only lost pins, so that the rest of their wiring stays as it was.

The wiring of each named net is taken from the start DEF and read as pieces: a segment, a via or a patch. Pieces
touch where a point of one lies on the other on a shared layer. A pin's piece is the contact whose point lies in that
pin's shape. Pieces that end nowhere, that is touch one other piece at most and reach no pin that stays on the net,
are removed until none is left, so a branch to a pin that left is cut back to where it joined the rest. The pins that
stay must still be joined, or the net is left out and routed again.
"""
import argparse
import re
from collections import defaultdict

VIA_LAYERS = {"L1M1": ("li1", "met1"), "M1M2": ("met1", "met2"), "M2M3": ("met2", "met3"),
              "M3M4": ("met3", "met4"), "M4M5": ("met4", "met5")}
# Half the width of a met1 wire, in database units
HALF_WIDTH = 70
TRANSFORMS = {
    "N": lambda x, y, w, h: (x, y), "S": lambda x, y, w, h: (w - x, h - y),
    "FN": lambda x, y, w, h: (w - x, y), "FS": lambda x, y, w, h: (x, h - y),
}


def fail(message):
    raise SystemExit(f"def trim: {message}")


def read_lef_pins(paths):
    """Size and pin rectangles of every macro, in microns."""
    macros = {}
    for path in paths:
        macro = pin = layer = None
        for line in open(path):
            words = line.replace(";", " ").split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = words[1]
                macros[macro] = {"size": None, "pins": defaultdict(list)}
            elif macro is None:
                continue
            elif words[0] == "SIZE":
                macros[macro]["size"] = (float(words[1]), float(words[3]))
            elif words[0] == "PIN":
                pin = words[1]
            elif words[0] == "LAYER":
                layer = words[1]
            elif words[0] == "RECT" and pin:
                macros[macro]["pins"][pin].append((layer, *map(float, words[1:5])))
            elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                pin = None
            elif words[0] == "END" and len(words) > 1 and words[1] == macro:
                macro = None
    return macros


def statements(path, section):
    inside = False
    statement = ""
    with open(path) as handle:
        for line in handle:
            if not inside:
                if re.match(rf"^{section}\s+\d+\s*;", line):
                    inside = True
                continue
            if line.startswith(f"END {section}"):
                return
            statement += line
            if statement.rstrip().endswith(";"):
                yield statement
                statement = ""


def pieces_of(text):
    """Split a net's wiring into pieces: (line, layer, points, via)."""
    wiring = text.split("+ ROUTED", 1)
    if len(wiring) < 2:
        return []
    pieces = []
    for part in re.split(r"\bNEW\b", wiring[1]):
        part = part.strip().rstrip(";").strip()
        words = part.split()
        layer = words[0]
        points = []
        last = None
        for x, y in re.findall(r"\(\s*(-?\d+|\*)\s+(-?\d+|\*)(?:\s+-?\d+)?\s*\)", part):
            point = (int(x) if x != "*" else last[0], int(y) if y != "*" else last[1])
            points.append(point)
            last = point
        tail = re.sub(r"\([^)]*\)", " ", part[len(layer):]).split()
        via = tail[-1] if tail and tail[-1] not in ("RECT",) and not tail[-1].lstrip("-").isdigit() else None
        rect = "RECT" in part
        if (via or rect) and len(points) != 1:
            fail(f"cannot read wiring piece '{part}'")
        pieces.append({"text": part, "layer": layer, "points": points, "via": via, "rect": rect})
    return pieces


def layers_of(piece):
    if piece["via"]:
        for stem, pair in VIA_LAYERS.items():
            if piece["via"].startswith(stem):
                return pair
        fail(f"unknown via {piece['via']}")
    return (piece["layer"],)


def on_piece(point, layer, piece):
    if layer not in layers_of(piece):
        return False
    points = piece["points"]
    if piece["via"] or piece["rect"] or len(points) == 1:
        return point in points[:1]
    for (x1, y1), (x2, y2) in zip(points, points[1:]):
        if min(x1, x2) <= point[0] <= max(x1, x2) and min(y1, y2) <= point[1] <= max(y1, y2):
            return True
    return False


def touching(a, b):
    for layer in layers_of(a):
        for point in a["points"]:
            if on_piece(point, layer, b):
                return True
    for layer in layers_of(b):
        for point in b["points"]:
            if on_piece(point, layer, a):
                return True
    return False


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--start", required=True, help="DEF with the wiring before the fix")
    parser.add_argument("--base", required=True, help="DEF after the pin moves, without the changed nets' wiring")
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--nets", required=True, help="nets that only lost pins, one a line")
    parser.add_argument("--out", required=True)
    parser.add_argument("--route", required=True, help="nets that the cut could not serve, added to this list")
    args = parser.parse_args()

    names = {line.strip() for line in open(args.nets) if line.strip()}
    macros = read_lef_pins(args.lef)
    units = 1000
    for line in open(args.start):
        if line.startswith("UNITS DISTANCE MICRONS"):
            units = int(line.split()[3])
            break

    start = {}
    for text in statements(args.start, "NETS"):
        name = text.split()[1]
        if name in names:
            start[name] = text
    if set(start) != names:
        fail(f"nets missing from {args.start}: {sorted(names - set(start))[:3]}")

    base = {}
    for text in statements(args.base, "NETS"):
        name = text.split()[1]
        if name in names:
            base[name] = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", text.split("+")[0])
    needed = {inst for members in base.values() for inst, _ in members}
    needed |= {inst for text in start.values() for inst, _ in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", text.split("+")[0])}
    places = {}
    for text in statements(args.base, "COMPONENTS"):
        words = text.split()
        if words[1] in needed:
            place = re.search(r"\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)", text)
            places[words[1]] = (words[2], int(place.group(1)), int(place.group(2)), place.group(3))

    def pin_boxes(inst, pin):
        master, x0, y0, orient = places[inst]
        width, height = macros[master]["size"]
        boxes = []
        for layer, x1, y1, x2, y2 in macros[master]["pins"].get(pin, []):
            ax, ay = TRANSFORMS[orient](x1, y1, width, height)
            bx, by = TRANSFORMS[orient](x2, y2, width, height)
            boxes.append((layer, x0 + min(ax, bx) * units, y0 + min(ay, by) * units,
                          x0 + max(ax, bx) * units, y0 + max(ay, by) * units))
        if not boxes:
            fail(f"no shape for pin {pin} of {master}")
        return boxes

    trimmed = {}
    reroute = []
    for name in sorted(names):
        pieces = pieces_of(start[name])
        kept_pins = [(inst, pin) for inst, pin in base[name] if inst != "PIN"]
        if any(inst == "PIN" for inst, _ in base[name]):
            reroute.append(name)
            continue
        if len(kept_pins) + sum(1 for inst, _ in base[name] if inst == "PIN") <= 1 or not pieces:
            trimmed[name] = []
            continue

        # Pieces that reach a pin that stays
        anchors = set()
        pin_piece = {}
        for inst, pin in kept_pins:
            boxes = pin_boxes(inst, pin)
            for index, piece in enumerate(pieces):
                for layer in layers_of(piece):
                    for point in piece["points"][:1] if (piece["via"] or piece["rect"]) else piece["points"]:
                        if any(layer == box[0] and box[1] <= point[0] <= box[3] and box[2] <= point[1] <= box[4]
                               for box in boxes):
                            anchors.add(index)
                            pin_piece.setdefault((inst, pin), index)
        # Contacts on a pin that left go, wherever they sit on the wiring.
        left = set(re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", start[name].split("+")[0])) - set(base[name])
        dropped = set()
        for inst, pin in left:
            if inst == "PIN":
                continue
            boxes = pin_boxes(inst, pin)
            for index, piece in enumerate(pieces):
                if not piece["via"]:
                    continue
                point = piece["points"][0]
                if any(box[0] in layers_of(piece) and box[1] <= point[0] <= box[3] and box[2] <= point[1] <= box[4]
                       for box in boxes):
                    dropped.add(index)
        if dropped & anchors:
            reroute.append(name)
            continue

        neighbours = defaultdict(set)
        for i in range(len(pieces)):
            for j in range(i + 1, len(pieces)):
                if touching(pieces[i], pieces[j]):
                    neighbours[i].add(j)
                    neighbours[j].add(i)

        alive = set(range(len(pieces))) - dropped
        changed = True
        while changed:
            changed = False
            for index in sorted(alive):
                if index in anchors:
                    continue
                if len(neighbours[index] & alive) <= 1:
                    alive.discard(index)
                    changed = True

        # Metal left over a pin that left would shut it off from its new net, so such a net is routed again.
        covered = False
        for inst, pin in left:
            if inst == "PIN":
                continue
            for box in pin_boxes(inst, pin):
                for index in alive:
                    piece = pieces[index]
                    if piece["via"] or piece["rect"] or piece["layer"] != "met1":
                        continue
                    for (x1, y1), (x2, y2) in zip(piece["points"], piece["points"][1:]):
                        if (min(x1, x2) - HALF_WIDTH < box[3] and max(x1, x2) + HALF_WIDTH > box[1]
                                and min(y1, y2) - HALF_WIDTH < box[4] and max(y1, y2) + HALF_WIDTH > box[2]):
                            covered = True
        if covered:
            reroute.append(name)
            continue

        # The pins that stay must be joined by what is left.
        joined = len(pin_piece) == len(kept_pins)
        if joined and alive:
            first = next(iter(alive))
            reach = {first}
            stack = [first]
            while stack:
                index = stack.pop()
                for other in neighbours[index] & alive:
                    if other not in reach:
                        reach.add(other)
                        stack.append(other)
            joined = all(pin_piece[key] in reach for key in pin_piece)
        if not joined:
            reroute.append(name)
            continue
        trimmed[name] = [pieces[index]["text"] for index in sorted(alive)]

    written = 0
    with open(args.out, "w") as out, open(args.base) as handle:
        inside = False
        statement = ""
        for line in handle:
            if not inside:
                out.write(line)
                inside = bool(re.match(r"^NETS\s+\d+\s*;", line))
                continue
            if line.startswith("END NETS"):
                inside = False
                out.write(line)
                continue
            statement += line
            if not statement.rstrip().endswith(";"):
                continue
            name = statement.split()[1]
            if name in trimmed and trimmed[name]:
                head = statement.rstrip().rstrip(";").rstrip()
                body = "\n      + ROUTED " + "\n      NEW ".join(trimmed[name])
                statement = f"{head}{body} ;\n"
                written += 1
            out.write(statement)
            statement = ""
    with open(args.route, "a") as route:
        for name in reroute:
            route.write(name + "\n")
    print(f"def trim: {len(trimmed)} nets cut back ({written} keep wiring), {len(reroute)} routed again instead")


if __name__ == "__main__":
    main()
