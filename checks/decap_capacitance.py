#!/usr/bin/env python3
# ============================================================================
# decap_capacitance.py  Supply capacitance and leakage of the kit's decaps
# ============================================================================

import argparse
import math
import os
import re
import subprocess
import sys

CELLS       = ["DECAPx1", "DECAPx2", "DECAPx4", "DECAPx6", "DECAPx10"]
FLAVOURS    = ["R", "L", "SL"]
VIEWS       = {"extracted": "sp", "schematic": "cdl"}
AC_VOLTS    = 1e-3
FREQ_LOW    = 100e6
FREQ_HIGH   = 1e9
LATCH_VOLTS = 0.05

# The extracted views hold resistors down to 10 uOhm in the supply path, so
# their node currents resolve to about 10 pA, and at the default tolerance
# some cells (DECAPx2) find no operating point. Their operating point serves
# the AC analysis only. Leakage is read from the schematic view, which has
# the same devices.
ABSTOL = {"extracted": 1e-10, "schematic": 1e-16}


def arguments():
    parser = argparse.ArgumentParser()
    parser.add_argument("--pdk", default=os.path.join(os.environ.get("PDK_ROOT", ""), "asap7"))
    parser.add_argument("--out", required=True)
    parser.add_argument("--cells", nargs="+", default=CELLS)
    parser.add_argument("--flavours", nargs="+", default=FLAVOURS, choices=FLAVOURS)
    parser.add_argument("--corner", default="TT", choices=["TT", "SS", "FF"])
    parser.add_argument("--vdd", type=float, default=0.7)
    parser.add_argument("--temp", type=float, default=25.0)
    parser.add_argument("--timeout", type=int, default=60)
    return parser.parse_args()


def stop(reason):
    print(f"decap-capacitance: FAIL {reason}")
    sys.exit(1)


# ---------------------------------------------------------------- kit netlists

def read_subcircuits(path):
    if not os.path.isfile(path):
        stop(f"missing netlist {path}")
    lines = []
    with open(path) as handle:
        for raw in handle:
            text = raw.rstrip("\n")
            if text.startswith("+") and lines:
                lines[-1] += " " + text[1:]
            else:
                lines.append(text)

    subcircuits = {}
    name = None
    for text in lines:
        fields = text.split()
        if not fields or fields[0].startswith("*"):
            continue
        keyword = fields[0].lower()
        if keyword == ".subckt":
            name = fields[1]
            subcircuits[name] = [text]
        elif keyword == ".ends":
            if name is not None:
                subcircuits[name].append(".ends")
            name = None
        elif name is not None:
            subcircuits[name].append(text)
    return subcircuits


# The extraction appends coordinates as "$X=..." tokens, which are dropped.
def strip_annotations(text):
    return text.split(" $", 1)[0].rstrip()


# The compiled BSIM-CMG model takes only N instances and sizes a device by
# its fin count, so each M-line becomes an N-line without its width.
def rewrite_transistor(text, where):
    fields = strip_annotations(text).split()
    nodes, rest = fields[1:5], fields[5:]
    if len(nodes) < 4 or not rest:
        stop(f"unparsed transistor in {where}: {text}")
    model = rest[0]
    sizes = {}
    for field in rest[1:]:
        key, _, value = field.partition("=")
        if key.lower() in ("l", "nfin"):
            sizes[key.lower()] = value
    if "l" not in sizes or "nfin" not in sizes:
        stop(f"transistor without l or nfin in {where}: {text}")
    fins = int(float(sizes["nfin"]))
    line = f"N{fields[0]} {' '.join(nodes)} {model} l={sizes['l']} nfin={fins}"
    return line, fins, nodes[1]


