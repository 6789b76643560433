#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# power_summary.py
# Idle and quarter-load power against full load
# ----------------------------------------------------------------------------

import argparse
import re
import sys

CHECK = "power"
WORKLOADS = ("idle", "quarter", "workload")
WORKLOAD_NAMES = {"idle": "idle", "quarter": "quarter load", "workload": "full load"}
GROUPS = ("clock", "register", "logic", "stdcell", "macro_liberty")
MACRO_NAMES = {"fakeram7_256x256": "256x256", "fakeram_256x128": "256x128", "fakeram7_256x32": "256x32"}


class Workload:
    def __init__(self, path, name):
        self.name = name
        self.figures = {}
        self.rates = []
        self.layout = None
        with open(path) as lines:
            for line in lines:
                match = re.match(rf"FIGURE power_{name}_(\w+)_mw (\S+)$", line)
                if match:
                    self.figures[match.group(1)] = float(match.group(2))
                match = re.match(r"SRAM (\S+) (\S+) (\S+)$", line)
                if match:
                    self.rates.append((match.group(1), match.group(2), float(match.group(3))))
                match = re.match(rf"NOTE power_{name}: (.*)$", line)
                if match:
                    self.layout = match.group(1)
        missing = [group for group in GROUPS if group not in self.figures]
        if missing:
            raise ValueError(f"{path} gives no {', '.join(missing)} power for {name}")

    def sram_mw(self, accessed, disabled, master=None):
        return sum(disabled + (accessed[kind] - disabled) * rate
                   for _, kind, rate in self.rates if master is None or kind == master)

    def access_pct(self, master):
        rates = [rate for _, kind, rate in self.rates if kind == master]
        return 100.0 * sum(rates) / len(rates)


def table(heading, rows):
    widths = [max(len(str(row[column])) for row in [heading] + rows) for column in range(len(heading))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(str(text).ljust(width) for text, width in zip(heading, widths)).rstrip(), rule]
    for row in rows:
        lines.append("  ".join(str(text).ljust(width) for text, width in zip(row, widths)).rstrip())
    lines.append(rule)
    return "\n".join(lines)


