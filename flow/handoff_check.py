#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# handoff_check.py
# Hand-off views checked against the layout and pin list
# ----------------------------------------------------------------------------

import argparse
import gzip
import os
import re
import sys

SIGNAL_LAYERS = {f"M{level}" for level in range(1, 8)}
SUPPLY_LAYERS = {"M8", "M9"}
SUPPLIES = {"VDD": "POWER", "VSS": "GROUND"}
TOLERANCE_UM = 0.0005


class Report:
    def __init__(self):
        self.failed = 0

    def item(self, passed, message):
        print(f"{'pass' if passed else 'FAIL'} {message}")
        if not passed:
            self.failed += 1


# ----------------------------------------------------------------------------
# Pin list
# ----------------------------------------------------------------------------

def expand(port):
    match = re.fullmatch(r"(\w+)\[(\d+):(\d+)\]", port)
    if not match:
        return [port]
    name, first, last = match.group(1), int(match.group(2)), int(match.group(3))
    step = 1 if last >= first else -1
    return [f"{name}[{bit}]" for bit in range(first, last + step, step)]


def read_pin_list(path):
    pins = []
    with open(path) as lines:
        for line in lines:
            line = line.strip()
            if not line or line.startswith("#") or line == "edge,group,port":
                continue
            edge, group, port = line.split(",")
            pins += [(edge, name) for name in expand(port)]
    return pins


# ----------------------------------------------------------------------------
# Layout and abstract
# ----------------------------------------------------------------------------

