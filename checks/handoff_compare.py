#!/usr/bin/env python3
# ============================================================================
# handoff_compare.py  Timing view arcs against flat timing of the block
# ============================================================================

import argparse
import bisect
import re
import sys

TOKEN = re.compile(r'"(?:[^"\\]|\\.)*"|/\*.*?\*/|\\\n|[{}();:,]|[^\s{}();:,"\\]+', re.S)

ARC_NAMES = {"setup": "setup", "hold": "hold", "late": "clock to output, late", "early": "clock to output, early",
             "tree_late": "clock tree, late", "tree_early": "clock tree, early"}
EARLY = ("early", "tree_early")


def arguments():
    parser = argparse.ArgumentParser()
    parser.add_argument("--view", required=True, help="timing view of the block")
    parser.add_argument("--flat", required=True, help="arcs measured by flat timing")
    parser.add_argument("--cell", required=True)
    parser.add_argument("--corner", required=True)
    parser.add_argument("--tolerance", type=float, default=5.0, help="ps")
    parser.add_argument("--table", required=True, help="file for the table")
    return parser.parse_args()


def fail(text):
    print(f"handoff-compare: FAIL {text}")
    sys.exit(1)


# ---------------------------------------------------------------- Liberty

class Group:
    def __init__(self, kind, names):
        self.kind = kind
        self.names = names
        self.attributes = {}
        self.complex = {}
        self.groups = []

    def children(self, kind):
        return [group for group in self.groups if group.kind == kind]


def tokens_of(path):
    with open(path) as handle:
        text = handle.read()
    return [token for token in TOKEN.findall(text) if not token.startswith("/*") and token != "\\\n"]


def parse_group(tokens, position, group):
    while position < len(tokens):
        name = tokens[position]
        if name == "}":
            return position + 1
        after = tokens[position + 1]
        if after == ":":
            end = tokens.index(";", position + 2)
            group.attributes[name] = " ".join(tokens[position + 2:end]).strip('"')
            position = end + 1
            continue
        if after != "(":
            raise ValueError(f"unexpected '{after}' after '{name}'")
        close = tokens.index(")", position + 2)
        arguments = [token.strip('"') for token in tokens[position + 2:close] if token != ","]
        if tokens[close + 1] == "{":
            child = Group(name, arguments)
            group.groups.append(child)
            position = parse_group(tokens, close + 2, child)
        else:
            group.complex[name] = arguments
            position = close + 2 if tokens[close + 1] == ";" else close + 1
    return position


def read_view(path, cell_name):
    tokens = tokens_of(path)
    if tokens[:1] != ["library"]:
        fail(f"{path} is no Liberty library")
    root = Group("root", [])
    try:
        parse_group(tokens, 0, root)
    except (ValueError, IndexError) as error:
        fail(f"{path} could not be read: {error}")
    library = root.children("library")[0]
    templates = {group.names[0]: group for group in library.children("lu_table_template")}
    cells = [group for group in library.children("cell") if group.names == [cell_name]]
    if not cells:
        fail(f"{path} has no cell {cell_name}")
    pins = {}
    stack = [cells[0]]
    while stack:
        group = stack.pop()
        for child in group.groups:
            if child.kind == "pin":
                pins[child.names[0]] = child
            elif child.kind == "bus":
                stack.append(child)
    return templates, pins


def numbers(arguments):
    return [float(value) for text in arguments for value in text.split(",") if value.strip()]


# Linear in each variable, and beyond the ends along the end segment
def interpolate(axis, values, point):
    if len(axis) == 1:
        return values[0]
    index = min(max(bisect.bisect_right(axis, point) - 1, 0), len(axis) - 2)
    share = (point - axis[index]) / (axis[index + 1] - axis[index])
    return values[index] + share * (values[index + 1] - values[index])


def look_up(table, templates, inputs):
    template = templates.get(table.names[0]) if table.names else None
    values = numbers(table.complex.get("values", []))
    if table.names and table.names[0] == "scalar":
        return values[0]
    if template is None:
        raise ValueError(f"no template {table.names}")
    variables = [template.attributes.get(f"variable_{n}") for n in (1, 2) if f"variable_{n}" in template.attributes]
    axes = [numbers(table.complex.get(f"index_{n}") or template.complex[f"index_{n}"]) for n in range(1, len(variables) + 1)]
    points = [inputs[variable] for variable in variables]
    if len(axes) == 1:
        return interpolate(axes[0], values, points[0])
    width = len(axes[1])
    rows = [interpolate(axes[1], values[row * width:(row + 1) * width], points[1]) for row in range(len(axes[0]))]
    return interpolate(axes[0], rows, points[0])