def cell_copy(subcircuits, cell, where):
    if cell not in subcircuits:
        stop(f"no subcircuit {cell} in {where}")
    wanted = [cell]
    written = []
    fins = 0
    gates = set()
    index = 0
    while index < len(wanted):
        name = wanted[index]
        index += 1
        if name not in subcircuits:
            stop(f"{cell} instantiates {name}, which {where} lacks")
        for text in subcircuits[name]:
            first = text.split()[0].lower()
            if first.startswith("m"):
                line, device_fins, gate = rewrite_transistor(text, where)
                if name == cell:
                    fins += device_fins
                    gates.add(gate)
                written.append(line)
                continue
            line = strip_annotations(text)
            if first.startswith("x"):
                child = line.split()[-1]
                if child not in wanted:
                    wanted.append(child)
            written.append(line)
        written.append("")
    ports = subcircuits[cell][0].split()[2:]
    return written, ports, fins, gates - set(ports)


# ---------------------------------------------------------------- decks

def write_deck(options, folder, cell, view, copy_name, ports):
    if sorted(port.upper() for port in ports) != ["VDD", "VSS"]:
        stop(f"{cell} has ports {' '.join(ports)}, not VDD and VSS")

    # The extracted and schematic views list the supplies in opposite
    # orders, so each instance follows its own subcircuit.
    nodes = " ".join("supply" if port.upper() == "VDD" else "0" for port in ports)
    models = os.path.join(options.pdk, "models", "ngspice", f"7nm_{options.corner}.pm")
    if not os.path.isfile(models):
        stop(f"missing models {models}")
    deck = os.path.join(folder, copy_name.replace(".sp", ".cir"))
    with open(deck, "w") as handle:
        handle.write(f"""* {cell} supply capacitance
.include {models}
.include {copy_name}

X1 {nodes} {cell}
VDD supply 0 DC {options.vdd} AC {AC_VOLTS}
.temp {options.temp}
.options abstol={ABSTOL[view]:g}

.control
op
print all
let supply_current = -i(vdd)
wrdata {copy_name.replace('.sp', '_dc.data')} supply_current
ac dec 10 {FREQ_LOW:g} {FREQ_HIGH:g}
let supply_current = -i(vdd)
wrdata {copy_name.replace('.sp', '_ac.data')} supply_current
quit
.endc
.end
""")
    return deck


# Batch mode can exit 0 after an error message, so the log is read as well.
def run_deck(options, folder, deck):
    log = deck.replace(".cir", ".log")
    environment = dict(os.environ, OMP_NUM_THREADS="1")
    try:
        result = subprocess.run(["ngspice", "-b", os.path.basename(deck)], cwd=folder, env=environment,
                                capture_output=True, text=True, timeout=options.timeout)
    except FileNotFoundError:
        stop("ngspice not found")
    except subprocess.TimeoutExpired:
        stop(f"{deck} ran past {options.timeout} s")
    with open(log, "w") as handle:
        handle.write(result.stdout + result.stderr)
    errors = [line for line in (result.stdout + result.stderr).splitlines()
              if re.search(r"\berror\b", line, re.IGNORECASE)]
    if result.returncode != 0 or errors:
        stop(f"ngspice failed on {deck} (exit {result.returncode}): {' / '.join(errors[:3])}")

    # A transient ramp ends near, not at, the operating point, and its supply
    # current is no leakage figure.
    if "Transient op" in result.stdout + result.stderr:
        stop(f"no DC operating point for {deck}")


# A decap holds its charge only once its cross-coupled pair has latched,
# with every gate at a rail. A gate left between the rails is a metastable
# operating point, whose capacitance is far too low.
def check_latched(options, deck, gates):
    log = deck.replace(".cir", ".log")
    with open(log) as handle:
        volts = dict(re.findall(r"^x1\.(\S+) = (\S+)$", handle.read(), re.MULTILINE))
    for gate in sorted(gates):
        if gate.lower() not in volts:
            stop(f"no operating point for gate {gate} in {log}")
        value = float(volts[gate.lower()])
        if min(abs(value), abs(value - options.vdd)) > LATCH_VOLTS:
            stop(f"gate {gate} at {value:.3f} V in {log}, the cell has not latched")


