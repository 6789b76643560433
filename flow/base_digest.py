# ----------------------------------------------------------------------------
# base_digest.py
# Placement and routing digests of a base layout
# ----------------------------------------------------------------------------
# Usage: python3 base_digest.py LAYOUT.def [--expect FILE]
# The placement digest covers the COMPONENTS section, the routing digest the
# NETS and SPECIALNETS sections. With --expect, the digests must equal those
# of FILE, which holds lines 'placement SHA' and 'routing SHA'.

import hashlib
import sys


def sections(path):
    digests = {"placement": hashlib.sha256(), "routing": hashlib.sha256()}
    found = set()
    current = None
    with open(path, "rb") as handle:
        for line in handle:
            if line.startswith(b"COMPONENTS "):
                current = "placement"
            elif line.startswith(b"NETS ") or line.startswith(b"SPECIALNETS "):
                current = "routing"
            if current:
                digests[current].update(line)
                found.add(current)
            if line.startswith(b"END COMPONENTS") or line.startswith(b"END NETS") or line.startswith(b"END SPECIALNETS"):
                current = None
    if found != set(digests):
        sys.exit("base_digest: %s lacks %s" % (path, " and ".join(sorted(set(digests) - found))))
    return {name: digest.hexdigest() for name, digest in digests.items()}


digests = sections(sys.argv[1])
for name, value in digests.items():
    print("%-10s %s" % (name, value))
if sys.argv[2:3] == ["--expect"]:
    expected = {}
    for line in open(sys.argv[3]):
        fields = line.split()
        if len(fields) == 2:
            expected[fields[0]] = fields[1]
    differ = [name for name in digests if expected.get(name) != digests[name]]
    if differ:
        sys.exit("base: the %s of %s differs from the signed-off base (%s)" % (
            " and ".join(differ), sys.argv[1], sys.argv[3]))
    print("base: placement and routing equal those of the signed-off base")
