#!/usr/bin/env python3
"""Compare endpoint slacks of one layout under two kinds of wires or two timers.

Each pair is a trial and a reference: slack files of flow/endpoint_slacks.tcl, or a sign-off timing
folder (timing/MODE of a sign-off run), whose setup is read at SS_aged and hold at FF. A positive
difference means that the trial reads the endpoint better than the reference, which is the side that
a margin must cover.
"""

import argparse
import csv
import math
import os
import statistics
import sys

SIGNOFF_CORNERS = {"setup": "SS_aged", "hold": "FF"}


def read_flow_slacks(path):
    slacks = {"hold": {}, "setup": {}, "clock": {}}
    with open(path, newline="") as handle:
        reader = csv.DictReader(handle, delimiter="\t")
        if reader.fieldnames is None or not {"pin", "hold", "setup", "clock"} <= set(reader.fieldnames):
            raise ValueError(f"{path}: no pin, hold, setup and clock columns")
        for line, row in enumerate(reader, start=2):
            for side in ("hold", "setup", "clock"):
                text = row[side]
                if text == "none":
                    continue
                try:
                    value = float(text)
                except (TypeError, ValueError):
                    value = math.nan
                if math.isnan(value):
                    raise ValueError(f"{path}:{line}: {side} {text!r} is not a number")
                if math.isfinite(value) and abs(value) < 1e20:
                    slacks[side][row["pin"].replace("\\", "")] = value
    return slacks


def read_signoff_slacks(folder):
    slacks = {"hold": {}, "setup": {}}
    for side, corner in SIGNOFF_CORNERS.items():
        path = os.path.join(folder, corner, "sta.tsv")
        delay = "max" if side == "setup" else "min"
        with open(path) as handle:
            for line, text in enumerate(handle, start=1):
                fields = text.rstrip("\n").split("\t")
                if fields[0] != "slack":
                    continue
                if len(fields) < 6:
                    raise ValueError(f"{path}:{line}: slack row with {len(fields)} fields")
                if fields[1] != delay or not fields[2].endswith(side):
                    continue
                try:
                    value = 1000.0 * float(fields[4])
                except ValueError:
                    value = math.nan
                if math.isnan(value):
                    raise ValueError(f"{path}:{line}: slack {fields[4]!r} is not a number")
                pin = fields[5]
                slacks[side][pin] = min(value, slacks[side].get(pin, value))
    return slacks


def read_slacks(path):
    slacks = read_signoff_slacks(path) if os.path.isdir(path) else read_flow_slacks(path)
    for side in ("hold", "setup"):
        if not slacks[side]:
            raise ValueError(f"{path}: no {side} slack read")
    return slacks


def quantile(values, share):
    return values[min(len(values) - 1, int(share * len(values)))]


def distribution(trial, reference, side, near):
    common = trial[side].keys() & reference[side].keys()
    if near is not None:
        common = [pin for pin in common if min(trial[side][pin], reference[side][pin]) < near]
    gaps = sorted(trial[side][pin] - reference[side][pin] for pin in common)
    if not gaps:
        return None
    worst = max(common, key=lambda pin: trial[side][pin] - reference[side][pin])
    return {"ends": len(gaps), "median": statistics.median(gaps), "p99": quantile(gaps, 0.99),
            "p999": quantile(gaps, 0.999), "worst": gaps[-1], "worst_pin": worst,
            "only_trial": len(trial[side].keys() - reference[side].keys()),
            "only_reference": len(reference[side].keys() - trial[side].keys())}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--pair", action="append", required=True, metavar="LABEL=TRIAL:REFERENCE",
                        help="a trial and the reference that it is compared with")
    parser.add_argument("--near", type=float, default=40.0, help="endpoints under this slack in ps, in either")
    parser.add_argument("--all", action="store_true", help="also every endpoint, whatever its slack")
    parser.add_argument("--table", help="reStructuredText table of the differences")
    parser.add_argument("--run", default="", help="run and commit of the layout, for the table's title")
    args = parser.parse_args()

    rows = []
    for pair in args.pair:
        label, _, files = pair.partition("=")
        trial_path, _, reference_path = files.partition(":")
        if not label or not trial_path or not reference_path:
            print(f"--pair {pair!r} is not LABEL=TRIAL:REFERENCE")
            return 1
        try:
            trial = read_slacks(trial_path)
            reference = read_slacks(reference_path)
        except (OSError, ValueError) as error:
            print(f"FAIL {error}")
            return 1
        print(label)
        clocks = trial.get("clock", {}).keys() & reference.get("clock", {}).keys()
        if clocks:
            shift = statistics.median(trial["clock"][pin] - reference["clock"][pin] for pin in clocks)
            print(f"early clock arrival at the registers differs by {shift:+.1f} ps (median)")
        print(f"{'check':6} {'ends':>6} {'median':>7} {'p99':>7} {'p99.9':>7} {'max':>7}  worst endpoint")
        for side in ("setup", "hold"):
            for near in ([None] if args.all else []) + [args.near]:
                figures = distribution(trial, reference, side, near)
                if figures is None:
                    print(f"FAIL {label}: no {side} endpoint in common")
                    return 1
                scope = "every endpoint" if near is None else f"under {near:g} ps"
                print(f"{side:6} {figures['ends']:6d} {figures['median']:+7.1f} {figures['p99']:+7.1f} "
                      f"{figures['p999']:+7.1f} {figures['worst']:+7.1f}  {figures['worst_pin']} ({scope})")
                rows.append((label, side, scope, figures))
        for side in ("setup", "hold"):
            figures = distribution(trial, reference, side, None)
            if figures["only_trial"] or figures["only_reference"]:
                print(f"{side}: {figures['only_trial']} endpoints in the trial only, "
                      f"{figures['only_reference']} in the reference only")

    if args.table:
        title = "Slack differences per endpoint, trial minus reference" + (f", {args.run}" if args.run else "")
        lines = [f".. Generated by scripts/compare_slacks.py from slacks of flow/endpoint_slacks.tcl and the sign-off "
                 "(make slack-margin).", "", f".. list-table:: {title}, in ps", "   :header-rows: 1", ""]
        cells = ["Comparison", "Check", "Scope", "Endpoints", "Median", "99%", "Largest", "Endpoint of the largest"]
        lines += ["   * - " + cells[0]] + [f"     - {cell}" for cell in cells[1:]]
        for label, side, scope, figures in rows:
            corner = SIGNOFF_CORNERS[side]
            lines.append(f"   * - {label}")
            lines += [f"     - {side} at ``{corner}``", f"     - {scope}", f"     - {figures['ends']:,}",
                      f"     - {figures['median']:+.1f}", f"     - {figures['p99']:+.1f}", f"     - {figures['worst']:+.1f}",
                      f"     - ``{figures['worst_pin']}``"]
        with open(args.table, "w") as handle:
            handle.write("\n".join(lines) + "\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
