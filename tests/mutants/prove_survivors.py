#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# prove_survivors.py
# Sequential equivalence proofs of the mutants that the benches do not catch
# ----------------------------------------------------------------------------
#
# Each entry of the configuration names a mutant of the sign-off mutant
# check by its source line, the change made there, and a context: the
# instances of the block that the proof keeps. Every other unit is cut out,
# so that its outputs are free inputs of the proof and its inputs are
# compared like the block's outputs; the SRAM macros and kit cells are cut
# out the same way. A proof over the context therefore holds for any
# behaviour of the units around it.
#
# For each entry the RTL and its mutated copy are elaborated by Yosys, the
# clock gates are turned into clock enables (gated_to_enabled.py), and the
# two are joined into a miter whose output rises when any output of the
# context differs. ABC's sequential equivalence engine (dprove) then either
# proves that the output never rises from a start of zeros, or gives the
# cycle in which it does. Scan enable is a free input
# like the others, so the proof covers both modes.
#
# An entry with "transparency" proves a property of the RTL alone instead:
# that no register behind the named clock gate would change in a cycle where
# the gate is closed (and the gates above it open). A mutant that only opens
# that gate in more cycles then changes nothing; "equivalent" stands for that
# property holding, and "differs" for a cycle in which it fails.
#
# A "quiet" entry is another property of the RTL alone: in the window from a
# reset to the next named event, the nets it lists stay low and a state net
# holds one of the values allowed (reset_monitor.py).
#
# An entry with a [proof.lemma] table joins a lemma module to the miter
# (add_lemma.py): lemmas on the state of both designs, proved together with
# the miter's output, so that the property becomes inductive. They strengthen
# what is proved and assume nothing.
#
# An entry states what it expects: "equivalent", or "differs" for a context
# too small to hold the mutant's effect, which shows the proof failing on a
# bad input. A result that is not the one expected, a proof that is not
# decided within its time, or a step that fails gives exit status 1.
#
#   prove_survivors.py --config tests/mutants/survivors.toml --work DIR
#                      [--jobs N] [--only NAME ...] [--liberty FILE ...]

import argparse
import concurrent.futures
import json
import os
import re
import shutil
import subprocess
import sys
import time
import tomllib

HERE = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.dirname(os.path.dirname(HERE))

# Blackbox declarations of the kit cells that the RTL instantiates. Their
# ports are those of the cells; their function is cut out of every proof.
KIT_STUBS = """\
(* blackbox *)
module tfoe_clock_gate (input logic clk, input logic enable, input logic test_enable,
                        output logic gated_clk);
endmodule
(* blackbox *)
module INVx1_ASAP7_75t_R (input logic A, output logic Y);
endmodule
(* blackbox *)
module AOI22x1_ASAP7_75t_R (input logic A1, input logic A2, input logic B1, input logic B2,
                            output logic Y);
endmodule
(* blackbox *)
module TIEHIx1_ASAP7_75t_R (output logic H);
endmodule
(* blackbox *)
module TIELOx1_ASAP7_75t_R (output logic L);
endmodule
"""

STATEFUL = re.compile(r"^\$(_(DFF|DFFE|SDFF|SDFFE|SDFFCE|DFFSR|DFFSRE|ALDFF|ALDFFE|DLATCH|DLATCHSR|SR|FF)_"
                      r"|dffe|adff|adffe|sdff|sdffe|sdffce|dffsr|dffsre|aldff|aldffe|dlatch|adlatch"
                      r"|dlatchsr|sr|ff|mem|mem_v2|memrd|memrd_v2|memwr|memwr_v2|meminit|meminit_v2|fsm)$")


class StepError(Exception):
    pass


def run(command, log, timeout=None, cwd=None):
    with open(log, "w") as file:
        try:
            result = subprocess.run(command, stdout=file, stderr=subprocess.STDOUT, cwd=cwd,
                                    timeout=timeout, env=dict(os.environ, TMPDIR="/tmp"))
        except subprocess.TimeoutExpired:
            return None
    return result.returncode


