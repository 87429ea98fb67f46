#!/usr/bin/env python3
# ============================================================================
# pin_offsets.py  West and east pins against release 3.0's abstract
# ============================================================================
# A derivative build changes the die's width and keeps its height. Every west and
# east pin keeps its layer, its shape and its place along its edge, so that
# die integration moves those connections by the change of width alone;
# the south pins keep their layers and their order from west to east.
# Usage: pin_offsets.py REFERENCE.lef ABSTRACT.lef

import sys

from lef_pins import edge_of, read_abstract

# Coordinates of the abstracts are in um, written to 1 nm
TOLERANCE = 0.0005


def relative(shape, edge, width):
    """A shape as distances from its own edge: across the edge, then along it."""
    layer, x0, y0, x1, y1 = shape
    if edge == "east":
        return layer, round(width - x1, 3), round(width - x0, 3), y0, y1
    return layer, x0, x1, y0, y1


def main():
    if len(sys.argv) != 3:
        raise SystemExit("usage: pin_offsets.py REFERENCE.lef ABSTRACT.lef")
    ref_width, ref_height, ref_pins = read_abstract(sys.argv[1])
    width, height, pins = read_abstract(sys.argv[2])
    faults = []

    if abs(height - ref_height) > TOLERANCE:
        faults.append(f"height {height:.3f} um, the reference's is {ref_height:.3f} um")
    for name in sorted(set(ref_pins) - set(pins)):
        faults.append(f"pin {name} is missing")
    for name in sorted(set(pins) - set(ref_pins)):
        faults.append(f"pin {name} is not in the reference")

    counts = {"west": 0, "east": 0, "south": 0}
    south_ref, south_new = [], []
    for name in sorted(ref_pins):
        if name not in pins:
            continue
        ref_shapes, shapes = ref_pins[name], pins[name]
        if len(ref_shapes) != 1 or len(shapes) != 1:
            faults.append(f"pin {name} has {len(shapes)} shapes against the reference's {len(ref_shapes)}, one expected")
            continue
        ref_edge = edge_of(ref_shapes[0], ref_width, ref_height)
        edge = edge_of(shapes[0], width, height)
        if ref_edge not in counts:
            faults.append(f"pin {name} lies on no west, east or south edge of the reference")
            continue
        if edge != ref_edge:
            faults.append(f"pin {name} lies on the {edge or 'no single'} edge, the reference's on the {ref_edge}")
            continue
        if shapes[0][0] != ref_shapes[0][0]:
            faults.append(f"pin {name} is on {shapes[0][0]}, the reference's on {ref_shapes[0][0]}")
        counts[edge] += 1
        if edge == "south":
            south_ref.append(((ref_shapes[0][1] + ref_shapes[0][3]) / 2, name))
            south_new.append(((shapes[0][1] + shapes[0][3]) / 2, name))
            continue
        ref_rel = relative(ref_shapes[0], ref_edge, ref_width)
        new_rel = relative(shapes[0], edge, width)
        if any(abs(a - b) > TOLERANCE for a, b in zip(ref_rel[1:], new_rel[1:])):
            faults.append(f"pin {name} on the {edge} edge spans y {new_rel[3]:.3f} to {new_rel[4]:.3f} um and "
                          f"{new_rel[1]:.3f} to {new_rel[2]:.3f} um in from the edge, the reference's "
                          f"{ref_rel[3]:.3f} to {ref_rel[4]:.3f} and {ref_rel[1]:.3f} to {ref_rel[2]:.3f}")

    # The south edge keeps the reference's order from west to east
    order_ref = [name for _, name in sorted(south_ref)]
    order_new = [name for _, name in sorted(south_new)]
    if order_ref != order_new:
        first = next(index for index, (a, b) in enumerate(zip(order_ref, order_new)) if a != b)
        faults.append(f"south edge order differs at place {first + 1}: {order_new[first]} where the reference has {order_ref[first]}")
    if south_new:
        shift = sorted(south_new)[0][0] - sorted(south_ref)[0][0]
        print(f"pin-offsets: south edge, {len(south_new)} pins compared, "
              f"the first {shift:+.3f} um from its place in the reference")
    print(f"pin-offsets: die {width:.3f} x {height:.3f} um against {ref_width:.3f} x {ref_height:.3f} um; "
          f"the east edge moves {width - ref_width:+.3f} um")
    print(f"pin-offsets: {counts['west']} west and {counts['east']} east pins compared")

    for fault in faults:
        print(f"pin-offsets: FAIL {fault}")
    if faults:
        print(f"pin-offsets: FAIL {len(faults)} faults")
        return 1
    if counts["west"] == 0 or counts["east"] == 0:
        print("pin-offsets: FAIL no west or east pin compared")
        return 1
    print(f"pin-offsets: PASS {counts['west'] + counts['east']} west and east pins and {counts['south']} south pins as in the reference")
    return 0


if __name__ == "__main__":
    sys.exit(main())
