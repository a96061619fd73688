#!/usr/bin/env python3
"""Compares the flow's worst endpoints at one corner with sign-off's slack on the same endpoints."""

import argparse
import sys
from pathlib import Path


def stop(message):
    print(f"timing_agree: ERROR {message}")
    sys.exit(2)


def read_flow(path):
    if not path.is_file():
        stop(f"cannot read {path}")
    rows = {"max": [], "min": []}
    for line in path.read_text().splitlines():
        fields = line.split("\t")
        if len(fields) != 3 or fields[0] not in rows:
            stop(f"unparsed line in {path}: {line}")
        rows[fields[0]].append((fields[1], float(fields[2])))
    return rows


def read_signoff(path):
    if not path.is_file():
        stop(f"cannot read {path}")
    worst = {"max": {}, "min": {}}
    for line in path.read_text().splitlines():
        fields = line.split("\t")
        if fields[0] != "slack":
            continue
        if len(fields) < 6 or fields[1] not in worst:
            stop(f"unparsed slack line in {path}: {line}")
        side, slack, endpoint = fields[1], float(fields[4]), fields[5]
        worst[side][endpoint] = min(slack, worst[side].get(endpoint, slack))
    if not worst["max"] or not worst["min"]:
        stop(f"{path} has no slack lines")
    return worst


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("flow", type=Path, help="endpoints file written by flow/mode_timing.tcl")
    parser.add_argument("signoff", type=Path, help="sign-off's sta.tsv of the same mode and corner")
    parser.add_argument("--period", type=float, required=True, help="clock period in ns")
    parser.add_argument("--count", type=int, default=20)
    parser.add_argument("--fraction", type=float, default=0.02, help="allowed difference, as a fraction of the period")
    args = parser.parse_args()

    flow = read_flow(args.flow)
    signoff = read_signoff(args.signoff)
    limit = args.fraction * args.period
    failed = 0
    for side, check in (("max", "setup"), ("min", "hold")):
        if len(flow[side]) < args.count:
            stop(f"{args.flow} has {len(flow[side])} {check} endpoints, {args.count} wanted")
        rows = sorted(flow[side], key=lambda row: row[1])[: args.count]
        worst = 0.0
        for endpoint, slack in rows:
            if endpoint not in signoff[side]:
                stop(f"sign-off has no {check} slack for {endpoint}")
            difference = slack - signoff[side][endpoint]
            worst = max(worst, abs(difference))
            if abs(difference) > limit:
                failed += 1
                print(f"timing_agree: FAIL {check} {endpoint}: flow {slack:.3f}, sign-off {signoff[side][endpoint]:.3f} ns")
        print(f"timing_agree: {check}: {len(rows)} worst endpoints, largest difference {worst:.3f} ns, limit {limit:.3f} ns")
    print(f"timing_agree: {'FAIL' if failed else 'PASS'}")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
