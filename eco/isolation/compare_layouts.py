#!/usr/bin/env python3
# ============================================================================
# compare_layouts.py  What the isolation ECO changed in the layout
# ============================================================================
"""Report the cells, nets, layers and spares that differ between two DEFs.

usage: compare_layouts.py RELEASE.def ECO.def EDITS.tcl
"""

import re
import sys
from collections import Counter, defaultdict


def read_def(path):
    text = open(path).read()
    cells = {}
    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.S | re.M)
    for entry in section.group(1).split(";"):
        found = re.match(r"\s*-\s+(\S+)\s+(\S+)(.*)", entry, re.S)
        if found:
            place = re.search(r"\+\s+(PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", found.group(3))
            cells[found.group(1)] = (found.group(2), place.groups() if place else None)
    nets = {}
    section = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.S | re.M)
    for entry in re.split(r";\s*\n", section.group(1)):
        found = re.match(r"\s*-\s+(\S+)(.*)", entry, re.S)
        if found:
            nets[found.group(1)] = found.group(2)
    special = re.search(r"^SPECIALNETS \d+ ;(.*?)^END SPECIALNETS", text, re.S | re.M).group(1)
    return cells, nets, special


def wiring(body):
    """Segments and vias of a net, each with its layer."""
    shapes = Counter()
    routed = body.split("+ ROUTED", 1)
    if len(routed) < 2:
        return shapes
    for part in re.split(r"\bNEW\b", routed[1]):
        words = part.split()
        if not words:
            continue
        layer = words[0]
        points = re.findall(r"\(\s*([-\d*]+)\s+([-\d*]+)(?:\s+[-\d]+)?\s*\)", part)
        vias = [word for word in words[1:] if re.match(r"^[A-Za-z]\w*$", word) and word not in ("MASK", "RECT", "VIRTUAL")]
        shapes[(layer, tuple(points))] += 1
        for via in vias:
            shapes[(via, tuple(points[-1:]))] += 1
    return shapes


def via_layer(name):
    found = re.match(r"^(V\d|M\d)", name, re.I)
    return found.group(1).upper() if found else name


def main():
    if len(sys.argv) != 4:
        sys.exit("usage: compare_layouts.py RELEASE.def ECO.def EDITS.tcl")
    release_cells, release_nets, release_special = read_def(sys.argv[1])
    eco_cells, eco_nets, eco_special = read_def(sys.argv[2])

    added = sorted(set(eco_cells) - set(release_cells))
    removed = sorted(set(release_cells) - set(eco_cells))
    changed = sorted(name for name in set(eco_cells) & set(release_cells) if eco_cells[name] != release_cells[name])
    print(f"compare: {len(eco_cells)} cells, {len(added)} added, {len(removed)} removed, {len(changed)} moved or resized")

    rerouted = []
    layers = Counter()
    for name in sorted(set(eco_nets) | set(release_nets)):
        before = wiring(release_nets.get(name, ""))
        after = wiring(eco_nets.get(name, ""))
        if before != after:
            rerouted.append(name)
            for (layer, _), count in ((before - after) + (after - before)).items():
                layers[via_layer(layer)] += count
    new_nets = sorted(set(eco_nets) - set(release_nets))
    print(f"compare: {len(rerouted)} nets with changed wiring, {len(new_nets)} of them new")
    print("compare: shapes changed by layer: " + ", ".join(f"{layer} {count}" for layer, count in sorted(layers.items())))
    print(f"compare: supply nets {'unchanged' if eco_special == release_special else 'CHANGED'}")

    # Spares in use and left in each cluster that served
    used = set()
    for line in open(sys.argv[3]):
        found = re.match(r"^eco_gate\s+(\S+)", line)
        if found:
            used.add(found.group(1))
    clusters = defaultdict(list)
    for name, (master, _) in eco_cells.items():
        found = re.match(r"^(spare_(?:tile_\d+_\d+|management))_(gate|flop)_\d+$", name)
        if found:
            clusters[found.group(1)].append((name, master))
    served = sorted({re.sub(r"_gate_\d+$", "", name) for name in used})
    kinds = Counter(eco_cells[name][0] for name in used)
    print("compare: spares used: " + ", ".join(f"{count} {master}" for master, count in sorted(kinds.items())))
    for cluster in served:
        left = Counter(master for name, master in clusters[cluster] if name not in used)
        print(f"compare: {cluster} keeps " + ", ".join(f"{count} {master}" for master, count in sorted(left.items())))
    print(f"compare: {len(used)} spare gates used in {len(served)} clusters, "
          f"{sum(len(members) for members in clusters.values()) - len(used)} spare cells left in {len(clusters)} clusters")


if __name__ == "__main__":
    main()
