#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# gated_to_enabled.py
# Turns gated clocks into clock enables in a flattened netlist (Yosys JSON)
# ----------------------------------------------------------------------------
#
# A register behind a clock gate takes its D input only in cycles where the
# gate's enable or its test enable is high, and holds its value otherwise.
# Each such register is given the root clock and a multiplexer that holds Q
# when the gate is closed, which is the same function in a design of one
# clock. Nested gates multiply their enables. The gates are then removed.
#
# A unit that is cut out (a blackbox instance) sees, at a clock pin that a
# gate drives, that gate's enable in place of the clock, so that a change of
# the enable is compared like any other signal into the unit.
#
# The netlist must hold only plain rising-edge registers ($dff), as Yosys's
# async2sync and dffunmap leave them. A gated clock anywhere else, a
# register of another kind, or registers on more than one root clock stop
# the script with exit status 2.
#
#   gated_to_enabled.py IN.json OUT.json --top MODULE --gate tfoe_clock_gate
#                       [--rename NAME] [--drop-blackboxes]

import argparse
import json
import re
import sys

STATEFUL = re.compile(r"^\$(_(DFF|DFFE|SDFF|SDFFE|SDFFCE|DFFSR|DFFSRE|ALDFF|ALDFFE|DLATCH|DLATCHSR|SR|FF)_"
                      r"|dffe|adff|adffe|sdff|sdffe|sdffce|dffsr|dffsre|aldff|aldffe|dlatch|adlatch"
                      r"|dlatchsr|sr|ff|mem|mem_v2|memrd|memrd_v2|memwr|memwr_v2|meminit|meminit_v2|fsm)$")


def fail(message):
    print(f"gated_to_enabled: {message}", file=sys.stderr)
    sys.exit(2)


