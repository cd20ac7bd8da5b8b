#!/usr/bin/env python3
"""Hold a placed pbuf_slice DEF and its layout settings to the floorplan and scan targets."""
import argparse
import glob
import os
import re
import sys
from collections import defaultdict

CHAIN_PAIRS = [
    ("ig_in", "ig_out"),
    ("rd_out", "rd_in"),
    ("rt_in", "rt_out"),
    ("er_in", "er_out"),
    ("fs_out", "fs_in"),
]
NORTH_PREFIXES = ("cl_tx_", "cl_rx_")
MACRO_ORIENTATIONS = {"N", "FN"}  # R0 and MY
LAYER_ORDER = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9", "Pad"]
UTILIZATION_BOUNDS = (0.48, 0.62)
FOLLOW_CELLS = re.compile(r"^(BUF|HB\d|INV)")
EDGE_TOLERANCE = 0.5


def read_settings(path):
    settings = {}
    for line in open(path):
        found = re.match(r"\s*(?:export\s+)?(\w+)\s*[:?]?=\s*(.*?)\s*$", line)
        if found and not line.lstrip().startswith("#"):
            settings[found.group(1)] = found.group(2)
    return settings


def read_lef_sizes(paths):
    sizes, kinds = {}, {}
    for path in paths:
        name = None
        for line in open(path):
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                name = words[1]
            elif name and len(words) >= 4 and words[0] == "SIZE":
                sizes[name] = (float(words[1]), float(words[3]))
            elif name and len(words) >= 2 and words[0] == "CLASS":
                kinds[name] = words[1]
    return sizes, kinds


def statements(text, section):
    found = re.search(rf"^{section}\s+\d+\s*;(.*?)^END {section}", text, re.S | re.M)
    if not found:
        return []
    return [s.strip() for s in found.group(1).split(";") if s.strip().startswith("-")]


def unescape(name):
    return name.replace("\\", "")


