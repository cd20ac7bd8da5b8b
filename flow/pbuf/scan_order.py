#!/usr/bin/env python3
"""Write the shift order of the 32 scan chains from the top and slice netlists.

Each chain is traced from scan_in[k] through buffers (hold buffers too) and inverters, the top's
scan flops (SI to QN), the lockup latches (D to Q) and the slice's segment
(scan_in[j] to scan_out[j] in the slice netlist) to scan_out[k].
"""

import argparse
import re
import sys
from collections import defaultdict

INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.S | re.M)
PIN = re.compile(r"\.(\w+)\s*\(\s*(\{[^{}]*\}|\\\S+\s|[^()\s]+)\s*\)")
BIT = re.compile(r"\\\S+\s|[^,\s{}]+")


def clean(name):
    name = name.strip()
    return name[1:] if name.startswith("\\") else name


class Netlist:
    def __init__(self, path, module):
        text = open(path).read()
        start = re.search(r"^module\s+%s\b" % re.escape(module), text, re.M)
        if not start:
            sys.exit(f"{path}: no module {module}")
        body = text[start.end():text.index("endmodule", start.end())]
        self.cells = {}
        self.loads = defaultdict(list)
        self.aliases = defaultdict(list)
        for left, right in re.findall(r"^\s*assign\s+(\\\S+|\S+)\s*=\s*(\\\S+|[^;\s]+)\s*;", body, re.M):
            self.aliases[clean(right)].append(clean(left))
        for cell, name, pins in INSTANCE.findall(body):
            if cell in ("input", "output", "wire", "inout", "assign"):
                continue
            name = clean(name)
            connections = {}
            for pin, net in PIN.findall(pins):
                if net.startswith("{"):
                    # A bus of a block, most significant bit first
                    bits = BIT.findall(net)
                    for index, bit in enumerate(bits):
                        connections[f"{pin}[{len(bits) - 1 - index}]"] = clean(bit)
                else:
                    connections[pin] = clean(net)
            self.cells[name] = (cell, connections)
            for pin, net in connections.items():
                self.loads[net].append((name, pin))

    def output_net(self, name, pin):
        return self.cells[name][1][pin]


def is_input(cell, pin):
    if cell.startswith(("SDF", "DFF")):
        return pin in ("D", "SI", "SE", "CLK")
    if cell.startswith("DLL"):
        return pin in ("D", "CLK")
    if cell.startswith(("BUF", "INV", "HB")):
        return pin == "A"
    return None


def follow(netlist, net, stop):
    """Walk buffers and inverters from net to the single chain element that
    takes it: (kind, instance, pin, inversions on the way)."""
    found = []
    stack = [(net, 0)]
    seen = set()
    while stack:
        net, inversions = stack.pop()
        if net in seen:
            continue
        seen.add(net)
        if stop(net):
            found.append(("port", net, None, inversions))
        for alias in netlist.aliases.get(net, []):
            stack.append((alias, inversions))
        for name, pin in netlist.loads.get(net, []):
            cell = netlist.cells[name][0]
            # HB cells are the kit's hold buffers, which hold repair may use
            if cell.startswith(("BUF", "INV", "HB")) and pin == "A":
                stack.append((netlist.output_net(name, "Y"), inversions + cell.startswith("INV")))
            elif cell.startswith("SDF") and pin == "SI":
                found.append(("flop", name, pin, inversions))
            elif cell.startswith("DLL") and pin == "D":
                found.append(("latch", name, pin, inversions))
            elif pin.startswith("scan_in"):
                found.append(("slice", name, pin, inversions))
    if len(found) != 1:
        sys.exit(f"net {net}: {len(found)} chain elements found: {found[:4]}")
    return found[0]


def trace(netlist, start, end_port, slice_trace=None):
    """Elements from the net start to the net end_port, with the parity of the
    value at each element's scan input against the chain's input."""
    elements = []
    parity = 0
    net = start
    while True:
        kind, name, pin, inversions = follow(netlist, net, lambda n: n == end_port)
        parity ^= inversions & 1
        if kind == "port":
            return elements, parity
        if kind == "flop":
            elements.append((name, parity))
            net = netlist.output_net(name, "QN")
            parity ^= 1
        elif kind == "latch":
            elements.append((name, parity))
            net = netlist.output_net(name, "Q")
        else:
            segment = int(re.search(r"\[(\d+)\]", pin).group(1))
            inner, inner_parity = slice_trace(segment)
            elements += [(f"{name}/{inner_name}", parity ^ p) for inner_name, p in inner]
            parity ^= inner_parity
            net = netlist.output_net(name, f"scan_out[{segment}]")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--top", required=True, help="netlist of the routed top")
    parser.add_argument("--slice", required=True, help="netlist of the routed slice")
    parser.add_argument("--out", required=True)
    parser.add_argument("--chains", type=int, default=32)
    args = parser.parse_args()

    top = Netlist(args.top, "pbuf")
    part = Netlist(args.slice, "pbuf_slice")
    segments = {}

    def slice_trace(segment):
        if segment not in segments:
            segments[segment] = trace(part, f"scan_in[{segment}]", f"scan_out[{segment}]")
        return segments[segment]

    chains = [trace(top, f"scan_in[{k}]", f"scan_out[{k}]", slice_trace) for k in range(args.chains)]
    lengths = [sum(1 for name, _ in elements if "lockup" not in name) for elements, _ in chains]
    mean = sum(lengths) / len(lengths)

    with open(args.out, "w") as out:
        out.write("# pbuf scan chains in shift order, generated by flow/pbuf/scan_order.py from the\n")
        out.write("# routed top and slice netlists (make top-scan-order); not edited by hand.\n")
        out.write("# One line an element: chain, position from scan_in, instance, and the parity\n")
        out.write("# of the value at its scan input against the bit applied at scan_in (1: inverted).\n")
        out.write("# Lockup latches are listed and do not count as flops.\n")
        out.write(f"# flops per chain: mean {mean:.1f}, shortest {min(lengths)}, longest {max(lengths)}"
                  f" ({100 * (max(lengths) - mean) / mean:.2f}% over the mean)\n")
        for k, (elements, parity) in enumerate(chains):
            out.write(f"chain {k} flops {lengths[k]} elements {len(elements)} scan_out_parity {parity}\n")
            for position, (name, element_parity) in enumerate(elements):
                out.write(f"{k} {position} {name} {element_parity}\n")
    print(f"{args.out}: {len(chains)} chains, flops {min(lengths)} to {max(lengths)}, mean {mean:.1f}")


if __name__ == "__main__":
    main()
