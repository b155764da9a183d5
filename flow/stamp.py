#!/usr/bin/env python3
"""Run a flow stage unless the content of its inputs is unchanged since its last run."""

import argparse
import hashlib
import os
import re
import subprocess
import sys
import time


def stage_key(args):
    digest = hashlib.sha256()
    for name in args.after:
        path = os.path.join(args.build, name + ".sha256")
        if not os.path.exists(path):
            sys.exit(f"{args.stage}: stage {name} has not run")
        digest.update(f"after {name} {open(path).read().strip()}\n".encode())
    for path in args.inputs:
        with open(path, "rb") as source:
            digest.update(f"file {path} {hashlib.sha256(source.read()).hexdigest()}\n".encode())
    for name in sorted(os.environ):
        if any(name == prefix or name.startswith(prefix) for prefix in args.vars):
            digest.update(f"var {name}={os.environ[name]}\n".encode())
    return digest.hexdigest()


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("stage")
    parser.add_argument("--build", required=True)
    parser.add_argument("--after", nargs="*", default=[])
    parser.add_argument("--inputs", nargs="*", default=[])
    parser.add_argument("--vars", nargs="*", default=[])
    parser.add_argument("--outputs", nargs="*", default=[])
    parser.add_argument("--fail-on", default=None, help="regular expression that fails the stage when seen in its log")
    arguments = sys.argv[1:]
    split = arguments.index("--") if "--" in arguments else len(arguments)
    args = parser.parse_args(arguments[:split])
    command = arguments[split + 1:]

    os.makedirs(args.build, exist_ok=True)
    stamp = os.path.join(args.build, args.stage + ".sha256")
    log = os.path.join(args.build, args.stage + ".log")
    key = stage_key(args)
    outputs_present = all(os.path.exists(path) for path in args.outputs)
    if outputs_present and os.path.exists(stamp) and open(stamp).read().strip() == key:
        print(f"{args.stage}: inputs unchanged, kept")
        return 0

    # A failed or interrupted run leaves no stamp behind
    if os.path.exists(stamp):
        os.remove(stamp)
    print(f"{args.stage}: running, log in {log}", flush=True)
    start = time.time()
    with open(log, "w") as sink:
        result = subprocess.run(["bash", "-o", "pipefail", "-c", " ".join(command)], stdout=sink, stderr=subprocess.STDOUT,
                                env=dict(os.environ, STAGE_LOG=os.path.abspath(log)))
    elapsed = time.time() - start
    with open(os.path.join(args.build, "times.txt"), "a") as times:
        times.write(f"{args.stage} {elapsed:.0f} s exit {result.returncode}\n")

    text = open(log, errors="replace").read()
    if result.returncode != 0:
        sys.stdout.write("".join(text.splitlines(keepends=True)[-30:]))
        print(f"{args.stage}: FAILED after {elapsed:.0f} s")
        return 1
    if args.fail_on:
        found = [line for line in text.splitlines() if re.search(args.fail_on, line)]
        if found:
            print("\n".join(found[:40]))
            print(f"{args.stage}: FAILED, {len(found)} lines match {args.fail_on!r}")
            return 1
    missing = [path for path in args.outputs if not os.path.exists(path)]
    if missing:
        print(f"{args.stage}: FAILED, missing {' '.join(missing)}")
        return 1
    with open(stamp, "w") as sink:
        sink.write(key + "\n")
    print(f"{args.stage}: done in {elapsed:.0f} s")
    return 0


if __name__ == "__main__":
    sys.exit(main())
