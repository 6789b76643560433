#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# reset_monitor.py
# Restricts a miter (Yosys JSON) to runs in which an event keeps its
# distance from the last reset
# ----------------------------------------------------------------------------
#
# Adds to the miter a saturating count of the cycles since the gold design's
# reset was last high, and one of three monitors:
#
# distance  a sticky flag that rises once the named event of the gold design
#           comes fewer than CYCLES cycles after a reset. The miter's output
#           then counts only while the flag is low. A proof of that miter
#           holds for every run in which the event keeps that distance, which
#           a second proof (a bounded one from any state) shows for the design.
# window    a flag that rises with a reset and falls after the event comes at
#           least CYCLES cycles after it. The miter's output counts only while
#           the flag is low: the designs are equal outside those windows.
# quiet     for one design (top "gold"), not a miter: the flag rises with a
#           reset and falls after the event, whenever it comes. The one output
#           rises when, while the flag is high, a net of --quiet is high or
#           the net of --state holds none of the values of --allowed.
#
#   reset_monitor.py IN.json OUT.json --reset NET --event NET --cycles N
#                    [--mode distance|window|quiet] [--quiet NET ...]
#                    [--state NET --allowed V ...]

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
    parser.add_argument("--cycles", type=int, default=1)
    parser.add_argument("--mode", choices=("distance", "window", "quiet"), default="distance")
    parser.add_argument("--quiet", nargs="*", default=[], help="nets that stay low in the window")
    parser.add_argument("--state", help="a net whose value the window restricts")
    parser.add_argument("--allowed", nargs="*", type=int, default=[])
    args = parser.parse_args()
    if args.mode == "quiet":
        args.top = "gold"
    if not 1 <= args.cycles < 2 ** WIDTH - 1:
        fail(f"the distance must lie between 1 and {2 ** WIDTH - 2} cycles")

    with open(args.input) as file:
        design = json.load(file)
    module = design["modules"][args.top]
    nets, cells, ports = module["netnames"], module["cells"], module["ports"]

    prefix = "" if args.mode == "quiet" else "gold."

    def net(name, width=None):
        key = f"{prefix}{name}"
        if key not in nets or (width is not None and len(nets[key]["bits"]) != width):
            fail(f"no net {key}" + (f" of {width} bits" if width else ""))
        return nets[key]["bits"]

    def bit(name):
        return net(name, 1)[0]

    reset, event = bit(args.reset), bit(args.event)
    clocks = {cell["connections"]["CLK"][0] for cell in cells.values() if cell["type"] == "$dff"}
    if len(clocks) != 1:
        fail(f"registers on {len(clocks)} clocks; one is needed")
    clock = clocks.pop()
    output = "transparency_miss" if args.mode == "quiet" else "trigger"
    if args.mode != "quiet" and output not in ports:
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

    early = binary("early", "$lt", count, const(args.cycles, WIDTH), 1)
    if args.mode == "distance":
        # Sticky flag of an event too close to a reset
        broken_now = binary("broken_now", "$and", [event], early, 1)
        broken_d = bits(1)
        broken = register("broken", broken_d)
        flag_now = binary("broken_any", "$or", broken, broken_now, 1)
        cell("broken_d", "$pos", {"A_SIGNED": 0, "A_WIDTH": 1, "Y_WIDTH": 1},
             {"A": flag_now, "Y": broken_d}, {"Y"})
    else:
        # Window from a reset to the event (in window mode, the first that
        # comes at least CYCLES cycles after the reset)
        late = unary("late", "$not", early) if args.mode == "window" else None
        ends = binary("ends", "$and", [event], late, 1) if late else [event]
        window_d = bits(1)
        window = register("window", window_d)
        kept = mux("kept", window, const(0, 1), ends)
        opened = mux("opened", kept, const(1, 1), [reset])
        cell("window_d", "$pos", {"A_SIGNED": 0, "A_WIDTH": 1, "Y_WIDTH": 1},
             {"A": opened, "Y": window_d}, {"Y"})
        flag_now = window
        nets["reset_monitor_window"] = {"hide_name": 0, "bits": window, "attributes": {}}

    if args.mode == "quiet":
        bad = []
        for name in args.quiet:
            bad.append(bit(name))
        if args.state:
            value = net(args.state)
            matches = [binary(f"state_{v}", "$eq", value, const(v, len(value)), 1)[0] for v in args.allowed]
            if not matches:
                fail("--state needs --allowed values")
            allowed = matches[0]
            for index, other in enumerate(matches[1:]):
                allowed = binary(f"allowed_{index}", "$or", [allowed], [other], 1)[0]
            bad.append(unary("not_allowed", "$not", [allowed])[0])
        if not bad:
            fail("nothing to hold in the window")
        any_bad = bad[0]
        for index, other in enumerate(bad[1:]):
            any_bad = binary(f"bad_{index}", "$or", [any_bad], [other], 1)[0]
        miss = binary("miss", "$and", flag_now, [any_bad], 1)
        for port in [p for p, body in ports.items() if body["direction"] == "output"]:
            del ports[port]
        for name in [n for n, c in cells.items() if not c["type"].startswith("$")]:
            instance = cells.pop(name)
            definition = design["modules"].get(instance["type"])
            if definition is None:
                fail(f"no definition of {instance['type']} for instance {name}")
            for port, connection in instance["connections"].items():
                if definition["ports"][port]["direction"] != "input":
                    ports[f"{name}.{port}"] = {"direction": "input", "bits": connection}
        ports[output] = {"direction": "output", "bits": miss}
        nets[output] = {"hide_name": 0, "bits": miss, "attributes": {}}
    else:
        trigger = ports["trigger"]["bits"]
        allowed = unary("allowed", "$not", flag_now)
        masked = binary("masked", "$and", trigger, allowed, 1)
        ports["trigger"] = {"direction": "output", "bits": masked}
        nets["trigger_unmasked"] = {"hide_name": 0, "bits": trigger, "attributes": {}}
        nets["trigger"] = {"hide_name": 0, "bits": masked, "attributes": {}}
    nets["reset_monitor_count"] = {"hide_name": 0, "bits": count, "attributes": {}}

    with open(args.output, "w") as file:
        json.dump(design, file)
    print(f"reset_monitor: {args.mode} monitor of {args.event} after {args.reset}")


if __name__ == "__main__":
    main()
