#!/usr/bin/env python3
# ============================================================================
# bench_netlist.py  Testbench latency and workload runs on a netlist
# ============================================================================

import argparse
import json
import os
import re
import signal
import subprocess
import sys
import time
import tomllib

from netlist_check import prepare

FIGURE = re.compile(r"^FIGURE (\S+) (\S+)\s*$")


def arguments():
    parser = argparse.ArgumentParser()
    parser.add_argument("--name", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--sources", nargs="+", required=True)
    parser.add_argument("--tests", nargs="+", required=True)
    parser.add_argument("--figures", nargs="+", help="tests that must print a figure (default: every test)")
    parser.add_argument("--design", default="design.json")
    parser.add_argument("--limits", required=True)
    parser.add_argument("--edit", help="sed script applied to the netlist copy")
    parser.add_argument("--expect", help="faults that the runs must report")
    parser.add_argument("--timeout", type=int, default=600)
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

# Each test takes its plusargs from the design's bench list
def run_arguments(options):
    with open(options.design) as handle:
        design = json.load(handle)
    period = design["clocks"][0]["period_ns"]
    runs = {}
    for entry in design["bench"]["plusargs"]:
        words = entry.split()
        test = next((word[len("+test="):] for word in words if word.startswith("+test=")), None)
        if test in options.tests:
            runs[test] = words + [f"+period_ns={period}"]
    missing = [test for test in options.tests if test not in runs]
    if missing:
        stop(options.name, "the bench list has no run " + ", ".join(missing))
    return [(test, runs[test]) for test in options.tests]


# The bounds are the goals of the limits file whose figure names the
# testbench's figure, a maximum or a minimum
def figure_bounds(options):
    with open(options.limits, "rb") as handle:
        limits = tomllib.load(handle)
    bounds = {}
    for goal in limits.get("goal", []):
        name = goal.get("figure", "")
        match = re.fullmatch(r"bench_(?:max_|min_)?(\w+)", name)
        if not match:
            continue
        if "max" in goal:
            bounds[match.group(1)] = ("max", float(goal["max"]))
        elif "min" in goal:
            bounds[match.group(1)] = ("min", float(goal["min"]))
    if not bounds:
        stop(options.name, f"{options.limits} holds no bench goal")
    return bounds


# ---------------------------------------------------------------- runs

def simulate(options, test, plusargs):
    log_path = os.path.join(options.out, f"{test}.log")
    start = time.monotonic()
    # Each run gets a session of its own, so that a time-out ends all of it
    try:
        with open(log_path, "w") as log:
            process = subprocess.Popen(options.command + plusargs, stdout=log, stderr=subprocess.STDOUT,
                                       start_new_session=True)
            status = process.wait(timeout=options.timeout)
    except subprocess.TimeoutExpired:
        os.killpg(process.pid, signal.SIGKILL)
        process.wait()
        return None, options.timeout, [], log_path
    except OSError as error:
        stop(options.name, f"simulator did not start: {error}")
    seconds = time.monotonic() - start
    with open(log_path, errors="replace") as log:
        lines = log.read().splitlines()
    return status, seconds, lines, log_path


def judge(test, status, lines, bounds, need_figure=True):
    faults = []
    figures = {}
    if status is None:
        return figures, [f"{test}: time-out"], []
    for line in lines:
        match = FIGURE.match(line)
        if match:
            try:
                figures[match.group(1)] = float(match.group(2))
            except ValueError:
                faults.append(f"{test}: unparsed figure line '{line}'")
    errors = [line for line in lines if line.startswith("ERROR")]
    verdicts = [line for line in lines if line.startswith("BENCH ")]
    faults += [f"{test}: {line}" for line in errors[:5]]
    if not verdicts:
        faults.append(f"{test}: no verdict line (exit {status}), the run ended early")
    elif verdicts[-1] != "BENCH PASS":
        faults.append(f"{test}: {verdicts[-1]}")
    elif status != 0:
        faults.append(f"{test}: simulator exit {status} after a passing verdict")
    if need_figure and not figures:
        faults.append(f"{test}: no figure printed")

    for name, value in figures.items():
        if name not in bounds:
            faults.append(f"{test}: figure {name} has no bound in the limits")
            continue
        kind, bound = bounds[name]
        if kind == "max" and value > bound:
            faults.append(f"{test}: {name} {value:g}, over the bound of {bound:g}")
        if kind == "min" and value < bound:
            faults.append(f"{test}: {name} {value:g}, under the bound of {bound:g}")
    return figures, faults, [f"{test}: {line}" for line in errors]


def main():
    options = arguments()
    runs = run_arguments(options)
    bounds = figure_bounds(options)
    prepare(options)

    faults = []
    errors = []
    printed = set()
    for test, plusargs in runs:
        status, seconds, lines, log_path = simulate(options, test, plusargs)
        figures, found, messages = judge(test, status, lines, bounds,
                                        options.figures is None or test in options.figures)
        errors += messages
        print(f"{options.name}: {test} {'PASS' if not found else 'FAIL'} in {seconds:.1f} s, log {log_path}")
        printed.update(figures)
        for name, value in figures.items():
            kind, bound = bounds.get(name, ("", float("nan")))
            word = {"max": "at most", "min": "at least"}.get(kind, "no bound")
            print(f"FIGURE {name} {value:g} ({word} {bound:g})")
        faults += found
    faults += [f"no run printed the figure {name}" for name in sorted(set(bounds) - printed)]

    if options.expect is None:
        for fault in faults:
            print(f"{options.name}: {fault}")
        if faults:
            stop(options.name, f"{len(faults)} faults in {len(runs)} runs")
        print(f"{options.name}: PASS {len(runs)} runs, every figure within its bound")
        return

    # A bad case passes only when the runs fail with each planted fault
    if not os.path.isfile(options.expect):
        stop(options.name, f"missing input {options.expect}")
    with open(options.expect) as handle:
        expected = [line.strip() for line in handle if line.strip() and not line.startswith("#")]
    if not expected:
        stop(options.name, f"{options.expect} lists no fault")
    if not faults:
        stop(options.name, "the check passed a bad netlist")
    for fault in faults:
        print(f"{options.name}: {fault}")
    # A planted fault may be reported past the first few error lines
    missing = [text for text in expected if not any(text in fault for fault in faults + errors)]
    if missing:
        stop(options.name, "no fault " + ", ".join(f"'{text}'" for text in missing))
    print(f"{options.name}: PASS the check failed on the bad case with every expected fault")


if __name__ == "__main__":
    main()