def transparent_bits(cells, added):
    return sum(1 for cell in added.values() if cell["type"] == "$_XOR_")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("input")
    parser.add_argument("output")
    parser.add_argument("--top", required=True)
    parser.add_argument("--gate", required=True, help="module name of the clock gate")
    parser.add_argument("--rename", help="new name of the top module")
    parser.add_argument("--drop-blackboxes", action="store_true",
                        help="leave out blackbox module definitions (a second design of a miter)")
    parser.add_argument("--transparency", metavar="GATE",
                        help="instead of the outputs, give one output that rises when a register "
                             "behind the gate instance GATE would change in a cycle where GATE is "
                             "closed and the gates above it are open")
    args = parser.parse_args()

    with open(args.input) as file:
        design = json.load(file)
    modules = design["modules"]
    if args.top not in modules:
        fail(f"no module {args.top} in {args.input}")
    module = modules[args.top]
    cells = module["cells"]

    next_bit = [1 + max([bit for net in module["netnames"].values() for bit in net["bits"]
                         if isinstance(bit, int)] + [1])]

    def new_bit():
        next_bit[0] += 1
        return next_bit[0] - 1

    # Gated clock bit -> (clock bit, enable bit, test enable bit)
    gates = {}
    gate_names = {}
    for name, cell in cells.items():
        if cell["type"] == args.gate:
            connections = cell["connections"]
            try:
                gated = connections["gated_clk"][0]
                gate_names[gated] = name
                gates[gated] = (connections["clk"][0], connections["enable"][0],
                                connections["test_enable"][0])
            except (KeyError, IndexError):
                fail(f"gate {name} lacks a port")

    def resolve(bit, depth=0):
        if depth > 16:
            fail("clock gates nest more than 16 deep")
        if bit not in gates:
            return bit, []
        clock, enable, test_enable = gates[bit]
        root, terms = resolve(clock, depth + 1)
        return root, terms + [(enable, test_enable)]

    def chain(bit):
        names = []
        while bit in gates:
            names.append(gate_names[bit])
            bit = gates[bit][0]
        return names

    if args.transparency and args.transparency not in gate_names.values():
        fail(f"no gate instance {args.transparency}")
    misses = []

    added = {}
    counter = [0]

    def add_cell(kind, ports):
        counter[0] += 1
        name = f"$gated_to_enabled${counter[0]}"
        directions = {port: ("output" if port == "Y" else "input") for port in ports}
        added[name] = {"hide_name": 1, "type": kind, "parameters": {}, "attributes": {},
                       "port_directions": directions,
                       "connections": {port: [bit] for port, bit in ports.items()}}
        return ports["Y"]

    enable_cache = {}

    def enable_of(terms):
        key = tuple(terms)
        if key in enable_cache:
            return enable_cache[key]
        result = None
        for enable, test_enable in terms:
            term = add_cell("$_OR_", {"A": enable, "B": test_enable, "Y": new_bit()})
            result = term if result is None else add_cell("$_AND_", {"A": result, "B": term, "Y": new_bit()})
        enable_cache[key] = result
        return result

    # Clock pins of blackbox modules: inputs named as clocks
    clock_pins = {}
    for module_name, body in modules.items():
        if body.get("attributes", {}).get("blackbox") is not None:
            clock_pins[module_name] = {port for port, net in body["ports"].items()
                                       if net["direction"] == "input" and re.search(r"clk|clock", port, re.I)}

    roots = {}
    converted = 0
    to_cut = 0
    for name, cell in cells.items():
        kind = cell["type"]
        if kind == args.gate:
            continue
        connections = cell["connections"]
        if kind == "$dff":
            if int(str(cell["parameters"].get("CLK_POLARITY", "1")), 2) != 1:
                fail(f"register {name} takes the falling edge")
            clock = connections["CLK"][0]
            root, terms = resolve(clock)
            roots.setdefault(root, 0)
            roots[root] += len(connections["Q"])
            if args.transparency and args.transparency in chain(clock):
                # Closed at the named gate, open at every other: a change
                # of D against Q is a miss.
                target = gates[[b for b in gates if gate_names[b] == args.transparency][0]]
                others = [t for t in terms if t != (target[1], target[2])]
                closed = add_cell("$_NOR_", {"A": target[1], "B": target[2], "Y": new_bit()})
                condition = closed if not others else add_cell(
                    "$_AND_", {"A": closed, "B": enable_of(others), "Y": new_bit()})
                for d, q in zip(connections["D"], connections["Q"]):
                    change = add_cell("$_XOR_", {"A": d, "B": q, "Y": new_bit()})
                    misses.append(add_cell("$_AND_", {"A": condition, "B": change, "Y": new_bit()}))
            if terms:
                enable = enable_of(terms)
                held = []
                for d, q in zip(connections["D"], connections["Q"]):
                    held.append(add_cell("$_MUX_", {"A": q, "B": d, "S": enable, "Y": new_bit()}))
                connections["D"] = held
                connections["CLK"] = [root]
                converted += len(held)
            continue
        if STATEFUL.match(kind):
            fail(f"cell {name} of type {kind} is left; run async2sync, dffunmap and memory_map first")
        for port, bits in connections.items():
            if not any(bit in gates for bit in bits if isinstance(bit, int)):
                continue
            if kind.startswith("$") or port not in clock_pins.get(kind, set()):
                fail(f"a gated clock reaches pin {port} of {name} ({kind})")
            # A unit that is cut out sees the enable of its gated clock in
            # place of the clock, so that a change of that enable is compared.
            connections[port] = [enable_of(resolve(bit)[1]) if bit in gates else bit for bit in bits]
            to_cut += 1
    for name, net in module["ports"].items():
        if any(bit in gates for bit in net["bits"] if isinstance(bit, int)):
            fail(f"a gated clock reaches port {name}")

    for name in [name for name, cell in cells.items() if cell["type"] == args.gate]:
        del cells[name]

    if args.transparency:
        if not misses:
            fail(f"no register behind {args.transparency}")
        while len(misses) > 1:
            paired = []
            for index in range(0, len(misses) - 1, 2):
                paired.append(add_cell("$_OR_", {"A": misses[index], "B": misses[index + 1], "Y": new_bit()}))
            if len(misses) % 2:
                paired.append(misses[-1])
            misses = paired
        # One output; the units that are cut out give inputs only.
        ports = module["ports"]
        for port in [p for p, net in ports.items() if net["direction"] == "output"]:
            del ports[port]
        ports["transparency_miss"] = {"direction": "output", "bits": [misses[0]]}
        module["netnames"]["transparency_miss"] = {"hide_name": 0, "bits": [misses[0]], "attributes": {}}
        for name in [n for n, c in cells.items() if not c["type"].startswith("$")]:
            cell = cells.pop(name)
            definition = modules.get(cell["type"])
            if definition is None:
                fail(f"no definition of {cell['type']} for instance {name}")
            for port, bits in cell["connections"].items():
                if definition["ports"][port]["direction"] != "input":
                    ports[f"{name}.{port}"] = {"direction": "input", "bits": bits}
        print(f"gated_to_enabled: transparency of {args.transparency}: {transparent_bits(cells, added)} "
              f"register bits watched")
    cells.update(added)

    if len(roots) > 1:
        fail(f"registers on {len(roots)} root clocks; one is needed")

    top = args.rename or args.top
    result = {}
    for name, body in modules.items():
        if name == args.top:
            result[top] = body
        elif name == args.gate:
            continue
        elif body.get("attributes", {}).get("blackbox") is not None and not args.drop_blackboxes:
            result[name] = body
    design["modules"] = result
    with open(args.output, "w") as file:
        json.dump(design, file)
    print(f"gated_to_enabled: {len(gates)} gates, {converted} register bits given enables, "
          f"{sum(roots.values())} register bits on one clock, {to_cut} gated clock pins of cut units "
          f"given their enable")


if __name__ == "__main__":
    main()
