# ----------------------------------------------------------------------------
# patch_derive.py
# Fan-in cones of changed registers for a metal-only patch
# ----------------------------------------------------------------------------
# Usage: python3 patch_derive.py --base BASE.v --new NEW.v --liberty LIB... \
#            --registers NAME... --out DIR
#
# Writes DIR/patch.v, the logic that the new netlist puts before each changed
# register, as one module whose inputs are nets of the base layout, and
# DIR/anchors.txt, which ties each input to a pin of the base. A cone ends at
# a register, a port, a macro or a kept cell, matched between the two
# netlists by name (registers by the name before '$', since the kind suffix
# may change). A register that the new netlist clocks behind gates that the
# base register lacks takes the gates' enables into its next state, so that
# it holds where the new netlist holds. A register that the base lacks lands
# on a spare flop, which runs free on the core clock.

import argparse
import gzip
import os
import re
import sys
from collections import defaultdict

# ----------------------------------------------------------------------------
# Liberty
# ----------------------------------------------------------------------------


BRACE = re.compile(r"[{}]")


def block_end(text, start):
    depth = 1
    for brace in BRACE.finditer(text, start):
        depth += 1 if brace.group() == "{" else -1
        if depth == 0:
            return brace.start()
    raise ValueError("unbalanced braces")


def read_liberty(paths):
    cells = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            text = handle.read()
        for found in re.finditer(r"\bcell\s*\(\s*\"?([\w.]+)\"?\s*\)\s*\{", text):
            body = text[found.end():block_end(text, found.end())]
            kind = "logic"
            if re.search(r"\b(ff|latch|statetable)\s*\(", body) or "clock_gating_integrated_cell" in body:
                kind = "state"
            pins = {}
            for pin in re.finditer(r"\bpin\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", body):
                pin_body = body[pin.end():block_end(body, pin.end())]
                direction = re.search(r"direction\s*:\s*\"?(\w+)", pin_body)
                function = re.search(r"\bfunction\s*:\s*\"([^\"]*)\"", pin_body)
                pins[pin.group(1)] = (direction.group(1) if direction else "input",
                                      function.group(1) if function else None)
            if not pins:
                kind = "state"
            cells[found.group(1)] = {"kind": kind, "pins": pins}
    return cells


def verilog_function(function, inputs):
    text = function.replace("!", "~").replace("*", "&").replace("+", "|")
    return re.sub(r"\b([A-Za-z]\w*)\b", lambda m: inputs[m.group(1)], text)


# ----------------------------------------------------------------------------
# Netlists
# ----------------------------------------------------------------------------

INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|[\w$]+)\s*\((.*?)\);", re.S | re.M)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()\s]+)\s*\)")


def clean(name):
    name = name.strip()
    return name[1:] if name.startswith("\\") else name


def read_netlist(path, cells):
    text = open(path).read()
    top = re.search(r"^module\s+(\w+)\s*\((.*?)\);(.*?)^endmodule", text, re.S | re.M)
    body = top.group(3)
    ports = {}
    for found in re.finditer(r"^\s*(input|output)\s+(\[\s*(\d+)\s*:\s*(\d+)\s*\])?\s*(\w+)\s*;", body, re.M):
        direction, _, high, low, name = found.groups()
        if high is None:
            ports[name] = direction
        else:
            for bit in range(min(int(high), int(low)), max(int(high), int(low)) + 1):
                ports["%s[%d]" % (name, bit)] = direction
    instances = {}
    drivers = {}
    loads = defaultdict(list)
    for found in INSTANCE.finditer(body):
        master, name, pins = found.group(1), clean(found.group(2)), found.group(3)
        if master in ("module", "input", "output", "wire", "assign") or master not in cells:
            continue
        connections = {pin: clean(net) for pin, net in CONNECTION.findall(pins)}
        instances[name] = (master, connections)
        for pin, net in connections.items():
            if cells[master]["pins"].get(pin, ("input",))[0] == "output":
                drivers[net] = (name, pin)
            else:
                loads[net].append((name, pin))
    for port, direction in ports.items():
        if direction == "input":
            drivers[port] = ("", port)
    return {"instances": instances, "drivers": drivers, "loads": loads, "ports": ports}


