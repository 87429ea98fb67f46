#!/usr/bin/env python3
# ============================================================================
# retime_classes.py  Failing endpoints of a re-timed layout by class
# ============================================================================

import collections
import re
import sys


def unit(pin):
    name = pin.split("/")[0]
    parts = name.split(".")
    if len(parts) == 1:
        return "port " + re.sub(r"\d+", "N", re.sub(r"\[.*", "", name))
    unit_name = re.sub(r"\[\d+\]", "[N]", parts[0])
    if unit_name.startswith(("g_port", "g_ingress")):
        unit_name += "." + parts[1]
    return unit_name


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: retime_classes.py ENDPOINTS.txt BELOW_PS")
    below = float(sys.argv[2])
    classes = collections.defaultdict(list)
    with open(sys.argv[1]) as handle:
        for line in handle:
            if line.startswith("#") or not line.strip():
                continue
            fields = line.split()
            if len(fields) != 3:
                sys.exit(f"retime-classes: unparsed line: {line.strip()}")
            slack, start, end = float(fields[0]), fields[1], fields[2]
            classes[(unit(start), unit(end))].append(slack)
    if not classes:
        print("retime-classes: no endpoint in the list")
        return
    print(f"{'worst_ps':>9} {'below':>6} {'listed':>6}  class")
    for (start, end), slacks in sorted(classes.items(), key=lambda item: min(item[1])):
        failing = sum(1 for slack in slacks if slack < below)
        print(f"{min(slacks):9.1f} {failing:6d} {len(slacks):6d}  {start} to {end}")


if __name__ == "__main__":
    main()
