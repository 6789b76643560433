# ----------------------------------------------------------------------------
# equiv_netlist.py
# Netlist copy without the given output ports
# ----------------------------------------------------------------------------
# Usage: python3 equiv_netlist.py NETLIST PORT... > COPY
# The equivalence checker compares outputs that both designs have, so the
# scan outputs, which the RTL ties low, become plain wires of the top module.

import re
import sys

netlist, ports = sys.argv[1], sys.argv[2:]
text = open(netlist).read()

header = re.search(r"module\s+\w+\s*\((.*?)\);", text, re.S)
names = [name.strip() for name in header.group(1).split(",")]
kept = [name for name in names if name not in ports]
if len(kept) != len(names) - len(ports):
    sys.exit("equiv_netlist: %s lacks some of the ports %s" % (netlist, " ".join(ports)))
text = text[:header.start(1)] + ",\n    ".join(kept) + text[header.end(1):]

for port in ports:
    text, count = re.subn(r"^(\s*)output(\s+(\[[^\]]*\])?\s*%s\s*;)" % re.escape(port), r"\1wire\2", text, count=1, flags=re.M)
    if count != 1:
        sys.exit("equiv_netlist: no output declaration of %s" % port)

sys.stdout.write(text)