def stem(name):
    return name.split("$")[0]


def kind(master):
    """A cell's type without its threshold flavour, as TIEHIx1."""
    return master.split("_ASAP7")[0]


def kept(name):
    """Whether an instance name comes from the source, and so stays from one synthesis to the next."""
    return "$" not in name and not re.match(r"^_\d+_$", name)


# ----------------------------------------------------------------------------
# Cones
# ----------------------------------------------------------------------------


class Patch:
    def __init__(self, base, new, cells):
        self.base = base
        self.new = new
        self.cells = cells
        self.base_registers = {}
        for name, (master, _) in base["instances"].items():
            if cells[master]["kind"] == "state" and "QN" in cells[master]["pins"]:
                self.base_registers[stem(name)] = name
        self.inputs = {}
        self.anchors = []
        self.lines = []
        self.wires = {}
        self.unmatched = []

    def anchor(self, key, base_pin):
        if key not in self.inputs:
            port = "anchor_%d" % len(self.inputs)
            self.inputs[key] = port
            self.anchors.append((port, base_pin))
        return self.inputs[key]

    def base_anchor(self, instance, pin):
        """The base pin that carries the new netlist's (instance, pin), or None."""
        if instance == "":
            return ("", pin) if pin in self.base["ports"] else None
        master = self.new["instances"][instance][0]
        if self.cells[master]["kind"] == "state" and "QN" in self.cells[master]["pins"]:
            base = self.base_registers.get(stem(instance))
            return (base, pin) if base else ("spare:" + stem(instance), pin)
        base = self.base["instances"].get(instance)
        if kept(instance) and base and pin in self.cells[base[0]]["pins"]:
            return (instance, pin)
        return None

    def inverted_copy(self, base_pin):
        """A base register output is read after the inverter that the base
        put behind it, if any: a flip-flop's own output drives weakly, and an
        added load there cost a CORDIC path 6 ps."""
        instance, pin = base_pin
        if instance.startswith("spare:") or instance == "" or pin != "QN":
            return None
        output = self.base["instances"][instance][1].get(pin)
        for load, load_pin in self.base["loads"].get(output, []):
            master, connections = self.base["instances"][load]
            if kind(master).startswith("INV") and "Y" in connections:
                return (load, "Y")
        return None

    def net(self, net):
        """The Verilog name of a net of the new netlist inside the patch."""
        if net in ("1'b0", "1'b1"):
            return net
        if net in self.wires:
            return self.wires[net]
        driver = self.new["drivers"].get(net)
        if driver is None:
            sys.exit("patch_derive: net %s of the new netlist has no driver" % net)
        instance, pin = driver
        base_pin = self.base_anchor(instance, pin)
        if base_pin is not None:
            inverted = self.inverted_copy(base_pin)
            if inverted:
                name = "(~%s)" % self.anchor((instance, pin, "inverted"), inverted)
            else:
                name = self.anchor((instance, pin), base_pin)
            self.wires[net] = name
            return name
        master, connections = self.new["instances"][instance]
        cell = self.cells[master]
        if cell["kind"] == "state":
            sys.exit("patch_derive: %s (%s) has no match in the base" % (instance, master))
        function = cell["pins"][pin][1]
        name = "cone_%d" % len(self.wires)
        self.wires[net] = name
        if function is None:
            sys.exit("patch_derive: %s/%s has no function" % (master, pin))
        inputs = {p: self.net(n) for p, n in connections.items() if cell["pins"].get(p, ("input",))[0] != "output"}
        self.lines.append("    assign %s = %s;" % (name, verilog_function(function, inputs)))
        return name

    def gates(self, netlist, instance):
        """The clock gates between a register and its clock port, nearest first."""
        gates = []
        net = netlist["instances"][instance][1]["CLK"]
        while True:
            driver = netlist["drivers"].get(net)
            if driver is None or driver[0] == "":
                return gates
            master, connections = netlist["instances"][driver[0]]
            if "GCLK" in connections.values() or driver[1] == "GCLK":
                gates.append(driver[0])
                net = connections["CLK"]
            else:
                net = connections["A"]

    def register(self, name):
        matches = [n for n in self.new["instances"] if stem(n) == name or n == name]
        if len(matches) != 1:
            sys.exit("patch_derive: register %s matches %d cells of the new netlist" % (name, len(matches)))
        instance = matches[0]
        master, connections = self.new["instances"][instance]
        next_state = self.net(connections["D"])
        base = self.base_registers.get(stem(instance))
        target = base if base else "spare:" + stem(instance)
        new_gates = self.gates(self.new, instance)
        base_gates = self.gates(self.base, base) if base else []
        added = [gate for gate in new_gates if not (kept(gate) and gate in base_gates)]
        if added:
            enables = []
            for gate in added:
                if kept(gate) and gate in self.base["instances"]:
                    enables.append(self.anchor((gate, "ENA"), (gate, "ENA")))
                else:
                    enables.append(self.net(self.new["instances"][gate][1]["ENA"]))
            hold = self.anchor((instance, "QN"), (target, "QN"))
            enable = " & ".join(enables)
            output = "next_%d" % len(self.lines)
            self.lines.append("    assign %s = (%s) ? %s : ~%s;" % (output, enable, next_state, hold))
            next_state = output
        return target, next_state, new_gates, base_gates, instance


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--base", required=True)
    parser.add_argument("--new", required=True)
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--registers", nargs="+", required=True)
    parser.add_argument("--out", required=True)
    options = parser.parse_args()

    cells = read_liberty(options.liberty)
    patch = Patch(read_netlist(options.base, cells), read_netlist(options.new, cells), cells)
    outputs = []
    report = []
    for name in options.registers:
        target, next_state, new_gates, base_gates, instance = patch.register(name)
        port = "next_state_%d" % len(outputs)
        outputs.append((port, target, next_state, instance))
        report.append("register %s -> %s, gates new [%s] base [%s]" % (
            name, target, " ".join(new_gates), " ".join(base_gates)))

    # Kept tie cells whose value changes take a spare tie cell of the new
    # value. Other kept cells may differ in size only, as the layout sized them.
    swaps = []
    for name, (master, _) in sorted(patch.new["instances"].items()):
        base = patch.base["instances"].get(name)
        if kept(name) and base is None and kind(master).startswith("TIE"):
            sys.exit("patch_derive: the kept tie cell %s has no counterpart in the base" % name)
        if not kept(name) or base is None or kind(base[0]) == kind(master):
            continue
        if not (kind(master).startswith("TIE") and kind(base[0]).startswith("TIE")):
            continue
        swaps.append((name, master))
        report.append("tie %s: %s -> %s" % (name, kind(base[0]), kind(master)))

    os.makedirs(options.out, exist_ok=True)
    with open(os.path.join(options.out, "patch.v"), "w") as handle:
        handle.write("// Generated by flow/patch_derive.py: the cones of the changed registers\n")
        ports = [port for port, _ in patch.anchors] + [output[0] for output in outputs]
        handle.write("module tfoe_patch (%s);\n" % ", ".join(ports))
        for port, _ in patch.anchors:
            handle.write("    input %s;\n" % port)
        for output in outputs:
            handle.write("    output %s;\n" % output[0])
        for name in sorted(set(patch.wires.values()) - set(p for p, _ in patch.anchors)):
            if name.startswith("("):
                continue
            handle.write("    wire %s;\n" % name)
        for line in patch.lines:
            if line.split()[1].startswith("next_") and not line.split()[1].startswith("next_state"):
                handle.write("    wire %s;\n" % line.split()[1])
        handle.write("\n".join(patch.lines) + "\n")
        for port, _, next_state, _ in outputs:
            handle.write("    assign %s = %s;\n" % (port, next_state))
        handle.write("endmodule\n")
    with open(os.path.join(options.out, "anchors.txt"), "w") as handle:
        for port, (instance, pin) in patch.anchors:
            handle.write("input %s %s %s\n" % (port, instance or "-", pin))
        for port, target, _, instance in outputs:
            handle.write("output %s %s D %s\n" % (port, target, instance))
        for name, master in swaps:
            handle.write("swap %s %s\n" % (name, kind(master)))
    print("\n".join(report))
    print("patch: %d inputs, %d outputs, %d expressions" % (len(patch.anchors), len(outputs), len(patch.lines)))


if __name__ == "__main__":
    main()
