#!/usr/bin/env python3
"""Tabulate the figures of one release from its build folder and a whole sign-off run of its layout."""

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
POWER_COLUMNS = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
CENSUS_AREA_ROUNDING = 0.00005
STANDARD_TYPES = {"CORE", "CORE_TIEHIGH", "CORE_TIELOW", "CORE_WELLTAP", "CORE_SPACER"}
STANDARD_CELL = re.compile(r"_ASAP7_75t_(R|L|SL)$")
MODES = ["func", "shift"]
CORNERS = ["SS_aged", "TT", "FF"]
RAILS = ["VDD", "VSS"]
UNIT_ORDER = ["u_input", "u_splat", "u_filter", "u_store", "u_slice", "u_blend", "u_ring", "u_config"]
KINDS = [
    ("logic", "logic", "combinational cells other than repeaters and tie cells"),
    ("flops", "flops", "flip-flops"),
    ("latches", "latches", "the lock-up latch of the scan chains"),
    ("clock_gates", "clock gates", "integrated clock gates"),
    ("buffers", "buffers", "data buffers, including the scan-enable tree and port buffers"),
    ("inverters", "inverters", "data inverters"),
    ("clock_tree", "clock buffers", "repeaters that drive a clock net"),
    ("hold", "hold buffers", "repeaters inserted for hold"),
    ("tie", "tie cells", "TIEHI and TIELO"),
    ("spares", "spares", "spare cells"),
    ("taps", "taps", "well taps"),
    ("fill", "fill", "filler and decap cells"),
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


def agree(first, second, tolerance, what):
    need(abs(first - second) <= tolerance, f"{what}: {first} against {second}, more than {tolerance} apart")


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def read_table(path, columns):
    with open(path, newline="") as handle:
        reader = csv.DictReader(handle, delimiter="\t")
        need(reader.fieldnames == columns, f"{path}: columns {reader.fieldnames}, expected {columns}")
        for line, row in enumerate(reader, start=2):
            need(None not in row and None not in row.values(), f"{path}:{line}: not {len(columns)} fields")
            yield line, row


def read_units(path):
    with open(path) as handle:
        lines = handle.read().splitlines()
    need(lines and lines[0].split() == ["unit", "cells"], f"{path}: no 'unit cells' header")
    units = {}
    total = None
    for line_number, line in enumerate(lines[1:], start=2):
        fields = line.split()
        need(len(fields) == 2 and fields[1].isdigit(), f"{path}:{line_number}: {line!r} is not a unit and a count")
        if fields[0] == "total":
            total = int(fields[1])
            break
        need(fields[0] not in units, f"{path}:{line_number}: unit {fields[0]} is given twice")
        units[fields[0]] = int(fields[1])
    need(total is not None, f"{path}: no total line")
    need(units, f"{path}: no unit")
    need(sum(units.values()) == total, f"{path}: the units add up to {sum(units.values())}, not the total {total}")
    return units, total


def read_netlist(path):
    # statements rather than lines, so that an instance written on one line is counted too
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
        if statement.split()[0] in ("module", "input", "output", "inout", "wire", "assign", "supply0", "supply1", "tri"):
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
    with open(path) as handle:
        text = handle.read()
    pattern = r"^\s*([A-Za-z_]\w*)\s*(?:#\s*\((?:[^()]|\([^()]*\))*\)\s*)?(u_\w+)\s*\("
    modules = {unit: module for module, unit in re.findall(pattern, text, flags=re.M)}
    need(modules, f"{path}: no unit instance")
    return modules


def kind(row):
    name, master, cell_type = row["name"], row["master"], row["type"]
    if cell_type == "CORE_WELLTAP":
        return "taps"
    if cell_type == "CORE_SPACER":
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
    for line, row in read_table(path, CENSUS_COLUMNS):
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


def read_leakage(path, cells, macros):
    # taps and fill have no Liberty cell, and every other instance must have one
    seen = set()
    areas = {}
    standard = {key: 0.0 for key, _, _ in KINDS}
    macro = 0.0
    for line, row in read_table(path, LEAKAGE_COLUMNS):
        name = row["name"]
        entry = cells.get(name) or macros.get(name)
        need(entry is not None, f"{path}:{line}: {name} is not in the census")
        need(entry["master"] == row["master"], f"{path}:{line}: {name} is {row['master']} here and {entry['master']} in the census")
        need(name not in seen, f"{path}:{line}: {name} is given twice")
        seen.add(name)
        areas[name] = number(row["area_um2"], f"{path}:{line}: area of {name}")
        need(abs(areas[name] - entry["area"]) <= CENSUS_AREA_ROUNDING + 1e-9,
             f"{path}:{line}: {name} has {areas[name]} um2 here and {entry['area']} in the census")
        if row["leakage_w"] == "-":
            need(name in cells and cells[name]["kind"] in ("taps", "fill"),
                 f"{path}:{line}: {name} ({row['master']}) has no Liberty cell, so no leakage")
            continue
        value = number(row["leakage_w"], f"{path}:{line}: leakage of {name}")
        if name in macros:
            macro += value
        else:
            standard[cells[name]["kind"]] += value
    missing = (cells.keys() | macros.keys()) - seen
    if missing:
        raise FigureError(f"{path}: {len(missing)} instances of the census have no line, {sorted(missing)[0]} first")
    return standard, macro, areas


def read_block_figures(path):
    figures = {}
    for line, row in read_table(path, ["figure", "value"]):
        figures[row["figure"]] = number(row["value"], f"{path}:{line}: {row['figure']}")
    for name in ("core_area_um2", "die_area_um2"):
        need(name in figures, f"{path}: no {name}")
    return figures


def def_components(path):
    with open(path) as handle:
        for line in handle:
            match = re.match(r"\s*COMPONENTS\s+(\d+)\s*;", line)
            if match:
                return int(match.group(1))
    raise FigureError(f"{path}: no COMPONENTS section")


class Signoff:
    def __init__(self, folder):
        self.path = f"{folder}/report.json"
        try:
            with open(self.path) as handle:
                self.report = json.load(handle)
        except ValueError as error:
            raise FigureError(f"{self.path}: {error}") from None
        need(isinstance(self.report, dict), f"{self.path}: not a report")
        need(self.report.get("verdict") in ("PASS", "OPEN", "FAIL"),
             f"{self.path}: verdict {self.report.get('verdict')!r}, not the PASS, OPEN or FAIL of a whole sign-off run")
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
    need("`" not in match.group(2), f"{where}: the path {match.group(2)!r} holds a backquote")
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
    total = 0.0
    cells = {}
    for line, row in read_table(path, POWER_COLUMNS):
        value = number(row["total_w"], f"{path}:{line}: power of {row['instance']}")
        total += value
        cells[row["instance"]] = (row["cell"], value)
    need(cells, f"{path}: no instance")
    return total, cells


def table(lines, caption, header, rows):
    lines.append(f".. list-table:: {caption}")
    lines.append("   :header-rows: 1")
    lines.append("")
    for row in [header] + rows:
        for index, cell in enumerate(row):
            text = str(cell).strip()
            need(text and text not in ("?", "nan", "None"), f"an empty figure in the table {caption!r}: {row}")
            lines.append(f"   {'*' if index == 0 else ' '} - {text}")
    lines.append("")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--run", required=True, help="run and commit named in the captions")
    parser.add_argument("--build", required=True, help="the build folder")
    parser.add_argument("--units", required=True, help="units.rpt of the synthesis")
    parser.add_argument("--netlist", required=True, help="the synthesized netlist")
    parser.add_argument("--synth-results", required=True, help="results.rpt of the synthesis")
    parser.add_argument("--rtl-top", required=True, help="the top of the RTL")
    parser.add_argument("--census", required=True, help="census of the routed database by flow/cell_census.tcl")
    parser.add_argument("--database", required=True, help="the routed database of the census and leakage")
    parser.add_argument("--block-figures", required=True, help="core and die of the routed database")
    parser.add_argument("--leakage", action="append", required=True, metavar="CORNER=TSV")
    parser.add_argument("--def", dest="def_file", required=True, help="the final DEF")
    parser.add_argument("--signoff", required=True, help="output folder of a whole sign-off run of the layout")
    parser.add_argument("--macro-power", required=True, help="sign-off settings with [power] macro_mw")
    parser.add_argument("--out", required=True)
    parser.add_argument("--csv", required=True)
    args = parser.parse_args()

    figures = []

    def keep(key, value, unit, source):
        need(isinstance(value, (int, float)) and math.isfinite(value), f"{key} from {source} is {value!r}")
        figures.append((key, value, unit, source))
        return value

    signoff = Signoff(args.signoff)
    report = signoff.path

    # same layout and netlist as the sign-off run
    def_key, def_hash = signoff.input_hash("flow/final/" + os.path.basename(args.def_file))
    netlist_key, netlist_hash = signoff.input_hash("flow/synth/" + os.path.basename(args.netlist))
    need(sha256(args.def_file) == def_hash, f"{args.def_file} is not the DEF that {report} read ({def_key})")
    need(sha256(args.netlist) == netlist_hash, f"{args.netlist} is not the netlist that {report} read ({netlist_key})")

    # synthesized cells by unit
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

    ordered = [unit for unit in UNIT_ORDER if unit in units]
    ordered += sorted(unit for unit in units if unit not in UNIT_ORDER and unit != "(top)")
    ordered += [unit for unit in units if unit == "(top)"]
    unit_rows = []
    for unit in ordered:
        standard = units[unit] - macros_by_unit.get(unit, 0)
        keep(f"synth_cells_{unit.strip('()')}", standard, "cells", "units.rpt less macros")
        module = "top-level cells" if unit == "(top)" else f"``{modules[unit]}``"
        unit_rows.append([f"``{unit}``", module, f"{standard:,}", f"{macros_by_unit.get(unit, 0):,}",
                          f"{100.0 * standard / synth_cells:.1f}%"])
    keep("synth_cells", synth_cells, "cells", "units.rpt less macros")
    unit_rows.append(["all", "``natal_cnr``", f"{synth_cells:,}", f"{macro_total:,}", "100.0%"])

    # census of the routed database
    cells, macros = read_census(args.census)
    need(len(macros) == macro_total, f"{args.census}: {len(macros)} macros, but {args.netlist} has {macro_total}")
    components = def_components(args.def_file)
    need(components == len(cells) + len(macros),
         f"{args.def_file} has {components} components, but {args.census} has {len(cells) + len(macros)} instances")

    # leakage by corner
    leakage = {}
    for entry in args.leakage:
        corner, _, path = entry.partition("=")
        need(corner in CORNERS and path, f"--leakage {entry!r} is not CORNER=TSV with a corner of {CORNERS}")
        need(corner not in leakage, f"--leakage gives {corner} twice")
        leakage[corner] = read_leakage(path, cells, macros)
    need(set(leakage) == set(CORNERS), f"--leakage gives {sorted(leakage)}, not {CORNERS}")

    # the census rounds areas to four decimals, which adds up to about 1.5 um2 over the block
    for name, value in leakage[CORNERS[0]][2].items():
        (cells.get(name) or macros[name])["area"] = value

    # placed cells by kind
    count = {key: 0 for key, _, _ in KINDS}
    area = {key: 0.0 for key, _, _ in KINDS}
    for cell in cells.values():
        count[cell["kind"]] += 1
        area[cell["kind"]] += cell["area"]
    all_count, all_area = sum(count.values()), sum(area.values())
    rowed_count = all_count - count["taps"] - count["fill"]
    rowed_area = all_area - area["taps"] - area["fill"]
    placed_count = rowed_count - count["spares"]
    placed_area = rowed_area - area["spares"]
    macro_area = sum(macro["area"] for macro in macros.values())
    agree(rowed_count, signoff.figure("placed_cells"), 0, f"cells without taps and fill of {args.census} against placed_cells of {report}")
    agree(rowed_area, signoff.figure("cell_area_um2"), 0.01, f"cell area without taps and fill against cell_area_um2 of {report}")
    agree(macro_area, signoff.figure("macro_area_um2"), 0.01, f"macro area of {args.census} against macro_area_um2 of {report}")

    kind_rows = []
    for key, label, meaning in KINDS:
        keep(f"placed_{key}", count[key], "cells", "census")
        keep(f"placed_{key}_area_um2", area[key], "um2", "census")
        kind_rows.append([label, meaning, f"{count[key]:,}", f"{area[key]:,.1f}"])
    kind_rows.append(["all standard cells", "every kind above", f"{all_count:,}", f"{all_area:,.1f}"])
    kind_rows.append(["without taps and fill", "the sign-off's placed cells and cell area", f"{rowed_count:,}", f"{rowed_area:,.1f}"])
    kind_rows.append(["**placed**", "without taps, fill and spares", f"**{placed_count:,}**", f"**{placed_area:,.1f}**"])
    kind_rows.append(["macros", "SRAM macros", f"{len(macros):,}", f"{macro_area:,.1f}"])
    keep("placed_all_cells", all_count, "cells", "census")
    keep("placed_cells_without_taps_fill", rowed_count, "cells", "census")
    keep("placed_cells", placed_count, "cells", "census")
    keep("std_cell_area_um2", rowed_area, "um2", "census")
    keep("placed_cell_area_um2", placed_area, "um2", "census")
    ratio = keep("placed_to_synthesized", placed_count / synth_cells, "", "census / units.rpt")

    leakage_rows = []
    for corner in CORNERS:
        standard, macro, _ = leakage[corner]
        standard_total = sum(standard.values())
        placed = standard_total - sum(standard[key] for key in LEFT_OUT)
        keep(f"leakage_std_{corner}_mw", standard_total * 1e3, "mW", "routed database")
        keep(f"leakage_placed_{corner}_mw", placed * 1e3, "mW", "routed database")
        keep(f"leakage_macros_{corner}_mw", macro * 1e3, "mW", "routed database")
        leakage_rows.append([f"``{corner}``", f"{standard_total * 1e3:.3f}", f"{placed * 1e3:.3f}", f"{macro * 1e3:.3f}"])

    # utilization
    block = read_block_figures(args.block_figures)
    agree(block["core_area_um2"], signoff.figure("core_area_um2"), 0.01, f"core area of {args.block_figures} against {report}")
    agree(block["die_area_um2"], signoff.figure("die_area_um2"), 0.01, f"die area of {args.block_figures} against {report}")
    core_utilization = 100.0 * (rowed_area + area["taps"] + macro_area) / block["core_area_um2"]
    agree(core_utilization, signoff.figure("utilisation_pct"), 0.01, f"core utilization against utilisation_pct of {report}")
    cell_utilization = 100.0 * (rowed_area + area["taps"]) / (block["core_area_um2"] - macro_area)
    keep("core_area_um2", block["core_area_um2"], "um2", "routed database")
    keep("core_utilization_pct", core_utilization, "%", "census, routed database")
    keep("std_cell_utilization_pct", cell_utilization, "%", "census, routed database")

    # power on the workload
    total_text = signoff.item("power", "total")
    match = re.match(r"([0-9.]+) mW on the run (\S+), mode (\S+), corner (\S+)$", total_text)
    need(match is not None, f"{report}: power total {total_text!r} is not 'P mW on the run R, mode M, corner C'")
    workload, power_mode, power_corner = match.group(2), match.group(3), match.group(4)
    power = signoff.figure("power_mw")
    agree(number(match.group(1), f"{report}: power total"), power, 0.05, f"{report}: the power item against power_mw")
    macro_power = signoff.figure("macro_power_mw")
    clock_power = signoff.figure("clock_power_mw")
    leakage_power = signoff.figure("leakage_power_mw")

    # the sign-off adds the stated macro power to what the macros' Liberty views give
    power_path = os.path.join(os.path.dirname(report), "power", "instances.tsv")
    table_total, table_cells = read_power_table(power_path)
    stated = read_macro_power(args.macro_power)
    macro_liberty = 0.0
    stated_total = 0.0
    macro_counts = {}
    for name in macros:
        plain = name.replace("\\", "")
        need(plain in table_cells, f"{power_path}: no line for the macro {plain}")
        cell, value = table_cells[plain]
        need(cell in stated, f"{args.macro_power}: no macro_mw for {cell}")
        macro_liberty += value * 1e3
        stated_total += stated[cell]
        macro_counts[cell] = macro_counts.get(cell, 0) + 1
    agree(macro_liberty + stated_total, macro_power, 0.01, f"macro power of {power_path} and {args.macro_power} against macro_power_mw of {report}")
    agree(table_total * 1e3 + stated_total, power, 0.01, f"{power_path} with the stated macro power against power_mw of {report}")
    stated_text = " and ".join(f"{macro_counts[cell]} at {stated[cell]:g} mW"
                               for cell in sorted(macro_counts, key=lambda cell: -stated[cell]))
    keep("power_mw", power, "mW", "report.json power_mw")
    keep("macro_power_mw", macro_power, "mW", "report.json macro_power_mw")
    keep("macro_power_liberty_mw", macro_liberty, "mW", "power/instances.tsv")
    keep("macro_power_stated_mw", stated_total, "mW", "power.macro_mw")
    keep("power_without_macros_mw", power - macro_power, "mW", "report.json power_mw less macro_power_mw")
    keep("clock_power_mw", clock_power, "mW", "report.json clock_power_mw")
    keep("workload_leakage_power_mw", leakage_power, "mW", "report.json leakage_power_mw")

    keep("clock_tree_cells", count["clock_tree"], "cells", "census")
    keep("clock_tree_area_um2", area["clock_tree"], "um2", "census")
    keep("clock_gates", count["clock_gates"], "cells", "census")

    # worst slack, with the path of the register or output check that sets it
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
                row.append(f"{value * 1e3:+,.1f} ps, ``{path}``")
            slack_rows.append(row)

    # ir drop
    ir_rows = []
    drops = []
    for rail in RAILS:
        text = signoff.item("ir", f"drop/{rail}")
        match = re.match(r"([0-9.]+) % \(at most ([0-9.]+)\), ([0-9.]+) mV at (.+)$", text)
        need(match is not None, f"{report}: ir drop/{rail} {text!r} is not 'P % (at most L), V mV at WHERE'")
        percent = keep(f"ir_drop_{rail}_pct", number(match.group(1), f"{report}: ir {rail}"), "%", f"report.json ir drop/{rail}")
        keep(f"ir_drop_{rail}_mv", number(match.group(3), f"{report}: ir {rail}"), "mV", f"report.json ir drop/{rail}")
        drops.append(percent)
        ir_rows.append([rail, f"{percent:.2f}%", f"{match.group(3)} mV", f"{match.group(2)}%", f"``{match.group(4)}``"])
    agree(max(drops), signoff.figure("ir_drop_pct"), 0.001, f"{report}: worst rail against ir_drop_pct")

    def shown(path):
        build = args.build.rstrip("/") + "/"
        return f"``{path[len(build):]}``" if path.startswith(build) else f"``{path}``"

    release_bars = "with" if signoff.report.get("release") else "without"
    title = f"Release figures, {args.run}"
    lines = [
        ".. generated by scripts/release_figures.py (make release-figures), not edited by hand",
        "",
        title,
        "=" * len(title),
        "",
        f"These tables are generated by ``scripts/release_figures.py`` through ``make release-figures``, "
        f"so that the next release can be compared with this one by the same script. "
        f"The build folder is ``{args.build}``. "
        f"The cells by unit come from {shown(args.units)} of the synthesis, checked against {shown(args.netlist)} "
        f"and {shown(args.synth_results)}. "
        f"The placed cells, areas and leakage come from {shown(args.database)}, read by ``flow/cell_census.tcl`` "
        f"and ``flow/release_figures.tcl``. "
        f"Power, slack and IR drop come from the whole sign-off run in ``{os.path.dirname(report)}`` "
        f"({signoff.report['verdict']}, {release_bars} the release bars), whose inputs name the same netlist and "
        f"the same DEF {shown(args.def_file)} (sha256 ``{def_hash[:16]}``). "
        f"The stated macro power is read from ``{args.macro_power}``.",
        "",
    ]
    table(lines, f"Synthesized cells by unit, {args.run}",
          ["Unit", "Module", "Standard cells", "Macros", "Share"], unit_rows)
    table(lines, f"Standard cells of the routed database by kind, {args.run}",
          ["Kind", "Contents", "Cells", "Area (um2)"], kind_rows)
    table(lines, f"Placed against synthesized cells, {args.run}",
          ["Figure", "Value", "Source"],
          [["placed cells without taps, fill and spares", f"{placed_count:,}", "census of the routed database"],
           ["synthesized standard cells", f"{synth_cells:,}", "``units.rpt`` less the macros"],
           ["placed over synthesized", f"{ratio:.3f} (+{100 * (ratio - 1):.1f}%)", "the two above"]])
    table(lines, f"Leakage of the routed database by corner, {args.run}, at the timer's default input states",
          ["Corner", "Standard cells (mW)", "Without taps, fill and spares (mW)", "Macros, typical views only (mW)"],
          leakage_rows)
    table(lines, f"Area, utilization and clock tree, {args.run}",
          ["Figure", "Value", "Source"],
          [["standard-cell area without taps and fill", f"{rowed_area:,.1f} um2", "census of the routed database"],
           ["standard-cell area without taps, fill and spares", f"{placed_area:,.1f} um2", "census of the routed database"],
           ["core area", f"{block['core_area_um2']:,.1f} um2", "routed database"],
           ["core utilization (standard cells, taps and macros over the core)", f"{core_utilization:.1f}%",
            "census and routed database, equal to the sign-off's ``utilisation_pct``"],
           ["standard-cell utilization (standard cells and taps over the core less the macros)", f"{cell_utilization:.1f}%",
            "census and routed database"],
           ["clock-tree buffers and inverters", f"{count['clock_tree']:,} cells, {area['clock_tree']:,.1f} um2",
            "census of the routed database"],
           ["clock gates", f"{count['clock_gates']:,} cells, {area['clock_gates']:,.1f} um2", "census of the routed database"],
           ["clock power on the workload", f"{clock_power:.2f} mW", "sign-off ``clock_power_mw``"]])
    table(lines, f"Power on the workload ``{workload}`` in {power_mode} at ``{power_corner}``, {args.run}, an estimate",
          ["Figure", "Value", "Source"],
          [["total", f"{power:.2f} mW", "sign-off ``power_mw``"],
           ["macros", f"{macro_power:.2f} mW", "sign-off ``macro_power_mw``"],
           ["macros, from their Liberty views", f"{macro_liberty:.2f} mW", "sign-off ``power/instances.tsv``"],
           ["macros, stated", f"{stated_total:.2f} mW ({stated_text})", f"``power.macro_mw`` in ``{args.macro_power}``"],
           ["without the macros", f"{power - macro_power:.2f} mW", "``power_mw`` less ``macro_power_mw``"],
           ["clock", f"{clock_power:.2f} mW", "sign-off ``clock_power_mw``"],
           ["leakage on the workload", f"{leakage_power:.2f} mW", "sign-off ``leakage_power_mw``"]])
    table(lines, f"Worst slack by mode and corner, {args.run}, register and output checks",
          ["Mode, corner", "Setup", "Hold"], slack_rows)
    table(lines, f"Static IR drop by rail, {args.run}, an estimate",
          ["Rail", "Drop", "Drop", "Limit", "Where"], ir_rows)

    with open(args.csv, "w", newline="") as handle:
        writer = csv.writer(handle)
        writer.writerow(["figure", "value", "unit", "source"])
        for key, value, unit, source in figures:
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
