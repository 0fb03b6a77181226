#!/usr/bin/env python3
"""Figures of one release, for comparison with the next one by the same script (make release-figures).

Reads one build folder (the synthesis reports and netlist, a census of the routed database by
flow/cell_census.tcl, the leakage of each of its instances at each corner by flow/release_figures.tcl,
and the final DEF) and one whole sign-off run of the same layout (its report.json and power table).
Every figure is read from a named report or database and checked against a second source where the
two must agree; a figure that cannot be read, or two sources that disagree, stop the script with an
error that names the file, and nothing is written.
"""

import argparse
import csv
import hashlib
import json
import math
import os
import re
import sys
import tomllib

CENSUS_COLUMNS = ["name", "master", "type", "area", "class", "clock"]
LEAKAGE_COLUMNS = ["name", "master", "area_um2", "leakage_w"]
# the census writes areas to four decimals
CENSUS_AREA_ROUNDING = 0.00005
STANDARD_TYPES = {"CORE", "CORE_TIEHIGH", "CORE_TIELOW", "CORE_WELLTAP", "CORE_SPACER"}
STANDARD_CELL = re.compile(r"_ASAP7_75t_(R|L|SL)$")
MODES = ["func", "shift"]
CORNERS = ["SS_aged", "TT", "FF"]
RAILS = ["VDD", "VSS"]
# units in the order of the pixel path, then the others in the order of their names
UNIT_ORDER = ["u_input", "u_splat", "u_filter", "u_store", "u_slice", "u_blend", "u_ring", "u_config"]
# kinds of placed instance, in the order of the table; taps, fill and spares are left out of "placed"
KINDS = [
    ("logic", "logic", "combinational cells that are not a buffer, inverter or tie cell"),
    ("flops", "flops", "flip-flops (scan flops after the scan swap)"),
    ("latches", "latches", "latches (the lock-up latch of the scan chains)"),
    ("clock_gates", "clock gates", "integrated clock gates"),
    ("buffers", "buffers", "data-path buffers: repair, scan-enable tree, port buffers"),
    ("inverters", "inverters", "data-path inverters"),
    ("clock_tree", "clock buffers", "repeaters that drive a clock net"),
    ("hold", "hold buffers", "repeaters added for hold (named hold*)"),
    ("tie", "tie cells", "TIEHI and TIELO"),
    ("spares", "spares", "spare cells (named spare_*)"),
    ("taps", "taps", "well taps (CORE WELLTAP)"),
    ("fill", "fill", "filler and decap cells (CORE SPACER)"),
]
LEFT_OUT = {"taps", "fill", "spares"}


class FigureError(Exception):
    pass


def need(condition, message):
    if not condition:
        raise FigureError(message)


def number(text, where):
    try:
        value = float(text)
    except (TypeError, ValueError):
        raise FigureError(f"{where}: {text!r} is not a number") from None
    need(math.isfinite(value), f"{where}: {text!r} is not a finite number")
    return value


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def agree(a, b, tolerance, what):
    need(abs(a - b) <= tolerance, f"{what}: {a} against {b}, more than {tolerance} apart")


# synthesis --------------------------------------------------------------------------------------

def read_units(path):
    """units.rpt of tools/synth.tcl: a header, one line a unit, a total, then the threshold voltages."""
    with open(path) as handle:
        lines = handle.read().splitlines()
    need(lines and lines[0].split() == ["unit", "cells"], f"{path}: no 'unit cells' header")
    units = {}
    total = None
    for number_, line in enumerate(lines[1:], start=2):
        if not line.strip():
            break
        fields = line.split()
        need(len(fields) == 2 and fields[1].isdigit(), f"{path}:{number_}: {line!r} is not a unit and a count")
        if fields[0] == "total":
            total = int(fields[1])
            break
        need(fields[0] not in units, f"{path}:{number_}: unit {fields[0]} is given twice")
        units[fields[0]] = int(fields[1])
    need(total is not None, f"{path}: no total line")
    need(units, f"{path}: no unit")
    need(sum(units.values()) == total, f"{path}: the units add up to {sum(units.values())}, not the total {total}")
    return units, total


