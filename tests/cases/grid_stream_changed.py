#!/usr/bin/env python3
"""Deliberate test fault for the grid write-stream comparison: copy a stream file
(tests/bench/cnr_grid_stream_mon.sv) with one change in its middle write, either the lowest bit of
the bin 1 cell flipped (--cell), or the last write to the middle write's address left out (--drop),
which leaves every other sequence whole. The comparison must fail on the copy and name that address,
with bin 1 for --cell and the missing write for --drop."""

import sys
from pathlib import Path

mode, source, target = sys.argv[1], Path(sys.argv[2]), Path(sys.argv[3])
if mode not in ("--cell", "--drop"):
    raise SystemExit(f"unknown mode {mode}: --cell or --drop")
lines = source.read_text().splitlines()
if not lines:
    raise SystemExit(f"{source}: no write")
middle = len(lines) // 2
cycle, row, column, cells = lines[middle].split()
if mode == "--cell":
    value = int(cells, 16) ^ (1 << 32)
    lines[middle] = f"{cycle} {row} {column} {value:064x}"
    change = "bin 1 cell with its lowest bit flipped"
else:
    address = (row, column)
    middle = max(number for number, line in enumerate(lines) if tuple(line.split()[1:3]) == address)
    del lines[middle]
    change = "left out, the last write to that address"
target.parent.mkdir(parents=True, exist_ok=True)
target.write_text("\n".join(lines) + "\n")
print(f"{target}: write {middle + 1} of {len(lines) + (mode == '--drop')} (row {row} column {column}) {change}")