def read_die(def_path):
    units = None
    with open(def_path) as lines:
        for line in lines:
            match = re.match(r"UNITS DISTANCE MICRONS (\d+)", line)
            if match:
                units = int(match.group(1))
            match = re.match(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", line)
            if match and units:
                x0, y0, x1, y1 = (int(value) / units for value in match.groups())
                return x1 - x0, y1 - y0
            if line.startswith("COMPONENTS"):
                break
    raise ValueError(f"{def_path} gives no die area")


def read_lef(path):
    text = open(path).read()
    macro = re.search(r"^MACRO (\S+)", text, re.M)
    size = re.search(r"^\s*SIZE (\S+) BY (\S+) ;", text, re.M)
    pins = {}
    for match in re.finditer(r"^  PIN (\S+)\n(.*?)^  END \1$", text, re.M | re.S):
        body = match.group(2)
        use = re.search(r"USE (\w+)", body)
        shapes = []
        layer = None
        for line in body.splitlines():
            found = re.match(r"\s*LAYER (\S+) ;", line)
            if found:
                layer = found.group(1)
            found = re.match(r"\s*RECT\s+(\S+) (\S+) (\S+) (\S+) ;", line)
            if found:
                shapes.append((layer, *map(float, found.groups())))
        pins[match.group(1)] = (use.group(1) if use else "SIGNAL", shapes)
    return (macro.group(1) if macro else None,
            (float(size.group(1)), float(size.group(2))) if size else None, pins)


def check_abstract(report, lef_path, top, die, pin_list):
    macro, size, pins = read_lef(lef_path)
    report.item(macro == top, f"abstract: macro {macro}, expected {top}")
    report.item(size is not None and all(abs(a - b) <= TOLERANCE_UM for a, b in zip(size, die)),
                f"abstract: size {size}, die of the layout {die}")

    listed = [name for edge, name in pin_list]
    signals = {name for name, (use, shapes) in pins.items() if use not in ("POWER", "GROUND")}
    missing = [name for name in listed if name not in signals]
    extra = sorted(signals - set(listed))
    report.item(not missing and not extra,
                f"abstract: {len(signals)} signal pins against {len(listed)} in the pin list"
                f"{', missing ' + ' '.join(missing[:5]) if missing else ''}"
                f"{', not listed ' + ' '.join(extra[:5]) if extra else ''}")

    for name, use in SUPPLIES.items():
        found = pins.get(name)
        layers = {shape[0] for shape in found[1]} if found else set()
        report.item(found is not None and found[0] == use and found[1] and layers <= SUPPLY_LAYERS,
                    f"abstract: {name} as {use} on {' '.join(sorted(layers)) or 'no layer'}")

    width, height = die
    wrong_layer = []
    off_edge = []
    out_of_order = []
    last = {}
    for edge, name in pin_list:
        if name not in pins:
            continue
        shapes = pins[name][1]
        if not shapes or {shape[0] for shape in shapes} - SIGNAL_LAYERS:
            wrong_layer.append(name)
            continue
        layer, x0, y0, x1, y1 = shapes[0]
        touches = {"south": y0 <= TOLERANCE_UM, "west": x0 <= TOLERANCE_UM,
                   "north": y1 >= height - TOLERANCE_UM, "east": x1 >= width - TOLERANCE_UM}
        if not touches.get(edge, False):
            off_edge.append(name)
        along = (x0 + x1) / 2 if edge in ("south", "north") else (y0 + y1) / 2
        if edge in last and along <= last[edge]:
            out_of_order.append(name)
        last[edge] = along
    report.item(not wrong_layer, f"abstract: signal pins on M1 to M7"
                f"{', not so ' + ' '.join(wrong_layer[:5]) if wrong_layer else ''}")
    report.item(not off_edge, f"abstract: every pin on the edge of the pin list"
                f"{', not so ' + ' '.join(off_edge[:5]) if off_edge else ''}")
    report.item(not out_of_order, f"abstract: pins in the order of the pin list"
                f"{', out of order ' + ' '.join(out_of_order[:5]) if out_of_order else ''}")
    return signals


# ----------------------------------------------------------------------------
# Timing views
# ----------------------------------------------------------------------------

def read_text(path):
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt") as file:
        return file.read()


def header_value(text, name):
    match = re.search(rf"^\s*{name}\s*:\s*([-+0-9.eE]+)\s*;", text, re.M)
    return float(match.group(1)) if match else None


# Smallest rise delay from a clock edge at each output, in library units
def clock_to_output(text):
    delays = {}
    for pin in re.finditer(r'^    pin\("([^"]+)"\) \{\n(.*?)^    \}$', text, re.M | re.S):
        body = pin.group(2)
        if "direction : output" not in body:
            continue
        for arc in re.finditer(r"timing_type : rising_edge;.*?cell_rise\(\w+\) \{\s*values\(\"([-0-9.e]+)",
                               body, re.S):
            value = float(arc.group(1))
            delays[pin.group(1)] = min(value, delays.get(pin.group(1), value))
    return delays


def check_timing_views(report, directory, top, mode, corners, signals):
    delays = {}
    for corner in corners:
        view = f"{top}_{mode}_{corner}"
        path = os.path.join(directory, f"{view}.lib")
        text = read_text(path)
        name = re.search(r"^library \((\S+)\)", text, re.M)
        report.item(name is not None and name.group(1) == view,
                    f"timing view {mode} {corner}: library {name.group(1) if name else None}")

        source = os.environ.get(f"FLOW_LIBERTY_{corner}", "").split()
        if not source:
            report.item(False, f"timing view {mode} {corner}: FLOW_LIBERTY_{corner} is not set")
        else:
            cells = read_text(source[0])
            for field in ("nom_voltage", "nom_temperature"):
                mine, theirs = header_value(text, field), header_value(cells, field)
                report.item(mine is not None and mine == theirs,
                            f"timing view {mode} {corner}: {field} {mine}, cell library {theirs}")

        pins = set(re.findall(r'^    pin\("([^"]+)"\)', text, re.M))
        report.item(pins == signals, f"timing view {mode} {corner}: {len(pins)} pins, {len(signals)} in the abstract")
        delays[corner] = clock_to_output(text)
        report.item(bool(delays[corner]), f"timing view {mode} {corner}: clock-to-output at "
                    f"{len(delays[corner])} outputs")

    outputs = set.intersection(*(set(found) for found in delays.values()))
    unordered = [pin for pin in sorted(outputs)
                 if not all(delays[fast][pin] < delays[slow][pin] for fast, slow in zip(corners[1:], corners))]
    worst = {corner: max(delays[corner].values(), default=0) for corner in corners}
    report.item(outputs and not unordered,
                f"timing views {mode}: clock-to-output falls from " + " to ".join(corners) + " at every output ("
                + ", ".join(f"{corner} up to {worst[corner]:.1f}" for corner in corners) + ")"
                + (f", not at {' '.join(unordered[:5])}" if unordered else ""))


# ----------------------------------------------------------------------------
# Other views
# ----------------------------------------------------------------------------

def check_files(report, directory, top, corners, modes, pin_path):
    views = [f"{top}.lef", f"{top}.v", f"{top}.gds", f"{top}_pins.csv"]
    views += [f"{top}_{corner}.spef" for corner in corners]
    views += [f"{top}_{mode}_{corner}.lib" for mode in modes for corner in corners]
    views += [f"{top}_{mode}.sdc" for mode in modes]
    for view in views:
        path = os.path.join(directory, view)
        size = os.path.getsize(path) if os.path.isfile(path) else 0
        report.item(size > 0, f"view {view}: {size} bytes")

    netlist = os.path.join(directory, f"{top}.v")
    if os.path.isfile(netlist):
        modules = re.findall(r"^module (\w+)", open(netlist).read(), re.M)
        report.item(modules == [top], f"netlist: modules {' '.join(modules[:5])}")

    for corner in corners:
        path = os.path.join(directory, f"{top}_{corner}.spef")
        if os.path.isfile(path):
            with open(path) as spef:
                head = spef.read(4000)
            design = re.search(r'^\*DESIGN "?([^"\s]+)', head, re.M)
            report.item(design is not None and design.group(1) == top,
                        f"parasitics {corner}: design {design.group(1) if design else None}")

    for mode in modes:
        path = os.path.join(directory, f"{top}_{mode}.sdc")
        if os.path.isfile(path):
            named = len(re.findall(r"-library ", open(path).read()))
            report.item(named == 0, f"constraints {mode}: {named} commands name a library of one corner")

    gds = os.path.join(directory, f"{top}.gds")
    if os.path.isfile(gds):
        with open(gds, "rb") as stream:
            report.item(stream.read(4) == b"\x00\x06\x00\x02", "layout: GDS stream header")

    copy = os.path.join(directory, f"{top}_pins.csv")
    if os.path.isfile(copy):
        report.item(open(copy).read() == open(pin_path).read(), f"pin list: same as {pin_path}")


def main():
    parser = argparse.ArgumentParser(description="Checks the hand-off views.")
    parser.add_argument("--dir", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--pins", required=True)
    parser.add_argument("--corners", required=True, help="slow to fast, such as 'SS TT FF'")
    parser.add_argument("--modes", required=True)
    arguments = parser.parse_args()
    corners = arguments.corners.split()
    modes = arguments.modes.split()

    report = Report()
    try:
        check_files(report, arguments.dir, arguments.top, corners, modes, arguments.pins)
        pin_list = read_pin_list(arguments.pins)
        die = read_die(arguments.def_path)
        signals = check_abstract(report, os.path.join(arguments.dir, f"{arguments.top}.lef"),
                                 arguments.top, die, pin_list)
        for mode in modes:
            check_timing_views(report, arguments.dir, arguments.top, mode, corners, signals)
    except (OSError, ValueError, AttributeError) as error:
        print(f"HANDOFF CHECK ERROR {error}")
        return 2
    verdict = "PASS" if report.failed == 0 else f"FAIL, {report.failed} items"
    print(f"HANDOFF CHECK {verdict}")
    return 0 if report.failed == 0 else 1


if __name__ == "__main__":
    sys.exit(main())
