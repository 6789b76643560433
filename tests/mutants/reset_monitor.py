#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# reset_monitor.py
# Restricts a miter (Yosys JSON) to runs in which an event keeps its
# distance from the last reset
# ----------------------------------------------------------------------------
#
# Adds to the miter a saturating count of the cycles since the gold design's
# reset was last high, and a sticky flag that rises once the named event of
# the gold design comes fewer than CYCLES cycles after a reset. The miter's
# output then counts only while the flag is low. A proof of that miter holds
# for every run in which the event keeps that distance, which a second proof
# (a bounded one from any state) shows for the design itself.
#
#   reset_monitor.py IN.json OUT.json --reset NET --event NET --cycles N

import argparse
import json
import sys

WIDTH = 4


def fail(message):
    print(f"reset_monitor: {message}", file=sys.stderr)
    sys.exit(2)


def param(value, width=32):
    return format(value, f"0{width}b")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("input")
    parser.add_argument("output")
    parser.add_argument("--top", default="miter")
    parser.add_argument("--reset", required=True, help="net of the gold design, without 'gold.'")
    parser.add_argument("--event", required=True, help="net of the gold design, without 'gold.'")
    parser.add_argument("--cycles", type=int, required=True)
    args = parser.parse_args()
    if not 1 <= args.cycles < 2 ** WIDTH - 1:
        fail(f"the distance must lie between 1 and {2 ** WIDTH - 2} cycles")

    with open(args.input) as file:
        design = json.load(file)
    module = design["modules"][args.top]
    nets, cells, ports = module["netnames"], module["cells"], module["ports"]

    def bit(name):
        key = f"gold.{name}"
        if key not in nets or len(nets[key]["bits"]) != 1:
            fail(f"no one-bit net {key}")
        return nets[key]["bits"][0]

    reset, event = bit(args.reset), bit(args.event)
    clocks = {cell["connections"]["CLK"][0] for cell in cells.values() if cell["type"] == "$dff"}
    if len(clocks) != 1:
        fail(f"registers on {len(clocks)} clocks; one is needed")
    clock = clocks.pop()
    if "trigger" not in ports:
        fail("no trigger output")

    next_bit = [1 + max(b for net in nets.values() for b in net["bits"] if isinstance(b, int))]

    def bits(count):
        next_bit[0] += count
        return list(range(next_bit[0] - count, next_bit[0]))

    def const(value, width):
        return ["1" if value >> i & 1 else "0" for i in range(width)]

    def cell(name, kind, parameters, connections, outputs):
        cells[f"$reset_monitor${name}"] = {
            "hide_name": 1, "type": kind, "attributes": {},
            "parameters": {k: param(v) for k, v in parameters.items()},
            "port_directions": {p: ("output" if p in outputs else "input") for p in connections},
            "connections": connections}

    def binary(name, kind, a, b, width_y):
        y = bits(width_y)
        cell(name, kind, {"A_SIGNED": 0, "B_SIGNED": 0, "A_WIDTH": len(a), "B_WIDTH": len(b),
                          "Y_WIDTH": width_y}, {"A": a, "B": b, "Y": y}, {"Y"})
        return y

    def mux(name, a, b, s):
        y = bits(len(a))
        cell(name, "$mux", {"WIDTH": len(a)}, {"A": a, "B": b, "S": s, "Y": y}, {"Y"})
        return y

    def unary(name, kind, a):
        y = bits(1)
        cell(name, kind, {"A_SIGNED": 0, "A_WIDTH": len(a), "Y_WIDTH": 1}, {"A": a, "Y": y}, {"Y"})
        return y

    def register(name, d):
        q = bits(len(d))
        cell(name, "$dff", {"WIDTH": len(d), "CLK_POLARITY": 1}, {"CLK": [clock], "D": d, "Q": q}, {"Q"})
        return q

    # Count of cycles since the last reset, saturating
    count_d = bits(WIDTH)
    count = register("count", count_d)
    step = binary("step", "$add", count, const(1, WIDTH), WIDTH)
    full = binary("full", "$eq", count, const(2 ** WIDTH - 1, WIDTH), 1)
    held = mux("held", step, count, full)
    cleared = mux("cleared", held, const(0, WIDTH), [reset])
    cell("count_d", "$pos", {"A_SIGNED": 0, "A_WIDTH": WIDTH, "Y_WIDTH": WIDTH},
         {"A": cleared, "Y": count_d}, {"Y"})

    # Sticky flag of an event too close to a reset
    early = binary("early", "$lt", count, const(args.cycles, WIDTH), 1)
    broken_now = binary("broken_now", "$and", [event], early, 1)
    broken_d = bits(1)
    broken = register("broken", broken_d)
    broken_any = binary("broken_any", "$or", broken, broken_now, 1)
    cell("broken_d", "$pos", {"A_SIGNED": 0, "A_WIDTH": 1, "Y_WIDTH": 1},
         {"A": broken_any, "Y": broken_d}, {"Y"})

    trigger = ports["trigger"]["bits"]
    allowed = unary("allowed", "$not", broken_any)
    masked = binary("masked", "$and", trigger, allowed, 1)
    ports["trigger"] = {"direction": "output", "bits": masked}
    nets["trigger_unmasked"] = {"hide_name": 0, "bits": trigger, "attributes": {}}
    nets["trigger"] = {"hide_name": 0, "bits": masked, "attributes": {}}
    nets["reset_monitor_count"] = {"hide_name": 0, "bits": count, "attributes": {}}
    nets["reset_monitor_broken"] = {"hide_name": 0, "bits": broken, "attributes": {}}

    with open(args.output, "w") as file:
        json.dump(design, file)
    print(f"reset_monitor: {args.event} at least {args.cycles} cycles after {args.reset}")


if __name__ == "__main__":
    main()
