#!/usr/bin/env python3
"""Break the growth of the standard cells from synthesis to the routed layout down by stage and kind.

Each stage is a census written by flow/cell_census.tcl from that stage's database.
"""

import argparse
import csv
import re
import sys

COLUMNS = ["name", "master", "type", "area", "class", "clock"]
PLACED_TYPES = {"CORE", "CORE_TIEHIGH", "CORE_TIELOW"}
LEFT_OUT_TYPES = {"BLOCK", "CORE_WELLTAP", "CORE_SPACER"}
PATH_CLASSES = {"-", "scan", "functional", "port", "macro"}
HOLD_CLASSES = {"scan": "scan shift", "functional": "functional", "port": "ports", "macro": "macro pins"}
KINDS = [
    "synthesized logic",
    "buffers",
    "inverters",
    "rebuilt logic",
    "tie cells",
    "port buffers",
    "scan stitching",
    "scan-enable tree",
    "clock tree",
    "hold, scan shift",
    "hold, functional",
    "hold, ports",
    "hold, macro pins",
    "spare cells",
]


def read_census(path):
    cells = {}
    with open(path, newline="") as handle:
        reader = csv.DictReader(handle, delimiter="\t")
        if reader.fieldnames != COLUMNS:
            raise ValueError(f"{path}: columns {reader.fieldnames}, expected {COLUMNS}")
        for line, row in enumerate(reader, start=2):
            if None in row or None in row.values():
                raise ValueError(f"{path}:{line}: not the {len(COLUMNS)} fields of a cell")
            if row["type"] in LEFT_OUT_TYPES:
                continue
            if row["type"] not in PLACED_TYPES:
                raise ValueError(f"{path}:{line}: {row['name']} is of type {row['type']!r}, neither counted nor left out")
            if row["class"] not in PATH_CLASSES or row["clock"] not in ("0", "1"):
                raise ValueError(f"{path}:{line}: {row['name']} has class {row['class']!r} and clock {row['clock']!r}")
            try:
                row["area"] = float(row["area"])
            except ValueError:
                raise ValueError(f"{path}:{line}: area {row['area']!r} is not a number") from None
            cells[row["name"]] = row
    if not cells:
        raise ValueError(f"{path}: no standard cell")
    return cells


def kind(cell, synthesized):
    name = cell["name"]
    master = cell["master"]
    if name in synthesized:
        return "synthesized logic"
    if name.startswith("spare_"):
        return "spare cells"
    if name.startswith("scan_en_buffer"):
        return "scan-enable tree"
    if cell["clock"] == "1" or name.startswith(("clkbuf", "clkload", "clkinv")):
        return "clock tree"
    if name.startswith("hold"):
        if cell["class"] not in HOLD_CLASSES:
            raise ValueError(f"hold cell {name} has no path class")
        return "hold, " + HOLD_CLASSES[cell["class"]]
    if name.startswith(("scan_lockup", "scan_out_driver")):
        return "scan stitching"
    if master.startswith("TIE"):
        return "tie cells"
    if re.match(r"(input|output)\d+$", name):
        return "port buffers"
    if master.startswith(("BUF", "HB")):
        return "buffers"
    if master.startswith("INV"):
        return "inverters"
    return "rebuilt logic"


