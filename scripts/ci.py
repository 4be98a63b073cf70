#!/usr/bin/env python3
"""Run the landing checks, the function checks beside the flow, and print one closing count."""
import os
import subprocess
import sys
import threading
import time

LOG_DIR = "build/ci"

# NAME, COMMAND, TIME-OUT IN SECONDS
FUNCTION = [
    ("function", "make function", 5400),
    ("eco_bench", "make eco-bench", 1800),
]
FLOW = [
    ("place", "make place", 3600),
    ("floorplan_check", "make check-floorplan", 300),
    ("floorplan_check_fails_on_bad_input", "make check-floorplan-fault", 300),
    ("equivalence_placed", "make equiv-placed", 3600),
    ("early", "make early", 3600),
    ("overflow_check_fails_on_bad_input", "make grt-overflow-fault", 120),
]


def run(name, command, timeout, results):
    log = os.path.join(LOG_DIR, name + ".log")
    start = time.time()
    with open(log, "w") as f:
        try:
            rc = subprocess.call(command, shell=True, stdout=f, stderr=subprocess.STDOUT, timeout=timeout)
        except subprocess.TimeoutExpired:
            rc = "time-out"
    took = time.time() - start
    results[name] = (rc, took, log)
    verdict = "PASS" if rc == 0 else "FAIL (%s)" % rc
    print("%-40s %s  %4.0f s" % (name, verdict, took), flush=True)


def sequence(steps, results):
    for name, command, timeout in steps:
        run(name, command, timeout, results)
        if results[name][0] != 0:
            for later, _, _ in steps[steps.index((name, command, timeout)) + 1:]:
                results[later] = ("not run", 0, "")
                print("%-40s FAIL (not run: %s failed)" % (later, name), flush=True)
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
    passed = len(results) - len(failed)
    print("ci: %d passed, %d failed" % (passed, len(failed)))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
