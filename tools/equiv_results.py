# ----------------------------------------------------------------------------
# equiv_results.py
# One result line per equivalence job
# ----------------------------------------------------------------------------
# Usage: python3 equiv_results.py RUN_LOG JOB_DIR...
# RUN_LOG holds the lines of equiv_run.py. The exit status is 0 only if
# every job has a line there that ends with exit 0.

import collections
import json
import os
import re
import sys

RESULT = re.compile(r"^equivalence, (\S+): exit (-?\d+) after ")
NAMES_SHOWN = 10

run_log, folders = sys.argv[1], sys.argv[2:]
if not folders:
    sys.exit("equiv_results: no job")

statuses = {}
for line in open(run_log):
    found = RESULT.match(line)
    if found:
        statuses[found.group(1)] = int(found.group(2))


def report(folder):
    try:
        return json.load(open(os.path.join(folder, "report.json")))
    except (OSError, ValueError):
        return {}


# The diagnosis lists every point that differs, the comparison only the
# first ones that it refuted. The candidate keeps the RTL's register names,
# where the golden's are its own.
def failing_points(result):
    diagnosis = result.get("diagnosis") or {}
    comparison = result.get("comparison") or {}
    if diagnosis.get("failing"):
        points, total = diagnosis["failing"], diagnosis.get("failing_found")
    else:
        points, total = comparison.get("differences") or [], comparison.get("differences_found")
    names = [point.get("candidate") or point.get("golden") for point in points]
    names = [name for name in names if name]
    return names, total if total is not None else len(names)


# Register inputs first, since the outputs that they reach differ with them
def order(name):
    return ":" not in name, [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", name)]


def shown(names):
    ordered = sorted(names, key=order)
    buses = collections.Counter(re.split(r"[\[$:]", name)[0] or name for name in names)
    groups = ", ".join("%s %d" % (bus, count) for bus, count in buses.most_common())
    return "(%s): %s" % (groups, " ".join(ordered[:NAMES_SHOWN]))


failed = 0
for folder in sorted(folders):
    name = os.path.basename(folder.rstrip("/"))
    status = statuses.get(name)
    if status == 0:
        print("PASS %s" % name)
        continue

    failed += 1
    if status is None:
        print("FAIL %s: no result from the checker" % name)
        continue
    result = report(folder)
    verdict = "%s (exit %d)" % (result.get("verdict") or "no report", status)
    names, total = failing_points(result)
    if names:
        listed = "" if len(names) == total else ", %d of them listed" % len(names)
        print("FAIL %s: %s, %d compare points differ%s %s" % (name, verdict, total, listed, shown(names)))
    else:
        print("FAIL %s: %s, %s" % (name, verdict, (result.get("why") or "no point named")[:160]))

print("equiv-units-against: %d of %d units pass" % (len(folders) - failed, len(folders)))
sys.exit(1 if failed else 0)
