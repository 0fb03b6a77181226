#!/usr/bin/env python3
"""Compare endpoint slacks of one layout under two kinds of wires (flow/endpoint_slacks.tcl).

A positive difference means that the trial reads the endpoint better than the reference.
"""

import argparse
import csv
import statistics
import sys


def read_slacks(path):
    slacks = {}
    with open(path, newline="") as handle:
        for row in csv.DictReader(handle, delimiter="\t"):
            try:
                values = {key: float(row[key]) for key in ("hold", "setup", "clock")}
            except ValueError:
                continue
            if abs(values["hold"]) < 1e20 and abs(values["setup"]) < 1e20:
                slacks[row["pin"]] = values
    return slacks


def quantile(values, share):
    return values[min(len(values) - 1, int(share * len(values)))]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--reference", required=True, help="slacks on the wires taken as true")
    parser.add_argument("--trial", required=True, help="slacks on the wires under test")
    parser.add_argument("--near", type=float, default=40.0, help="endpoints under this slack in ps, in either")
    args = parser.parse_args()

    reference = read_slacks(args.reference)
    trial = read_slacks(args.trial)
    common = sorted(reference.keys() & trial.keys())
    if not common:
        print("no endpoint in common")
        return 1
    clock = [trial[pin]["clock"] - reference[pin]["clock"] for pin in common]
    print(f"{len(common)} endpoints; early clock arrival differs by {statistics.median(clock):+.1f} ps (median)")
    print(f"{'check':6} {'ends':>6} {'median':>7} {'p99':>7} {'p99.9':>7} {'max':>7} {'worst ref':>9} {'worst trial':>11}")
    for side in ("hold", "setup"):
        near = [pin for pin in common if min(reference[pin][side], trial[pin][side]) < args.near]
        if not near:
            continue
        gaps = sorted(trial[pin][side] - reference[pin][side] for pin in near)
        print(f"{side:6} {len(near):6d} {statistics.median(gaps):+7.1f} {quantile(gaps, 0.99):+7.1f} "
              f"{quantile(gaps, 0.999):+7.1f} {gaps[-1]:+7.1f} {min(reference[p][side] for p in common):9.1f} "
              f"{min(trial[p][side] for p in common):11.1f}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