def read_netlist(path):
    """Every instance of the flat netlist, by statement rather than by line, with its cell and unit."""
    with open(path) as handle:
        text = handle.read()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    modules = re.findall(r"\bmodule\b", text)
    need(len(modules) == 1, f"{path}: {len(modules)} modules, not one flat module")
    instances = []
    for statement in text.split(";"):
        statement = statement.strip()
        if statement.startswith("endmodule"):
            statement = statement[len("endmodule"):].strip()
        if not statement:
            continue
        keyword = statement.split()[0]
        if keyword in ("module", "input", "output", "inout", "wire", "assign", "supply0", "supply1", "tri"):
            continue
        match = re.match(r"([A-Za-z_][\w$]*)\s+(?:#\s*\(.*?\)\s*)?(\\\S+|[A-Za-z_][\w$]*)\s*\(", statement, flags=re.S)
        need(match is not None, f"{path}: statement {statement[:80]!r} is neither a declaration nor an instance")
        cell, name = match.group(1), match.group(2).lstrip("\\")
        unit = name.split(".")[0]
        if not unit.startswith("u_") or unit == name:
            unit = "(top)"
        instances.append((name, cell, unit))
    need(instances, f"{path}: no instance")
    return instances


def read_results(path):
    with open(path) as handle:
        for line in handle:
            fields = line.split()
            if len(fields) == 2 and fields[0] == "cells":
                need(fields[1].isdigit(), f"{path}: cells {fields[1]!r} is not a count")
                return int(fields[1])
    raise FigureError(f"{path}: no 'cells' line")


def read_unit_modules(path):
    """The module of each unit instance in the RTL top."""
    with open(path) as handle:
        text = handle.read()
    modules = {}
    for module, unit in re.findall(r"^\s*([A-Za-z_]\w*)\s*(?:#\s*\((?:[^()]|\([^()]*\))*\)\s*)?(u_\w+)\s*\(", text, flags=re.M):
        modules[unit] = module
    need(modules, f"{path}: no unit instance")
    return modules


# layout -----------------------------------------------------------------------------------------

def kind(row):
    name, master, type_ = row["name"], row["master"], row["type"]
    if type_ == "CORE_WELLTAP":
        return "taps"
    if type_ == "CORE_SPACER":
        return "fill"
    if name.startswith("spare_"):
        return "spares"
    if row["clock"] == "1":
        return "clock_tree"
    if name.startswith("hold"):
        return "hold"
    if master.startswith("TIE"):
        return "tie"
    if master.startswith("ICG"):
        return "clock_gates"
    if master.startswith(("DFF", "SDF", "ASYNC_DFF")):
        return "flops"
    if master.startswith(("DHL", "DLL")):
        return "latches"
    if master.startswith(("BUF", "HB")):
        return "buffers"
    if master.startswith(("INV", "CKINV")):
        return "inverters"
    return "logic"


def read_census(path):
    cells = {}
    macros = {}
    with open(path, newline="") as handle:
        reader = csv.DictReader(handle, delimiter="\t")
        need(reader.fieldnames == CENSUS_COLUMNS, f"{path}: columns {reader.fieldnames}, expected {CENSUS_COLUMNS}")
        for line, row in enumerate(reader, start=2):
            need(None not in row and None not in row.values(), f"{path}:{line}: not the {len(CENSUS_COLUMNS)} fields of an instance")
            row["area"] = number(row["area"], f"{path}:{line}: area of {row['name']}")
            need(row["clock"] in ("0", "1"), f"{path}:{line}: {row['name']} has clock {row['clock']!r}")
            need(row["name"] not in cells and row["name"] not in macros, f"{path}:{line}: {row['name']} is given twice")
            if row["type"] == "BLOCK":
                macros[row["name"]] = row
                continue
            need(row["type"] in STANDARD_TYPES, f"{path}:{line}: {row['name']} is of type {row['type']!r}, neither counted nor left out")
            row["kind"] = kind(row)
            cells[row["name"]] = row
    need(cells, f"{path}: no standard cell")
    return cells, macros


