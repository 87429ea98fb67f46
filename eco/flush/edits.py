#!/usr/bin/env python3
# ============================================================================
# edits.py  Edit list of the flush ECO from the netlists
# ============================================================================

import argparse
import itertools
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[2] / "tests" / "scan"))
import scan_chains  # noqa: E402

PORTS = 8
CELL = "_ASAP7_75t_R"

# ---------------------------------------------------------------- reading


def read_locations(path):
    locations = {}
    inside = False
    pattern = re.compile(r"^\s*- (\S+) (\S+) .*?\( (-?\d+) (-?\d+) \)")
    with open(path) as handle:
        for line in handle:
            if line.startswith("COMPONENTS"):
                inside = True
            elif line.startswith("END COMPONENTS"):
                break
            elif inside:
                match = pattern.match(line)
                if match:
                    name = match.group(1).replace("\\", "")
                    locations[name] = (match.group(2), int(match.group(3)) / 1000.0, int(match.group(4)) / 1000.0)
    if not locations:
        raise SystemExit(f"edits: no components read from {path}")
    return locations


def plain(name):
    return name.replace("\\", "").strip()


class Netlist:
    def __init__(self, path):
        cells, loads = scan_chains.read_netlist(path)
        self.loads = loads
        self.cells = {plain(name): (master, {pin: plain(net) for pin, net in pins.items()})
                      for master, name, pins in cells}
        self.pins = {}
        for name, (master, pins) in self.cells.items():
            for pin, net in pins.items():
                self.pins.setdefault(net, []).append((name, pin))

    def register(self, pattern):
        found = [name for name, (master, _) in self.cells.items()
                 if re.fullmatch(pattern + r"\$_\w+", name) and re.match(r"(SDF|DFF)", master)]
        if len(found) != 1:
            raise SystemExit(f"edits: {len(found)} registers match {pattern}")
        return found[0]

    def net(self, name, pin):
        net = self.cells[name][1].get(pin)
        if not net:
            raise SystemExit(f"edits: {name}/{pin} is not connected")
        return net

    def driver(self, net):
        drivers = [(name, pin) for name, pin in self.pins.get(net, [])
                   if pin in ("Y", "QN", "Q", "L", "H")]
        return drivers[0] if len(drivers) == 1 else (None, None)


# ---------------------------------------------------------------- edit list


class Edits:
    def __init__(self):
        self.lines = []
        self.count = {}

    def cell(self, role, master):
        number = self.count.get(role, 0)
        self.count[role] = number + 1
        name = f"flush_{role}_{number}"
        self.lines.append(f"cell     {name}  {master}{CELL}")
        return name

    def spare(self, spare, name):
        self.lines.append(f"spare    {spare}  {name}")
        return name

    def connect(self, inst, pin, net):
        self.lines.append(f"connect  {inst}  {pin}  {net}")

    def near(self, name, inst):
        self.lines.append(f"place    {name}  near  {inst}")

    def gate(self, role, master, inputs, output=None, near=None):
        name = self.cell(role, master)
        if near:
            self.near(name, near)
        for pin, net in inputs.items():
            self.connect(name, pin, net)
        output = output or f"new:{name}_y"
        self.connect(name, "Y", output)
        return output