def mutate(source, line, find, replace):
    with open(source) as file:
        lines = file.read().split("\n")
    if line < 1 or line > len(lines):
        raise StepError(f"{source} has no line {line}")
    text = lines[line - 1]
    if text.count(find) != 1:
        raise StepError(f"{source}:{line} holds '{find}' {text.count(find)} times, not once: {text.strip()}")
    lines[line - 1] = text.replace(find, replace)
    return "\n".join(lines)


def name_memory_reads(module):
    """Name the data of each read port at a constant address MEM@ADDR, so
    that a lemma can refer to one word of an array that Yosys holds as a
    memory (the CORDIC stage vectors). The names change no logic."""
    for cell in module["cells"].values():
        if cell["type"] not in ("$memrd", "$memrd_v2"):
            continue
        address = cell["connections"]["ADDR"]
        if not all(b in ("0", "1") for b in address):
            continue
        word = sum(1 << i for i, b in enumerate(address) if b == "1")
        memory = cell["parameters"]["MEMID"].lstrip("\\")
        module["netnames"].setdefault(f"{memory}@{word}", {"hide_name": 0, "bits": cell["connections"]["DATA"],
                                                           "attributes": {}})


def cut_modules(path_in, path_out, keep):
    """Make every unit outside the kept instances a blackbox."""
    with open(path_in) as file:
        design = json.load(file)
    kept, cut = [], []
    for name, module in design["modules"].items():
        if "$" not in name or module.get("attributes", {}).get("blackbox") is not None:
            continue
        path = name.split("$", 1)[1]
        if not path.startswith("tfoe."):
            raise StepError(f"module {name} has no instance path")
        path = path[len("tfoe."):]
        inside = any(path == k or path.startswith(k + ".") for k in keep)
        above = any(k.startswith(path + ".") for k in keep)
        if inside or above:
            kept.append(path)
            name_memory_reads(module)
            continue
        cut.append(path)
        ports = module["ports"]
        netnames = {port: {"hide_name": 0, "bits": body["bits"], "attributes": {}}
                    for port, body in ports.items()}
        design["modules"][name] = {"attributes": {"blackbox": "00000000000000000000000000000001"},
                                   "parameter_default_values": {}, "ports": ports, "cells": {},
                                   "netnames": netnames}
    missing = [k for k in keep if k not in kept]
    if missing:
        raise StepError(f"no instance {', '.join(missing)} in the design")
    with open(path_out, "w") as file:
        json.dump(design, file)
    return kept, cut


def elaborate(entry, name, rtl_files, liberty, work):
    """Yosys: RTL -> flattened netlist of the context with plain registers."""
    stubs = os.path.join(work, "kit_stubs.sv")
    with open(stubs, "w") as file:
        file.write(KIT_STUBS)
    raw, cut_json, flat = (os.path.join(work, f"{name}.{s}.json") for s in ("raw", "cut", "flat"))
    script = os.path.join(work, f"{name}.read.ys")
    with open(script, "w") as file:
        for lib in liberty:
            file.write(f"read_liberty -lib {lib}\n")
        file.write("read_slang --keep-hierarchy --ignore-assertions --top tfoe "
                   + " ".join(rtl_files + [stubs]) + "\n")
        file.write("hierarchy -top tfoe\nproc\nopt_clean\n")
        file.write(f"write_json {raw}\n")
    if run(["yosys", "-q", "-s", script], os.path.join(work, f"{name}.read.log")) != 0:
        raise StepError(f"Yosys could not read the {name} RTL (see {name}.read.log)")
    kept, cut = cut_modules(raw, cut_json, entry["context"])
    script = os.path.join(work, f"{name}.flat.ys")
    with open(script, "w") as file:
        file.write(f"read_json {cut_json}\nhierarchy -top tfoe\nflatten\nhierarchy -top tfoe\n"
                   "memory -nomap\nmemory_map\nopt_clean\nasync2sync\ndffunmap\nopt_clean\n"
                   f"write_json {flat}\n")
    if run(["yosys", "-q", "-s", script], os.path.join(work, f"{name}.flat.log")) != 0:
        raise StepError(f"Yosys could not flatten the {name} design (see {name}.flat.log)")
    enabled = os.path.join(work, f"{name}.json")
    command = [sys.executable, os.path.join(HERE, "gated_to_enabled.py"), flat, enabled, "--top", "tfoe",
               "--gate", "tfoe_clock_gate", "--rename", name]
    if name == "gate":
        command.append("--drop-blackboxes")
    if entry.get("transparency"):
        command += ["--transparency", entry["transparency"]]
    if run(command, os.path.join(work, f"{name}.gates.log")) != 0:
        raise StepError(f"the clock gates of the {name} design could not be turned into enables "
                        f"(see {name}.gates.log)")
    return kept, cut


