#!/usr/bin/env python3
"""Testbench figures of two commits at 64 TLB sets, run by run"""

import argparse
import json
import os
import re
import subprocess
import sys
import tarfile
import io

HERE = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.dirname(os.path.dirname(HERE))
CONFIG = "signoff/glomma_cdp_1200.toml"

CLOSING = re.compile(r"^\[\d+\] \S+: (fills \d+, prefetches \d+, TLB requests \d+, mismatches \d+)$")
COUNTERS = re.compile(r"^(\[\d+\] \S+: counters:.*)$")
FIGURE = re.compile(r"^(FIGURE \S+ \S+)$")
CYCLES = re.compile(r"^SIGNOFF clock clk \S+ (\d+)$")
VERDICT = re.compile(r"^(BENCH (PASS|FAIL))$")


def say(message):
    print(f"bench_equal: {message}", flush=True)


def runs_of(design):
    with open(design) as handle:
        return [args.split("=", 1)[1] for args in json.load(handle)["bench"]["plusargs"]]


# Pick out what a run's log prints of its results
def figures_of(log):
    found = {"verdict": None, "closing": None, "cycles": None, "counters": [], "figures": []}
    with open(log, errors="replace") as handle:
        for line in handle:
            line = line.rstrip("\n")
            if match := VERDICT.match(line):
                found["verdict"] = match.group(1)
            elif match := CLOSING.match(line):
                found["closing"] = match.group(1)
            elif match := CYCLES.match(line):
                found["cycles"] = int(match.group(1))
            elif match := COUNTERS.match(line):
                found["counters"].append(match.group(1))
            elif match := FIGURE.match(line):
                found["figures"].append(match.group(1))
    return found


# Unpack a commit into a folder of its own and run the bench there through sign-off
def run_commit(commit, work, threads):
    commit = subprocess.run(["git", "-C", ROOT, "rev-parse", commit], check=True, capture_output=True,
                            text=True).stdout.strip()
    tree = os.path.join(work, commit[:12], "tree")
    out = os.path.join(work, commit[:12], "signoff")
    os.makedirs(tree, exist_ok=True)
    say(f"unpacking {commit[:12]} into {tree}")
    archive = subprocess.run(["git", "-C", ROOT, "archive", commit], check=True, capture_output=True).stdout
    with tarfile.open(fileobj=io.BytesIO(archive)) as tar:
        tar.extractall(tree)
    say(f"running the bench of {commit[:12]} ({threads} threads), logs in {out}")
    result = subprocess.run(["signoff", "run", CONFIG, "--only", "bench", "-j", str(threads), "--out", out],
                            cwd=tree, capture_output=True, text=True)
    for line in result.stdout.splitlines():
        if line.startswith(("PASS", "FAIL", "ERROR")):
            say(f"  {line}")
    runs = {}
    for name in runs_of(os.path.join(tree, "design.json")):
        log = os.path.join(out, "bench", f"run.test={name}.log")
        if not os.path.exists(log):
            say(f"  no log of run {name} at {commit[:12]}")
            runs[name] = None
            continue
        runs[name] = figures_of(log)
        say(f"  {name}: {runs[name]['closing']}, {len(runs[name]['counters'])} counter lines, "
            f"{len(runs[name]['figures'])} FIGURE lines")
    return commit, runs


# Compare the two sides of a record, run by run
def check(record):
    failed = 0
    base = record["base"]["runs"]
    new = record["new"]["runs"]
    say(f"comparing {record['base']['commit'][:12]} with {record['new']['commit'][:12]}")
    print(f"{'run':14} {'closing line':62} {'counters':9} {'figures':8}")
    for name in sorted(set(base) | set(new), key=lambda name: list(base).index(name) if name in base else 99):
        one = base.get(name)
        two = new.get(name)
        if not one or not two:
            print(f"{name:14} missing on one side")
            failed += 1
            continue
        closing = one["closing"] is not None and one["closing"] == two["closing"]
        counters = one["counters"] == two["counters"]
        figures = one["figures"] == two["figures"]
        passed = one["verdict"] == two["verdict"] == "BENCH PASS" and one["cycles"] == two["cycles"]
        same = closing and counters and figures and passed
        print(f"{name:14} {str(two['closing']) + ('' if closing else ' (differs)'):62} "
              f"{'equal' if counters else 'DIFFER':9} {'equal' if figures else 'DIFFER':8}"
              f"{'' if passed else ' verdict or cycles differ'}")
        failed += not same
    if len(base) != 12:
        say(f"{len(base)} runs recorded, expected 12")
        failed += 1
    say("PASS, every run equal" if failed == 0 else f"FAIL, {failed} runs differ")
    return failed == 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("action", choices=["record", "check"])
    parser.add_argument("--base", default="46ada77")
    parser.add_argument("--new", default="HEAD")
    parser.add_argument("--work", default=os.path.join(ROOT, "build", "bench_equal"))
    parser.add_argument("--record", default=os.path.join(HERE, "record.json"))
    parser.add_argument("-j", type=int, default=4)
    args = parser.parse_args()

    if args.action == "record":
        record = {"made_by": f"tests/bench_equal/bench_equal.py record --base {args.base} --new {args.new} -j {args.j}",
                  "config": CONFIG}
        for side, commit in (("base", args.base), ("new", args.new)):
            full, runs = run_commit(commit, args.work, args.j)
            record[side] = {"commit": full, "runs": runs}
        with open(args.record, "w") as handle:
            json.dump(record, handle, indent=1)
            handle.write("\n")
        say(f"record written to {args.record}")
    else:
        say(f"reading {args.record}")
        with open(args.record) as handle:
            record = json.load(handle)
    return 0 if check(record) else 1


if __name__ == "__main__":
    sys.exit(main())