def read_def(path):
    text = open(path).read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [float(v) / units for v in re.search(r"DIEAREA\s*\(\s*(\S+)\s+(\S+)\s*\)\s*\(\s*(\S+)\s+(\S+)\s*\)", text).groups()]
    components = {}
    for statement in statements(text, "COMPONENTS"):
        words = statement.split()
        placed = re.search(r"\+\s*(?:PLACED|FIXED|FIRM|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\w+)", statement)
        location = (float(placed.group(1)) / units, float(placed.group(2)) / units, placed.group(3)) if placed else None
        components[unescape(words[1])] = (words[2], location)
    pins = {}
    for statement in statements(text, "PINS"):
        name = unescape(statement.split()[1])
        layer = re.search(r"\+\s*LAYER\s+(\S+)", statement)
        placed = re.search(r"\+\s*(?:PLACED|FIXED|FIRM)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", statement)
        special = "USE POWER" in statement or "USE GROUND" in statement
        pins[name] = {
            "layer": layer.group(1) if layer else None,
            "at": (float(placed.group(1)) / units, float(placed.group(2)) / units) if placed else None,
            "supply": special,
        }
    nets = {}
    for statement in statements(text, "NETS"):
        name = unescape(statement.split()[1])
        nets[name] = [(unescape(a), b) for a, b in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", statement.split("+")[0])]
    special_layers = set(re.findall(r"(?:ROUTED|NEW|FIXED)\s+(M\d|Pad)\b", text.split("SPECIALNETS")[-1])) if "SPECIALNETS" in text else set()
    return die, components, pins, nets, special_layers


class Report:
    def __init__(self):
        self.failed = 0

    def check(self, name, ok, detail):
        print(f"{'PASS' if ok else 'FAIL'} {name}: {detail}")
        if not ok:
            self.failed += 1


def bus_bits(pins, name):
    bits = {}
    for pin in pins:
        found = re.fullmatch(rf"{re.escape(name)}(?:\[(\d+)\])?", pin)
        if found:
            bits[int(found.group(1) or 0)] = pin
    return bits


def next_in_chain(net, nets, components, terminal_of):
    """The scan input or scan output that a net reaches, through buffers and inverters that repair added."""
    queue, seen = [net], {net}
    while queue:
        current = queue.pop(0)
        for inst, pin in nets.get(current, []):
            if inst == "PIN" and pin.startswith("scan_out"):
                return ("PIN", pin)
            master = components.get(inst, ("", None))[0]
            if pin == "SI" and master.startswith("SDF"):
                return (inst, pin)
            if pin == "A" and FOLLOW_CELLS.match(master):
                follow = terminal_of.get((inst, "Y"))
                if follow and follow not in seen:
                    seen.add(follow)
                    queue.append(follow)
    return None


def trace_chain(start_net, nets, components, terminal_of):
    """Follow a chain from the net of its scan input; return the flops in order and the port it ends on."""
    flops = []
    net = start_net
    while len(flops) <= len(components):
        found = next_in_chain(net, nets, components, terminal_of)
        if found is None:
            return flops, []
        inst, pin = found
        if inst == "PIN":
            return flops, [pin]
        flops.append(inst)
        net = terminal_of.get((inst, "QN"))
    return flops, []


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--config", required=True)
    parser.add_argument("--lef", action="append", default=[])
    args = parser.parse_args()

    settings = read_settings(args.config)
    platform = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7", "lef")
    sizes, kinds = read_lef_sizes(args.lef or sorted(glob.glob(os.path.join(platform, "*.lef"))))
    die, components, pins, nets, special_layers = read_def(args.def_file)
    width, height = die[2] - die[0], die[3] - die[1]
    report = Report()

    # Utilization
    macros = {n: c for n, c in components.items() if kinds.get(c[0]) == "BLOCK"}
    cell_area = sum(
        sizes[m][0] * sizes[m][1]
        for n, (m, _) in components.items()
        if n not in macros and m in sizes and not re.match(r"(FILLER|DECAP)", m)
    )
    macro_area = sum(sizes[m][0] * sizes[m][1] for m, _ in macros.values())
    utilization = (cell_area + macro_area) / (width * height)
    low, high = UTILIZATION_BOUNDS
    report.check("utilization", low <= utilization <= high,
                 f"{utilization:.1%} (cells {cell_area:.0f} um2, macros {macro_area:.0f} um2, core {width * height:.0f} um2; bound {low:.0%} to {high:.0%})")

    # Macros
    bad = [f"{n} {c[1][2] if c[1] else 'unplaced'}" for n, c in macros.items() if not c[1] or c[1][2] not in MACRO_ORIENTATIONS]
    report.check("macro orientation", not bad and macros, f"{len(macros)} macros, R0 or MY" + (f"; wrong: {', '.join(bad)}" if bad else ""))

    halo_x = float(settings.get("MACRO_ROWS_HALO_X", "2"))
    halo_y = float(settings.get("MACRO_ROWS_HALO_Y", "2"))
    boxes = []
    for name, (master, place) in macros.items():
        if place:
            w, h = sizes[master]
            if place[2] in ("E", "W", "FE", "FW"):
                w, h = h, w
            boxes.append((name, place[0], place[1], place[0] + w, place[1] + h))
    outside = [b[0] for b in boxes if b[1] < die[0] - 1e-6 or b[2] < die[1] - 1e-6 or b[3] > die[2] + 1e-6 or b[4] > die[3] + 1e-6]
    overlaps = [f"{a[0]}/{b[0]}" for i, a in enumerate(boxes) for b in boxes[i + 1:]
                if a[1] < b[3] - 1e-6 and b[1] < a[3] - 1e-6 and a[2] < b[4] - 1e-6 and b[2] < a[4] - 1e-6]
    report.check("macro legality", not outside and not overlaps,
                 f"inside the die and apart" + (f"; outside: {outside}; overlapping: {overlaps}" if outside or overlaps else ""))
    intruders = []
    for name, (master, place) in components.items():
        if name in macros or not place or master not in sizes or re.match(r"(FILLER|DECAP|TAPCELL)", master):
            continue
        w, h = sizes[master]
        for box in boxes:
            if place[0] < box[3] + halo_x and place[0] + w > box[1] - halo_x and place[1] < box[4] + halo_y and place[1] + h > box[2] - halo_y:
                intruders.append(f"{name} at {box[0]}")
                break
    report.check("macro keep-out", not intruders,
                 f"no cell within {halo_x} x {halo_y} um of a macro" + (f"; {len(intruders)} inside, first {intruders[:3]}" if intruders else ""))

    # Pin sides
    problems = []
    pairs = 0
    for west, east in CHAIN_PAIRS:
        west_bits, east_bits = bus_bits(pins, west), bus_bits(pins, east)
        if set(west_bits) != set(east_bits):
            problems.append(f"{west}/{east} widths differ")
        for bit in sorted(set(west_bits) & set(east_bits)):
            a, b = pins[west_bits[bit]], pins[east_bits[bit]]
            pairs += 1
            if not a["at"] or not b["at"]:
                problems.append(f"{west_bits[bit]} unplaced")
            elif abs(a["at"][0] - die[0]) > EDGE_TOLERANCE or abs(b["at"][0] - die[2]) > EDGE_TOLERANCE:
                problems.append(f"{west_bits[bit]} not west or {east_bits[bit]} not east")
            elif abs(a["at"][1] - b["at"][1]) > 1e-6 or a["layer"] != b["layer"]:
                problems.append(f"{west_bits[bit]} and {east_bits[bit]} at {a['at'][1]:.3f}/{b['at'][1]:.3f} on {a['layer']}/{b['layer']}")
            elif a["layer"] not in ("M4", "M6"):
                problems.append(f"{west_bits[bit]} on {a['layer']}")
    report.check("chain pins", pairs > 0 and not problems,
                 f"{pairs} west/east pairs at equal heights on M4 or M6" + (f"; {len(problems)} wrong, first {problems[:3]}" if problems else ""))

    north = [p for p in pins if p.startswith(NORTH_PREFIXES)]
    wrong = [p for p in north if not pins[p]["at"] or abs(pins[p]["at"][1] - die[3]) > EDGE_TOLERANCE]
    report.check("cluster pins", north and not wrong, f"{len(north)} on the north edge" + (f"; elsewhere: {wrong[:3]}" if wrong else ""))

    clock = pins.get("clk")
    middle = clock and clock["at"] and abs(clock["at"][1] - die[1]) <= EDGE_TOLERANCE and abs(clock["at"][0] - (die[0] + die[2]) / 2) <= 0.05 * width
    report.check("clock pin", bool(middle), f"clk at {clock['at'] if clock else None}, middle of the south edge within 5% of the width")

    chain_names = {b for pair in CHAIN_PAIRS for name in pair for b in bus_bits(pins, name).values()}
    rest = [p for p in pins if p not in chain_names and p not in north and p != "clk" and not pins[p]["supply"]]
    wrong = [p for p in rest if not pins[p]["at"] or abs(pins[p]["at"][1] - die[1]) > EDGE_TOLERANCE]
    report.check("other pins", not wrong, f"{len(rest)} on the south edge" + (f"; elsewhere: {wrong[:3]}" if wrong else ""))

    # Routing layers
    top = settings.get("MAX_ROUTING_LAYER", "")
    used = {p["layer"] for p in pins.values() if p["layer"]} | special_layers
    limit = LAYER_ORDER.index("M6")
    above = sorted(l for l in used | {top} if l in LAYER_ORDER and LAYER_ORDER.index(l) > limit)
    report.check("routing layers", top == "M6" and not above, f"MAX_ROUTING_LAYER {top or 'unset'}, pins and supply on {sorted(used)}" + (f"; above M6: {above}" if above else ""))

    # Scan chains
    terminal_of = {}
    for net, terminals in nets.items():
        for terminal in terminals:
            terminal_of[terminal] = net
    scan_in = bus_bits(pins, "scan_in")
    expected = int(settings.get("SLICE_SCAN_CHAINS", "4"))
    lengths, problems, stitched = [], [], set()
    for index in sorted(scan_in):
        start = terminal_of.get(("PIN", scan_in[index]))
        flops, ends = trace_chain(start, nets, components, terminal_of) if start else ([], [])
        lengths.append(len(flops))
        stitched.update(flops)
        if ends != [f"scan_out[{index}]"] and not (ends == ["scan_out"] and expected == 1):
            problems.append(f"chain {index} ends on {ends or 'nothing'}")
    scan_flops = {n for n, (m, _) in components.items() if m.startswith("SDF")}
    plain_flops = sorted(n for n, (m, _) in components.items() if m.startswith("DFF"))
    if scan_flops - stitched:
        problems.append(f"{len(scan_flops - stitched)} scan flops on no chain")
    if plain_flops:
        problems.append(f"{len(plain_flops)} flops not swapped, first {plain_flops[:2]}")
    even = lengths and max(lengths) - min(lengths) <= 1
    report.check("scan chains", len(lengths) == expected and even and not problems,
                 f"{len(lengths)} chains of {lengths} flops, expected {expected} within one flop" + (f"; {problems}" if problems else ""))

    print(f"{report.failed} checks failed" if report.failed else "All floorplan checks passed")
    return 1 if report.failed else 0


if __name__ == "__main__":
    sys.exit(main())