def view_value(pins, templates, port, clock, kind, transition, clock_slew, data_slew, load):
    pin = pins.get(port)
    if pin is None:
        return None, "no pin"
    timings = [group for group in pin.children("timing") if group.attributes.get("related_pin") == clock]
    if kind in ("tree_late", "tree_early"):
        side = "min" if kind == "tree_early" else "max"
        wanted = [group for group in pin.children("timing")
                  if group.attributes.get("timing_type") == f"{side}_clock_tree_path"]
        table_kind = f"cell_{transition}"
    elif kind in ("setup", "hold"):
        wanted = [group for group in timings if group.attributes.get("timing_type") == f"{kind}_rising"]
        table_kind = f"{transition}_constraint"
    else:
        # Early times stand in the groups with a condition. A view without
        # such groups gives one figure for both.
        edges = [group for group in timings if group.attributes.get("timing_type") == "rising_edge"]
        early = [group for group in edges if "sdf_cond" in group.attributes]
        late = [group for group in edges if "sdf_cond" not in group.attributes]
        wanted = (early or late) if kind == "early" else late
        table_kind = f"cell_{transition}"
    tables = [table for group in wanted for table in group.children(table_kind)]
    if not tables:
        return None, f"no {table_kind} arc from {clock}"
    capacitance = float(pin.attributes.get("capacitance", "0"))
    inputs = {
        "related_pin_transition": clock_slew,
        "constrained_pin_transition": data_slew,
        "input_net_transition": clock_slew,
        "total_output_net_capacitance": capacitance + load,
    }
    results = [look_up(table, templates, inputs) for table in tables]
    chosen = min(results) if kind in EARLY else max(results)
    return chosen, ""


# ---------------------------------------------------------------- flat figures

def read_flat(path):
    arcs = []
    with open(path) as handle:
        for line in handle:
            if line.startswith("#") or not line.strip():
                continue
            words = line.split()
            if len(words) != 10:
                fail(f"unparsed line in {path}: {line.strip()}")
            interface, port, clock, kind, transition = words[:5]
            value, clock_slew, data_slew, load = (float(word) for word in words[5:9])
            arcs.append((interface, port, clock, kind, transition, value, clock_slew, data_slew, load, words[9]))
    if not arcs:
        fail(f"{path} holds no arc")
    return arcs


# ---------------------------------------------------------------- table

def main():
    options = arguments()
    templates, pins = read_view(options.view, options.cell)
    arcs = read_flat(options.flat)

    # One row for each port and arc, at the transition that flat timing
    # finds worst
    worst = {}
    for arc in arcs:
        interface, port, clock, kind, transition, value = arc[:6]
        key = (interface, port, clock, kind)
        better = (lambda new, old: new < old) if kind in EARLY else (lambda new, old: new > old)
        if key not in worst or better(value, worst[key][5]):
            worst[key] = arc

    rows = []
    faults = []
    for key, arc in worst.items():
        interface, port, clock, kind, transition, flat, clock_slew, data_slew, load = arc[:9]
        view, missing = view_value(pins, templates, port, clock, kind, transition, clock_slew, data_slew, load)
        if view is None:
            faults.append(f"{port} {ARC_NAMES[kind]}: {missing} in the view")
            continue
        difference = view - flat
        rows.append((interface, port, ARC_NAMES[kind], transition, view, flat, difference))
        if abs(difference) > options.tolerance:
            faults.append(f"{port} {ARC_NAMES[kind]}: the view gives {view:.1f} ps, flat timing {flat:.1f} ps, "
                          f"{difference:+.1f} ps apart")

    header = ("Interface", "Port", "Arc", "Edge", "View (ps)", "Flat (ps)", "Difference (ps)")
    cells = [[f"{cell:.1f}" if isinstance(cell, float) else cell for cell in row] for row in rows]
    widths = [max([len(header[n])] + [len(row[n]) for row in cells]) for n in range(len(header))]
    lines = [f"Corner {options.corner}, view {options.view}. Every arc of the view is taken as it stands, "
             f"against flat timing under the block's derate.", ""]
    rule = "  ".join("=" * width for width in widths)
    lines += [rule, "  ".join(text.ljust(width) for text, width in zip(header, widths)), rule]
    for row in cells:
        lines.append("  ".join(text.ljust(width) if n < 4 else text.rjust(width)
                               for n, (text, width) in enumerate(zip(row, widths))))
    lines.append(rule)
    with open(options.table, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(lines))

    largest = max((abs(row[6]) for row in rows), default=0.0)
    print(f"handoff-compare: {options.corner}, {len(rows)} arcs, largest difference {largest:.1f} ps, "
          f"table in {options.table}")
    for fault in faults:
        print(f"handoff-compare: FAIL {fault}")
    if faults:
        print(f"handoff-compare: FAIL {len(faults)} arcs over {options.tolerance:g} ps or missing at {options.corner}")
        return 1
    print(f"handoff-compare: PASS every arc within {options.tolerance:g} ps at {options.corner}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
