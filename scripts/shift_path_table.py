#!/usr/bin/env python3
"""Write the table of setup and hold at the lock-up latches in shift, from one timing run a corner."""

import argparse
import csv
import json
import math
import re
import sys

PATH_COLUMNS = ["chain", "path", "check", "startpoint", "endpoint", "launch_clock", "launch_ps",
                "capture_clock", "capture_ps", "slack_ps"]
OTHER_COLUMNS = ["from", "to", "check", "startpoint", "endpoint", "slack_ps"]
PATH_NAMES = {"into": "last ``ring_clk`` flop to latch", "out": "latch to first ``pix_clk`` flop"}


def read_table(path, columns):
    try:
        with open(path, newline="") as handle:
            reader = csv.DictReader(handle, delimiter="\t")
            header = reader.fieldnames
            rows = list(reader)
    except OSError as error:
        sys.exit(f"FAIL  {path}: {error.strerror}")
    if header != columns:
        sys.exit(f"FAIL  {path}: columns {header}, expected {columns}")
    for line, row in enumerate(rows, start=2):
        if None in row or None in row.values():
            sys.exit(f"FAIL  {path}:{line}: not the {len(columns)} fields of a row")
        for column in columns:
            if column.endswith("_ps"):
                try:
                    row[column] = float(row[column])
                except ValueError:
                    row[column] = math.nan
                if not math.isfinite(row[column]):
                    sys.exit(f"FAIL  {path}:{line}: {column} is not a finite number")
            if column == "chain" and not row[column].isdigit():
                sys.exit(f"FAIL  {path}:{line}: chain {row[column]!r} is not a number")
    return rows


def expected_latches(chains_path):
    with open(chains_path) as handle:
        description = json.load(handle)
    latches = {}
    for chain in description["chains"]:
        match = re.search(r"\[(\d+)\]", chain["scan_in"])
        if not match:
            sys.exit(f"FAIL  {chains_path}: no chain number in {chain['scan_in']!r}")
        index = int(match.group(1))
        cells = chain["cells"]
        for position, cell in enumerate(cells):
            if cell["kind"] == "latch":
                latches[index] = (cell["name"], cells[position - 1]["name"], cells[position + 1]["name"])
    return latches


def figure(value):
    return f"{value:+.1f}" if value < 0 else f"{value:.1f}"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--run", required=True, help="run and commit named in the captions")
    parser.add_argument("--chains", required=True, help="chain description of the layout")
    parser.add_argument("--corner", action="append", required=True, help="CORNER=PATHS.tsv:OTHERS.tsv")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    latches = expected_latches(args.chains)
    if not latches:
        sys.exit(f"FAIL  {args.chains}: no chain has a lock-up latch")

    failures = []
    path_rows = []
    other_rows = {}
    for entry in args.corner:
        corner, _, files = entry.partition("=")
        paths_file, _, others_file = files.partition(":")
        rows = read_table(paths_file, PATH_COLUMNS)
        if not rows:
            failures.append(f"{paths_file}: no path")
        seen = {}
        for row in rows:
            chain = int(row["chain"])
            seen.setdefault(chain, set()).add((row["path"], row["check"]))
            row["corner"] = corner
            path_rows.append(row)
        for chain, (latch, before, after) in sorted(latches.items()):
            missing = {(path, check) for path in PATH_NAMES for check in ("setup", "hold")} - seen.get(chain, set())
            if missing:
                failures.append(f"{corner}: chain {chain} ({latch}) lacks {sorted(missing)}")
        for row in rows:
            latch, before, after = latches.get(int(row["chain"]), (None, None, None))
            if latch is None:
                failures.append(f"{corner}: chain {row['chain']} has a latch that the chain description lacks")
            elif row["path"] == "into" and row["startpoint"].replace("\\", "") != before:
                failures.append(f"{corner}: chain {row['chain']} starts at {row['startpoint']}, not at {before}")
            elif row["path"] == "out" and row["endpoint"].replace("\\", "").split("/")[0] != after:
                failures.append(f"{corner}: chain {row['chain']} ends at {row['endpoint']}, not at {after}")
        other_rows[corner] = read_table(others_file, OTHER_COLUMNS)

    if failures:
        for failure in failures:
            print(f"FAIL  {failure}")
        sys.exit(1)

    lines = [
        ".. written by make shift-paths (scripts/shift_path_table.py)",
        "",
        f".. list-table:: Lock-up latch paths in shift ({args.run})",
        "   :header-rows: 1",
        "",
        "   * - Chain",
        "     - Path",
        "     - Corner",
        "     - Check",
        "     - Launch clock arrival (ps)",
        "     - Capture clock arrival (ps)",
        "     - Slack (ps)",
    ]
    for row in path_rows:
        lines += [
            f"   * - {row['chain']}",
            f"     - {PATH_NAMES[row['path']]}",
            f"     - ``{row['corner']}``",
            f"     - {row['check']}",
            f"     - {row['launch_ps']:.1f} (``{row['launch_clock']}``)",
            f"     - {row['capture_ps']:.1f} (``{row['capture_clock']}``)",
            f"     - {figure(row['slack_ps'])}",
        ]
    lines += [
        "",
        f".. list-table:: Other paths between the clocks in shift ({args.run})",
        "   :header-rows: 1",
        "",
        "   * - Corner",
        "     - Endpoints",
        "     - Worst setup (ps)",
        "     - Worst hold (ps)",
    ]
    for corner, rows in other_rows.items():
        ends = {row["endpoint"] for row in rows}
        worst = {}
        for row in rows:
            worst[row["check"]] = min(worst.get(row["check"], row["slack_ps"]), row["slack_ps"])
        lines += [
            f"   * - ``{corner}``",
            f"     - {len(ends)}",
            f"     - {figure(worst['setup']) if 'setup' in worst else 'none'}",
            f"     - {figure(worst['hold']) if 'hold' in worst else 'none'}",
        ]
    with open(args.out, "w") as handle:
        handle.write("\n".join(lines) + "\n")

    for row in path_rows:
        print(f"chain {row['chain']:>2} {row['path']:<4} {row['corner']:<7} {row['check']:<5} "
              f"launch {row['launch_ps']:7.1f}  capture {row['capture_ps']:7.1f}  slack {row['slack_ps']:8.1f}")
    for corner, rows in other_rows.items():
        print(f"{corner}: {len({row['endpoint'] for row in rows})} other endpoints between the clocks")
    print(f"table in {args.out}")


if __name__ == "__main__":
    main()
