#!/usr/bin/env python3
# ============================================================================
# slvt_share.py  Share of SLVT cells in a placed design
# ============================================================================

import re
import sys

LIMIT_PCT = 25.0

# Physical-only cells carry no logic and are not counted
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP|FILLERxp5)")
FLAVOUR = re.compile(r"_ASAP7_75t_(SL|L|R|SRAM)$")


def read_components(path):
    masters = []
    in_components = False
    with open(path) as handle:
        for line in handle:
            text = line.strip()
            if text.startswith("COMPONENTS "):
                in_components = True
                continue
            if text.startswith("END COMPONENTS"):
                in_components = False
                continue
            if in_components and text.startswith("- "):
                fields = text.split()
                if len(fields) < 3:
                    raise SystemExit(f"slvt_share: unparsed component line: {text}")
                masters.append(fields[2])
    return masters


def main():
    if len(sys.argv) != 2:
        raise SystemExit("usage: slvt_share.py DESIGN.def")
    masters = read_components(sys.argv[1])
    if not masters:
        raise SystemExit("slvt_share: no COMPONENTS section found")

    counts = {"SL": 0, "L": 0, "R": 0, "SRAM": 0}
    macros = 0
    for master in masters:
        if PHYSICAL.match(master):
            continue
        flavour = FLAVOUR.search(master)
        if flavour is None:
            macros += 1
            continue
        counts[flavour.group(1)] += 1

    cells = sum(counts.values())
    if cells == 0:
        raise SystemExit("slvt_share: no standard cells found")
    share = 100.0 * counts["SL"] / cells

    print(f"cells {cells}  SLVT {counts['SL']}  LVT {counts['L']}  RVT {counts['R']}  macros {macros}")
    print(f"FIGURE slvt_share_pct {share:.2f}")
    if share > LIMIT_PCT:
        print(f"FAIL: SLVT share {share:.2f}% is over {LIMIT_PCT}%")
        return 1
    print("PASS: SLVT share within limit")
    return 0


if __name__ == "__main__":
    sys.exit(main())
