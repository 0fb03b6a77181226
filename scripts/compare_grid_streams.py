#!/usr/bin/env python3
"""Compare the grid-store write streams of two builds over the same bench runs.

Each run of each build leaves streams/NAME.txt, one line per grid-store write (cycle, row, column and
the 256-bit cells in hex, bin 7 first; tests/bench/cnr_grid_stream_mon.sv), and logs/NAME.log, whose
line "CHECK stream: N writes" shows that the run reached its end. For every (row, column) address the
ordered sequence of written cells must be equal, and so must the count of writes; the order of writes
to different addresses and the cycles may differ. One line is printed per run, and the exit code is
non-zero on any difference, naming the first differing address and bin."""

import argparse
import re
import sys
from collections import OrderedDict
from pathlib import Path

LINE = re.compile(r"^(\d+) (\d+) (\d+) ([0-9a-fA-F]{64})$")


def run_names(path):
    names = []
    for line in Path(path).read_text().splitlines():
        if line.strip():
            names.append(re.sub(r" \+", ",", line.strip()).lstrip("+"))
    if not names:
        raise SystemExit(f"FAIL: {path} names no run")
    return names


def read_stream(folder, name):
    """Writes in stream order as (row, column, cells), or an error text."""
    log = folder / "logs" / f"{name}.log"
    stream = folder / "streams" / f"{name}.txt"
    if not log.is_file():
        return None, f"no log {log}"
    if not any(line.startswith("CHECK stream:") for line in log.read_text(errors="replace").splitlines()):
        return None, f"{log} has no 'CHECK stream' line: the run stopped before its end"
    if not stream.is_file():
        return None, f"no stream {stream}"
    writes = []
    for number, line in enumerate(stream.read_text().splitlines(), 1):
        match = LINE.match(line)
        if not match:
            return None, f"{stream}:{number}: unreadable line {line!r}"
        writes.append((int(match.group(2)), int(match.group(3)), int(match.group(4), 16)))
    return writes, None


def finish_time(folder, name):
    for line in (folder / "logs" / f"{name}.log").read_text(errors="replace").splitlines():
        match = re.match(r"^- Verilator: \$finish at (\S+);", line)
        if match:
            return match.group(1)
    return None


def by_address(writes):
    table = OrderedDict()
    for row, column, cells in writes:
        table.setdefault((row, column), []).append(cells)
    return table


def cell(cells, bin_index):
    return (cells >> (32 * bin_index)) & 0xFFFFFFFF


def first_difference(reference, other, prefix=False):
    """First difference in the reference stream's order, then writes only the other stream has. With
    prefix, a write that one stream has past the other's last write to that address is not a difference."""
    ref_table, other_table = by_address(reference), by_address(other)
    seen = {}
    for row, column, cells in reference:
        index = seen.get((row, column), 0)
        seen[(row, column)] = index + 1
        others = other_table.get((row, column), [])
        total = len(ref_table[(row, column)])
        if index >= len(others):
            if prefix:
                continue
            return (f"row {row} column {column}: write {index + 1} of {total} in the release is missing "
                    f"(the work stream has {len(others)} writes there)")
        if others[index] != cells:
            differing = [b for b in range(8) if cell(cells, b) != cell(others[index], b)]
            b = differing[0]
            return (f"row {row} column {column}, write {index + 1} of {total}: bin {b} is "
                    f"{cell(others[index], b):08x} for {cell(cells, b):08x}"
                    + (f" (bins {', '.join(str(x) for x in differing)} differ)" if len(differing) > 1 else ""))
    seen = {}
    for row, column, cells in other:
        index = seen.get((row, column), 0)
        seen[(row, column)] = index + 1
        total = len(ref_table.get((row, column), []))
        if index >= total and not prefix:
            return (f"row {row} column {column}: write {index + 1} in the work stream has none in the release "
                    f"(the release has {total} writes there), bin 0 is {cell(cells, 0):08x}")
    return None


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--runs", required=True, help="plusargs entries, one a line, as the bench runs them")
    parser.add_argument("--release", required=True, type=Path, help="folder of the reference build's runs")
    parser.add_argument("--work", required=True, type=Path, help="folder of the compared build's runs")
    parser.add_argument("--summary", type=Path, help="file for the table of writes per run")
    parser.add_argument("--prefix", action="store_true",
                        help="runs that both stopped at the same time before their end: compare the writes both made")
    arguments = parser.parse_args()

    failed = 0
    table = ["run\twrites, release\twrites, work\taddresses\tresult"]
    for name in run_names(arguments.runs):
        release, error = read_stream(arguments.release, name)
        work, work_error = read_stream(arguments.work, name)
        error = error or work_error
        if error:
            print(f"FAIL: {name}: {error}")
            table.append(f"{name}\t\t\t\tFAIL")
            failed += 1
            continue
        difference = first_difference(release, work, arguments.prefix)
        addresses = len(by_address(release))
        if arguments.prefix:
            ends = [finish_time(folder, name) for folder in (arguments.release, arguments.work)]
            if None in ends or ends[0] != ends[1]:
                difference = difference or f"the runs did not stop at one time ({ends[0]} and {ends[1]})"
        elif difference is None and len(release) != len(work):
            difference = f"{len(work)} writes for {len(release)}"
        if difference:
            print(f"FAIL: {name}: {difference}; {len(work)} writes, {len(release)} in the release")
            table.append(f"{name}\t{len(release)}\t{len(work)}\t{addresses}\tFAIL")
            failed += 1
        else:
            print(f"{name}: same, {len(work)} writes at {addresses} addresses")
            table.append(f"{name}\t{len(release)}\t{len(work)}\t{addresses}\tsame")
    if arguments.summary:
        arguments.summary.write_text("\n".join(table) + "\n")
    runs = len(table) - 1
    print(f"streams: {runs - failed} of {runs} runs equal")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
