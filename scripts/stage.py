#!/usr/bin/env python3
"""Run one build stage only when the content of its inputs or its command has changed."""
import argparse
import glob
import hashlib
import os
import subprocess
import sys


def digest(paths, command):
    h = hashlib.sha256()
    h.update(" ".join(command).encode())
    for pattern in paths:
        matches = sorted(glob.glob(pattern)) if any(c in pattern for c in "*?[") else [pattern]
        if not matches:
            sys.exit("stage: input %s is missing" % pattern)
        for path in matches:
            if not os.path.isfile(path):
                sys.exit("stage: input %s is missing" % path)
            h.update(path.encode())
            with open(path, "rb") as f:
                h.update(hashlib.sha256(f.read()).digest())
    return h.hexdigest()


def main():
    ap = argparse.ArgumentParser()
    ap.add_argument("--name", required=True)
    ap.add_argument("--in", dest="inputs", nargs="*", default=[])
    ap.add_argument("--out", dest="outputs", nargs="*", default=[])
    ap.add_argument("--stamps", default="build/stamps")
    ap.add_argument("command", nargs=argparse.REMAINDER)
    args = ap.parse_args()
    command = args.command[1:] if args.command[:1] == ["--"] else args.command
    if not command:
        sys.exit("stage: no command")

    os.makedirs(args.stamps, exist_ok=True)
    stamp = os.path.join(args.stamps, args.name + ".sha256")
    key = digest(args.inputs, command)
    outputs_there = all(os.path.exists(p) for p in args.outputs)
    if outputs_there and os.path.exists(stamp) and open(stamp).read().strip() == key:
        print("stage %s: inputs unchanged, kept" % args.name)
        return 0

    if os.path.exists(stamp):
        os.remove(stamp)
    print("stage %s: running" % args.name, flush=True)
    rc = subprocess.call(command)
    if rc != 0:
        print("stage %s: failed with exit %d" % (args.name, rc))
        return rc
    missing = [p for p in args.outputs if not os.path.exists(p)]
    if missing:
        print("stage %s: outputs missing: %s" % (args.name, " ".join(missing)))
        return 1
    with open(stamp, "w") as f:
        f.write(key + "\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
