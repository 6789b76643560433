#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# path_summary.py
# Failing late paths by unit and path group
# ----------------------------------------------------------------------------

import argparse
import collections
import csv
import re
import sys


def unit(name):
    if "/" not in name and "." not in name:
        return "port"
    first = re.split(r"[./]", name)[0]
    if first.startswith("g_lane["):
        return "lane"
    if first.startswith("clockgate$") or first.startswith("_"):
        return "top"
    return first


def group(row):
    start_port = unit(row["start"]) == "port"
    end_port = unit(row["end"]) == "port"
    if start_port and end_port:
        return "in-out"
    if start_port:
        return "in-reg"
    if end_port:
        return "reg-out"
    return f"{row['launch_clock']}-{row['capture_clock']}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("ends", help="TSV of failing ends, one line each")
    parser.add_argument("--worst", type=int, default=20, help="worst ends to list")
    arguments = parser.parse_args()

    with open(arguments.ends) as file:
        rows = [row for row in csv.DictReader(file, delimiter="\t")]
    if not rows:
        print("no failing end")
        return 0
    for row in rows:
        row["slack"] = float(row["slack"])

    print(f"failing ends {len(rows)}, worst {min(r['slack'] for r in rows):.1f} ps, "
          f"total {sum(r['slack'] for r in rows):.1f} ps")
    print()

    table = collections.defaultdict(list)
    for row in rows:
        start_unit, end_unit = unit(row["start"]), unit(row["end"])
        inside = "inside" if start_unit == end_unit else "across"
        table[(group(row), start_unit, end_unit, inside)].append(row["slack"])
    print(f"{'group':<18} {'start unit':<24} {'end unit':<24} {'':<7} {'ends':>6} {'worst':>8} {'total':>10}")
    for key, slacks in sorted(table.items(), key=lambda item: min(item[1])):
        print(f"{key[0]:<18} {key[1]:<24} {key[2]:<24} {key[3]:<7} {len(slacks):>6} {min(slacks):>8.1f} "
              f"{sum(slacks):>10.1f}")
    print()

    print(f"{'slack':>7} {'skew':>7} {'setup':>6} {'logic':>6} {'buffer':>6} {'wire':>6} {'um':>6} "
          f"{'stages':>6}  start -> end")
    for row in sorted(rows, key=lambda r: r["slack"])[: arguments.worst]:
        print(f"{row['slack']:>7.1f} {float(row['skew']):>7.1f} {float(row['setup']):>6.1f} "
              f"{float(row['logic']):>6.1f} {float(row['buffer']):>6.1f} {float(row['wire']):>6.1f} "
              f"{float(row['distance']):>6.0f} {row['stages']:>6}  {row['start']} -> {row['end']}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
