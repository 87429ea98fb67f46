#!/usr/bin/env python3
# ============================================================================
# netlist_check.py  Run and judge one netlist simulation check
# ============================================================================

import argparse
import os
import re
import signal
import subprocess
import sys
import time

HERE = os.path.dirname(os.path.abspath(__file__))

# The kit models its cells in RVT only. LVT and SLVT cells have the same
# logic, so the simulation copy names the RVT cell for every flavour.
FLAVOUR = re.compile(r"_ASAP7_75t_(SL|L)\b")


def arguments():
    parser = argparse.ArgumentParser()
    parser.add_argument("--name", required=True)
    parser.add_argument("--kind", required=True, choices=["scan", "reset"])
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--sources", nargs="+", required=True)
    parser.add_argument("--edit", help="sed script applied to the netlist copy")
    parser.add_argument("--expect", help="faults that the run must report")
    parser.add_argument("--timeout", type=int, default=170)
    parser.add_argument("command", nargs=argparse.REMAINDER)
    options = parser.parse_args()
    if options.command[:1] == ["--"]:
        options.command = options.command[1:]
    if not options.command:
        stop(options.name, "no simulator command")
    return options


def stop(name, reason):
    print(f"{name}: FAIL {reason}")
    sys.exit(1)


# ---------------------------------------------------------------- inputs

def prepare(options):
    for path in [options.netlist, *options.sources] + ([options.edit] if options.edit else []):
        if not os.path.isfile(path):
            stop(options.name, f"missing input {path}")
    os.makedirs(options.out, exist_ok=True)

    with open(options.netlist) as handle:
        text = handle.read()
    if options.edit:
        edited = subprocess.run(["sed", "-E", "-z", "-f", options.edit], input=text,
                                capture_output=True, text=True)
        if edited.returncode != 0:
            stop(options.name, f"edit {options.edit} did not apply: {edited.stderr.strip()}")
        if edited.stdout == text:
            stop(options.name, f"edit {options.edit} changed nothing")
        text = edited.stdout
    copy = os.path.join(options.out, "netlist.v")
    with open(copy, "w") as handle:
        handle.write(FLAVOUR.sub("_ASAP7_75t_R", text))

    files = os.path.join(options.out, "files.f")
    with open(files, "w") as handle:
        for path in [copy, *options.sources]:
            handle.write(os.path.abspath(path) + "\n")


# Chain lengths traced in the netlist before any edit set the expectations;
# the simulation measures its own.
def expectations(options):
    if options.kind != "scan":
        return []
    trace = subprocess.run([sys.executable, os.path.join(HERE, "scan", "scan_chains.py"), options.netlist],
                           capture_output=True, text=True)
    with open(os.path.join(options.out, "trace.txt"), "w") as handle:
        handle.write(trace.stdout + trace.stderr)
    if trace.returncode != 0:
        faults = [line for line in trace.stdout.splitlines() if "broken" in line or "off chains" in line]
        stop(options.name, "netlist trace: " + ("; ".join(faults) or trace.stderr.strip()))

    plusargs = []
    for line in trace.stdout.splitlines():
        flops = re.match(r"flops (\d+)", line)
        chain = re.match(r"chain (\d+) length (\d+) inverted (\d) latches (\d+)", line)
        if flops:
            plusargs.append(f"+scan_flops={flops.group(1)}")
        elif chain:
            plusargs.append(f"+length{chain.group(1)}={chain.group(2)}")
            plusargs.append(f"+inverted{chain.group(1)}={chain.group(3)}")
            plusargs.append(f"+latches{chain.group(1)}={chain.group(4)}")
    lengths = [int(value) for value in re.findall(r"length (\d+)", trace.stdout)]
    if len(lengths) != 8 or not any(argument.startswith("+scan_flops") for argument in plusargs):
        stop(options.name, "netlist trace gave no eight chains")

    # Twice the longest traced chain bounds every search for a bit
    plusargs.append(f"+max_length={2 * max(lengths)}")
    return plusargs


# ---------------------------------------------------------------- run

def run(options, plusargs):
    log_path = os.path.join(options.out, "sim.log")
    start = time.monotonic()
    # The run gets a session of its own, so that a time-out ends all of it
    try:
        with open(log_path, "w") as log:
            process = subprocess.Popen(options.command + plusargs, stdout=log, stderr=subprocess.STDOUT,
                                       start_new_session=True)
            status = process.wait(timeout=options.timeout)
    except subprocess.TimeoutExpired:
        os.killpg(process.pid, signal.SIGKILL)
        process.wait()
        stop(options.name, f"time-out after {options.timeout} s, log {log_path}")
    except OSError as error:
        stop(options.name, f"simulator did not start: {error}")
    seconds = time.monotonic() - start
    with open(log_path, errors="replace") as log:
        lines = log.read().splitlines()
    return status, seconds, lines, log_path


# The testbench's own lines start with its prefix; its last one is the verdict
def judge(options, status, seconds, lines, log_path):
    prefix  = options.kind + ": "
    own     = [line for line in lines if line.startswith(prefix)]
    faults  = list(dict.fromkeys(line[line.index(prefix + "FAIL"):] for line in lines if prefix + "FAIL" in line))
    verdict = own[-1] if own else ""
    faults  = [fault for fault in faults if fault != verdict]
    for line in own[:-1]:
        if "FAIL" not in line:
            print(f"{options.name}: {line}")
    print(f"{options.name}: run time {seconds:.1f} s, log {log_path}")

    if not re.fullmatch(re.escape(prefix) + r"(PASS|FAIL).*", verdict):
        return False, f"no verdict line (exit {status}), the run ended early or its output is unparsed", None
    if verdict.startswith(prefix + "PASS") and status == 0 and not faults:
        return True, verdict[len(prefix) + 5:], faults
    if verdict.startswith(prefix + "PASS"):
        return False, f"simulator exit {status} after a passing verdict", faults
    return False, verdict[len(prefix) + 5:], faults


def main():
    options = arguments()
    prepare(options)
    plusargs = expectations(options)
    status, seconds, lines, log_path = run(options, plusargs)
    passed, reason, faults = judge(options, status, seconds, lines, log_path)

    if options.expect is None:
        for fault in faults or []:
            print(f"{options.name}: {fault}")
        print(f"{options.name}: {'PASS' if passed else 'FAIL'} {reason}")
        sys.exit(0 if passed else 1)

    # A bad case passes only when the run fails for each planted fault
    if not os.path.isfile(options.expect):
        stop(options.name, f"missing input {options.expect}")
    with open(options.expect) as handle:
        expected = [line.strip() for line in handle if line.strip() and not line.startswith("#")]
    if passed:
        stop(options.name, "the check passed a bad netlist")
    if faults is None:
        stop(options.name, f"the bad case did not run to its verdict: {reason}")
    if not faults:
        stop(options.name, f"the run failed without a fault of its own ({reason})")
    missing = [text for text in expected if not any(text in fault for fault in faults)]
    for fault in faults:
        print(f"{options.name}: {fault}")
    if missing:
        stop(options.name, "no fault " + ", ".join(f"'{text}'" for text in missing))
    print(f"{options.name}: PASS the check failed on the bad case with every expected fault")


if __name__ == "__main__":
    main()
