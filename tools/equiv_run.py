# ----------------------------------------------------------------------------
# equiv_run.py
# Runs equivalence jobs side by side
# ----------------------------------------------------------------------------
# Usage: python3 equiv_run.py CHECKER PARALLEL JOB_DIR...
# Each job runs in the real path of its folder, since the checker refuses a
# path through a link. The exit status is 0 only if every job exits with 0.

import concurrent.futures
import os
import subprocess
import sys
import time

checker, parallel, folders = sys.argv[1], int(sys.argv[2]), sys.argv[3:]
if not folders:
    sys.exit("equiv_run: no job")


def size(folder):
    path = os.path.join(folder, "in", "net.v")
    return os.path.getsize(path) if os.path.exists(path) else 0


def verdict(folder):
    try:
        for line in open(os.path.join(folder, "equiv.out")):
            if "Verdict:" in line:
                return line.split("Verdict:", 1)[1].strip()
    except OSError:
        pass
    return "no verdict"


def run(folder):
    start = time.time()
    with open(os.path.join(folder, "equiv.out"), "w") as output:
        try:
            status = subprocess.call([checker, "--config", "job.yaml"], cwd=folder, stdout=output,
                                     stderr=subprocess.STDOUT)
        except OSError as error:
            output.write("equiv_run: %s\n" % error)
            status = 127
    return folder, status, time.time() - start


# Largest first, so that the long jobs do not start last
folders = sorted((os.path.realpath(folder) for folder in folders), key=size, reverse=True)
start = time.time()
failed = []
with concurrent.futures.ThreadPoolExecutor(max_workers=max(1, parallel)) as pool:
    for job in concurrent.futures.as_completed([pool.submit(run, folder) for folder in folders]):
        folder, status, seconds = job.result()
        name = os.path.basename(folder.rstrip("/"))
        print("equivalence, %s: exit %d after %.0f s, %s" % (name, status, seconds, verdict(folder)[:160]), flush=True)
        if status != 0:
            failed.append(name)

print("equivalence: %d jobs in %.0f s, failed: %s" % (len(folders), time.time() - start, " ".join(failed) or "none"))
sys.exit(1 if failed else 0)
