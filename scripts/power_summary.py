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


def read_log(path, workload):
    stdcell = None
    rates = []
    with open(path) as lines:
        for line in lines:
            match = re.match(rf"FIGURE power_{workload}_stdcell_mw (\S+)", line)
            if match:
                stdcell = float(match.group(1))
            match = re.match(r"SRAM (\S+) (\S+) (\S+)", line)
            if match:
                rates.append((match.group(1), match.group(2), float(match.group(3))))
    if stdcell is None:
        raise ValueError(f"{path} gives no standard-cell power for {workload}")
    return stdcell, rates


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("logs", nargs=3, help="power logs of the idle, quarter and full-load runs, in that order")
    parser.add_argument("--idle-max-pct", type=float, required=True)
    parser.add_argument("--quarter-max-pct", type=float, required=True)
    parser.add_argument("--sram-accessed-mw", nargs="+", required=True, help="MACRO=mW when accessed every cycle")
    parser.add_argument("--sram-disabled-mw", type=float, required=True)
    parser.add_argument("--macros", type=int, required=True)
    arguments = parser.parse_args()

    accessed = dict((name, float(value)) for name, value in (entry.split("=") for entry in arguments.sram_accessed_mw))
    results = {}
    try:
        for workload, log in zip(WORKLOADS, arguments.logs):
            stdcell, rates = read_log(log, workload)
            if len(rates) != arguments.macros:
                raise ValueError(f"{log} gives {len(rates)} macro access rates, {arguments.macros} expected")
            sram = sum(arguments.sram_disabled_mw + (accessed[master] - arguments.sram_disabled_mw) * rate
                       for _, master, rate in rates)
            results[workload] = (stdcell, sram)
    except (OSError, KeyError, ValueError) as error:
        print(f"CHECK {CHECK} ERROR {error}")
        return 2

    full = results["workload"][0]
    if full <= 0.0:
        print(f"CHECK {CHECK} ERROR the full-load standard-cell power is {full} mW")
        return 2

    print("NOTE workload   standard cells   SRAM (estimate)")
    for workload in WORKLOADS:
        stdcell, sram = results[workload]
        print(f"NOTE {workload:<10} {stdcell:10.3f} mW    {sram:8.3f} mW")
        print(f"FIGURE sram_power_{workload}_estimate_mw {sram:.3f}")
    idle_pct = 100.0 * results["idle"][0] / full
    quarter_pct = 100.0 * results["quarter"][0] / full
    print(f"FIGURE power_idle_ratio_pct {idle_pct:.2f}")
    print(f"FIGURE power_quarter_ratio_pct {quarter_pct:.2f}")

    message = (f"standard cells at idle {idle_pct:.1f}% (limit {arguments.idle_max_pct:g}%) "
               f"and at quarter load {quarter_pct:.1f}% (limit {arguments.quarter_max_pct:g}%) "
               f"of {full:.3f} mW at full load")
    if idle_pct <= arguments.idle_max_pct and quarter_pct <= arguments.quarter_max_pct:
        print(f"CHECK {CHECK} PASS {message}")
        return 0
    print(f"CHECK {CHECK} FAIL {message}")
    return 1


if __name__ == "__main__":
    sys.exit(main())
