#!/usr/bin/env python3
# ============================================================================
# map_spares.py  Map the isolation change onto the release netlist
# ============================================================================
"""Write the edit list of the isolation ECO from the release 1.0 layout.

usage: map_spares.py FINAL.v FINAL.def ENABLE_SLACK.txt EDITS.tcl
"""

import re
import sys

PORTS = 8
OUTPUTS = {"Y", "QN", "Q", "GCLK", "CON", "SN", "L", "H"}

# Spare gates of a cluster by their number, as the clock tree stage makes them
SPARE_KINDS = {"NAND": (1, 2), "NOR": (3, 4), "INV": (8, 9)}


class Netlist:
    def __init__(self, path):
        text = open(path).read()
        self.cells = {}
        self.driver = {}
        self.loads = {}
        pattern = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.S | re.M)
        for master, name, body in pattern.findall(text):
            if master == "module":
                continue
            name = name.lstrip("\\")
            pins = {pin: net.strip().lstrip("\\").strip() for pin, net in re.findall(r"\.(\w+)\(([^()]*)\)", body)}
            self.cells[name] = (master, pins)
            for pin, net in pins.items():
                if pin in OUTPUTS:
                    self.driver[net] = (name, pin)
                else:
                    self.loads.setdefault(net, []).append((name, pin))

    def master(self, name):
        return self.cells[name][0]

    def pin(self, name, pin):
        return self.cells[name][1][pin]

    def trace(self, net):
        """Register and polarity behind a chain of inverters and buffers."""
        inversions = 0
        while net in self.driver:
            name, pin = self.driver[net]
            master = self.master(name)
            if master.startswith("INV"):
                inversions += 1
            elif not master.startswith("BUF"):
                if pin == "QN" and master.startswith(("DFF", "SDF")):
                    # QN holds the inverse of the register's value
                    return name, (inversions % 2) == 1
                return None, None
            net = self.pin(name, "A")
        return None, None


def placements(path):
    places = {}
    pattern = re.compile(r"^\s*-\s+(\S+)\s+(\w+)\s+.*?\+\s+(?:PLACED|FIXED)\s+\(\s*(\d+)\s+(\d+)\s*\)", re.M)
    for name, master, x, y in pattern.findall(open(path).read()):
        places[name.replace("\\", "")] = (int(x) / 1000.0, int(y) / 1000.0)
    return places


def and_leaves(netlist, net):
    """Inputs of a tree of AND gates that drives net."""
    if net not in netlist.driver:
        return [net]
    name, _ = netlist.driver[net]
    if not netlist.master(name).startswith("AND"):
        return [net]
    leaves = []
    for pin, source in netlist.cells[name][1].items():
        if pin not in OUTPUTS:
            leaves += and_leaves(netlist, source)
    return leaves


def fail(message):
    sys.exit("map_spares: " + message)


