#!/usr/bin/env python3
"""Write the signal pins of a block's abstract LEF as a reStructuredText table, one row per bus."""

import argparse
import re
import sys
from pathlib import Path

BIT = re.compile(r"^(\w+)\[(\d+)\]$")


def read_pins(text):
    size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", text, re.M)
    if not size:
        raise SystemExit("FAIL: no SIZE of the block")
    width, height = float(size.group(1)), float(size.group(2))
    declared = re.findall(r"^\s*PIN\s+(\S+)", text, re.M)
    read = []
    pins = []
    for match in re.finditer(r"^  PIN (\S+)\n(.*?)^  END \1\n", text, re.M | re.S):
        name, body = match.group(1), match.group(2)
        read.append(name)
        use = re.search(r"USE (\w+)", body)
        if use and use.group(1) in ("POWER", "GROUND"):
            continue
        direction = re.search(r"DIRECTION (\w+)", body)
        layer = re.search(r"LAYER (\w+)", body)
        rect = re.search(r"RECT\s+([\d.]+) ([\d.]+) ([\d.]+) ([\d.]+)", body)
        missing = [word for word, found in (("DIRECTION", direction), ("LAYER", layer), ("RECT", rect)) if not found]
        if missing:
            raise SystemExit(f"FAIL: pin {name} has no {' or '.join(missing)} that can be read")
        direction, layer = direction.group(1).lower(), layer.group(1)
        x1, y1, x2, y2 = map(float, rect.groups())
        if x1 == 0:
            edge, position = "west", (y1 + y2) / 2
        elif x2 == width:
            edge, position = "east", (y1 + y2) / 2
        elif y2 == height:
            edge, position = "north", (x1 + x2) / 2
        elif y1 == 0:
            edge, position = "south", (x1 + x2) / 2
        else:
            raise SystemExit(f"FAIL: {name} is not on an edge of the block")
        pins.append((name, direction, edge, layer, position))
    unread = [name for name in declared if name not in read]
    if unread:
        raise SystemExit(f"FAIL: {len(unread)} of {len(declared)} pins cannot be read, {unread[0]} first")
    return width, height, pins


def group(pins):
    rows = {}
    for name, direction, edge, layer, position in pins:
        bit = BIT.match(name)
        base, index = (bit.group(1), int(bit.group(2))) if bit else (name, None)
        key = (base, direction, edge, layer)
        rows.setdefault(key, []).append((index, position))
    table = []
    for (base, direction, edge, layer), bits in rows.items():
        indices = [index for index, _ in bits if index is not None]
        label = f"{base}[{max(indices)}:{min(indices)}]" if indices else base
        positions = sorted(position for _, position in bits)
        table.append((min(positions), label, direction, edge, layer, positions))
    return [row[1:] for row in sorted(table, key=lambda row: ({"west": 0, "north": 1, "east": 2, "south": 3}[row[3]], row[0]))]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--lef", required=True)
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    width, height, pins = read_pins(Path(arguments.lef).read_text())
    lines = [
        f".. written by make views (scripts/write_pin_table.py) from {Path(arguments.lef).name}",
        "",
        ".. list-table:: Signal pins, at the centre of each pin shape from the block's lower left corner",
        "   :header-rows: 1",
        "",
        "   * - Port",
        "     - Dir",
        "     - Edge",
        "     - Layer",
        "     - Position (um)",
    ]
    for label, direction, edge, layer, positions in group(pins):
        where = f"{positions[0]:.3f}" if len(positions) == 1 else f"{positions[0]:.3f} to {positions[-1]:.3f}"
        axis = "x" if edge in ("north", "south") else "y"
        lines += [f"   * - ``{label}``", f"     - {direction}", f"     - {edge}", f"     - {layer}",
                  f"     - {axis} {where}"]
    Path(arguments.out).write_text("\n".join(lines) + "\n")
    print(f"{arguments.out}: {len(pins)} signal pins in {len(group(pins))} rows, block {width} x {height} um")
    return 0


if __name__ == "__main__":
    sys.exit(main())
