#!/usr/bin/env python3
# ============================================================================
# lef_pins.py  Edge, layer and order of the abstract's signal pins
# ============================================================================

import re
import sys


def bus(name, width):
    return [f"{name}[{bit}]" for bit in range(width - 1, -1, -1)]


def ingress(port):
    return [f"ing{port}_valid"] + bus(f"ing{port}_msg", 128) + [f"ing{port}_ready"]


def agent_slice(port):
    return ([f"mc{port}_valid"] + bus(f"mc{port}_msg", 128) + [f"mc{port}_credit", f"ack{port}_valid"]
            + bus(f"ack{port}_agent", 4) + bus(f"ack{port}_epoch", 8) + bus(f"ack{port}_count", 4))


# ---------------------------------------------------------------- pin order

# Each edge lists its groups in order along the edge, west and east from
# north to south, south from west to east. Within a group the pins
# alternate between the edge's two layers, starting on the first.
COMPLETION = ["cpl_valid"] + bus("cpl_source", 8) + bus("cpl_epoch", 8)
REGISTER   = ["reg_req", "reg_write"] + bus("reg_addr", 16) + bus("reg_wdata", 32) + ["reg_ack"] + bus("reg_rdata", 32)
CLOCKS     = ["mgmt_rst_n", "mgmt_clk", "clk", "rst_n"]
TEST       = ["scan_en", "test_mode"] + [name for chain in range(8) for name in (f"scan_in[{chain}]", f"scan_out[{chain}]")]

EDGES = {
    "west":  {"layers": ("M4", "M6"), "pins": 537,
              "groups": [ingress(0), ingress(1), COMPLETION, ingress(2), ingress(3)]},
    "east":  {"layers": ("M4", "M6"), "pins": 1176,
              "groups": [agent_slice(port) for port in range(8)]},
    "south": {"layers": ("M5", "M7"), "pins": 105,
              "groups": [REGISTER, CLOCKS, TEST]},
}

# A pin this close to an edge, in um, lies on it
EDGE_TOLERANCE = 0.2


# ---------------------------------------------------------------- abstract

def read_abstract(path):
    with open(path) as handle:
        text = handle.read()
    size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", text, re.M)
    if not size:
        raise SystemExit(f"lef-pins: FAIL no SIZE in {path}")
    width, height = float(size.group(1)), float(size.group(2))

    pins = {}
    blocks = re.findall(r"^[ \t]*PIN[ \t]+(\S+)[ \t]*\n(.*?)^[ \t]*END[ \t]+(\S+)[ \t]*$", text, re.M | re.S)
    if not blocks:
        raise SystemExit(f"lef-pins: FAIL no PIN section in {path}")
    for name, body, closing in blocks:
        if closing != name:
            raise SystemExit(f"lef-pins: FAIL pin {name} closed as {closing}")
        use = re.search(r"^\s*USE\s+(\w+)\s*;", body, re.M)
        if use and use.group(1) in ("POWER", "GROUND"):
            continue
        shapes = []
        layer = None
        for line in body.splitlines():
            words = line.replace(";", " ").split()
            if words[:1] == ["LAYER"]:
                layer = words[1]
            elif words[:1] == ["RECT"]:
                if layer is None or len(words) != 5:
                    raise SystemExit(f"lef-pins: FAIL unparsed shape of pin {name}: {line.strip()}")
                x0, y0, x1, y1 = (float(value) for value in words[1:])
                shapes.append((layer, x0, y0, x1, y1))
        if not shapes:
            raise SystemExit(f"lef-pins: FAIL pin {name} has no shape")
        if name in pins:
            raise SystemExit(f"lef-pins: FAIL pin {name} stands twice")
        pins[name] = shapes
    return width, height, pins


def edge_of(shape, width, height):
    layer, x0, y0, x1, y1 = shape
    sides = []
    if x0 <= EDGE_TOLERANCE:
        sides.append("west")
    if x1 >= width - EDGE_TOLERANCE:
        sides.append("east")
    if y0 <= EDGE_TOLERANCE:
        sides.append("south")
    if y1 >= height - EDGE_TOLERANCE:
        sides.append("north")
    return sides[0] if len(sides) == 1 else None


# ---------------------------------------------------------------- check

def main():
    if len(sys.argv) != 2:
        raise SystemExit("usage: lef_pins.py ABSTRACT.lef")
    width, height, pins = read_abstract(sys.argv[1])
    faults = []

    planned = {}
    for edge, plan in EDGES.items():
        for group in plan["groups"]:
            for index, name in enumerate(group):
                planned[name] = (edge, plan["layers"][index % 2])
    for name in sorted(set(pins) - set(planned)):
        faults.append(f"pin {name} is in no group of the pin order")
    for name in sorted(set(planned) - set(pins)):
        faults.append(f"pin {name} is missing")

    # Edge and layer of each pin
    places = {}
    for name, shapes in sorted(pins.items()):
        if name not in planned:
            continue
        edge, layer = planned[name]
        if len(shapes) != 1:
            faults.append(f"pin {name} has {len(shapes)} shapes, one expected")
        shape = shapes[0]
        found = edge_of(shape, width, height)
        if found != edge:
            faults.append(f"pin {name} lies on the {found or 'no single'} edge, the order puts it on the {edge}")
        if shape[0] != layer:
            faults.append(f"pin {name} is on {shape[0]}, the order puts it on {layer}")
        centre_x = (shape[1] + shape[3]) / 2
        centre_y = (shape[2] + shape[4]) / 2
        places[name] = -centre_y if edge in ("west", "east") else centre_x

    # Order along each edge, groups in turn
    for edge, plan in EDGES.items():
        sequence = [name for group in plan["groups"] for name in group if name in places]
        if len(sequence) != plan["pins"]:
            faults.append(f"{edge} edge holds {len(sequence)} of its {plan['pins']} pins")
        for before, after in zip(sequence, sequence[1:]):
            if places[after] <= places[before]:
                direction = "south of" if edge != "south" else "east of"
                faults.append(f"{edge} edge: {after} is not {direction} {before}")
        print(f"lef-pins: {edge} edge, {len(sequence)} pins in {len(plan['groups'])} groups on "
              f"{' and '.join(plan['layers'])}")

    for fault in faults:
        print(f"lef-pins: FAIL {fault}")
    if faults:
        print(f"lef-pins: FAIL {len(faults)} faults in {len(pins)} signal pins")
        return 1
    print(f"lef-pins: PASS {len(pins)} signal pins on their edge, layer and place in the order")
    return 0


if __name__ == "__main__":
    sys.exit(main())