def read_leakage(path, census, macros):
    """Leakage in W and unrounded area of every instance; taps and fill may have no Liberty cell, nothing else may."""
    seen = set()
    areas = {}
    standard = {k: 0.0 for k, _, _ in KINDS}
    macro = 0.0
    with open(path, newline="") as handle:
        reader = csv.DictReader(handle, delimiter="\t")
        need(reader.fieldnames == LEAKAGE_COLUMNS, f"{path}: columns {reader.fieldnames}, expected {LEAKAGE_COLUMNS}")
        for line, row in enumerate(reader, start=2):
            need(None not in row and None not in row.values(), f"{path}:{line}: not the {len(LEAKAGE_COLUMNS)} fields of an instance")
            name = row["name"]
            entry = census.get(name) or macros.get(name)
            need(entry is not None, f"{path}:{line}: {name} is not in the census")
            need(entry["master"] == row["master"], f"{path}:{line}: {name} is {row['master']} here and {entry['master']} in the census")
            need(name not in seen, f"{path}:{line}: {name} is given twice")
            seen.add(name)
            areas[name] = number(row["area_um2"], f"{path}:{line}: area of {name}")
            need(abs(areas[name] - entry["area"]) <= CENSUS_AREA_ROUNDING + 1e-9,
                 f"{path}:{line}: {name} has {areas[name]} um2 here and {entry['area']} in the census")
            if row["leakage_w"] == "-":
                need(name in census and census[name]["kind"] in ("taps", "fill"),
                     f"{path}:{line}: {name} ({row['master']}) has no Liberty cell, so no leakage")
                continue
            value = number(row["leakage_w"], f"{path}:{line}: leakage of {name}")
            if name in macros:
                macro += value
            else:
                standard[census[name]["kind"]] += value
    missing = (census.keys() | macros.keys()) - seen
    if missing:
        raise FigureError(f"{path}: {len(missing)} instances of the census have no line, {sorted(missing)[0]} first")
    return standard, macro, areas


def read_block_figures(path):
    figures = {}
    with open(path, newline="") as handle:
        reader = csv.DictReader(handle, delimiter="\t")
        need(reader.fieldnames == ["figure", "value"], f"{path}: columns {reader.fieldnames}, expected ['figure', 'value']")
        for line, row in enumerate(reader, start=2):
            figures[row["figure"]] = number(row["value"], f"{path}:{line}: {row['figure']}")
    for name in ("core_area_um2", "die_area_um2", "core_width_um", "core_height_um"):
        need(name in figures, f"{path}: no {name}")
    return figures


def def_components(path):
    with open(path) as handle:
        for line in handle:
            match = re.match(r"\s*COMPONENTS\s+(\d+)\s*;", line)
            if match:
                return int(match.group(1))
    raise FigureError(f"{path}: no COMPONENTS section")


# sign-off ---------------------------------------------------------------------------------------

class Signoff:
    def __init__(self, folder):
        self.path = f"{folder}/report.json"
        self.folder = folder
        try:
            with open(self.path) as handle:
                self.report = json.load(handle)
        except ValueError as error:
            raise FigureError(f"{self.path}: {error}") from None
        need(isinstance(self.report, dict), f"{self.path}: not a report")
        need(self.report.get("verdict") in ("PASS", "FAIL"),
             f"{self.path}: verdict {self.report.get('verdict')!r}, not the PASS or FAIL of a whole sign-off run")
        need(self.report.get("not_run") == [],
             f"{self.path}: checks not run: {self.report.get('not_run')!r}, so not a whole sign-off run")
        need(isinstance(self.report.get("figures"), dict), f"{self.path}: no figures")
        need(isinstance(self.report.get("checks"), dict), f"{self.path}: no checks")

    def figure(self, name):
        need(name in self.report["figures"], f"{self.path}: no figure {name}")
        value = self.report["figures"][name]
        need(isinstance(value, (int, float)) and not isinstance(value, bool) and math.isfinite(value),
             f"{self.path}: figure {name} is {value!r}, not a number")
        return float(value)

    def item(self, check, name):
        entry = self.report["checks"].get(check)
        need(isinstance(entry, dict), f"{self.path}: no check {check}")
        need(entry.get("status") in ("pass", "fail"), f"{self.path}: check {check} ended {entry.get('status')!r}, not pass or fail")
        for item in entry.get("items", []):
            if item.get("name") == name:
                need(isinstance(item.get("text"), str), f"{self.path}: item {check} {name} has no text")
                return item["text"]
        raise FigureError(f"{self.path}: check {check} has no item {name}")

    def input_hash(self, suffix):
        inputs = self.report.get("inputs")
        need(isinstance(inputs, dict), f"{self.path}: no inputs")
        keys = [key for key in inputs if key == suffix or key.endswith("/" + suffix)]
        need(len(keys) == 1, f"{self.path}: {len(keys)} inputs end in {suffix}, not one")
        return keys[0], inputs[keys[0]]


