#!/usr/bin/env python3
"""Compare port timing through the block's Liberty models with flat timing of the routed block."""

import argparse
import math
import sys
from pathlib import Path

KINDS = {
    "setup": "setup slack from input",
    "hold": "hold slack from input",
    "output_max": "latest output arrival",
    "output_min": "earliest output arrival",
    "latency_min": "earliest clock insertion",
    "latency_max": "latest clock insertion",
}


def read_report(path):
    values = {}
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        fields = line.split("\t")
        if len(fields) != 3 or fields[0] not in KINDS:
            raise SystemExit(f"FAIL: {path}:{number}: unreadable line {line!r}")
        try:
            value = float(fields[2])
        except ValueError:
            value = math.nan
        if not math.isfinite(value):
            raise SystemExit(f"FAIL: {path}:{number}: {fields[2]!r} is not a finite number")
        values[(fields[0], fields[1])] = value
    if not values:
        raise SystemExit(f"FAIL: {path} is empty")
    return values


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--corner", action="append", required=True,
                        help="NAME:FLAT_REPORT:MODEL_REPORT for each corner")
    parser.add_argument("--tolerance", type=float, required=True, help="largest difference allowed, in ps")
    parser.add_argument("--summary", help="file for the table of largest differences")
    arguments = parser.parse_args()

    failures = []
    table = ["corner\tkind\tcount\tlargest difference (ps)\twhere"]
    for entry in arguments.corner:
        corner, flat_path, model_path = entry.split(":")
        flat, model = read_report(flat_path), read_report(model_path)
        for key in sorted(set(flat) ^ set(model)):
            side = "flat timing" if key in flat else "the model"
            failures.append(f"{corner}: {key[0]} of {key[1]} only in {side}")
        worst_overall = 0.0
        for kind in KINDS:
            keys = [key for key in flat if key[0] == kind and key in model]
            if not keys:
                failures.append(f"{corner}: no {KINDS[kind]} to compare")
                continue
            differences = {key: model[key] - flat[key] for key in keys}
            worst = max(keys, key=lambda key: abs(differences[key]))
            worst_overall = max(worst_overall, abs(differences[worst]))
            table.append(f"{corner}\t{kind}\t{len(keys)}\t{differences[worst]:+.2f}\t{worst[1]}")
            for key in keys:
                if abs(differences[key]) > arguments.tolerance:
                    failures.append(f"{corner}: {KINDS[kind]} {key[1]}: model {model[key]:.2f} ps, "
                                    f"flat {flat[key]:.2f} ps, {differences[key]:+.2f} ps")
        print(f"{corner}: largest difference {worst_overall:.2f} ps over {len(flat)} figures")
    print("\n".join(line.replace("\t", "  ") for line in table))
    if arguments.summary:
        Path(arguments.summary).write_text("\n".join(table) + "\n")
    for failure in failures[:40]:
        print("FAIL: " + failure)
    if failures:
        print(f"model check: FAIL ({len(failures)} differences over {arguments.tolerance} ps or missing)")
        return 1
    print(f"model check: PASS, every difference within {arguments.tolerance} ps")
    return 0


if __name__ == "__main__":
    sys.exit(main())