def distance(a, b):
    return abs(a[0] - b[0]) + abs(a[1] - b[1])


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True, help="routed netlist of release 2.0.1")
    parser.add_argument("--def", dest="def_file", required=True, help="routed DEF of release 2.0.1")
    parser.add_argument("--synth", required=True, help="patched RTL, synthesized")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    netlist = Netlist(args.netlist)
    locations = read_locations(args.def_file)
    where = lambda name: locations[name][1:]

    # The registers that the patch adds are those of the patched synthesis
    # that the routed netlist lacks
    synth = Netlist(args.synth)
    registers = lambda cells: {re.sub(r"\$_\w+$", "", name) for name, (master, _) in cells.items()
                               if re.match(r"(SDF|DFF)", master)}
    added = sorted(registers(synth.cells) - registers(netlist.cells))
    expected = [f"u_regs.port_flush[{port}]" for port in range(PORTS)]
    if added != sorted(expected):
        raise SystemExit(f"edits: the patched synthesis adds {added}, the edits implement {expected}")
    flush_names = {port: synth.register(re.escape(f"u_regs.port_flush[{port}]")) for port in range(PORTS)}

    edits = Edits()
    pin = lambda name, pin_name: f"pin:{name}/{pin_name}"
    qn = lambda pattern: pin(netlist.register(pattern), "QN")

    # ---------------------------------------------------------------- reset tree
    # Nets of the synchronized fabric reset, from the bypass mux through its
    # buffers and inverter pairs, at the mux's polarity
    root = netlist.net(r"u_reset_sync.u_bypass", "Y")
    tree = {root: (where("u_reset_sync.u_bypass"), 0)}
    pending = [root]
    while pending:
        net = pending.pop()
        for name, pin_name in netlist.pins.get(net, []):
            master = netlist.cells[name][0]
            if pin_name == "A" and re.match(r"(BUF|INV|HB)", master):
                output = netlist.net(name, "Y")
                if output not in tree:
                    tree[output] = (where(name), tree[net][1] ^ master.startswith("INV"))
                    pending.append(output)
    reset_nets = {net: point for net, (point, inverted) in tree.items() if not inverted}

    def reset_near(point):
        net = min(sorted(reset_nets), key=lambda net: distance(reset_nets[net], point))
        return f"net:{net}"

    # ---------------------------------------------------------------- spare flops
    # One spare flop of the fabric clock for each port, nearest the registers
    # that its flush clears, taken pairwise by distance
    def port_registers(port):
        agent = rf"g_port\[{port}\]\.u_agent_port\."
        clears = [netlist.register(agent + rf"{name}\[{bit}\]")
                  for name, bits in (("write_index", 3), ("read_index", 3), ("held", 3), ("credit_outstanding", 8))
                  for bit in range(bits)]
        clears += [netlist.register(agent + "one_outstanding"), netlist.register(rf"u_fanout\.free\[{port}\]\[0\]")]
        sets = [netlist.register(agent + "none_outstanding"),
                netlist.register(rf"u_fanout\.free\[{port}\]\[1\]"),
                netlist.register(rf"u_fanout\.free\[{port}\]\[2\]"),
                netlist.register(rf"u_fanout\.has_free\[{port}\]")]
        for name in clears:
            if not re.search(r"\$_SDFFE?_PP0", name):
                raise SystemExit(f"edits: {name} does not reset to 0")
        for name in sets:
            if not re.search(r"\$_SDFFE?_PP1", name):
                raise SystemExit(f"edits: {name} does not reset to 1")
        return clears, sets, netlist.register(agent + "below_limit")

    centres = {}
    for port in range(PORTS):
        clears, sets, below = port_registers(port)
        points = [where(name) for name in clears + sets + [below]]
        centres[port] = (sum(p[0] for p in points) / len(points), sum(p[1] for p in points) / len(points))

    spares = sorted(name for name, (master, pins) in netlist.cells.items()
                    if re.fullmatch(r"spare_tile_\d+_\d+_flop_\d+", name)
                    and "QN" not in pins and not pins.get("CLK", "").endswith("mgmt_clk"))
    pairs = sorted((distance(centres[port], where(spare)), port, spare) for port in range(PORTS) for spare in spares)
    chosen = {}
    for _, port, spare in pairs:
        if port not in chosen and spare not in chosen.values():
            chosen[port] = spare

    # ---------------------------------------------------------------- scan links
    # Each flush flop joins one chain between two fabric flops, a chain each,
    # so that the chains stay balanced
    links = {}
    for chain in range(scan_chains.CHAINS):
        flops, _, _ = scan_chains.trace(chain, netlist.loads)
        flops = [plain(name) for name in flops]
        links[chain] = [(before, after) for before, after in zip(flops, flops[1:])
                        if not before.startswith("u_mgmt_bridge.") and not after.startswith("u_mgmt_bridge.")]

    def source(net):
        name, _ = netlist.driver(net)
        while name and re.match(r"(BUF|HB)", netlist.cells[name][0]):
            name, _ = netlist.driver(netlist.net(name, "A"))
        return name

    best = {}
    for port, spare in chosen.items():
        for chain, chain_links in links.items():
            candidates = [(distance(where(spare), where(after)), after) for before, after in chain_links
                          if source(netlist.net(after, "SI")) == before]
            best[port, chain] = min(candidates)
    order = min(itertools.permutations(range(scan_chains.CHAINS)),
                key=lambda chains: sum(best[port, chain][0] for port, chain in zip(range(PORTS), chains)))

    # ---------------------------------------------------------------- decode
    # PORT_FLUSH at 0x0060 is written in the cycle of an access of the bridge
    bridge = r"u_mgmt_bridge\."
    address = [qn(bridge + rf"access_address\[{bit}\]") for bit in range(16)]
    data = [qn(bridge + rf"access_write_data\[{bit}\]") for bit in range(PORTS)]
    enable = [qn(rf"u_regs\.port_enable\[{port}\]") for port in range(PORTS)]
    state = [qn(bridge + rf"fabric_state\[{bit}\]") for bit in range(2)]
    write = qn(bridge + "access_write")
    zeros = [address[bit] for bit in range(16) if bit not in (5, 6)]

    bridge_centre = where(netlist.register(bridge + r"access_address\[5\]"))
    zero = [edits.gate("address_zero", "AND4x1", dict(zip(("A", "B", "C", "D"), zeros[i:i + 4])))
            for i in (0, 4, 8)]
    zero.append(edits.gate("address_zero", "AND3x1", {"A": zeros[12], "B": zeros[13], "C": state[1]}))
    ones = edits.gate("address_one", "NOR2x1", {"A": address[5], "B": address[6]})
    access = edits.gate("write_access", "NOR2x1", {"A": write, "B": state[0]})
    decode = edits.gate("decode", "AND5x1", dict(zip(("A", "B", "C", "D", "E"), zero + [ones])))
    flush_write = edits.gate("write", "AND3x1", {"A": decode, "B": access, "C": reset_near(bridge_centre)})

    # Refused whole when a named port is enabled
    named = [edits.gate("named_enabled", "NOR2x1", {"A": data[port], "B": enable[port]}) for port in range(PORTS)]
    any_low = edits.gate("refused_any", "OR4x1", dict(zip(("A", "B", "C", "D"), named[:4])))
    any_high = edits.gate("refused_any", "OR4x1", dict(zip(("A", "B", "C", "D"), named[4:])))
    refused_any = edits.gate("refused_any", "OR2x2", {"A": any_low, "B": any_high})
    none_named = edits.gate("accepted_none", "NOR2x1", {"A": any_low, "B": any_high})
    refused = edits.gate("refused", "AND2x2", {"A": flush_write, "B": refused_any})
    accepted_n = edits.gate("accepted_n", "NAND2x1", {"A": flush_write, "B": none_named})

    error = netlist.register(r"u_regs\.write_error")
    edits.gate("write_error", "OR2x2", {"A": pin(error, "D"), "B": refused}, "new:flush_net_write_error_d")
    edits.connect(error, "D", "new:flush_net_write_error_d")

    # ---------------------------------------------------------------- ports
    for port in range(PORTS):
        clears, sets, below = port_registers(port)
        spare = chosen[port]
        cluster = re.sub(r"_flop_\d+$", "", spare)
        flop = edits.spare(spare, flush_names[port])
        flush_n = f"new:flush_net_n_{port}"
        flush = f"new:flush_net_{port}"

        # The cluster's own gates drive the flop and invert its output
        def cluster_gate(master):
            used = {line.split()[1] for line in edits.lines if line.startswith("spare")}
            free = sorted(name for name, (cell_master, pins) in netlist.cells.items()
                          if name.startswith(cluster + "_gate_") and cell_master == master + CELL
                          and "Y" not in pins and name not in used)
            if not free:
                raise SystemExit(f"edits: no free {master} in {cluster}")
            return edits.spare(free[0], free[0])

        pulse = cluster_gate("NOR2x1")
        edits.connect(pulse, "A", accepted_n)
        edits.connect(pulse, "B", data[port])
        edits.connect(pulse, "Y", f"new:flush_net_pulse_{port}")
        edits.connect(flop, "D", f"new:flush_net_pulse_{port}")
        edits.connect(flop, "QN", flush_n)
        inverter = cluster_gate("INVx2")
        edits.connect(inverter, "A", flush_n)
        edits.connect(inverter, "Y", flush)

        # The flop drives its inverter and scan link alone, so that the send
        # gate sees the flush early; the clears take a second inverter
        clear_n = edits.gate(f"clear_n_{port}", "INVx3", {"A": flush})

        chain = order[port]
        after = best[port, chain][1]
        edits.connect(flop, "SI", pin(after, "SI"))
        edits.connect(flop, "SE", pin(after, "SE"))
        link = edits.gate(f"scan_link_{port}", "BUFx2", {"A": flush_n}, near=flop)
        edits.connect(after, "SI", link)
        edits.lines.append(f"# port {port}: {spare} on chain {chain} ahead of {after}")

        for name in clears:
            edits.gate(f"clear_{port}", "AND2x2", {"A": pin(name, "D"), "B": clear_n}, f"new:flush_net_clear_{port}_{clears.index(name)}", near=name)
            edits.connect(name, "D", f"new:flush_net_clear_{port}_{clears.index(name)}")
        for name in sets:
            edits.gate(f"set_{port}", "OR2x2", {"A": pin(name, "D"), "B": flush}, f"new:flush_net_set_{port}_{sets.index(name)}", near=name)
            edits.connect(name, "D", f"new:flush_net_set_{port}_{sets.index(name)}")

        # The compare of a count of 0 is a limit above 0, taken under reset
        limit = [qn(rf"u_regs\.g_limit\[{port}\]\.limit\[{bit}\]") for bit in range(8)]
        low = edits.gate(f"limit_zero_{port}", "AND4x1", dict(zip(("A", "B", "C", "D"), limit[:4])))
        high = edits.gate(f"limit_zero_{port}", "AND4x1", dict(zip(("A", "B", "C", "D"), limit[4:])))
        above = edits.gate(f"limit_above_{port}", "NAND2x1", {"A": low, "B": high})
        flush_reset = edits.gate(f"with_reset_{port}", "AND2x2", {"A": flush, "B": reset_near(where(below))})
        mux = edits.cell(f"below_limit_{port}", "AO22x1")
        edits.near(mux, below)
        edits.connect(mux, "A1", pin(below, "D"))
        edits.connect(mux, "A2", clear_n)
        edits.connect(mux, "B1", above)
        edits.connect(mux, "B2", flush_reset)
        edits.connect(mux, "Y", f"new:flush_net_below_limit_{port}")
        edits.connect(below, "D", f"new:flush_net_below_limit_{port}")

        # No send in the cycle of the clear: the compare's functional loads
        # take it through an OR with the flush, and the scan link stays
        below_net = netlist.net(below, "QN")
        gate = edits.gate(f"send_{port}", "OR2x2", {"A": pin(below, "QN"), "B": flush}, f"new:flush_net_send_{port}", near=below)
        for name, pin_name in sorted(netlist.pins[below_net]):
            if name != below and pin_name != "SI":
                edits.connect(name, pin_name, gate)

    header = [
        "# Edit list of the flush ECO, written by eco/flush/edits.py from release",
        "# 2.0.1's routed netlist and DEF and the patched synthesis; not edited by hand.",
        "# cell NAME MASTER, spare SPARE NAME (taken into use, renamed), and",
        "# connect INST PIN NET, where NET is new:NAME, net:NAME or pin:INST/PIN,",
        "# the net on that pin before any edit, and place CELL near INST.",
    ]
    Path(args.out).write_text("\n".join(header + edits.lines) + "\n")
    cells = sum(1 for line in edits.lines if line.startswith("cell"))
    used = sum(1 for line in edits.lines if line.startswith("spare"))
    print(f"edits: {cells} new cells, {used} spare cells used, "
          f"{sum(1 for line in edits.lines if line.startswith('connect'))} connections, written to {args.out}")


if __name__ == "__main__":
    main()
