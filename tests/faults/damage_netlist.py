#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# damage_netlist.py
# One pin of one netlist instance reconnected in place
# ----------------------------------------------------------------------------

import argparse
import fnmatch
import os
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("netlist")
parser.add_argument("instance", help="instance name without its escape, * allowed")
parser.add_argument("pin")
parser.add_argument("connection", help="high, low, or pin:NAME for the net on another pin")
args = parser.parse_args()

with open(args.netlist) as file:
    text = file.read()

# Each instance statement: cell, name, and its connections up to ");"
statement = re.compile(r"^ (\w+) (\\?\S+)\s+\((.*?)\);$", re.M | re.S)
matches = [match for match in statement.finditer(text)
           if fnmatch.fnmatchcase(match.group(2).lstrip("\\"), args.instance)]
if len(matches) != 1:
    sys.exit(f"{len(matches)} instances match {args.instance}, exactly one is needed")
match = matches[0]
name = match.group(2).lstrip("\\")
body = match.group(3)


def connection_of(pin):
    found = re.search(r"\.%s\(([^()]*)\)" % re.escape(pin), body)
    if not found:
        sys.exit(f"{name} has no pin {pin}")
    return found


target = connection_of(args.pin)
if args.connection.startswith("pin:"):
    value = connection_of(args.connection[4:]).group(1)
elif args.connection in ("high", "low"):
    value = "1'b1" if args.connection == "high" else "1'b0"
else:
    sys.exit(f"unknown connection {args.connection}")

# The damaged netlist replaces the file, so that a link to a shared build
# is never written through.
start = match.start(3) + target.start(1)
end = match.start(3) + target.end(1)
with open(args.netlist + ".fault", "w") as file:
    file.write(text[:start] + value + text[end:])
os.replace(args.netlist + ".fault", args.netlist)
print(f"{name} ({match.group(1)}): {args.pin} moved from {target.group(1)} to {value}")
