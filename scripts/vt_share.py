#!/usr/bin/env python3
"""Threshold-voltage share of the cells in an ASAP7 netlist."""

import argparse
import re
import sys
from collections import Counter

# Physical-only cells carry no logic and stay out of the count
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
CELL = re.compile(r"^\s*(\w+_ASAP7_75t_(L|R|SL|SRAM))\s+\\?\S+\s*\(", re.M)
NAMES = {"L": "LVT", "R": "RVT", "SL": "SLVT", "SRAM": "SRAM"}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("--max-slvt", type=float, help="fail above this SLVT share, in percent")
    args = parser.parse_args()

    with open(args.netlist) as handle:
        text = handle.read()
    counts = Counter()
    for match in CELL.finditer(text):
        if not PHYSICAL.match(match.group(1)):
            counts[NAMES[match.group(2)]] += 1
    total = sum(counts.values())
    if total == 0:
        sys.exit(f"vt_share: no ASAP7 cells found in {args.netlist}")

    print(f"vt_share: {args.netlist}")
    print(f"cells {total}")
    for flavour in ("LVT", "RVT", "SLVT", "SRAM"):
        if counts[flavour] or flavour != "SRAM":
            print(f"{flavour.lower()}_cells {counts[flavour]} ({100.0 * counts[flavour] / total:.1f}%)")
    share = 100.0 * counts["SLVT"] / total
    print(f"slvt_share_pct {share:.2f}")
    if args.max_slvt is not None and share > args.max_slvt:
        print(f"vt_share: FAIL, SLVT share {share:.2f}% is above {args.max_slvt}%")
        sys.exit(1)


if __name__ == "__main__":
    main()