def bounded(entry, after_reset, rtl_files, liberty, work, result):
    """The design alone, from any state: the event does not come within the
    given number of cycles after a reset, nor after a start of zeros."""
    cycles = after_reset["cycles"]
    bound_entry = dict(entry, context=after_reset["context"])
    bound_entry.pop("transparency", None)
    elaborate(bound_entry, "bound", rtl_files, liberty, work)
    event, reset = after_reset["event"], after_reset["reset"]
    script = os.path.join(work, "bound.ys")
    with open(script, "w") as file:
        file.write(f"read_json {os.path.join(work, 'bound.json')}\nexpose -evert bound/c:*\n"
                   "hierarchy -top bound\nopt_clean\n"
                   f"sat -seq {cycles + 1} -set-at 1 {reset} 1 -prove-skip 1 -prove {event} 0\n"
                   f"sat -seq {cycles} -set-init-zero -prove {event} 0\n")
    log = os.path.join(work, "bound.log")
    status = run(["yosys", "-s", script], log)
    with open(log) as file:
        text = file.read()
    successes = text.count("SAT proof finished - no model found: SUCCESS!")
    if status != 0 or successes != 2:
        raise StepError(f"the bound of {event} after {reset} is not proved (see bound.log)")
    result["bound"] = f"{event} not within {cycles} cycles of {reset}, from any state"


