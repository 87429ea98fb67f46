#!/usr/bin/env python3
# ============================================================================
# derate_view.py  Block derate on a timing view's delay arcs
# ============================================================================

import argparse
import os
import re
import sys

GENERATOR = "flow/derate_view.py"

# Delay arcs by timing type; a rising_edge group with an sdf_cond holds the
# early times, one without it the late times
DELAY_TYPES = {"rising_edge", "falling_edge", "min_clock_tree_path", "max_clock_tree_path"}
CHECK_TYPES = {"setup_rising", "setup_falling", "hold_rising", "hold_falling", "recovery_rising",
               "recovery_falling", "removal_rising", "removal_falling", "min_pulse_width",
               "minimum_period", "skew_rising", "skew_falling", "non_seq_setup_rising",
               "non_seq_hold_rising"}

TABLE = re.compile(r"(\b(?:cell_rise|cell_fall)\s*\([^)]*\)\s*\{)(.*?)(\})", re.S)
VALUES = re.compile(r"(\bvalues\s*\()(.*?)(\)\s*;)", re.S)
NUMBER = re.compile(r"-?\d+(?:\.\d*)?(?:[eE][-+]?\d+)?")
QUOTED = re.compile(r'"(?:[^"\\]|\\.)*"')


def arguments():
    parser = argparse.ArgumentParser()
    parser.add_argument("--model", required=True, help="view as the timing model writer gave it")
    parser.add_argument("--sdc", required=True, help="constraints that the view was written from")
    parser.add_argument("--out", required=True, help="derated view")
    return parser.parse_args()


def fail(text):
    print(f"derate-view: FAIL {text}")
    sys.exit(1)


# ---------------------------------------------------------------- derate

# Only the plain block-wide factors are taken. The register files' own
# factors need no place in the view, because the timing session stops
# when a register file lies on a path of an output.
def block_derate(path):
    with open(path) as handle:
        text = handle.read()
    found = {}
    for side, factor in re.findall(r"^\s*set_timing_derate\s+-(early|late)\s+([\d.]+)\s*$", text, re.M):
        if side in found and found[side] != float(factor):
            fail(f"{path} sets two block {side} derates, {found[side]:g} and {factor}")
        found[side] = float(factor)
    for side in ("early", "late"):
        if side not in found:
            fail(f"{path} sets no block {side} derate")
    return found


# ---------------------------------------------------------------- arcs

def scale_values(text, factor):
    def number(match):
        return f"{float(match.group(0)) * factor:.3f}".rstrip("0").rstrip(".")

    def quoted(match):
        return NUMBER.sub(number, match.group(0))

    def values(match):
        return match.group(1) + QUOTED.sub(quoted, match.group(2)) + match.group(3)

    def table(match):
        return match.group(1) + VALUES.sub(values, match.group(2)) + match.group(3)

    return TABLE.subn(table, text)


def attribute(text, name):
    match = re.search(rf"^\s*{name}\s*:\s*\"?([^\";]*)\"?\s*;", text, re.M)
    return match.group(1).strip() if match else None


def main():
    options = arguments()
    factors = block_derate(options.sdc)
    with open(options.model) as handle:
        lines = handle.read().split("\n")
    if any(GENERATOR in line for line in lines[:5]):
        fail(f"{options.model} is derated already")

    output = []
    sides = {}
    counts = {"early": 0, "late": 0}
    pin = None
    index = 0
    while index < len(lines):
        line = lines[index]
        match = re.match(r'\s*pin\s*\(\s*"?([^")]+)"?\s*\)\s*\{', line)
        if match:
            pin = match.group(1)
        if not re.match(r"\s*timing\s*\(\s*\)\s*\{", line):
            output.append(line)
            index += 1
            continue

        # One timing group, up to its closing brace
        depth = 0
        group = []
        while index < len(lines):
            plain = QUOTED.sub("", lines[index])
            depth += plain.count("{") - plain.count("}")
            group.append(lines[index])
            index += 1
            if depth == 0:
                break
        if depth:
            fail(f"{options.model} ends inside a timing group of pin {pin}")
        text = "\n".join(group)
        kind = attribute(text, "timing_type") or "combinational"
        if kind in CHECK_TYPES:
            output.extend(group)
            continue
        if kind not in DELAY_TYPES:
            fail(f"pin {pin} has a {kind} arc, which this script does not derate")
        if kind in ("rising_edge", "falling_edge"):
            side = "early" if attribute(text, "sdf_cond") is not None else "late"
            sides.setdefault((pin, attribute(text, "related_pin"), kind), set()).add(side)
        else:
            side = "early" if kind.startswith("min") else "late"
        text, tables = scale_values(text, factors[side])
        if not tables:
            fail(f"pin {pin} has a {kind} arc without a delay table")
        counts[side] += 1
        output.extend(text.split("\n"))

    unpaired = [key for key, found in sides.items() if found != {"early", "late"}]
    if unpaired:
        pin, related, kind = unpaired[0]
        fail(f"{len(unpaired)} clock to output arcs lack an early or a late group, first {pin} from {related}")
    if not sides:
        fail(f"{options.model} holds no clock to output arc")

    # The header names the generator after the writer's own first line
    note = (f"/* Clock to output and clock tree arcs derated by {GENERATOR}: "
            f"late {factors['late']:g}, early {factors['early']:g}, from {os.path.basename(options.sdc)} */")
    at = 1 if output and output[0].startswith("/*") else 0
    output.insert(at, note)
    with open(options.out, "w") as handle:
        handle.write("\n".join(output))
    print(f"derate-view: {options.out}, {counts['late']} late arcs by {factors['late']:g}, "
          f"{counts['early']} early arcs by {factors['early']:g}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
