#!/usr/bin/env python3
"""Utilization of the slice and of the top's west and east columns, from their DEFs."""
import argparse
import glob
import os
import re
import sys

# Fill and decap are what is left over, so they are not counted as used
FREE_CELLS = re.compile(r"^(FILLER|DECAP)")
COMPONENT = re.compile(
    r"^\s*-\s+(\S+)\s+(\S+)(?:.*?\+\s*(?:PLACED|FIXED|FIRM|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\w+))?")


def read_lef_sizes(paths):
    sizes, classes = {}, {}
    for path in paths:
        name = None
        for line in open(path):
            words = line.split()
            if len(words) >= 2 and words[0] in ("MACRO", "SITE"):
                name = words[1]
            elif name and len(words) >= 4 and words[0] == "SIZE":
                sizes[name] = (float(words[1]), float(words[3]))
            elif name and len(words) >= 2 and words[0] == "CLASS":
                classes[name] = words[1]
    return sizes, classes


class Def:
    def __init__(self, path):
        self.path = path
        self.units = None
        self.die = None
        self.rows = []
        self.components = []
        section = None
        statement = ""
        for line in open(path):
            if section is None:
                if line.startswith("UNITS DISTANCE MICRONS"):
                    self.units = float(line.split()[3])
                elif line.startswith("DIEAREA"):
                    values = [float(v) for v in re.findall(r"-?\d+", line)]
                    self.die = [v / self.units for v in values[:4]]
                elif line.startswith("ROW "):
                    words = line.split()
                    x, y, count, step = float(words[3]), float(words[4]), int(words[7]), float(words[11])
                    self.rows.append((words[2], x / self.units, y / self.units, count * step / self.units))
                elif line.startswith("COMPONENTS"):
                    section = "components"
                continue
            if line.startswith("END COMPONENTS"):
                break
            statement += line
            if statement.rstrip().endswith(";"):
                found = COMPONENT.match(statement.replace("\n", " "))
                if not found:
                    raise ValueError(f"{path}: unparsed component: {statement.strip()[:120]}")
                name, master, x, y, orient = found.groups()
                place = (float(x) / self.units, float(y) / self.units, orient) if x is not None else None
                self.components.append((name.replace("\\", ""), master, place))
                statement = ""
        if self.units is None or self.die is None or not self.rows or not self.components:
            raise ValueError(f"{path}: no units, die area, rows or components")


def footprint(sizes, master, orient):
    width, height = sizes[master]
    return (height, width) if orient in ("E", "W", "FE", "FW") else (width, height)


def area_in(box, boxes):
    """Overlap of box with a list of boxes."""
    total = 0.0
    for other in boxes:
        dx = min(box[2], other[2]) - max(box[0], other[0])
        dy = min(box[3], other[3]) - max(box[1], other[1])
        if dx > 0 and dy > 0:
            total += dx * dy
    return total


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--slice-def", required=True)
    parser.add_argument("--top-def", required=True)
    parser.add_argument("--lef", nargs="+", help="cell and SRAM LEFs; the platform's by default")
    parser.add_argument("--max-pct", type=float, default=54.0)
    parser.add_argument("--info", action="store_true",
                        help="print the shares without judging them, as for a later stage of the layout")
    args = parser.parse_args()

    platform = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7", "lef")
    lefs = args.lef or sorted(glob.glob(os.path.join(platform, "*.lef")))
    sizes, classes = read_lef_sizes(lefs)
    failed = 0

    def verdict(name, used, available, detail):
        nonlocal failed
        share = 100.0 * used / available
        if args.info:
            print(f"info utilization {name}: {share:.1f}% ({detail})")
            return
        ok = share <= args.max_pct
        failed += not ok
        print(f"{'PASS' if ok else 'FAIL'} utilization {name}: {share:.1f}% ({detail}; at most {args.max_pct:g}%)")

    try:
        part = Def(args.slice_def)
        top = Def(args.top_def)
    except (OSError, ValueError) as problem:
        print(f"FAIL utilization: {problem}")
        return 1

    # Slice: cells and SRAMs over the outline, the plan's measure, and cells alone over what the SRAMs leave
    unknown = sorted({m for _, m, _ in part.components if m not in sizes})
    if unknown:
        print(f"FAIL utilization: no LEF size for {len(unknown)} cells of the slice, first {unknown[:3]}")
        return 1
    macros = sum(sizes[m][0] * sizes[m][1] for _, m, _ in part.components if classes.get(m) == "BLOCK")
    cells = sum(sizes[m][0] * sizes[m][1] for _, m, _ in part.components
                if classes.get(m) != "BLOCK" and not FREE_CELLS.match(m))
    outline = (part.die[2] - part.die[0]) * (part.die[3] - part.die[1])
    verdict("slice", cells + macros, outline,
            f"cells {cells:.0f} um2 and SRAMs {macros:.0f} um2 in {outline:.0f} um2; "
            f"cells alone {100 * cells / (outline - macros):.1f}% of the {outline - macros:.0f} um2 beside the SRAMs")

    # Top columns: the rows west of the first slice and east of the last
    slice_size = (part.die[2] - part.die[0], part.die[3] - part.die[1])
    blocks = [(p[0], p[1], p[0] + slice_size[0], p[1] + slice_size[1])
              for _, m, p in top.components if m == "pbuf_slice" and p]
    if not blocks:
        print("FAIL utilization: the top DEF places no pbuf_slice")
        return 1
    sites = {site for site, *_ in top.rows}
    if not sites <= set(sizes):
        print(f"FAIL utilization: no LEF size for the row sites {sorted(sites - set(sizes))}")
        return 1
    rows = [(x, y, x + width, y + sizes[site][1]) for site, x, y, width in top.rows]
    core = (min(r[0] for r in rows), min(r[1] for r in rows), max(r[2] for r in rows), max(r[3] for r in rows))
    columns = {
        "west column": (core[0], core[1], min(b[0] for b in blocks), core[3]),
        "east column": (max(b[2] for b in blocks), core[1], core[2], core[3]),
    }
    unknown = sorted({m for _, m, _ in top.components if m not in sizes and m != "pbuf_slice"})
    if unknown:
        print(f"FAIL utilization: no LEF size for {len(unknown)} cells of the top, first {unknown[:3]}")
        return 1
    unplaced = [n for n, m, p in top.components if p is None and not FREE_CELLS.match(m)]
    if unplaced:
        print(f"FAIL utilization: {len(unplaced)} top cells unplaced, first {unplaced[:3]}")
        return 1
    placed = {name: [0, 0.0] for name in list(columns) + ["channels"]}
    for _, master, place in top.components:
        if master == "pbuf_slice" or FREE_CELLS.match(master):
            continue
        width, height = footprint(sizes, master, place[2])
        centre = (place[0] + width / 2, place[1] + height / 2)
        region = next((name for name, box in columns.items()
                       if box[0] <= centre[0] < box[2] and box[1] <= centre[1] < box[3]), "channels")
        placed[region][0] += 1
        placed[region][1] += width * height
    for name, box in columns.items():
        count, used = placed[name]
        available = area_in(box, rows)
        verdict(name, used, available,
                f"{count} cells, {used:.0f} um2 in {available:.0f} um2 of rows, x {box[0]:.2f} to {box[2]:.2f} um")
    count, used = placed["channels"]
    print(f"info utilization channels: {count} cells, {used:.0f} um2 between and around the slices")

    if args.info:
        return 0
    print(f"{failed} utilization checks failed" if failed else "All utilization checks passed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
