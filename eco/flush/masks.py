#!/usr/bin/env python3
# ============================================================================
# masks.py  Layers that differ between two GDS layouts
# ============================================================================

import argparse
import sys

import klayout.db as db


def layers_of(layout):
    return {(info.layer, info.datatype): index for index, info in
            ((index, layout.get_info(index)) for index in layout.layer_indexes())}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--before", required=True)
    parser.add_argument("--after", required=True)
    parser.add_argument("--threads", type=int, default=4)
    args = parser.parse_args()

    before = db.Layout()
    before.read(args.before)
    after = db.Layout()
    after.read(args.after)
    top_before = before.top_cell()
    top_after = after.top_cell()
    if top_before is None or top_after is None:
        raise SystemExit("masks: a layout has no single top cell")

    store = db.DeepShapeStore()
    store.threads = args.threads
    first = layers_of(before)
    second = layers_of(after)
    changed = 0
    for key in sorted(set(first) | set(second)):
        if key not in first or key not in second:
            print(f"masks: {key[0]}/{key[1]} only in the {'second' if key not in first else 'first'} layout")
            changed += 1
            continue
        old = db.Region(top_before.begin_shapes_rec(first[key]), store)
        new = db.Region(top_after.begin_shapes_rec(second[key]), store)
        difference = old ^ new
        area = difference.area() / 1e6 if not difference.is_empty() else 0.0
        state = "differs" if not difference.is_empty() else "same"
        changed += state == "differs"
        print(f"masks: {key[0]}/{key[1]} {state}, {area:.3f} um2 of XOR")
    print(f"masks: {changed} layers differ")


if __name__ == "__main__":
    sys.exit(main())
