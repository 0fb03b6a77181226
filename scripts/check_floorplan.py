#!/usr/bin/env python3
"""Hold a floorplan and a placed DEF of natal_cnr to the floorplan and scan targets."""

import argparse
import re
import sys

# The outline was sized for 54% at the first six-bin synthesis and frozen there (core 265.464 x 166.050 um).
# A later netlist on that outline may fill less of it, as release 1.1's shared filter does, but not more.
UTILIZATION = 0.54
UTILIZATION_TOLERANCE = 0.02
FROZEN_CORE_UM2 = 265.464 * 166.05
ASPECT = 1.6
ASPECT_TOLERANCE = 0.01
MIN_CHANNEL_UM = 14.0
CENTRE_TOLERANCE = 0.05
SCAN_CHAINS = 12
SCAN_BALANCE = 0.05
SIGNAL_LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6", "M7"]
SUPPLY_LAYERS = {"M1", "M2", "M8", "M9"}
PIN_SIDES = [
    (r"pix_in_", "west"),
    (r"pix_out_", "east"),
    (r"ring_", "north"),
    (r"(pix|ring)_(clk|rst_n)$", "north"),
    (r"scan_", "north"),
]


class Def:
    def __init__(self, path):
        self.path = path
        self.units = None
        self.die = None
        self.components = {}
        self.pins = {}
        self.rows = []
        self.nets = {}
        self.special_layers = set()
        self.parse(open(path).read())

    def parse(self, text):
        match = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
        if not match:
            raise ValueError("%s: no UNITS DISTANCE MICRONS" % self.path)
        self.units = int(match.group(1))
        match = re.search(r"DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)
        if not match:
            raise ValueError("%s: no DIEAREA" % self.path)
        self.die = [int(value) / self.units for value in match.groups()]
        for match in re.finditer(r"^ROW \S+ \S+ (-?\d+) (-?\d+) \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+)", text, re.M):
            x, y, count_x, count_y, step_x, step_y = (int(value) for value in match.groups())
            self.rows.append((x / self.units, y / self.units, (x + count_x * step_x) / self.units))
        for body in self.section(text, "COMPONENTS"):
            match = re.match(r"-\s+(\S+)\s+(\S+)(.*)", body, re.S)
            if not match:
                raise ValueError("%s: unparsed component %r" % (self.path, body[:80]))
            name, master, rest = match.groups()
            place = re.search(r"\+\s+(PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", rest)
            location = None
            if place:
                location = (int(place.group(2)) / self.units, int(place.group(3)) / self.units, place.group(4))
            self.components[name] = (master, location)
        for body in self.section(text, "PINS"):
            match = re.match(r"-\s+(\S+)\s+\+\s+NET\s+(\S+)", body)
            if not match:
                raise ValueError("%s: unparsed pin %r" % (self.path, body[:80]))
            layer = re.search(r"\+\s+LAYER\s+(\S+)", body)
            place = re.search(r"\+\s+(PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", body)
            use = re.search(r"\+\s+USE\s+(\S+)", body)
            self.pins[match.group(1)] = {
                "layer": layer.group(1) if layer else None,
                "at": (int(place.group(2)) / self.units, int(place.group(3)) / self.units) if place else None,
                "use": use.group(1) if use else "SIGNAL",
            }
        for body in self.section(text, "NETS"):
            match = re.match(r"-\s+(\S+)(.*)", body, re.S)
            if not match:
                raise ValueError("%s: unparsed net %r" % (self.path, body[:80]))
            name, rest = match.groups()
            self.nets[name] = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", rest.split("+")[0])
            for instance, _ in self.nets[name]:
                if instance != "PIN" and instance not in self.components:
                    raise ValueError("%s: net %s reaches %s, which is not a component" % (self.path, name, instance))
        # via stacks leave short fill pads on the layers between; only wires count as straps
        segment = re.compile(r"(?:ROUTED|NEW)\s+(\S+)\s+\d+(?:\s+\+\s+SHAPE\s+(\S+))?\s+"
                             r"\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(\*|-?\d+)\s+(\*|-?\d+)\s*\)")
        for body in self.section(text, "SPECIALNETS"):
            for match in segment.finditer(body):
                layer, shape, x1, y1, x2, y2 = match.groups()
                x2 = x1 if x2 == "*" else x2
                y2 = y1 if y2 == "*" else y2
                length = (abs(int(x2) - int(x1)) + abs(int(y2) - int(y1))) / self.units
                if shape == "DRCFILL" and length < 2.0:
                    continue
                self.special_layers.add(layer)

    def section(self, text, name):
        match = re.search(r"^%s (\d+) ;(.*?)^END %s" % (name, name), text, re.M | re.S)
        if not match:
            raise ValueError("%s: no %s section" % (self.path, name))
        items = [item.strip() for item in re.split(r";\s*\n", match.group(2)) if item.strip().startswith("-")]
        if len(items) != int(match.group(1)):
            raise ValueError("%s: read %d of the %s %s" % (self.path, len(items), match.group(1), name))
        return items


def read_lefs(paths):
    masters = {}
    for path in paths:
        text = open(path).read()
        for match in re.finditer(r"^MACRO (\S+)(.*?)^END \1", text, re.M | re.S):
            size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", match.group(2))
            kind = re.search(r"CLASS\s+([^;]+);", match.group(2))
            if size:
                masters[match.group(1)] = (float(size.group(1)), float(size.group(2)), kind.group(1).split() if kind else [])
    return masters


def read_config(path):
    settings = {}
    for line in open(path):
        match = re.match(r"\s*(?:export\s+)?([A-Z_][A-Z0-9_]*)\s*[?:]?=\s*(.*?)\s*$", line)
        if match:
            settings[match.group(1)] = match.group(2)
    return settings


class Report:
    def __init__(self):
        self.failed = 0

    def item(self, name, passed, detail):
        print("%-5s %-22s %s" % ("PASS" if passed else "FAIL", name, detail))
        if not passed:
            self.failed += 1


def core_box(design):
    if not design.rows:
        return None
    left = min(row[0] for row in design.rows)
    bottom = min(row[1] for row in design.rows)
    right = max(row[2] for row in design.rows)
    top = max(row[1] for row in design.rows)
    return left, bottom, right, top


def placed_box(location, width, height):
    x, y, orient = location
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    return x, y, x + width, y + height


def pin_edge(orient):
    # the LEF puts every signal pin on the west edge; a mirror about the y axis turns it east
    return "east" if orient in ("FN", "S") else "west"


def check_utilization(report, design, masters, row_height):
    core = core_box(design)
    if core is None:
        report.item("utilization", False, "no rows in %s" % design.path)
        return
    core_area = (core[2] - core[0]) * (core[3] - core[1] + row_height)
    used = 0.0
    unknown = set()
    for master, _ in design.components.values():
        if master not in masters:
            unknown.add(master)
            continue
        width, height, kind = masters[master]
        if "SPACER" in kind:
            continue
        used += width * height
    if unknown:
        report.item("utilization", False, "no LEF size for %s" % ", ".join(sorted(unknown)[:5]))
        return
    utilization = used / core_area
    frozen = abs(core_area - FROZEN_CORE_UM2) <= 1.0
    report.item("utilization", frozen and utilization <= UTILIZATION + UTILIZATION_TOLERANCE,
                "%.1f%% of %.0f um2 at the floorplan, at most %.0f%% on the core of %.0f um2 frozen at %.0f%%" % (
                    100 * utilization, core_area, 100 * (UTILIZATION + UTILIZATION_TOLERANCE), FROZEN_CORE_UM2,
                    100 * UTILIZATION))


def check_aspect(report, design, row_height):
    core = core_box(design)
    if core is None:
        report.item("aspect ratio", False, "no rows")
        return
    width = core[2] - core[0]
    height = core[3] - core[1] + row_height
    ratio = width / height
    report.item("aspect ratio", abs(ratio - ASPECT) <= ASPECT_TOLERANCE and width > height,
                "core %.2f x %.2f um, %.3f:1, target %.1f:1 east-west" % (width, height, ratio, ASPECT))


def check_macros(report, design, masters, row_height):
    core = core_box(design)
    macros = []
    for name, (master, location) in design.components.items():
        if master in masters and "BLOCK" in masters[master][2]:
            if location is None:
                report.item("macros placed", False, "%s is not placed" % name)
                return
            width, height, _ = masters[master]
            macros.append((name, placed_box(location, width, height), pin_edge(location[2])))
    report.item("macro count", len(macros) == 14, "%d macros, 14 expected" % len(macros))
    if not macros or core is None:
        return

    facing_problems = []
    channel_problems = []
    narrowest = None
    for name, box, edge in macros:
        facing = []
        for other_name, other, other_edge in macros:
            if other_name == name or other[3] <= box[1] or other[1] >= box[3]:
                continue
            if edge == "east" and other[0] >= box[2] - 1e-3:
                facing.append((other[0] - box[2], other_edge == "west", other_name))
            if edge == "west" and other[2] <= box[0] + 1e-3:
                facing.append((box[0] - other[2], other_edge == "east", other_name))
        if facing:
            gap, mirrored, other_name = min(facing)
            if not mirrored:
                facing_problems.append("%s faces the back of %s" % (name, other_name))
        else:
            gap = core[2] - box[2] if edge == "east" else box[0] - core[0]
        if narrowest is None or gap < narrowest[0]:
            narrowest = (gap, name)

        # the row segment nearest the pin edge, level with the macro, is the channel's
        segments = [row for row in design.rows
                    if row[1] >= box[1] - 1e-3 and row[1] + row_height <= box[3] + 1e-3
                    and (row[0] >= box[2] - 1e-3 if edge == "east" else row[2] <= box[0] + 1e-3)]
        if edge == "east":
            segments.sort(key=lambda row: row[0] - box[2])
        else:
            segments.sort(key=lambda row: box[0] - row[2])
        if not segments:
            channel_problems.append("%s has no rows before its pins" % name)
        elif segments[0][2] - segments[0][0] < MIN_CHANNEL_UM:
            channel_problems.append("%s has rows of %.2f um before its pins" % (name, segments[0][2] - segments[0][0]))

    report.item("macro orientation", not facing_problems,
                "; ".join(facing_problems[:4]) if facing_problems else "pin edges face their channel")
    detail = "narrowest %.2f um at %s" % narrowest
    report.item("channel width", narrowest[0] >= MIN_CHANNEL_UM and not channel_problems,
                detail + ("; " + "; ".join(channel_problems[:4]) if channel_problems else
                          ", every channel has rows of 14 um or more"))


def check_pins(report, design):
    left, bottom, right, top = design.die
    sides = {}
    wrong = []
    for name, pin in design.pins.items():
        if pin["use"] in ("POWER", "GROUND"):
            continue
        expected = None
        for pattern, side in PIN_SIDES:
            if re.match(pattern, name):
                expected = side
        if pin["at"] is None:
            wrong.append("%s is not placed" % name)
            continue
        x, y = pin["at"]
        distances = {"west": x - left, "east": right - x, "south": y - bottom, "north": top - y}
        side = min(distances, key=distances.get)
        sides.setdefault(side, []).append((name, x, y))
        if expected is None:
            wrong.append("%s has no side in the table" % name)
        elif side != expected:
            wrong.append("%s on the %s edge, not %s" % (name, side, expected))
    report.item("pin sides", not wrong, "; ".join(wrong[:6]) if wrong else
                ", ".join("%s %d" % (side, len(names)) for side, names in sorted(sides.items())))

    problems = []
    for side, prefix in (("west", "pix_in_"), ("east", "pix_out_")):
        ys = [pin["at"][1] for name, pin in design.pins.items() if name.startswith(prefix) and pin["at"]]
        if not ys:
            problems.append("no %s pins" % prefix)
            continue
        centre = (min(ys) + max(ys)) / 2
        if abs(centre - (bottom + top) / 2) > CENTRE_TOLERANCE * (top - bottom):
            problems.append("%s pins centred at y %.1f of %.1f" % (prefix, centre, top - bottom))
    clock = design.pins.get("pix_clk")
    if not clock or not clock["at"] or abs(clock["at"][0] - (left + right) / 2) > CENTRE_TOLERANCE * (right - left):
        problems.append("pix_clk is not at the middle of the north edge")
    for name, pin in design.pins.items():
        if re.match(r"ring_|pix_rst_n|ring_rst_n", name) and pin["at"] and pin["at"][0] > (left + right) / 2:
            problems.append("%s lies east of the middle" % name)
            break
    report.item("pin positions", not problems, "; ".join(problems) if problems else
                "pixel pins centred, pix_clk in the middle, ring and resets in the north-west")


def check_layers(report, design, settings):
    problems = []
    if settings.get("MIN_ROUTING_LAYER") != "M2" or settings.get("MAX_ROUTING_LAYER") != "M7":
        problems.append("routing layers %s to %s in the settings, not M2 to M7" % (
            settings.get("MIN_ROUTING_LAYER"), settings.get("MAX_ROUTING_LAYER")))
    for name, pin in design.pins.items():
        if pin["use"] not in ("POWER", "GROUND") and pin["layer"] not in SIGNAL_LAYERS:
            problems.append("pin %s on %s" % (name, pin["layer"]))
            break
    stray = sorted(design.special_layers - SUPPLY_LAYERS)
    if stray:
        problems.append("supply wires on %s" % ", ".join(stray))
    if not {"M8", "M9"} <= design.special_layers:
        problems.append("no supply straps on %s" % ", ".join(sorted({"M8", "M9"} - design.special_layers)))
    report.item("routing layers", not problems, "; ".join(problems) if problems else
                "signals M1 to M7, supply wires on %s" % ", ".join(sorted(design.special_layers)))


def check_scan(report, design):
    # buffers, inverters and lock-up latches pass the shifted bit on
    passes = {"A": "Y", "D": "Q"}
    loads = {}
    outputs = {}
    for net, connections in design.nets.items():
        for instance, pin in connections:
            if instance == "PIN":
                continue
            loads.setdefault(net, []).append((instance, pin))
            outputs.setdefault(instance, {})[pin] = net

    def passes_on(instance):
        master = design.components[instance][0]
        return re.match(r"(BUF|INV|HB|DLL)", master) is not None

    def scan_loads(net, seen):
        found = []
        for instance, pin in loads.get(net, []):
            if pin == "SI":
                found.append(instance)
            elif pin in passes and passes_on(instance) and instance not in seen:
                seen.add(instance)
                found.extend(scan_loads(outputs[instance].get(passes[pin], ""), seen))
        return found

    heads = []
    for name in sorted(design.pins):
        if name.startswith("scan_in"):
            for net, connections in design.nets.items():
                if ("PIN", name) in connections:
                    heads.extend(scan_loads(net, set()))
    if not heads:
        report.item("scan chains", False, "chains: not stitched")
        return
    def reaches_scan_out(net, seen):
        if any(instance == "PIN" and pin.startswith("scan_out") for instance, pin in design.nets.get(net, [])):
            return True
        for instance, pin in loads.get(net, []):
            if pin in passes and passes_on(instance) and instance not in seen:
                seen.add(instance)
                if reaches_scan_out(outputs[instance].get(passes[pin], ""), seen):
                    return True
        return False

    lengths = []
    open_ends = 0
    for head in heads:
        length = 0
        instance = head
        seen = set()
        while instance and instance not in seen:
            seen.add(instance)
            length += 1
            tail_net = outputs.get(instance, {}).get("QN", "")
            following = scan_loads(tail_net, set())
            instance = following[0] if following else None
        lengths.append(length)
        open_ends += 0 if reaches_scan_out(tail_net, set()) else 1
    spread = (max(lengths) - min(lengths)) / max(lengths)
    report.item("scan chains", len(lengths) == SCAN_CHAINS and spread <= SCAN_BALANCE and not open_ends,
                "%d chains of %d to %d flops, spread %.1f%% of the longest, %d not ending on scan_out" % (
                    len(lengths), min(lengths), max(lengths), 100 * spread, open_ends))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--config", required=True)
    parser.add_argument("--floorplan", required=True, help="DEF after the floorplan stage")
    parser.add_argument("--placed", required=True, help="DEF after detailed placement")
    parser.add_argument("--lef", action="append", required=True)
    args = parser.parse_args()

    report = Report()
    try:
        settings = read_config(args.config)
        masters = read_lefs(args.lef)
        floorplan = Def(args.floorplan)
        placed = floorplan if args.placed == args.floorplan else Def(args.placed)
    except (OSError, ValueError) as error:
        print("FAIL  %-22s %s" % ("inputs", error))
        return 1
    row_height = 0.27
    check_utilization(report, floorplan, masters, row_height)
    check_aspect(report, floorplan, row_height)
    check_macros(report, placed, masters, row_height)
    check_pins(report, placed)
    check_layers(report, placed, settings)
    check_scan(report, placed)
    print("%d item(s) failed" % report.failed if report.failed else "floorplan targets met")
    return 1 if report.failed else 0


if __name__ == "__main__":
    sys.exit(main())