def prove(entry, rtl_files, liberty, work_root):
    name = entry["name"]
    work = os.path.join(work_root, name)
    shutil.rmtree(work, ignore_errors=True)
    os.makedirs(work)
    started = time.time()
    result = {"name": name, "expect": entry["expect"], "mutant": entry["mutant"]}
    try:
        aiger = os.path.join(work, "miter.aig")
        if entry.get("transparency") or entry.get("quiet"):
            # One design: its single output rises when a register behind the
            # named gate would change while that gate is closed.
            kept, cut = elaborate(entry, "gold", rtl_files, liberty, work)
            top = "gold"
        else:
            source = os.path.join(ROOT, entry["file"])
            mutated = os.path.join(work, "mutated", os.path.basename(entry["file"]))
            os.makedirs(os.path.dirname(mutated))
            with open(mutated, "w") as file:
                file.write(mutate(source, entry["line"], entry["find"], entry["replace"]))
            gate_files = [mutated if os.path.abspath(f) == os.path.abspath(source) else f
                          for f in rtl_files]
            kept, cut = elaborate(entry, "gold", rtl_files, liberty, work)
            elaborate(entry, "gate", gate_files, liberty, work)
            top = "miter"
        result["kept"], result["cut"] = len(kept), len(cut)
        word = os.path.join(work, "miter_word.json")
        script = os.path.join(work, "miter_word.ys")
        with open(script, "w") as file:
            if top == "miter":
                file.write(f"read_json {os.path.join(work, 'gold.json')}\n"
                           f"read_json {os.path.join(work, 'gate.json')}\n"
                           "expose -evert gold/c:* gate/c:*\n"
                           "miter -equiv -flatten gold gate miter\n")
            else:
                file.write(f"read_json {os.path.join(work, 'gold.json')}\n")
            file.write(f"hierarchy -top {top}\nwrite_json {word}\n")
        if run(["yosys", "-q", "-s", script], os.path.join(work, "miter_word.log")) != 0:
            raise StepError("Yosys could not build the miter (see miter_word.log)")
        after_reset = entry.get("after_reset") or entry.get("quiet")
        if after_reset:
            if "context" in after_reset:
                bounded(entry, after_reset, rtl_files, liberty, work, result)
            monitored = os.path.join(work, "miter_monitor.json")
            mode = "quiet" if entry.get("quiet") else after_reset.get("mode", "distance")
            command = [sys.executable, os.path.join(HERE, "reset_monitor.py"), word, monitored,
                       "--reset", after_reset["reset"], "--event", after_reset["event"],
                       "--cycles", str(after_reset.get("cycles", 1)), "--mode", mode]
            if mode == "quiet":
                command += ["--quiet"] + after_reset.get("nets", [])
                if "state" in after_reset:
                    command += ["--state", after_reset["state"], "--allowed"] + \
                               [str(v) for v in after_reset["allowed"]]
            if run(command, os.path.join(work, "reset_monitor.log")) != 0:
                raise StepError("the reset monitor could not be added (see reset_monitor.log)")
            word = monitored
        lemma = entry.get("lemma")
        if lemma:
            strengthened = os.path.join(work, "miter_lemma.json")
            command = [sys.executable, os.path.join(HERE, "add_lemma.py"), word, strengthened,
                       "--lemma", os.path.join(ROOT, lemma["ports"]), "--work", work, "--set"] + \
                      [f"{k}={v}" for k, v in lemma.get("parameters", {}).items()]
            if top != "miter" or run(command, os.path.join(work, "add_lemma.log")) != 0:
                raise StepError("the lemmas could not be joined to the miter (see add_lemma.log)")
            word = strengthened
        script = os.path.join(work, "miter.ys")
        with open(script, "w") as file:
            file.write(f"read_json {word}\nhierarchy -top {top}\ntechmap\nopt -fast\n"
                       "setundef -undriven -init -zero\ndffunmap\naigmap\nopt_clean\nstat\n"
                       f"write_aiger -zinit -map {os.path.join(work, 'miter.map')} {aiger}\n")
        if run(["yosys", "-q", "-l", os.path.join(work, "miter.log"), "-s", script],
               os.path.join(work, "miter.out")) != 0:
            raise StepError("Yosys could not build the miter (see miter.log)")
        seconds = entry.get("seconds", 600)
        abc_log = os.path.join(work, "abc.log")
        # dprove: a bounded search for a difference first, then signal
        # correspondence with induction, interpolation and property-directed
        # reachability; retiming is left off, so that the proof is made on
        # the registers as written.
        engine = entry.get("engine", "dprove")
        if engine == "dprove":
            commands = f"read_aiger {aiger}; print_stats; strash; dprove -v -r -m -T {seconds}"
        elif engine == "pdr":
            # Signal correspondence, then property-directed reachability
            # alone, for a difference that lies deeper than dprove's bounded
            # search.
            commands = f"read_aiger {aiger}; print_stats; strash; &get; &scorr; &put; pdr -T {seconds}"
        elif engine == "scorr_dprove":
            # Signal correspondence first, then dprove on what is left
            commands = (f"read_aiger {aiger}; print_stats; strash; &get; &scorr; &put; print_stats; "
                        f"dprove -v -r -m -T {seconds}")
        else:
            raise StepError(f"unknown engine '{engine}'")
        status = run(["yosys-abc", "-c", commands], abc_log, timeout=3 * seconds + 300, cwd=work)
        with open(abc_log) as file:
            text = file.read()
        sizes = re.findall(r"lat\s*=\s*(\d+)\s+and\s*=\s*(\d+)", text)
        if sizes:
            result["registers"], result["gates"] = (int(v) for v in sizes[0])
        if not sizes:
            result["verdict"] = "error"
            result["detail"] = "ABC read no miter (see abc.log)"
        elif status is None:
            result["verdict"] = "undecided"
            result["detail"] = f"ABC ran past {3 * seconds + 300} s"
        elif "Networks are equivalent" in text or "Property proved" in text:
            result["verdict"] = "equivalent"
        elif "Networks are not equivalent" in text or "was asserted in frame" in text:
            result["verdict"] = "differs"
            match = re.search(r"was asserted in frame (\d+)", text)
            cycle = f"cycle {match.group(1)}" if match else "a cycle that ABC did not name"
            result["detail"] = f"an output differs in {cycle} from a start of zeros"
        elif status != 0:
            result["verdict"] = "error"
            result["detail"] = f"ABC exit status {status} (see abc.log)"
        else:
            result["verdict"] = "undecided"
            result["detail"] = "ABC ended with no proof and no difference"
    except StepError as error:
        result["verdict"] = "error"
        result["detail"] = str(error)
    result["seconds"] = round(time.time() - started, 1)
    with open(os.path.join(work, "result.json"), "w") as file:
        json.dump(result, file, indent=1)
    return result


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--config", required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("--design", default=os.path.join(ROOT, "design.json"))
    parser.add_argument("--liberty", nargs="*", default=[], help="Liberty files of the macros")
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--only", nargs="*", default=[])
    args = parser.parse_args()

    with open(args.config, "rb") as file:
        config = tomllib.load(file)
    with open(args.design) as file:
        design = json.load(file)
    rtl_files = [os.path.join(ROOT, f) for f in design["files"] if not f.endswith("tfoe_clock_gate.sv")]
    for lib in args.liberty:
        if not os.path.isfile(lib):
            print(f"CHECK mutant_proofs ERROR no Liberty file {lib}")
            sys.exit(1)
    entries = []
    for entry in config["proof"]:
        if args.only and entry["name"] not in args.only:
            continue
        if entry.get("transparency"):
            needed = ("name", "mutant", "context", "expect", "transparency")
        elif entry.get("quiet"):
            needed = ("name", "mutant", "context", "expect", "quiet")
        else:
            needed = ("name", "mutant", "file", "line", "find", "replace", "context", "expect")
        for key in needed:
            if key not in entry:
                print(f"CHECK mutant_proofs ERROR entry {entry.get('name', '?')} lacks '{key}'")
                sys.exit(1)
        if entry["expect"] not in ("equivalent", "differs"):
            print(f"CHECK mutant_proofs ERROR entry {entry['name']} expects '{entry['expect']}'")
            sys.exit(1)
        entries.append(entry)
    if not entries:
        print("CHECK mutant_proofs ERROR no entry to prove")
        sys.exit(1)
    args.work = os.path.abspath(args.work)
    os.makedirs(args.work, exist_ok=True)

    # Longest limits first, so that the slow entries do not start last
    order = sorted(range(len(entries)), key=lambda i: -entries[i].get("seconds", 600))
    with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
        done = dict(zip(order, pool.map(lambda i: prove(entries[i], rtl_files, args.liberty, args.work), order)))
    results = [done[i] for i in range(len(entries))]

    misses = 0
    print(f"{'proof':<24} {'mutant':>6} {'expected':<11} {'result':<11} {'kept':>4} {'cut':>4} "
          f"{'registers':>9} {'seconds':>8}")
    for r in results:
        good = r["verdict"] == r["expect"]
        misses += not good
        print(f"{r['name']:<24} {r['mutant']:>6} {r['expect']:<11} {r['verdict']:<11} {r.get('kept', '-'):>4} "
              f"{r.get('cut', '-'):>4} {r.get('registers', '-'):>9} {r['seconds']:>8}"
              + ("" if good else "   MISS") + (f"   {r['detail']}" if "detail" in r else ""))
    with open(os.path.join(args.work, "results.json"), "w") as file:
        json.dump(results, file, indent=1)
    verdict = "PASS" if misses == 0 else "FAIL"
    print(f"CHECK mutant_proofs {verdict} {len(results) - misses} of {len(results)} proofs as expected")
    sys.exit(0 if misses == 0 else 1)


if __name__ == "__main__":
    main()
