# ----------------------------------------------------------------------------
# equiv_netlist.py
# Netlist copy without the given output ports
# ----------------------------------------------------------------------------
# Usage: python3 equiv_netlist.py NETLIST [--top MODULE] PORT... > COPY
# The equivalence checker compares outputs that both designs have, so the
# scan outputs, which the RTL ties low, become plain wires of the top module.
# Without --top the first module of NETLIST is the top.

import re
import sys

arguments = sys.argv[1:]
netlist = arguments.pop(0)
top = None
if arguments[:1] == ["--top"]:
    top = arguments[1]
    arguments = arguments[2:]
ports = arguments
text = open(netlist).read()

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
