#!/usr/bin/env python3
"""Compare timing of the routed block under its hand-off SDC with timing under the project's SDC."""

import argparse
import math
import re
import sys
from pathlib import Path


def read_figures(path):
    figures = {}
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        fields = line.split("\t")
        if len(fields) != 3 or fields[0] not in ("setup", "hold"):
            raise SystemExit(f"FAIL: {path}:{number}: unreadable line {line!r}")
        try:
            value = float(fields[2])
        except ValueError:
            value = math.nan
        if not math.isfinite(value):
            raise SystemExit(f"FAIL: {path}:{number}: {fields[2]!r} is not a finite number")
        figures[(fields[0], fields[1])] = value
    if ("setup", "worst") not in figures or ("hold", "worst") not in figures:
        raise SystemExit(f"FAIL: {path} has no worst setup and hold")
    return figures


def read_messages(path, sdc):
    lines = Path(path).read_text().splitlines()
    try:
        start = lines.index(f"reading {sdc}")
        end = lines.index(f"read {sdc}")
    except ValueError:
        return [f"{path} does not show {sdc} read to the end"]
    return [line for line in lines[start + 1:end] if re.match(r"\s*(Warning|Error)", line)]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--case", action="append", required=True,
                        help="LABEL:PROJECT_FIGURES:HANDOFF_FIGURES:HANDOFF_LOG:HANDOFF_SDC for each mode and corner")
    parser.add_argument("--tolerance", type=float, required=True, help="largest difference allowed, in ps")
    parser.add_argument("--summary", help="file for the table of worst slacks and largest differences")
    arguments = parser.parse_args()

    failures = []
    table = ["case\tsetup, project\tsetup, hand-off\thold, project\thold, hand-off\tfigures\tlargest difference\twhere"]
    for entry in arguments.case:
        label, project_path, handoff_path, log_path, sdc = entry.split(":")
        for message in read_messages(log_path, sdc):
            failures.append(f"{label}: reading the hand-off SDC: {message}")
        project, handoff = read_figures(project_path), read_figures(handoff_path)
        for key in sorted(set(project) ^ set(handoff)):
            side = "the project's SDC" if key in project else "the hand-off SDC"
            failures.append(f"{label}: {key[0]} {key[1]} only under {side}")
        keys = sorted(set(project) & set(handoff))
        differences = {key: handoff[key] - project[key] for key in keys}
        worst = max(keys, key=lambda key: abs(differences[key]))
        table.append(f"{label}\t{project[('setup', 'worst')]:.3f}\t{handoff[('setup', 'worst')]:.3f}\t"
                     f"{project[('hold', 'worst')]:.3f}\t{handoff[('hold', 'worst')]:.3f}\t{len(keys)}\t"
                     f"{differences[worst]:+.3f}\t{worst[0]} {worst[1]}")
        for key in keys:
            if abs(differences[key]) > arguments.tolerance:
                failures.append(f"{label}: {key[0]} {key[1]}: hand-off {handoff[key]:.3f} ps, "
                                f"project {project[key]:.3f} ps, {differences[key]:+.3f} ps")
    print("\n".join(line.replace("\t", "  ") for line in table))
    if arguments.summary:
        Path(arguments.summary).write_text("\n".join(table) + "\n")
    for failure in failures[:40]:
        print("FAIL: " + failure)
    if failures:
        print(f"hand-off SDC check: FAIL ({len(failures)} faults, tolerance {arguments.tolerance} ps)")
        return 1
    print(f"hand-off SDC check: PASS, every figure within {arguments.tolerance} ps")
    return 0


if __name__ == "__main__":
    sys.exit(main())
