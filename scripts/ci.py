#!/usr/bin/env python3
"""Run the landing checks, the function checks beside the flow, and print one closing count."""
import os
import subprocess
import sys
import threading
import time

LOG_DIR = "build/ci"

# NAME, COMMAND, TIME-OUT IN SECONDS and, for a check whose miss may be listed, its pending key
FUNCTION = [
    ("function", "make function", 5400),
    ("eco_bench", "make eco-bench", 1800),
]
FLOW = [
    ("place", "make place", 3600),
    ("floorplan_check", "make check-floorplan", 300, "check_floorplan_placed"),
    ("floorplan_check_fails_on_bad_input", "make check-floorplan-fault", 300),
    ("equivalence_placed", "make equiv-placed", 3600),
    ("early", "make early", 3600),
    ("overflow_check_fails_on_bad_input", "make grt-overflow-fault", 120),
]


# A project check's miss may stand in signoff/pending under a key without a colon. The step is
# then open, not failed, when every FAIL line of its log is quoted in that row, and it fails when
# the row is listed but nothing fails under it.
def pending_row(key, path="signoff/pending"):
    with open(path) as f:
        for line in f:
            if line.split(None, 1)[:1] == [key]:
                return line
    return None


def judge(rc, log, key):
    row = pending_row(key) if key else None
    if rc == 0:
        return (1, "listed in signoff/pending as %s, but nothing fails" % key) if row else (0, "")
    if row is None:
        return rc, ""
    with open(log) as f:
        misses = [line.strip() for line in f if line.startswith("FAIL ")]
    unlisted = [miss for miss in misses if miss not in row]
    if not misses or unlisted:
        return rc, "not listed in signoff/pending: %s" % ("; ".join(unlisted) or "no FAIL line")
    return 0, "open, listed in signoff/pending as %s" % key


def run(name, command, timeout, results, key=None):
    log = os.path.join(LOG_DIR, name + ".log")
    start = time.time()
    with open(log, "w") as f:
        try:
            rc = subprocess.call(command, shell=True, stdout=f, stderr=subprocess.STDOUT, timeout=timeout)
        except subprocess.TimeoutExpired:
            rc = "time-out"
    took = time.time() - start
    rc, why = judge(rc, log, key) if rc != "time-out" else (rc, "")
    results[name] = (rc, took, log, why.startswith("open"))
    verdict = ("OPEN" if why.startswith("open") else "PASS" if rc == 0 else "FAIL (%s)" % rc) + (" (%s)" % why if why else "")
    print("%-40s %s  %4.0f s" % (name, verdict, took), flush=True)


def sequence(steps, results):
    for index, (name, command, timeout, *key) in enumerate(steps):
        run(name, command, timeout, results, *key)
        if results[name][0] != 0:
            for later in steps[index + 1:]:
                results[later[0]] = ("not run", 0, "", False)
                print("%-40s FAIL (not run: %s failed)" % (later[0], name), flush=True)
            return


def main():
    os.makedirs(LOG_DIR, exist_ok=True)
    results = {}
    threads = [threading.Thread(target=sequence, args=(FUNCTION, results)),
               threading.Thread(target=sequence, args=(FLOW, results))]
    for t in threads:
        t.start()
    for t in threads:
        t.join()

    failed = [n for n, r in results.items() if r[0] != 0]
    for name in failed:
        log = results[name][2]
        if log and os.path.exists(log):
            print("\n--- last lines of %s" % log)
            with open(log) as f:
                print("".join(f.readlines()[-40:]))
    opened = [n for n, r in results.items() if r[0] == 0 and r[3]]
    passed = len(results) - len(failed) - len(opened)
    print("ci: %d passed, %d open, %d failed" % (passed, len(opened), len(failed)))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