def slack_item(text, where):
    match = re.match(r"(-?[0-9.]+(?:e-?\d+)?) ns \(at least [^)]*\), (.+)$", text)
    need(match is not None, f"{where}: {text!r} is not a slack and a path")
    return number(match.group(1), where), match.group(2)


def read_macro_power(path):
    with open(path, "rb") as handle:
        config = tomllib.load(handle)
    stated = config.get("power", {}).get("macro_mw")
    need(isinstance(stated, dict) and stated, f"{path}: no [power] macro_mw")
    for cell, value in stated.items():
        need(isinstance(value, (int, float)), f"{path}: macro_mw.{cell} is {value!r}, not a number")
    return stated


def read_power_table(path):
    """power/instances.tsv of the sign-off: the power of every instance on the workload, in W."""
    totals = {"all": 0.0}
    cells = {}
    with open(path, newline="") as handle:
        reader = csv.DictReader(handle, delimiter="\t")
        columns = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
        need(reader.fieldnames == columns, f"{path}: columns {reader.fieldnames}, expected {columns}")
        for line, row in enumerate(reader, start=2):
            need(None not in row and None not in row.values(), f"{path}:{line}: not the {len(columns)} fields of an instance")
            value = number(row["total_w"], f"{path}:{line}: total of {row['instance']}")
            totals["all"] += value
            cells[row["instance"]] = (row["cell"], value)
    need(cells, f"{path}: no instance")
    return totals["all"], cells


# tables -----------------------------------------------------------------------------------------

