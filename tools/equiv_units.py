# ----------------------------------------------------------------------------
# equiv_units.py
# Unit equivalence jobs from a hierarchical netlist
# ----------------------------------------------------------------------------
# Usage: python3 equiv_units.py NETLIST REFERENCE TOP OUT_DIR
#            --clocks NAMES --held NAMES --keys FILE
# REFERENCE holds the RTL top with the units as black boxes named by their
# parameters, and its .boxes file lies beside it. OUT_DIR gets top.v, the top
# of NETLIST with every unit instance renamed to its box, and a folder for
# each box: the unit (in/net.v), its RTL module and parameters, and its job.
# A unit has those of the clocks and held inputs that are its ports. Its
# job takes the keys of --keys.

import argparse
import os
import re
import sys

MODULE = re.compile(r"^module\s+(\S+?)\s*\((.*?)\);(.*?)^endmodule\b", re.S | re.M)
INSTANCE = re.compile(r"^(\s*)(\S+)(\s+)(\\\S+|[A-Za-z_][\w$]*)(\s*\()", re.M)
BOX_NOTE = re.compile(r"^//\s*(\S+):\s*(\w+)\s*#\((.*)\)\s*$", re.M)
PARAMETER = re.compile(r"\.(\w+)\((\d+)'s?([bdh])([0-9a-fA-F_]+)\)")
BASES = {"b": 2, "d": 10, "h": 16}

parser = argparse.ArgumentParser()
parser.add_argument("netlist")
parser.add_argument("reference")
parser.add_argument("top")
parser.add_argument("out_dir")
parser.add_argument("--clocks", required=True)
parser.add_argument("--held", default="")
parser.add_argument("--keys", required=True)
arguments = parser.parse_args()


def fail(message):
    sys.exit("equiv_units: " + message)


def modules(text):
    return {match.group(1): match for match in MODULE.finditer(text)}


def instances(body, types):
    return {match.group(4).lstrip("\\"): match.group(2) for match in INSTANCE.finditer(body) if match.group(2) in types}


def inputs(body):
    names = set()
    for declaration in re.findall(r"^\s*input\b([^;]*);", body, re.M):
        names.update(re.findall(r"([A-Za-z_]\w*)\s*(?:,|$)", declaration.strip()))
    return names


def yaml_list(items):
    return "[" + ", ".join("'%s'" % item for item in items) + "]"


# ----------------------------------------------------------------------------
# Boxes of the reference
# ----------------------------------------------------------------------------

boxes_text = open(arguments.reference + ".boxes").read()
box_modules = modules(boxes_text)
box_sources = {}
for box, module, values in BOX_NOTE.findall(boxes_text):
    words = ["-G %s=%d" % (name, int(digits.replace("_", ""), BASES[base]))
             for name, _, base, digits in PARAMETER.findall(values)]
    box_sources[box] = (module, " ".join(words))

reference = modules(open(arguments.reference).read())
if arguments.top not in reference:
    fail("no module %s in %s" % (arguments.top, arguments.reference))
golden_instances = instances(reference[arguments.top].group(3), set(box_modules))
if not golden_instances:
    fail("the reference holds no box")

# ----------------------------------------------------------------------------
# Units of the netlist
# ----------------------------------------------------------------------------

netlist_text = open(arguments.netlist).read()
netlist = modules(netlist_text)
if arguments.top not in netlist:
    fail("no module %s in %s" % (arguments.top, arguments.netlist))
top = netlist[arguments.top]
candidate_instances = instances(top.group(3), set(netlist) - {arguments.top})

variant_of_box = {}
for name, variant in candidate_instances.items():
    box = golden_instances.get(name)
    if box is None:
        fail("the instance %s of %s is no box of the reference" % (name, variant))
    if variant_of_box.setdefault(box, variant) != variant:
        fail("the box %s stands for both %s and %s" % (box, variant_of_box[box], variant))
missing = sorted(set(golden_instances) - set(candidate_instances))
if missing:
    fail("the netlist keeps no module for the boxes " + " ".join(missing))

# Each job reads one module, so a unit may hold no kept module of its own.
for variant in variant_of_box.values():
    inner = instances(netlist[variant].group(3), set(netlist))
    if inner:
        fail("the unit %s holds the kept modules %s" % (variant, " ".join(sorted(set(inner.values())))))

# ----------------------------------------------------------------------------
# Top with boxes
# ----------------------------------------------------------------------------


def to_box(match):
    name = match.group(4).lstrip("\\")
    if name not in candidate_instances:
        return match.group(0)
    return match.group(1) + golden_instances[name] + match.group(3) + match.group(4) + match.group(5)


os.makedirs(arguments.out_dir, exist_ok=True)
body = INSTANCE.sub(to_box, top.group(3))
with open(os.path.join(arguments.out_dir, "top.v"), "w") as output:
    output.write(netlist_text[top.start():top.start(3)] + body + "endmodule\n")

# ----------------------------------------------------------------------------
# Unit jobs
# ----------------------------------------------------------------------------

keys = open(arguments.keys).read()
clock_names = arguments.clocks.split()
held_names = arguments.held.split()

for box, variant in sorted(variant_of_box.items()):
    module, parameters = box_sources.get(box, (box, ""))
    folder = os.path.join(arguments.out_dir, box)
    os.makedirs(os.path.join(folder, "in"), exist_ok=True)
    unit = netlist[variant]
    with open(os.path.join(folder, "in", "net.v"), "w") as output:
        output.write(unit.group(0) + "\n")
    with open(os.path.join(folder, "module"), "w") as output:
        output.write(module + "\n")
    with open(os.path.join(folder, "parameters"), "w") as output:
        output.write(parameters + "\n")

    ports = inputs(unit.group(3))
    clocks = [name for name in clock_names if name in ports]
    held = [name for name in held_names if name in ports]
    if not clocks:
        fail("the unit %s has none of the clocks %s" % (variant, " ".join(clock_names)))
    with open(os.path.join(folder, "job.yaml"), "w") as output:
        output.write("input_paths:\n")
        output.write("  - ['in/ref.v', 'in/boxes']\n")
        output.write("  - ['in/net.v', 'in/boxes']\n")
        output.write("verilog_design1_top: '%s'\n" % module)
        output.write("verilog_design2_top: '%s'\n" % variant)
        output.write("clock: %s\n" % yaml_list(clocks))
        if len(clocks) > 1:
            output.write("control_rule: off\n")
        if held:
            output.write("constants: {%s}\n" % ", ".join("%s: 0" % name for name in held))
        output.write(keys)
    print("%-42s %-24s %s" % (box, module, parameters))
