#!/usr/bin/env python3
# ============================================================================
# scan_chains.py  Trace the scan chains of a stitched netlist
# ============================================================================

import re
import sys

CHAINS = 8

INSTANCE = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*?)\)\s*;", re.S | re.M)
PIN      = re.compile(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()]*?)\s*\)")
SCAN_FLOP = re.compile(r"^SDF[HL]x\d+_ASAP7_75t_")
LOCKUP    = re.compile(r"^DLLx\d+_ASAP7_75t_")
REPEATER  = re.compile(r"^(BUF|HB|INV|CKINV)\w*_ASAP7_75t_")
INVERTER  = re.compile(r"^(INV|CKINV)\w*_ASAP7_75t_")
OUT_GATE  = re.compile(r"^AND2x\d+_ASAP7_75t_")

# ---------------------------------------------------------------- netlist


def read_netlist(path):
    with open(path) as handle:
        text = handle.read()
    module = text.find("module ")
    if module < 0:
        raise SystemExit(f"scan_chains: no module in {path}")

    # Skip the port list and declarations, up to the first instance
    body = text[text.find(";", module) + 1:]
    body = re.sub(r"^\s*(input|output|inout|wire)\b[^;]*;", "", body, flags=re.M)

    loads = {}
    cells = []
    for match in INSTANCE.finditer(body):
        master, name, pins = match.group(1), match.group(2).strip(), match.group(3)
        if master in ("module", "endmodule", "assign"):
            continue
        connections = {pin: net.strip() for pin, net in PIN.findall(pins)}
        cells.append((master, name, connections))
        for pin, net in connections.items():
            loads.setdefault(net, []).append((master, name, pin, connections))
    if not cells:
        raise SystemExit(f"scan_chains: no instances parsed in {path}")
    return cells, loads


# ---------------------------------------------------------------- tracing

# The next scan element behind a net: a scan input, a lockup latch, or the
# scan output port, reached through repeaters and the AND with scan_en that
# holds each scan output at 0 outside shift.
def next_elements(net, loads, inverted, seen):
    found = []
    for master, name, pin, connections in loads.get(net, []):
        if SCAN_FLOP.match(master) and pin == "SI":
            found.append(("flop", name, connections, inverted))
        elif LOCKUP.match(master) and pin == "D":
            found.append(("latch", name, connections, inverted))
        elif REPEATER.match(master) and pin == "A" and name not in seen:
            seen.add(name)
            flip = inverted ^ bool(INVERTER.match(master))
            found.extend(next_elements(connections.get("Y", ""), loads, flip, seen))
        elif OUT_GATE.match(master) and pin == "A" and re.fullmatch(r"scan_en(_tree_\w+)?", connections.get("B", "")) and name not in seen:
            seen.add(name)
            found.extend(next_elements(connections.get("Y", ""), loads, inverted, seen))
    if re.fullmatch(r"scan_out\[\d+\]", net):
        found.append(("port", net, {}, inverted))
    return found


def trace(chain, loads):
    net       = f"scan_in[{chain}]"
    inverted  = False
    flops     = []
    latches   = 0
    while True:
        elements = next_elements(net, loads, inverted, set())
        if len(elements) != 1:
            names = ", ".join(element[1] for element in elements) or "nothing"
            raise ValueError(f"after {len(flops)} flops net {net} reaches {names}")
        kind, name, connections, inverted = elements[0]
        if kind == "port":
            if name != f"scan_out[{chain}]":
                raise ValueError(f"ends at {name}")
            return flops, latches, inverted
        if kind == "latch":
            latches += 1
            net = connections.get("Q", "")
        else:
            flops.append(name)
            inverted = not inverted
            net = connections.get("QN", "")
        if len(flops) > 100000:
            raise ValueError("loops")


def main():
    if len(sys.argv) != 2:
        raise SystemExit("usage: scan_chains.py NETLIST.v")
    cells, loads = read_netlist(sys.argv[1])
    # Spare flops, placed for later fixes, drive nothing and join no chain
    scan_flops = [name for master, name, pins in cells if SCAN_FLOP.match(master) and "QN" in pins]
    spares     = sum(1 for master, _, pins in cells if SCAN_FLOP.match(master) and "QN" not in pins)
    print(f"flops {len(scan_flops)} spares {spares}")

    failed = False
    on_chains = set()
    for chain in range(CHAINS):
        try:
            flops, latches, inverted = trace(chain, loads)
        except ValueError as fault:
            print(f"chain {chain} broken: {fault}")
            failed = True
            continue
        on_chains.update(flops)
        print(f"chain {chain} length {len(flops)} inverted {int(inverted)} latches {latches}")

    missing = len(set(scan_flops) - on_chains)
    if missing and not failed:
        print(f"off chains {missing}")
        failed = True
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