def table(lines, caption, header, rows):
    lines.append(f".. list-table:: {caption}")
    lines.append("   :header-rows: 1")
    lines.append("")
    for row in [header] + rows:
        for index, cell in enumerate(row):
            text = str(cell)
            need(text.strip() and text.strip() not in ("?", "nan", "None"), f"empty figure in the table {caption!r}: {row}")
            lines.append(f"   {'*' if index == 0 else ' '} - {text}")
    lines.append("")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--run", required=True, help="run and commit named in the captions")
    parser.add_argument("--build", required=True, help="the build folder, as named in the note")
    parser.add_argument("--units", required=True, help="units.rpt of the synthesis")
    parser.add_argument("--netlist", required=True, help="the synthesized netlist")
    parser.add_argument("--synth-results", required=True, help="results.rpt of the synthesis")
    parser.add_argument("--rtl-top", required=True, help="the RTL top, for the module of each unit")
    parser.add_argument("--census", required=True, help="census of the routed database by flow/cell_census.tcl")
    parser.add_argument("--database", required=True, help="the routed database the census and leakage read, as named in the note")
    parser.add_argument("--block-figures", required=True, help="core and die of the routed database by flow/release_figures.tcl")
    parser.add_argument("--leakage", action="append", required=True, metavar="CORNER=TSV")
    parser.add_argument("--def", dest="def_file", required=True, help="the final DEF that the sign-off read")
    parser.add_argument("--signoff", required=True, help="output folder of a whole sign-off run of the layout")
    parser.add_argument("--macro-power", required=True, help="the sign-off configuration with [power] macro_mw")
    parser.add_argument("--out", required=True, help="the .rst table")
    parser.add_argument("--csv", required=True, help="the figures, one a line")
    args = parser.parse_args()

    csv_rows = []

    def keep(key, value, unit, source):
        need(isinstance(value, (int, float)) and math.isfinite(value), f"{key} from {source} is {value!r}")
        csv_rows.append((key, value, unit, source))
        return value

    signoff = Signoff(args.signoff)
    report = signoff.path

    # the sign-off run must be of this build's layout and netlist
    def_key, def_hash = signoff.input_hash("flow/final/" + os.path.basename(args.def_file))
    netlist_key, netlist_hash = signoff.input_hash("flow/synth/netlist.v")
    need(sha256(args.def_file) == def_hash, f"{args.def_file} is not the DEF that {report} read ({def_key})")
    need(sha256(args.netlist) == netlist_hash, f"{args.netlist} is not the netlist that {report} read ({netlist_key})")

    # synthesized cells by unit: units.rpt, checked against the netlist statement by statement
    units, unit_total = read_units(args.units)
    instances = read_netlist(args.netlist)
    results_total = read_results(args.synth_results)
    need(results_total == unit_total, f"{args.units}: total {unit_total}, but {args.synth_results} gives {results_total} cells")
    counted = {}
    macros_by_unit = {}
    for name, cell, unit in instances:
        counted[unit] = counted.get(unit, 0) + 1
        if not STANDARD_CELL.search(cell):
            macros_by_unit[unit] = macros_by_unit.get(unit, 0) + 1
    for unit in units.keys() | counted.keys():
        need(units.get(unit) == counted.get(unit),
             f"{args.units}: {unit} has {units.get(unit, 'no line')}, but {args.netlist} has {counted.get(unit, 0)} instances in it")
    modules = read_unit_modules(args.rtl_top)
    for unit in units:
        need(unit == "(top)" or unit in modules, f"{args.rtl_top}: no instance {unit} of units.rpt")
    macro_total = sum(macros_by_unit.values())
    synth_cells = unit_total - macro_total
    agree(synth_cells, signoff.figure("synth_cells"), 0, f"standard cells of {args.netlist} against synth_cells of {report}")

    ordered = [u for u in UNIT_ORDER if u in units] + sorted(u for u in units if u not in UNIT_ORDER and u != "(top)")
    ordered += [u for u in units if u == "(top)"]
    unit_rows = []
    for unit in ordered:
        standard = units[unit] - macros_by_unit.get(unit, 0)
        keep(f"synth_cells_{unit.strip('()')}", standard, "cells", "units.rpt less macros")
        module = "natal_cnr (top-level cells)" if unit == "(top)" else f"``{modules[unit]}``"
        unit_rows.append([f"``{unit}``", module, f"{standard:,}", f"{macros_by_unit.get(unit, 0):,}",
                          f"{100.0 * standard / synth_cells:.1f}%"])
    keep("synth_cells", synth_cells, "cells", "units.rpt less macros")
    unit_rows.append(["all", "``natal_cnr``", f"{synth_cells:,}", f"{macro_total:,}", "100.0%"])

    # placed cells by kind: the census of the routed database
    cells, macros = read_census(args.census)
    need(len(macros) == macro_total, f"{args.census}: {len(macros)} macros, but {args.netlist} has {macro_total}")
    components = def_components(args.def_file)
    need(components == len(cells) + len(macros),
         f"{args.def_file} has {components} components, but {args.census} has {len(cells) + len(macros)} instances")
    # leakage at each corner, and the unrounded area, of every instance of the routed database
    leakage = {}
    for entry in args.leakage:
        corner, _, path = entry.partition("=")
        need(corner in CORNERS and path, f"--leakage {entry!r} is not CORNER=TSV with a corner of {CORNERS}")
        need(corner not in leakage, f"--leakage gives {corner} twice")
        leakage[corner] = read_leakage(path, cells, macros)
    need(set(leakage) == set(CORNERS), f"--leakage gives {sorted(leakage)}, not {CORNERS}")
    for name, value in leakage[CORNERS[0]][2].items():
        (cells.get(name) or macros[name])["area"] = value

    count = {k: 0 for k, _, _ in KINDS}
    area = {k: 0.0 for k, _, _ in KINDS}
    for cell in cells.values():
        count[cell["kind"]] += 1
        area[cell["kind"]] += cell["area"]
    all_count, all_area = sum(count.values()), sum(area.values())
    no_tap_count = all_count - count["taps"] - count["fill"]
    no_tap_area = all_area - area["taps"] - area["fill"]
    placed_count = no_tap_count - count["spares"]
    placed_area = no_tap_area - area["spares"]
    macro_area = sum(m["area"] for m in macros.values())
    agree(no_tap_count, signoff.figure("placed_cells"), 0, f"cells without taps and fill of {args.census} against placed_cells of {report}")
    agree(no_tap_area, signoff.figure("cell_area_um2"), 0.05, f"cell area without taps and fill of {args.census} against cell_area_um2 of {report}")
    agree(macro_area, signoff.figure("macro_area_um2"), 0.05, f"macro area of {args.census} against macro_area_um2 of {report}")

    kind_rows = []
    for key, label, meaning in KINDS:
        keep(f"placed_{key}", count[key], "cells", "census")
        keep(f"placed_{key}_area_um2", area[key], "um2", "census")
        kind_rows.append([label, meaning, f"{count[key]:,}", f"{area[key]:,.1f}"])
    kind_rows.append(["all standard cells", "every kind above", f"{all_count:,}", f"{all_area:,.1f}"])
    kind_rows.append(["without taps and fill", "as the sign-off's ``placed_cells`` and ``cell_area_um2``",
                      f"{no_tap_count:,}", f"{no_tap_area:,.1f}"])
    kind_rows.append(["**placed**", "without taps, fill and spares", f"**{placed_count:,}**", f"**{placed_area:,.1f}**"])
    kind_rows.append(["macros", "SRAM macros, not standard cells", f"{len(macros):,}", f"{macro_area:,.1f}"])
    keep("placed_all_cells", all_count, "cells", "census")
    keep("placed_cells_without_taps_fill", no_tap_count, "cells", "census")
    keep("placed_cells", placed_count, "cells", "census")
    keep("std_cell_area_um2", no_tap_area, "um2", "census")
    keep("placed_cell_area_um2", placed_area, "um2", "census")
    ratio = keep("placed_to_synthesized", placed_count / synth_cells, "", "census / units.rpt")

    leak_rows = []
    for corner in CORNERS:
        standard, macro, _ = leakage[corner]
        std = sum(standard.values())
        placed = std - sum(standard[k] for k in LEFT_OUT)
        keep(f"leakage_std_{corner}_mw", std * 1e3, "mW", "routed database")
        keep(f"leakage_placed_{corner}_mw", placed * 1e3, "mW", "routed database")
        keep(f"leakage_macros_{corner}_mw", macro * 1e3, "mW", "routed database")
        leak_rows.append([f"``{corner}``", f"{std * 1e3:.3f}", f"{placed * 1e3:.3f}", f"{macro * 1e3:.3f}"])

    # block figures of the routed database, against the sign-off's
    block = read_block_figures(args.block_figures)
    agree(block["core_area_um2"], signoff.figure("core_area_um2"), 0.01, f"core area of {args.block_figures} against {report}")
    agree(block["die_area_um2"], signoff.figure("die_area_um2"), 0.01, f"die area of {args.block_figures} against {report}")
    core_util = 100.0 * (no_tap_area + area["taps"] + macro_area) / block["core_area_um2"]
    agree(core_util, signoff.figure("utilisation_pct"), 0.01, f"core utilization from {args.census} against utilisation_pct of {report}")
    std_util = 100.0 * (no_tap_area + area["taps"]) / (block["core_area_um2"] - macro_area)
    keep("core_area_um2", block["core_area_um2"], "um2", "routed database")
    keep("core_utilization_pct", core_util, "%", "census, routed database")
    keep("std_cell_utilization_pct", std_util, "%", "census, routed database")

    # power on the workload, from the sign-off; the macros' share is their Liberty power and the stated power
    total_text = signoff.item("power", "total")
    match = re.match(r"([0-9.]+) mW on the run (\S+), mode (\S+), corner (\S+)$", total_text)
    need(match is not None, f"{report}: power total {total_text!r} is not 'P mW on the run R, mode M, corner C'")
    workload, power_mode, power_corner = match.group(2), match.group(3), match.group(4)
    power = signoff.figure("power_mw")
    agree(number(match.group(1), f"{report}: power total"), power, 0.05, f"{report}: the power item against power_mw")
    macro_power = signoff.figure("macro_power_mw")
    clock_power = signoff.figure("clock_power_mw")
    leakage_power = signoff.figure("leakage_power_mw")
    table_path = f"{args.signoff}/power/instances.tsv"
    table_total, table_cells = read_power_table(table_path)
    stated = read_macro_power(args.macro_power)
    macro_liberty = 0.0
    stated_total = 0.0
    macro_counts = {}
    for name in macros:
        # the database escapes the brackets of a flat name, and the sign-off's table does not
        plain = name.replace("\\", "")
        need(plain in table_cells, f"{table_path}: no line for the macro {plain}")
        cell, value = table_cells[plain]
        need(cell in stated, f"{args.macro_power}: no macro_mw for {cell}")
        macro_liberty += value * 1e3
        stated_total += stated[cell]
        macro_counts[cell] = macro_counts.get(cell, 0) + 1
    agree(macro_liberty + stated_total, macro_power, 0.01,
          f"macro power of {table_path} and {args.macro_power} against macro_power_mw of {report}")
    agree(table_total * 1e3 + stated_total, power, 0.01, f"{table_path} with the stated macro power against power_mw of {report}")
    keep("power_mw", power, "mW", "report.json power_mw")
    keep("macro_power_mw", macro_power, "mW", "report.json macro_power_mw")
    keep("macro_power_liberty_mw", macro_liberty, "mW", "power/instances.tsv")
    keep("macro_power_stated_mw", stated_total, "mW", "power.macro_mw")
    keep("power_without_macros_mw", power - macro_power, "mW", "report.json power_mw - macro_power_mw")
    keep("clock_power_mw", clock_power, "mW", "report.json clock_power_mw")
    keep("workload_leakage_power_mw", leakage_power, "mW", "report.json leakage_power_mw")
    stated_text = " and ".join(f"{n} at {stated[c]:g} mW" for c, n in sorted(macro_counts.items(), key=lambda x: -stated[x[0]]))

    # clock tree from the census
    keep("clock_tree_cells", count["clock_tree"], "cells", "census")
    keep("clock_tree_area_um2", area["clock_tree"], "um2", "census")
    keep("clock_gates", count["clock_gates"], "cells", "census")

    # worst slack by mode and corner: the figures, with the worst path from the check's items
    slack_rows = []
    for mode in MODES:
        for corner in CORNERS:
            row = [f"{mode}, ``{corner}``"]
            for side in ("setup", "hold"):
                value = signoff.figure(f"{side}_slack_{mode}_{corner}_ns")
                paths = []
                for prefix in ("", "output_"):
                    name = f"{prefix}{side}/{mode}/{corner}"
                    paths.append(slack_item(signoff.item("slack", name), f"{report}: slack {name}"))
                worst, path = min(paths)
                agree(worst, value, 0.0005 + 1e-4 * abs(value), f"{report}: worst {side} item of {mode} {corner} against its figure")
                keep(f"{side}_slack_{mode}_{corner}_ps", value * 1e3, "ps", f"report.json {side}_slack_{mode}_{corner}_ns")
                need("`" not in path, f"{report}: slack {side}/{mode}/{corner} names a path with a backquote")
                row.append(f"{value * 1e3:+,.1f} ps, ``{path}``")
            slack_rows.append(row)

    # IR drop per rail
    ir_rows = []
    drops = []
    for rail in RAILS:
        text = signoff.item("ir", f"drop/{rail}")
        match = re.match(r"([0-9.]+) % \(at most ([0-9.]+)\), ([0-9.]+) mV at (.+)$", text)
        need(match is not None, f"{report}: ir drop/{rail} {text!r} is not 'P % (at most L), V mV at WHERE'")
        pct = keep(f"ir_drop_{rail}_pct", number(match.group(1), f"{report}: ir {rail}"), "%", f"report.json ir drop/{rail}")
        mv = keep(f"ir_drop_{rail}_mv", number(match.group(3), f"{report}: ir {rail}"), "mV", f"report.json ir drop/{rail}")
        drops.append(pct)
        ir_rows.append([rail, f"{pct:.2f}%", f"{match.group(3)} mV", f"{match.group(2)}%", f"``{match.group(4)}``"])
    agree(max(drops), signoff.figure("ir_drop_pct"), 0.001, f"{report}: worst rail against ir_drop_pct")

    # the tables
    def shown(path):
        build = args.build.rstrip("/") + "/"
        return f"``{path[len(build):]}``" if path.startswith(build) else f"``{path}``"

    verdict = f"verdict {signoff.report['verdict']}, {'with' if signoff.report.get('release') else 'without'} the release bars"
    title = f"Release figures, {args.run}"
    lines = [
        ".. Generated by scripts/release_figures.py (make release-figures); do not edit, run it again.",
        "",
        title,
        "=" * len(title),
        "",
        f"This file is generated by ``scripts/release_figures.py`` (``make release-figures``), for comparison with the "
        f"next release by the same script. Its inputs are the build folder ``{args.build}`` "
        f"({shown(args.units)}, {shown(args.synth_results)} and {shown(args.netlist)} of the synthesis; "
        f"a census of {shown(args.database)} by ``flow/cell_census.tcl`` and the leakage of its instances by "
        f"``flow/release_figures.tcl``; {shown(args.def_file)}, sha256 ``{def_hash[:16]}``), "
        f"the whole sign-off run in ``{args.signoff}`` (``report.json``, {verdict}, and ``power/instances.tsv``), "
        f"whose inputs name the same DEF and netlist, and ``{args.macro_power}`` for the stated macro power.",
        "",
    ]
    table(lines, f"Synthesized cells by unit, {args.run} (``units.rpt`` of the synthesis, checked against the netlist)",
          ["Unit", "Module", "Standard cells", "Macros", "Share"], unit_rows)
    table(lines, f"Standard cells of the routed database by kind, {args.run} (census by ``flow/cell_census.tcl``)",
          ["Kind", "What", "Cells", "Area (um2)"], kind_rows)
    table(lines, f"Placed against synthesized, {args.run}",
          ["Figure", "Value", "Source"],
          [["placed cells without taps, fill and spares", f"{placed_count:,}", "census of the routed database"],
           ["synthesized standard cells", f"{synth_cells:,}", "``units.rpt`` less the macros"],
           ["placed / synthesized", f"{ratio:.3f} (+{100 * (ratio - 1):.1f}%)", "the two above"]])
    table(lines, f"Leakage of the routed database by corner, {args.run} (at the timer's default input states, "
          "not the workload's; the macros have typical views only, so theirs is the same at every corner)",
          ["Corner", "Leakage, standard cells (mW)", "without taps, fill and spares (mW)", "Macros (mW)"], leak_rows)
    table(lines, f"Area, utilization and clock tree, {args.run}",
          ["Figure", "Value", "Source"],
          [["standard-cell area without taps and fill", f"{no_tap_area:,.1f} um2", "census of the routed database"],
           ["standard-cell area, placed (without taps, fill and spares)", f"{placed_area:,.1f} um2", "census of the routed database"],
           ["core area", f"{block['core_area_um2']:,.1f} um2", "routed database"],
           ["core utilization: standard cells, taps and macros over the core", f"{core_util:.1f}%",
            "census and routed database (equals the sign-off's ``utilisation_pct``)"],
           ["standard-cell utilization: standard cells and taps over the core less the macros", f"{std_util:.1f}%",
            "census and routed database"],
           ["clock-tree buffers and inverters", f"{count['clock_tree']:,} cells, {area['clock_tree']:,.1f} um2",
            "census of the routed database"],
           ["clock gates", f"{count['clock_gates']:,} cells, {area['clock_gates']:,.1f} um2", "census of the routed database"],
           ["clock power on the workload", f"{clock_power:.2f} mW", "sign-off ``clock_power_mw``"]])
    table(lines, f"Power on the workload ``{workload}``, mode {power_mode}, corner ``{power_corner}``, {args.run} (sign-off, an estimate)",
          ["Figure", "Value", "Source"],
          [["total", f"{power:.2f} mW", "sign-off ``power_mw``"],
           ["macros", f"{macro_power:.2f} mW", "sign-off ``macro_power_mw``"],
           ["macros, part from their Liberty views", f"{macro_liberty:.2f} mW", "sign-off ``power/instances.tsv``"],
           ["macros, part stated", f"{stated_total:.2f} mW ({stated_text})", f"``power.macro_mw`` of ``{args.macro_power}``"],
           ["without the macros", f"{power - macro_power:.2f} mW", "``power_mw`` less ``macro_power_mw``"],
           ["clock", f"{clock_power:.2f} mW", "sign-off ``clock_power_mw``"],
           ["leakage on the workload", f"{leakage_power:.2f} mW", "sign-off ``leakage_power_mw``"]])
    table(lines, f"Worst slack by mode and corner, {args.run} (sign-off ``slack``, register and output checks)",
          ["Mode, corner", "Setup", "Hold"], slack_rows)
    table(lines, f"Static IR drop by rail, {args.run} (sign-off ``ir``, an estimate)",
          ["Rail", "Drop", "Drop", "Limit", "Where"], ir_rows)

    with open(args.csv, "w", newline="") as handle:
        writer = csv.writer(handle)
        writer.writerow(["figure", "value", "unit", "source"])
        for key, value, unit, source in csv_rows:
            writer.writerow([key, f"{value:.6f}" if isinstance(value, float) else value, unit, source])
    with open(args.out, "w") as handle:
        handle.write("\n".join(lines))
    print("\n".join(lines))
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (OSError, FigureError, tomllib.TOMLDecodeError) as error:
        print(f"FAIL {error}")
        sys.exit(1)