def main():
    if len(sys.argv) != 5:
        fail("usage: map_spares.py FINAL.v FINAL.def ENABLE_SLACK.txt EDITS.tcl")
    netlist = Netlist(sys.argv[1])
    places = placements(sys.argv[2])
    slack = {}
    for line in open(sys.argv[3]):
        port, net, value = line.split()
        slack[(int(port), net)] = float(value)

    def where(net):
        if net not in netlist.driver:
            fail(f"net {net} has no driver")
        return places[netlist.driver[net][0]]

    moves = []
    gates = []

    # ---------------------------------------------------------------- clear rule
    # Each port's term of the control write check is an AO332 whose one
    # product compares the enable with its data bit (enable and data both
    # high). Tying that product to the enable alone accepts every clear.
    ctrl_gate = "u_regs.u_ctrl_gate.u_cell"
    cone = set()
    frontier = [netlist.pin(ctrl_gate, "ENA")]
    for _ in range(4):
        following = []
        for net in frontier:
            if net in netlist.driver:
                name, _ = netlist.driver[net]
                cone.add(name)
                following += [n for p, n in netlist.cells[name][1].items() if p not in OUTPUTS]
        frontier = following
    ctrl_cone = set()
    frontier = [netlist.pin(ctrl_gate, "ENA")]
    while frontier:
        net = frontier.pop()
        if net not in netlist.driver:
            continue
        name, _ = netlist.driver[net]
        if name in ctrl_cone or netlist.master(name).startswith(("DFF", "SDF")):
            continue
        ctrl_cone.add(name)
        frontier += [n for p, n in netlist.cells[name][1].items() if p not in OUTPUTS]

    for port in range(PORTS):
        enable = f"u_regs.port_enable[{port}]$_SDFF_PP0_"
        data = f"u_mgmt_bridge.access_write_data[{8 + port}]$_DFF_P_"
        found = None
        for name in sorted(cone):
            if not netlist.master(name).startswith("AO332"):
                continue
            pins = netlist.cells[name][1]
            sources = {pin: netlist.trace(net) for pin, net in pins.items() if pin not in OUTPUTS}
            if {register for register, _ in sources.values()} >= {enable, data}:
                found = (name, pins, sources)
        if found is None:
            fail(f"port {port}: no enable compare in the control write check")
        name, pins, sources = found
        groups = {"A": ("A1", "A2", "A3"), "B": ("B1", "B2", "B3"), "C": ("C1", "C2")}
        match = None
        for group, members in groups.items():
            kinds = [sources[pin] for pin in members]
            if all(register in (enable, data) and high for register, high in kinds) and \
                    any(register == data for register, _ in kinds) and \
                    any(register == enable for register, _ in kinds):
                match = members
        if match is None:
            fail(f"port {port}: {name} has no product of enable and data")
        enable_net = next(pins[pin] for pin in match if sources[pin][0] == enable)
        for pin in match:
            if sources[pin][0] == data:
                moves.append((name, pin, pins[pin], enable_net, f"port {port} clear rule"))

    # ---------------------------------------------------------------- busy term
    # Each port's limit gate is enabled by an AO21 whose product holds a gate
    # of the disabled enable and a zero credit count. Its disabled-enable input
    # moves to a spare NOR of the enable and the port's busy state.
    clusters = {}
    for name, place in places.items():
        found = re.match(r"spare_(tile_\d+_\d+|management)_gate_(\d+)$", name)
        if found and found.group(1) != "management":
            clusters.setdefault(found.group(1), {})[int(found.group(2))] = name

    idle_cone = set()
    idle_cells = set()
    frontier = [netlist.pin("u_regs.idle$_SDFF_PP1_", "D")]
    while frontier:
        net = frontier.pop()
        if net in idle_cone or net not in netlist.driver:
            continue
        idle_cone.add(net)
        name, _ = netlist.driver[net]
        if not netlist.master(name).startswith(("DFF", "SDF")):
            idle_cells.add(name)
            frontier += [n for p, n in netlist.cells[name][1].items() if p not in OUTPUTS]

    used = set()
    rows = []
    for port in range(PORTS):
        enable = f"u_regs.port_enable[{port}]$_SDFF_PP0_"
        limit_gate = f"u_regs.g_limit[{port}].u_limit_gate.u_cell"
        # Every input in the limit gate's enable and in the write error
        # flag's next state that reads this port's enable, up to registers
        # and outside the control write check. All read it disabled, so
        # each takes the new term in its place.
        targets = []
        for root in (netlist.pin(limit_gate, "ENA"), netlist.pin("u_regs.write_error$_SDFF_PP0_", "D")):
            frontier = [root]
            seen = set()
            while frontier:
                net = frontier.pop()
                if net in seen or net not in netlist.driver:
                    continue
                seen.add(net)
                name, _ = netlist.driver[net]
                if netlist.master(name).startswith(("DFF", "SDF")) or name in ctrl_cone:
                    continue
                for pin, source in netlist.cells[name][1].items():
                    if pin in OUTPUTS:
                        continue
                    register, high = netlist.trace(source)
                    if register == enable:
                        if high:
                            fail(f"port {port}: {name}/{pin} reads the enable set")
                        targets.append((name, pin, source))
                    else:
                        frontier.append(source)
        targets = sorted(set(targets))
        if not targets:
            fail(f"port {port}: no input reads the disabled enable")

        # The cells whose inputs move may serve nothing but these two
        for name, _, _ in targets:
            frontier = [n for p, n in netlist.cells[name][1].items() if p in OUTPUTS]
            seen = set()
            while frontier:
                net = frontier.pop()
                if net in seen:
                    continue
                seen.add(net)
                for load, pin in netlist.loads.get(net, []):
                    if (load, pin) in ((limit_gate, "ENA"), ("u_regs.write_error$_SDFF_PP0_", "D")):
                        continue
                    if netlist.master(load).startswith(("DFF", "SDF", "ICG")):
                        fail(f"port {port}: {name} also reaches {load}/{pin}")
                    frontier += [n for p, n in netlist.cells[load][1].items() if p in OUTPUTS]
        product, _, disabled = targets[0]

        # The enable itself comes from the branch of its tree with the most
        # setup slack, since a new load slows every path through that
        # branch, the fan-out and scoreboard buses among them.
        enabled = None
        for net in sorted(netlist.driver):
            if netlist.trace(net) != (enable, True) or netlist.driver[net][0] == enable:
                continue
            if (port, net) not in slack:
                fail(f"port {port}: no slack for {net}")
            if enabled is None or slack[(port, net)] > slack[(port, enabled)]:
                enabled = net
        if enabled is None:
            fail(f"port {port}: no net carries the enable itself")

        # The port's state is taken from the branches that already run to
        # the register unit's idle test, never from the registers' own
        # outputs, which drive the port's timed outputs.
        held = {netlist.pin(f"g_port[{port}].u_agent_port.held[{bit}]$_SDFFE_PP0P_", "QN") for bit in range(3)}
        empty = None
        for net in sorted(idle_cone):
            if netlist.master(netlist.driver[net][0]).startswith("AND") and set(and_leaves(netlist, net)) == held:
                empty = net
        output_register = f"g_port[{port}].u_agent_port.output_valid$_SDFF_PP0_"
        idle_output = next((net for net in sorted(idle_cone) if netlist.trace(net) == (output_register, False)
                            and netlist.driver[net][0] != output_register
                            and any(name in idle_cells and not netlist.master(name).startswith(("INV", "BUF"))
                                    for name, _ in netlist.loads.get(net, []))), None)
        if idle_output is None:
            fail(f"port {port}: no branch of the output valid reaches the idle test")

        if empty is not None:
            sources = [empty, idle_output]
        else:
            # No net holds the empty skid whole: the low two bits' AND and
            # the top bit go through a NAND of their own, and the idle
            # output register joins the disabled enable in a second one.
            pair = None
            for net in netlist.driver:
                leaves = and_leaves(netlist, net)
                if netlist.master(netlist.driver[net][0]).startswith("AND") and len(leaves) == 2 and set(leaves) < held:
                    pair = net
                    rest = (held - set(leaves)).pop()
            if pair is None:
                fail(f"port {port}: no part of the empty skid test to build on")
            sources = [pair, rest, idle_output, disabled]

        # The busy state is formed in a cluster beside the port's registers,
        # so that the long wire to the register unit hangs on a spare's own
        # output and not on the port's nets; the enable joins it in a
        # cluster beside the register unit.
        busy = f"eco_isolation_busy_{port}"
        allowed = f"eco_isolation_limit_open_{port}"
        if empty is not None:
            near_port = [("NAND", {"A": empty, "B": idle_output}, busy, f"port {port} busy")]
            near_unit = [("NOR", {"A": enabled, "B": busy}, allowed, f"port {port} limit open")]
        else:
            # No net holds the whole empty skid test, so the low bits' AND
            # and the top bit meet in a NAND beside the port, and the
            # output register's branch joins the disabled enable in a
            # second NAND beside the register unit.
            held_any = f"eco_isolation_held_{port}"
            closed = f"eco_isolation_closed_{port}"
            near_port = [("NAND", {"A": pair, "B": rest}, held_any, f"port {port} skid holds a message")]
            near_unit = [("NAND", {"A": idle_output, "B": disabled}, closed, f"port {port} output valid or enabled"),
                         ("NOR", {"A": held_any, "B": closed}, allowed, f"port {port} limit open")]
            sources = [pair, rest]

        def place_group(group, anchors):
            best = None
            for cluster, members in sorted(clusters.items()):
                free = {kind: [members[i] for i in numbers if members[i] not in used]
                        for kind, numbers in SPARE_KINDS.items()}
                need = {}
                for kind, *_ in group:
                    need[kind] = need.get(kind, 0) + 1
                if any(len(free[kind]) < count for kind, count in need.items()):
                    continue
                x, y = places[members[1]]
                cost = sum(abs(ax - x) + abs(ay - y) for ax, ay in anchors)
                if best is None or cost < best[0]:
                    best = (cost, cluster, free)
            if best is None:
                fail(f"port {port}: no cluster has the spares left")
            cost, cluster, free = best
            for kind, inputs, output, label in group:
                spare = free[kind].pop(0)
                used.add(spare)
                gates.append((spare, inputs, output, label))
            return cluster, places[clusters[cluster][1]]

        port_cluster, port_place = place_group(near_port, [where(net) for net in sources if net != enabled])
        unit_cluster, _ = place_group(near_unit, [port_place, where(enabled if empty is not None else disabled),
                                                  places[product]])
        rows.append((port, port_cluster, unit_cluster))
        for name, pin, source in targets:
            moves.append((name, pin, source, allowed, f"port {port} busy term"))

    # ---------------------------------------------------------------- edit list
    with open(sys.argv[4], "w") as out:
        out.write("# " + "=" * 76 + "\n")
        out.write("# edits.tcl  Isolation ECO edits, written by map_spares.py\n")
        out.write("# " + "=" * 76 + "\n\n")
        out.write("# Generated from the release 1.0 netlist, DEF and enable slack; do not edit by hand.\n")
        out.write("# Clusters beside each port's registers and beside the register unit:\n")
        for port, port_cluster, unit_cluster in rows:
            out.write(f"#   port {port}: {port_cluster:12s} {unit_cluster}\n")
        out.write("\n# ---------------------------------------------------------------- spare gates\n\n")
        for spare, inputs, output, label in gates:
            pairs = " ".join(f"{pin} {{{net}}}" for pin, net in inputs.items())
            out.write(f"eco_gate {spare:24s} {{{pairs}}} {output:32s} ;# {label}\n")
        out.write("\n# ---------------------------------------------------------------- moved pins\n\n")
        for name, pin, old, new, label in moves:
            out.write(f"eco_move {{{name}}} {pin:2s} {{{old}}} {{{new}}} ;# {label}\n")
    clusters_used = {re.sub(r"_gate_\d+$", "", spare) for spare, *_ in gates}
    print(f"map_spares: {len(gates)} spare gates in {len(clusters_used)} clusters, {len(moves)} pins moved")


if __name__ == "__main__":
    main()