def write_report(path, results, accessed, disabled, ratios, arguments):
    full = results["workload"]
    lines = ["Suzhou-TFOE power", "=================", ""]
    lines.append(f"Layout: {full.layout or 'not named in the power logs'}.")
    lines.append("Standard cells at TT (0.70 V, 25 C), with the activity of the final netlist over the window")
    lines.append("of each testbench workload (+test=idle, +test=quarter, +test=workload).")
    lines.append("")
    lines.append("Standard-cell power in mW:")
    lines.append("")
    rows = []
    for name in WORKLOADS:
        workload = results[name]
        share = f"{ratios[name]:.2f}%" if name in ratios else "100%"
        limit = {"idle": f"{arguments.idle_max_pct:g}%", "quarter": f"{arguments.quarter_max_pct:g}%"}.get(name, "")
        rows.append([WORKLOAD_NAMES[name]] + [f"{workload.figures[group]:.3f}" for group in GROUPS[:4]] + [share, limit])
    lines.append(table(["Workload", "Clock network", "Registers", "Logic", "Total", "Of full load", "Limit"], rows))
    lines.append("")

    masters = sorted(accessed, key=lambda master: -accessed[master])
    lines.append("SRAM power in mW. Each macro is taken at the requirement's figure when accessed in every cycle")
    lines.append(f"({', '.join(f'{accessed[m]:g} mW per {MACRO_NAMES.get(m, m)}' for m in masters)}) and")
    lines.append(f"{disabled:g} mW when disabled, scaled by the share of the window in which its ce_in is high.")
    lines.append("These figures, and the macros' Liberty power (typical view only), are estimates.")
    lines.append("")
    rows = []
    for name in WORKLOADS:
        workload = results[name]
        row = [WORKLOAD_NAMES[name]]
        for master in masters:
            count = sum(1 for _, kind, _ in workload.rates if kind == master)
            row.append(f"{workload.sram_mw(accessed, disabled, master):.3f} ({workload.access_pct(master):.1f}%, {count})")
        row.append(f"{workload.sram_mw(accessed, disabled):.3f}")
        row.append(f"{workload.figures['macro_liberty']:.3f}")
        rows.append(row)
    heading = ["Workload"] + [f"{MACRO_NAMES.get(m, m)} (access, count)" for m in masters]
    lines.append(table(heading + ["SRAM estimate", "Liberty estimate"], rows))
    lines.append("")

    lines.append("Block power in mW, standard cells and the SRAM estimate:")
    lines.append("")
    rows = []
    for name in WORKLOADS:
        workload = results[name]
        stdcell = workload.figures["stdcell"]
        sram = workload.sram_mw(accessed, disabled)
        rows.append([WORKLOAD_NAMES[name], f"{stdcell:.3f}", f"{sram:.3f}", f"{stdcell + sram:.3f}"])
    lines.append(table(["Workload", "Standard cells", "SRAM (estimate)", "Total (estimate)"], rows))
    lines.append("")
    with open(path, "w") as report:
        report.write("\n".join(lines))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("logs", nargs=3, help="power logs of the idle, quarter and full-load runs, in that order")
    parser.add_argument("--idle-max-pct", type=float, required=True)
    parser.add_argument("--quarter-max-pct", type=float, required=True)
    parser.add_argument("--sram-accessed-mw", nargs="+", required=True, help="MACRO=mW when accessed every cycle")
    parser.add_argument("--sram-disabled-mw", type=float, required=True)
    parser.add_argument("--macros", type=int, required=True)
    parser.add_argument("--report", help="text report to write")
    arguments = parser.parse_args()

    accessed = dict((name, float(value)) for name, value in (entry.split("=") for entry in arguments.sram_accessed_mw))
    disabled = arguments.sram_disabled_mw
    results = {}
    try:
        for name, log in zip(WORKLOADS, arguments.logs):
            workload = Workload(log, name)
            if len(workload.rates) != arguments.macros:
                raise ValueError(f"{log} gives {len(workload.rates)} macro access rates, {arguments.macros} expected")
            unknown = {kind for _, kind, _ in workload.rates} - set(accessed)
            if unknown:
                raise ValueError(f"{log} names macros without a power figure: {', '.join(sorted(unknown))}")
            results[name] = workload
    except (OSError, ValueError) as error:
        print(f"CHECK {CHECK} ERROR {error}")
        return 2

    full = results["workload"].figures["stdcell"]
    if full <= 0.0:
        print(f"CHECK {CHECK} ERROR the full-load standard-cell power is {full} mW")
        return 2

    print("NOTE workload   standard cells   SRAM (estimate)")
    for name in WORKLOADS:
        workload = results[name]
        stdcell = workload.figures["stdcell"]
        sram = workload.sram_mw(accessed, disabled)
        print(f"NOTE {name:<10} {stdcell:10.3f} mW    {sram:8.3f} mW")
        print(f"FIGURE sram_power_{name}_estimate_mw {sram:.3f}")
    ratios = {name: 100.0 * results[name].figures["stdcell"] / full for name in ("idle", "quarter")}
    print(f"FIGURE power_idle_ratio_pct {ratios['idle']:.2f}")
    print(f"FIGURE power_quarter_ratio_pct {ratios['quarter']:.2f}")

    if arguments.report:
        try:
            write_report(arguments.report, results, accessed, disabled, ratios, arguments)
        except OSError as error:
            print(f"CHECK {CHECK} ERROR {error}")
            return 2
        print(f"NOTE report in {arguments.report}")

    message = (f"standard cells at idle {ratios['idle']:.1f}% (limit {arguments.idle_max_pct:g}%) "
               f"and at quarter load {ratios['quarter']:.1f}% (limit {arguments.quarter_max_pct:g}%) "
               f"of {full:.3f} mW at full load")
    if ratios["idle"] <= arguments.idle_max_pct and ratios["quarter"] <= arguments.quarter_max_pct:
        print(f"CHECK {CHECK} PASS {message}")
        return 0
    print(f"CHECK {CHECK} FAIL {message}")
    return 1


if __name__ == "__main__":
    sys.exit(main())
