#!/usr/bin/env python3
# ============================================================================
# ir_rails.py  Static drop of each rail against its own bar
# ============================================================================

import json
import re
import sys

# The locked limit holds both rails to 2.55%; the specification also holds
# VSS to 2.30%, so that the die grid keeps 0.70% of it
BARS = {"VDD": 2.55, "VSS": 2.30}


def main():
    if len(sys.argv) != 2:
        sys.exit("usage: ir_rails.py REPORT.json")
    with open(sys.argv[1]) as handle:
        report = json.load(handle)
    check = report.get("checks", {}).get("ir")
    if not check or not check.get("items"):
        print("ir-rails: FAIL the report holds no IR drop")
        return 1
    drops = {}
    for item in check["items"]:
        name = item.get("name", "")
        found = re.match(r"([\d.]+) %", item.get("text", ""))
        if not name.startswith("drop/") or not found:
            print(f"ir-rails: FAIL unparsed item {name}: {item.get('text', '')}")
            return 1
        drops[name.split("/", 1)[1]] = float(found.group(1))
    faults = 0
    for rail, bar in BARS.items():
        if rail not in drops:
            print(f"ir-rails: FAIL no drop for {rail}")
            faults += 1
        elif drops[rail] > bar:
            print(f"ir-rails: FAIL {rail} drops {drops[rail]:.2f}%, over {bar:.2f}%")
            faults += 1
        else:
            print(f"ir-rails: {rail} drops {drops[rail]:.2f}%, at most {bar:.2f}%")
    if faults:
        return 1
    print("ir-rails: PASS every rail within its bar")
    return 0


if __name__ == "__main__":
    sys.exit(main())
