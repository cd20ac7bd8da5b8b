#!/usr/bin/env python3
"""Share of SLVT standard cells in a placed or routed DEF."""
import argparse
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("def_file")
parser.add_argument("--max-pct", type=float, default=28.0)
args = parser.parse_args()

# cells that are not logic: taps, fill, decap and macros
skip = re.compile(r"TAPCELL|FILLER|DECAP|^fakeram|^pbuf_slice$")
flavour = {"_SL": "SLVT", "_L": "LVT", "_R": "RVT"}
counts = {"SLVT": 0, "LVT": 0, "RVT": 0}

in_components = False
seen = False
with open(args.def_file) as stream:
    for line in stream:
        if line.startswith("COMPONENTS"):
            in_components = True
            seen = True
            continue
        if line.startswith("END COMPONENTS"):
            break
        if not in_components:
            continue
        match = re.match(r"\s*-\s+\S+\s+(\S+)", line)
        if not match:
            continue
        master = match.group(1)
        if skip.search(master):
            continue
        suffix = re.search(r"(_SL|_L|_R)$", master)
        if not suffix:
            print(f"FAIL unknown cell flavour: {master}")
            sys.exit(1)
        counts[flavour[suffix.group(1)]] += 1

total = sum(counts.values())
if not seen or total == 0:
    print(f"FAIL no standard cells found in {args.def_file}")
    sys.exit(1)

share = 100.0 * counts["SLVT"] / total
verdict = "PASS" if share <= args.max_pct else "FAIL"
print(f"{verdict} SLVT share: {share:.1f}% of {total} cells "
      f"(SLVT {counts['SLVT']}, LVT {counts['LVT']}, RVT {counts['RVT']}; at most {args.max_pct}%)")
sys.exit(0 if verdict == "PASS" else 1)
