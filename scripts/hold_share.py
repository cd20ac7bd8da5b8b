#!/usr/bin/env python3
"""Share of the standard-cell area taken by hold buffers in a placed or routed DEF."""

import argparse
import gzip
import re
import sys

PHYSICAL_ONLY = re.compile(r"^(TAPCELL|FILLER|FILLERxp|DECAP)")


def open_text(path):
    if path.endswith(".gz"):
        return gzip.open(path, "rt")
    return open(path)


def read_macros(lef_paths):
    sizes = {}
    classes = {}
    for path in lef_paths:
        name = None
        with open_text(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    name = words[1]
                elif name and words[0] == "CLASS":
                    classes[name] = " ".join(words[1:]).rstrip(" ;")
                elif name and words[0] == "SIZE":
                    sizes[name] = float(words[1]) * float(words[3])
                elif name and words[0] == "END" and len(words) > 1 and words[1] == name:
                    name = None
    return sizes, classes


def read_components(def_path):
    components = []
    inside = False
    with open_text(def_path) as design:
        text = ""
        for line in design:
            if line.startswith("COMPONENTS"):
                inside = True
                continue
            if line.startswith("END COMPONENTS"):
                break
            if not inside:
                continue
            text += line
            if ";" in line:
                words = text.split()
                if words and words[0] == "-":
                    components.append((words[1], words[2]))
                text = ""
    return components


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--lef", nargs="+", required=True, help="cell and macro LEF files")
    parser.add_argument("--pattern", default=r"^hold\d+$", help="instance names of hold buffers")
    parser.add_argument("--limit", type=float, default=10.0, help="highest share in percent")
    args = parser.parse_args()

    sizes, classes = read_macros(args.lef)
    pattern = re.compile(args.pattern)
    total = 0.0
    hold = 0.0
    cells = 0
    hold_cells = 0
    unknown = set()
    for name, master in read_components(args.def_path):
        if master not in sizes:
            unknown.add(master)
            continue
        if classes.get(master) != "CORE" or PHYSICAL_ONLY.match(master):
            continue
        cells += 1
        total += sizes[master]
        if pattern.match(name):
            hold_cells += 1
            hold += sizes[master]

    if unknown:
        print("masters without a LEF size: " + " ".join(sorted(unknown)), file=sys.stderr)
        return 2
    if total == 0:
        print("no standard cells found", file=sys.stderr)
        return 2
    share = 100.0 * hold / total
    print(f"standard cells {cells}, {total:.1f} um2")
    print(f"hold buffers {hold_cells}, {hold:.1f} um2")
    print(f"hold share {share:.1f}% (limit {args.limit:.1f}%)")
    return 0 if share <= args.limit else 1


if __name__ == "__main__":
    sys.exit(main())
