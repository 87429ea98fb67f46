#!/usr/bin/env python3
# ============================================================================
# decap_total.py  Block decap from cell counts and measured capacitance
# ============================================================================
# Usage: decap_total.py CAPACITANCE.txt LAYOUT.def
# CAPACITANCE.txt is the table that 'make decap-capacitance' prints; each
# decap cell of the DEF counts with its flavour's capacitance at 1 GHz.

import re
import sys
from collections import Counter


def read_capacitance(path):
    values = {}
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if words and words[0].startswith("DECAP"):
                if len(words) != 7:
                    raise SystemExit(f"decap-total: FAIL unparsed line: {line.strip()}")
                values[words[0]] = float(words[3])
    if not values:
        raise SystemExit(f"decap-total: FAIL no decap cell in {path}")
    return values


def count_cells(path):
    counts = Counter()
    with open(path) as handle:
        for line in handle:
            match = re.match(r"\s*-\s+\S+\s+(DECAP\S+)\s", line)
            if match:
                counts[match.group(1)] += 1
    return counts


def main():
    if len(sys.argv) != 3:
        raise SystemExit("usage: decap_total.py CAPACITANCE.txt LAYOUT.def")
    values = read_capacitance(sys.argv[1])
    counts = count_cells(sys.argv[2])
    if not counts:
        raise SystemExit(f"decap-total: FAIL no decap cell in {sys.argv[2]}")
    by_size = Counter()
    cells_by_size = Counter()
    for cell, count in counts.items():
        if cell not in values:
            raise SystemExit(f"decap-total: FAIL no capacitance for {cell}")
        size = cell.split("_")[0]
        by_size[size] += count * values[cell] / 1000.0
        cells_by_size[size] += count
    for size in sorted(by_size, key=lambda name: int(name[6:])):
        print(f"decap-total: {size:9s} {cells_by_size[size]:7,d} cells {by_size[size]:8.2f} pF")
    print(f"decap-total: total     {sum(cells_by_size.values()):7,d} cells {sum(by_size.values()):8.2f} pF")
    return 0


if __name__ == "__main__":
    sys.exit(main())
