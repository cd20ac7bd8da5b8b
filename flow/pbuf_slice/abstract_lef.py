#!/usr/bin/env python3
"""Build the slice's hand-off abstract from two abstracts of the routed slice.

occupied: every occupied layer blocked as one rectangle, pins as drawn. That
          rectangle is the bounding box of all shapes, so it stands 9 to 17 nm
          past the slice's north and south edges wherever some shape does.
real:     every shape as drawn (no growth).

The hand-off abstract keeps the occupied abstract's pins and its one
rectangle a layer, clipped to the slice outline, so that a top wire may reach
the outline but never enter it. Of the real shapes, the parts that lie past
the outline are added back: a part that touches a signal pin on its own layer
is that pin's metal (touching shapes on one layer are one net) and joins the
pin; a part that lies inside a supply shape that crosses the outline (the
grid's via stacks on the outer rails, listed with their nets by
tools/slice_abstract.tcl) joins that supply's pin; any other part stays an
obstruction. Every shape of the slice is so covered by an obstruction or by
its own pin, and no area outside the slice is blocked that the slice does not
occupy. (The top's router found no way into three signal pins of each copy
while the via stacks stood as obstructions, and found all as supply pins.)

The top's router and sign-off read this same file.
"""

import argparse
import re
import sys

RECT = re.compile(r"\s*RECT\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s*;")
LAYER = re.compile(r"\s*LAYER\s+(\S+)\s*;")


def size(text):
    found = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", text)
    if not found:
        sys.exit("abstract_lef: no SIZE line")
    return float(found.group(1)), float(found.group(2))


def obs_rects(text):
    start = text.find("\n  OBS\n")
    if start < 0:
        sys.exit("abstract_lef: no OBS section")
    rects, layer = [], None
    for line in text[start:].split("\n"):
        found = LAYER.match(line)
        if found:
            layer = found.group(1)
            continue
        found = RECT.match(line)
        if found:
            rects.append((layer, *map(float, found.groups())))
        elif line.strip() == "END":
            break
    return rects


def outside_parts(rect, width, height):
    """The parts of rect that lie outside 0..width x 0..height."""
    x0, y0, x1, y1 = rect
    parts = []
    if y0 < 0:
        parts.append((x0, y0, x1, min(y1, 0.0)))
    if y1 > height:
        parts.append((x0, max(y0, height), x1, y1))
    cy0, cy1 = max(y0, 0.0), min(y1, height)
    if cy0 < cy1:
        if x0 < 0:
            parts.append((x0, cy0, min(x1, 0.0), cy1))
        if x1 > width:
            parts.append((max(x0, width), cy0, x1, cy1))
    return [p for p in parts if p[0] < p[2] and p[1] < p[3]]


def touches(a, b):
    return a[0] <= b[2] and b[0] <= a[2] and a[1] <= b[3] and b[1] <= a[3]


def fmt(rect):
    return "RECT  " + " ".join(f"{v:.3f}".rstrip("0").rstrip(".") for v in rect) + " ;"


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("occupied")
    parser.add_argument("real")
    parser.add_argument("supply_edge", help="lines of NET X0 Y0 X1 Y1: supply shapes that cross the outline")
    parser.add_argument("out")
    args = parser.parse_args()
    occupied = open(args.occupied).read()
    real = open(args.real).read()
    width, height = size(occupied)
    if size(real) != (width, height):
        sys.exit("abstract_lef: the two abstracts differ in size")

    # Signal pins of the occupied abstract: name -> body, and their shapes per layer
    pin_re = re.compile(r"(\n  PIN (\S+)\n)(.*?)(\n  END \2)", re.S)
    pin_shapes = {}
    for _, name, body, _ in pin_re.findall(occupied):
        if re.search(r"USE (POWER|GROUND)", body):
            continue
        layer = None
        for line in body.split("\n"):
            found = LAYER.match(line)
            if found:
                layer = found.group(1)
                continue
            found = RECT.match(line)
            if found:
                pin_shapes.setdefault(layer, []).append((name, tuple(map(float, found.groups()))))
    if not pin_shapes:
        sys.exit("abstract_lef: no signal pins")

    supply = []
    for line in open(args.supply_edge):
        fields = line.split()
        if len(fields) != 5:
            sys.exit(f"abstract_lef: unread line in {args.supply_edge}: {line!r}")
        supply.append((fields[0], tuple(map(float, fields[1:]))))
    if re.search(r"\n  PIN (\S+)\n", occupied) is None:
        sys.exit("abstract_lef: no pins")
    power_pins = {name for _, name, body, _ in pin_re.findall(occupied) if re.search(r"USE (POWER|GROUND)", body)}

    def inside(a, b):
        return b[0] <= a[0] and a[2] <= b[2] and b[1] <= a[1] and a[3] <= b[3]

    pin_extra = {}
    obs_extra = {}
    for layer, *rect in obs_rects(real):
        for part in outside_parts(rect, width, height):
            owners = {name for name, shape in pin_shapes.get(layer, []) if touches(part, shape)}
            if len(owners) > 1:
                sys.exit(f"abstract_lef: a {layer} shape past the outline touches pins {sorted(owners)}")
            if not owners:
                owners = {net for net, box in supply if inside(part, box)}
                if len(owners) > 1:
                    sys.exit(f"abstract_lef: a {layer} shape past the outline lies in supplies {sorted(owners)}")
                if owners and not owners <= power_pins:
                    sys.exit(f"abstract_lef: supply {sorted(owners)} has no pin")
            if owners:
                pin_extra.setdefault(owners.pop(), []).append((layer, part))
            else:
                obs_extra.setdefault(layer, []).append(part)

    def add_to_pin(match):
        head, name, body, tail = match.groups()
        extra = pin_extra.get(name)
        if not extra:
            return match.group(0)
        lines = "".join(f"\n      LAYER {layer} ;\n        {fmt(part)}" for layer, part in extra)
        body = body.replace("\n    END", lines + "\n    END", 1)
        return head + body + tail

    text = pin_re.sub(add_to_pin, occupied)

    start = text.index("\n  OBS\n")
    end = text.index("\n  END\n", start)
    out_lines, layer, clipped = [], None, 0
    for line in text[start:end].split("\n"):
        found = LAYER.match(line)
        if found:
            if layer in obs_extra:
                out_lines += [f"     {fmt(part)}" for part in obs_extra.pop(layer)]
            layer = found.group(1)
        found = RECT.match(line)
        if found:
            x0, y0, x1, y1 = map(float, found.groups())
            box = (max(x0, 0.0), max(y0, 0.0), min(x1, width), min(y1, height))
            clipped += box != (x0, y0, x1, y1)
            line = f"     {fmt(box)}"
        out_lines.append(line)
    if layer in obs_extra:
        out_lines += [f"     {fmt(part)}" for part in obs_extra.pop(layer)]
    for layer, parts in obs_extra.items():
        out_lines.append(f"    LAYER {layer} ;")
        out_lines += [f"     {fmt(part)}" for part in parts]
    text = text[:start] + "\n".join(out_lines) + text[end:]
    with open(args.out, "w") as out:
        out.write(text)
    moved = sum(len(v) for v in pin_extra.values())
    kept = sum(1 for layer, *rect in obs_rects(text)) 
    print(f"{args.out}: {clipped} layer blocks clipped to {width} x {height}; "
          f"{moved} outside parts joined {len(pin_extra)} pins; {kept} obstruction rectangles")


if __name__ == "__main__":
    main()
