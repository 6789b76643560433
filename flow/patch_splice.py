# ----------------------------------------------------------------------------
# patch_splice.py
# Routed patch nets spliced into the patch's DEF
# ----------------------------------------------------------------------------
# Usage: python3 patch_splice.py OPEN.def ROUTED.def NETS > PATCHED.def
# Each net named in NETS takes its entry from ROUTED.def, the router's
# scratch result; every other line of OPEN.def stays as it is.

import sys


def net_entries(path):
    """The entries of the NETS section by net name, and the section's span."""
    lines = open(path).read().split("\n")
    start = next(i for i, line in enumerate(lines) if line.startswith("NETS "))
    end = next(i for i in range(start, len(lines)) if lines[i].startswith("END NETS"))
    entries = {}
    order = []
    index = start + 1
    while index < end:
        first = index
        while not lines[index].rstrip().endswith(";"):
            index += 1
        name = lines[first].split()[1]
        entries[name] = lines[first:index + 1]
        order.append(name)
        index += 1
    return lines, start, end, entries, order


open_lines, start, end, open_entries, order = net_entries(sys.argv[1])
_, _, _, routed_entries, _ = net_entries(sys.argv[2])
names = [line.strip() for line in open(sys.argv[3]) if line.strip()]

missing = [name for name in names if name in open_entries and name not in routed_entries]
if missing:
    sys.exit("patch_splice: the router's DEF lacks %d patch nets, first %s" % (len(missing), missing[0]))
for name in names:
    if name in open_entries:
        open_entries[name] = routed_entries[name]

body = []
for name in order:
    body.extend(open_entries[name])
sys.stdout.write("\n".join(open_lines[:start + 1] + body + open_lines[end:]))
sys.stderr.write("patch_splice: %d of %d nets from the router\n" % (len(names), len(order)))
