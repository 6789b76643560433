#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# idle_macros.py
# SRAM clocks and chip enables over the idle window
# ----------------------------------------------------------------------------

import argparse
import re
import sys

from vcd_reader import read_vcd, value_at

CHECK = "idle_macros"


def figures(log):
    found = {}
    with open(log) as lines:
        for line in lines:
            match = re.match(r"FIGURE (\S+) (\S+)", line)
            if match:
                found[match.group(1)] = match.group(2)
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("vcd", help="dump of the macro pins over the idle run")
    parser.add_argument("log", help="log of the same run, with the idle window")
    parser.add_argument("--macros", type=int, required=True, help="number of macros")
    parser.add_argument("--source", required=True, help="what was simulated, for the verdict")
    arguments = parser.parse_args()

    try:
        window = figures(arguments.log)
        start_ps = float(window["idle_start_ns"]) * 1000.0
        end_ps = float(window["idle_end_ns"]) * 1000.0
        signals, last_ps = read_vcd(arguments.vcd, lambda scope, name: name in ("clk", "ce_in"))
    except (OSError, KeyError, ValueError) as error:
        print(f"CHECK {CHECK} ERROR cannot read the idle run: {error}")
        return 2
    if last_ps < end_ps:
        print(f"CHECK {CHECK} ERROR the dump ends at {last_ps / 1000.0:.1f} ns, before the idle window")
        return 2

    macros = {}
    for signal in signals:
        macros.setdefault(signal.scope, {})[signal.name] = signal
    macros = {scope: pins for scope, pins in macros.items() if set(pins) == {"clk", "ce_in"}}
    if len(macros) != arguments.macros:
        print(f"CHECK {CHECK} ERROR {len(macros)} macros in the dump, {arguments.macros} expected")
        return 2

    # A macro is idle when its enable is low all through the window and its
    # clock has no rising edge in it.
    active = 0
    for scope, pins in sorted(macros.items()):
        enable_start = value_at(pins["ce_in"], start_ps)
        enable_changes = [value for when, value in pins["ce_in"].changes if start_ps < when <= end_ps]
        previous = value_at(pins["clk"], start_ps)
        edges = 0
        for when, value in pins["clk"].changes:
            if start_ps < when <= end_ps and value == "1" and previous != "1":
                edges += 1
            if when > start_ps:
                previous = value
        enable_quiet = enable_start == "0" and all(value == "0" for value in enable_changes)
        if edges or not enable_quiet:
            active += 1
            print(f"NOTE {scope}: {edges} clock edges, ce_in {enable_start} at the start and {len(enable_changes)} changes")

    print(f"FIGURE idle_active_macros {active}")
    span = f"{start_ps / 1000.0:.1f} to {end_ps / 1000.0:.1f} ns of the idle run on the {arguments.source}"
    if active:
        print(f"CHECK {CHECK} FAIL {active} of {len(macros)} macros clocked or enabled from {span}")
        return 1
    print(f"CHECK {CHECK} PASS no clock edge and no enable at any of {len(macros)} macros from {span}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
