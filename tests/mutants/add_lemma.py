#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# add_lemma.py
# Joins a lemma module to a miter (Yosys JSON), so that the proof covers the
# lemmas together with the miter's output
# ----------------------------------------------------------------------------
#
# A lemma module is written in SystemVerilog with inputs and one output,
# "bad", which rises when a state of the two designs breaks a lemma. Yosys
# elaborates it (with the parameters given); its cells are copied into the
# miter, its inputs are joined to the miter nets that a port map names, and
# the miter's output "trigger" becomes the OR of the old trigger and "bad".
# A proof that the new trigger never rises therefore proves the lemmas as
# well as the miter: the lemmas only strengthen the property, so that an
# engine can prove it by induction. They assume nothing.
#
# The port map (TOML) gives, for each input of the module, one miter net or
# a list of them, joined as a SystemVerilog concatenation (first name in the
# most significant bits). Every input must be mapped, and widths must agree.
#
#   add_lemma.py IN.json OUT.json --lemma MAP.toml --work DIR [--set NAME=VALUE ...]

import argparse
import json
import os
import subprocess
import sys
import tomllib

HERE = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.dirname(os.path.dirname(HERE))


def fail(message):
    print(f"add_lemma: {message}", file=sys.stderr)
    sys.exit(2)


def elaborate(source, module, settings, work):
    output = os.path.join(work, "lemma.json")
    script = os.path.join(work, "lemma.ys")
    with open(script, "w") as file:
        file.write(f"read_slang --top {module} " + " ".join(f"-G {s}" for s in settings) + f" {source}\n"
                   f"hierarchy -top {module}\nproc\nflatten\nopt_clean\ncheck -assert\n"
                   f"write_json {output}\n")
    log = os.path.join(work, "lemma.log")
    with open(log, "w") as file:
        status = subprocess.run(["yosys", "-s", script], stdout=file, stderr=subprocess.STDOUT).returncode
    if status != 0:
        fail(f"Yosys could not elaborate {module} (see {log})")
    with open(output) as file:
        design = json.load(file)
    if module not in design["modules"]:
        fail(f"no module {module} in {source}")
    return design["modules"][module]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("input")
    parser.add_argument("output")
    parser.add_argument("--lemma", required=True, help="TOML file: source, module and port map")
    parser.add_argument("--work", required=True)
    parser.add_argument("--set", nargs="*", default=[], help="parameters of the lemma module")
    parser.add_argument("--top", default="miter")
    args = parser.parse_args()

    with open(args.lemma, "rb") as file:
        config = tomllib.load(file)
    for key in ("source", "module", "ports"):
        if key not in config:
            fail(f"{args.lemma} lacks '{key}'")
    lemma = elaborate(os.path.join(ROOT, config["source"]), config["module"], args.set, args.work)

    with open(args.input) as file:
        design = json.load(file)
    miter = design["modules"][args.top]
    nets, cells, ports = miter["netnames"], miter["cells"], miter["ports"]
    if "trigger" not in ports:
        fail("the miter has no output 'trigger'")

    next_bit = [1 + max(b for net in nets.values() for b in net["bits"] if isinstance(b, int))]

    def fresh():
        next_bit[0] += 1
        return next_bit[0] - 1

    # Inputs of the lemma module -> miter bits
    mapping = {}
    inputs = {name: body for name, body in lemma["ports"].items() if body["direction"] == "input"}
    outputs = {name: body for name, body in lemma["ports"].items() if body["direction"] == "output"}
    if set(outputs) != {"bad"}:
        fail(f"the lemma module must have the one output 'bad', not {sorted(outputs)}")
    unknown = set(config["ports"]) - set(inputs)
    if unknown:
        fail(f"the port map names inputs that the module lacks: {sorted(unknown)}")
    for name, body in inputs.items():
        if name not in config["ports"]:
            fail(f"input {name} of the lemma module is not mapped")
        names = config["ports"][name]
        names = [names] if isinstance(names, str) else names
        bits = []
        for net in reversed(names):
            if net not in nets:
                fail(f"no net {net} in the miter")
            bits += nets[net]["bits"]
        if len(bits) != len(body["bits"]):
            fail(f"input {name} has {len(body['bits'])} bits, its nets {len(bits)}")
        for ours, theirs in zip(body["bits"], bits):
            if not isinstance(ours, int):
                fail(f"input {name} of the lemma module has a constant bit")
            if ours in mapping and mapping[ours] != theirs:
                fail(f"input {name} shares a bit with another input")
            mapping[ours] = theirs

    def remap(bit):
        if not isinstance(bit, int):
            return bit
        if bit not in mapping:
            mapping[bit] = fresh()
        return mapping[bit]

    for name, cell in lemma["cells"].items():
        if not cell["type"].startswith("$"):
            fail(f"the lemma module holds an instance of {cell['type']}")
        if cell["type"] in ("$dff", "$dffe", "$adff", "$sdff", "$dlatch", "$ff", "$mem_v2"):
            fail(f"the lemma module holds state ({cell['type']}); lemmas are on the current state only")
        copy = dict(cell)
        copy["connections"] = {port: [remap(b) for b in bits] for port, bits in cell["connections"].items()}
        cells[f"$lemma${name}"] = copy
    for name, net in lemma["netnames"].items():
        nets[f"lemma.{name}"] = {"hide_name": 1, "bits": [remap(b) for b in net["bits"]], "attributes": {}}

    bad = [remap(b) for b in outputs["bad"]["bits"]]
    if len(bad) != 1:
        fail("the output 'bad' must have one bit")
    trigger = ports["trigger"]["bits"]
    joined = [fresh()]
    cells["$lemma$trigger"] = {
        "hide_name": 1, "type": "$or", "attributes": {},
        "parameters": {"A_SIGNED": format(0, "032b"), "B_SIGNED": format(0, "032b"), "A_WIDTH": format(1, "032b"),
                       "B_WIDTH": format(1, "032b"), "Y_WIDTH": format(1, "032b")},
        "port_directions": {"A": "input", "B": "input", "Y": "output"},
        "connections": {"A": trigger, "B": bad, "Y": joined}}
    ports["trigger"] = {"direction": "output", "bits": joined}
    nets["trigger_without_lemma"] = {"hide_name": 0, "bits": trigger, "attributes": {}}
    nets["lemma_bad"] = {"hide_name": 0, "bits": bad, "attributes": {}}
    nets["trigger"] = {"hide_name": 0, "bits": joined, "attributes": {}}

    with open(args.output, "w") as file:
        json.dump(design, file)
    print(f"add_lemma: {config['module']} ({' '.join(args.set) or 'no parameters'}) joined to the miter, "
          f"{len(lemma['cells'])} cells")


if __name__ == "__main__":
    main()