def base_master(master):
    return re.sub(r"_ASAP7_75t_(R|L|SL)$", "", master)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--stage", action="append", required=True, metavar="LABEL=CENSUS",
                        help="a stage's label and census, in flow order, synthesis first")
    parser.add_argument("--run", required=True, help="run and commit named in the tables")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    stages = []
    for entry in args.stage:
        label, _, path = entry.partition("=")
        if not label or not path:
            raise ValueError(f"--stage {entry!r} is not LABEL=CENSUS")
        stages.append((label, read_census(path)))
    synthesized = set(stages[0][1])

    # stage by stage: what came, what went, what changed size or threshold voltage
    stage_rows = []
    added_by = {}
    for (label, cells), (_, before) in zip(stages[1:], stages[:-1]):
        added = [cells[name] for name in cells.keys() - before.keys()]
        removed = before.keys() - cells.keys()
        kept = cells.keys() & before.keys()
        scan_swapped = resized = vt_swapped = 0
        for name in kept:
            old, new = before[name]["master"], cells[name]["master"]
            if old == new:
                continue
            if base_master(old) == base_master(new):
                vt_swapped += 1
            elif old.startswith("DFFHQN") and new.startswith("SDFH"):
                scan_swapped += 1
            else:
                resized += 1
        counts = {}
        for cell in added:
            counts[kind(cell, synthesized)] = counts.get(kind(cell, synthesized), 0) + 1
            added_by[cell["name"]] = label
        stage_rows.append((label, len(added), len(removed), scan_swapped, resized, vt_swapped, len(cells),
                           sum(cell["area"] for cell in cells.values()), counts))

    # the final cells by kind and by the stage that added them
    final_label, final = stages[-1]
    origin = {label: {k: 0 for k in KINDS} for label, _ in stages}
    area = {k: 0.0 for k in KINDS}
    for name, cell in final.items():
        label = stages[0][0] if name in synthesized else added_by.get(name, final_label)
        origin[label][kind(cell, synthesized)] += 1
        area[kind(cell, synthesized)] += cell["area"]

    synth_count = len(stages[0][1])
    lines = []
    lines.append(".. Generated by scripts/cell_growth.py from censuses of flow/cell_census.tcl (make cell-growth).")
    lines.append("")
    lines.append(f".. list-table:: Standard cells by stage, {args.run} (taps and fill left out)")
    lines.append("   :header-rows: 1")
    lines.append("")
    for cell in ("Stage", "Added", "Removed", "Scan swap", "Resized", "Vt swapped", "Cells after", "Growth",
                 "Cell area (um2)"):
        lines.append(f"   {'*' if cell == 'Stage' else ' '} - {cell}")
    lines.append(f"   * - {stages[0][0]}")
    for value in ("", "", "", "", "", f"{synth_count:,}", "", f"{sum(c['area'] for c in stages[0][1].values()):,.1f}"):
        lines.append(f"     - {value}")
    for label, added, removed, scan_swapped, resized, vt_swapped, count, cell_area, _ in stage_rows:
        lines.append(f"   * - {label}")
        growth = 100.0 * (count - synth_count) / synth_count
        for value in (f"{added:,}", f"{removed:,}", f"{scan_swapped:,}", f"{resized:,}", f"{vt_swapped:,}", f"{count:,}",
                      f"{growth:+.1f}%", f"{cell_area:,.1f}"):
            lines.append(f"     - {value}")
    lines.append("")

    labels = [label for label, _ in stages]
    lines.append(f".. list-table:: Final cells by kind and by the stage that added them, {args.run}")
    lines.append("   :header-rows: 1")
    lines.append("")
    lines.append("   * - Kind")
    for label in labels:
        lines.append(f"     - {label}")
    lines.append("     - Total")
    lines.append("     - Area (um2)")
    for k in KINDS:
        total = sum(origin[label][k] for label in labels)
        if total == 0:
            continue
        lines.append(f"   * - {k}")
        for label in labels:
            value = origin[label][k]
            lines.append(f"     - {value:,}" if value else "     -")
        lines.append(f"     - {total:,}")
        lines.append(f"     - {area[k]:,.1f}")
    lines.append("   * - all")
    for label in labels:
        lines.append(f"     - {sum(origin[label].values()):,}")
    lines.append(f"     - {len(final):,}")
    lines.append(f"     - {sum(area.values()):,.1f}")
    lines.append("")

    lines.append(f".. list-table:: Cells added in each stage by kind, {args.run}")
    lines.append("   :header-rows: 1")
    lines.append("")
    lines.append("   * - Kind")
    for label, *_ in stage_rows:
        lines.append(f"     - {label}")
    for k in KINDS[1:]:
        if not any(row[8].get(k) for row in stage_rows):
            continue
        lines.append(f"   * - {k}")
        for row in stage_rows:
            value = row[8].get(k, 0)
            lines.append(f"     - {value:,}" if value else "     -")
    lines.append("")

    with open(args.out, "w") as handle:
        handle.write("\n".join(lines))
    print("\n".join(lines))
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (OSError, ValueError) as error:
        print(f"FAIL {error}")
        sys.exit(1)
