# ----------------------------------------------------------------------------
# equiv_netlist.py
# Netlist copy without the given output ports
# ----------------------------------------------------------------------------
# Usage: python3 equiv_netlist.py NETLIST [--top MODULE] [--spares MAP] PORT... > COPY
# The equivalence checker compares outputs that both designs have, so the
# scan outputs, which the RTL ties low, become plain wires of the top module.
# Without --top the first module of NETLIST is the top.
#
# With --spares, the layout's spare cells (spare_m*, spare_c* and
# spare_revision_*, not the buffers of the spare flops' clock tree) that MAP
# does not name
# are left out, since no design of the RTL has them; MAP '-' names none. An
# unused spare flop becomes a wire in its scan chain. A
# line of MAP names what a used spare stands for, then the spare. A spare
# flop takes the name of the register that it stands for, so that registers
# pair by name.

import re
import sys

arguments = sys.argv[1:]
netlist = arguments.pop(0)
top = None
spare_map = None
while arguments[:1] in (["--top"], ["--spares"]):
    if arguments[0] == "--top":
        top = arguments[1]
    else:
        spare_map = {}
        if arguments[1] != "-":
            for line in open(arguments[1]):
                if line.split():
                    stands_for, spare = line.split()
                    spare_map[spare] = stands_for
    arguments = arguments[2:]
ports = arguments
text = open(netlist).read()

if spare_map is not None:
    statement = re.compile(r"^(\s*)(\w+)\s+(spare_(?:m\d+|c\d+|revision)_\w+)\s*\((.*?)\);\n", re.S | re.M)

    seen = set()

    def keep_or_drop(found):
        indent, master, name, pins = found.groups()
        seen.add(name)
        if name not in spare_map:
            # An unused spare flop leaves its place in the scan chain to a
            # wire, since the next flop's scan input must have a source.
            connections = dict(re.findall(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)", pins))
            if master.startswith("SDF") and connections.get("QN") and connections.get("SI"):
                return "%sassign %s = %s ;\n" % (indent, connections["QN"], connections["SI"])
            return ""
        if master.startswith("SDF"):
            name = "\\" + spare_map[name] + " "
        return "%s%s %s (%s);\n" % (indent, master, name, pins)

    text, count = statement.subn(keep_or_drop, text)
    if count == 0:
        sys.exit("equiv_netlist: %s has no spare cell" % netlist)
    if set(spare_map) - seen:
        sys.exit("equiv_netlist: %s lacks the spare %s" % (netlist, sorted(set(spare_map) - seen)[0]))

module = re.compile(r"^module\s+%s\s*\((.*?)\);(.*?)^endmodule\b" % (re.escape(top) if top else r"\S+?"), re.S | re.M)
found = module.search(text)
if not found:
    sys.exit("equiv_netlist: %s has no module %s" % (netlist, top or ""))

names = [name.strip() for name in found.group(1).split(",")]
kept = [name for name in names if name not in ports]
if len(kept) != len(names) - len(ports):
    sys.exit("equiv_netlist: %s lacks some of the ports %s" % (netlist, " ".join(ports)))

body = found.group(2)
for port in ports:
    body, count = re.subn(r"^(\s*)output(\s+(\[[^\]]*\])?\s*%s\s*;)" % re.escape(port), r"\1wire\2", body, count=1, flags=re.M)
    if count != 1:
        sys.exit("equiv_netlist: no output declaration of %s" % port)

sys.stdout.write(text[:found.start(1)] + ",\n    ".join(kept) + ");" + body + text[found.end(2):])