def read_columns(path):
    if not os.path.isfile(path):
        stop(f"ngspice wrote no {path}")
    rows = []
    with open(path) as handle:
        for text in handle:
            if not text.strip():
                continue
            try:
                rows.append([float(field) for field in text.split()])
            except ValueError:
                stop(f"unparsed line in {path}: {text.strip()}")
    if not rows:
        stop(f"no data in {path}")
    return rows


def measure(folder, copy_name):
    stem = os.path.join(folder, copy_name.replace(".sp", ""))
    dc = read_columns(stem + "_dc.data")
    if len(dc) != 1 or len(dc[0]) != 2:
        stop(f"unexpected operating point in {stem}_dc.data")
    leakage = dc[0][1]

    capacitance = {}
    for row in read_columns(stem + "_ac.data"):
        if len(row) != 3:
            stop(f"unexpected AC row in {stem}_ac.data: {row}")
        frequency, _, imaginary = row
        capacitance[frequency] = imaginary / (2 * math.pi * frequency * AC_VOLTS)

    values = []
    for target in (FREQ_LOW, FREQ_HIGH):
        nearest = min(capacitance, key=lambda frequency: abs(frequency - target))
        if abs(nearest - target) > 1e-6 * target:
            stop(f"no AC point at {target:g} Hz in {stem}_ac.data")
        values.append(capacitance[nearest])
    for value in values + [leakage]:
        if not math.isfinite(value):
            stop(f"non-finite result for {copy_name}")
    if min(values) <= 0:
        stop(f"{copy_name} is not capacitive ({values[0]:.3e} F)")
    return values[0], values[1], leakage


# ---------------------------------------------------------------- main

def main():
    options = arguments()
    os.makedirs(options.out, exist_ok=True)
    osdi = os.path.join(options.pdk, "models", "osdi", "bsimcmg.osdi")
    if not os.path.isfile(osdi):
        stop(f"missing model library {osdi}")

    results = {}
    for flavour in options.flavours:
        folder = os.path.join(options.out, flavour)
        os.makedirs(folder, exist_ok=True)
        with open(os.path.join(folder, ".spiceinit"), "w") as handle:
            handle.write(f"set num_threads=1\nosdi {osdi}\n")

        for view, suffix in VIEWS.items():
            source = os.path.join(options.pdk, "netlist", f"asap7sc7p5t_28_{flavour}.{suffix}")
            subcircuits = read_subcircuits(source)
            for base in options.cells:
                cell = f"{base}_ASAP7_75t_{flavour}"
                lines, ports, fins, gates = cell_copy(subcircuits, cell, source)
                copy_name = f"{base}_{view}.sp"
                with open(os.path.join(folder, copy_name), "w") as handle:
                    handle.write(f"* {cell} from {source}\n" + "\n".join(lines) + "\n")
                deck = write_deck(options, folder, cell, view, copy_name, ports)
                run_deck(options, folder, deck)
                check_latched(options, deck, gates)
                results.setdefault(cell, {})[view] = (fins, *measure(folder, copy_name))

    # Report
    print(f"decap-capacitance: {options.corner}, {options.vdd:g} V, {options.temp:g} C, "
          f"C = Im(I) / (2 pi f V)")
    print(f"{'cell':<24} {'fins':>5} {'C 100 MHz':>10} {'C 1 GHz':>9} {'fF/fin':>7} "
          f"{'schematic':>10} {'leakage':>8}")
    print(f"{'':<24} {'':>5} {'fF':>10} {'fF':>9} {'':>7} {'fF':>10} {'nA':>8}")
    for cell, views in results.items():
        fins, low, high, _ = views["extracted"]
        schematic_fins, schematic, _, leakage = views["schematic"]
        if schematic_fins != fins:
            stop(f"{cell} has {fins} fins extracted and {schematic_fins} in the schematic")
        print(f"{cell:<24} {fins:>5} {low * 1e15:>10.3f} {high * 1e15:>9.3f} {low * 1e15 / fins:>7.4f} "
              f"{schematic * 1e15:>10.3f} {leakage * 1e9:>8.4f}")


if __name__ == "__main__":
    main()
