#!/usr/bin/env python3
"""Share of clock trunk wire on M5 to M7 in a routed DEF of natal_cnr."""

import argparse
import collections
import re
import sys

TRUNK_LAYERS = {"M5", "M6", "M7"}
MIN_SHARE = 0.95

# cells that pass a clock on, with the pin that takes it in
TREE_CELLS = [
    (re.compile(r"^(BUF|HB|INV)"), None),
    (re.compile(r"^ICG"), "CLK"),
]


def read_lef_pins(paths):
    pins = {}
    for path in paths:
        text = open(path).read()
        for macro in re.finditer(r"^MACRO (\S+)(.*?)^END \1", text, re.M | re.S):
            directions = {}
            for pin in re.finditer(r"^\s*PIN (\S+)(.*?)^\s*END \1", macro.group(2), re.M | re.S):
                direction = re.search(r"DIRECTION\s+(\w+)", pin.group(2))
                use = re.search(r"USE\s+(\w+)", pin.group(2))
                if use and use.group(1) in ("POWER", "GROUND"):
                    continue
                directions[pin.group(1)] = direction.group(1) if direction else "INPUT"
            pins[macro.group(1)] = directions
    return pins


def section(path, text, name):
    match = re.search(r"^%s (\d+) ;(.*?)^END %s" % (name, name), text, re.M | re.S)
    if not match:
        raise ValueError("%s: no %s section" % (path, name))
    items = [item.strip() for item in re.split(r";\s*\n", match.group(2)) if item.strip().startswith("-")]
    if len(items) != int(match.group(1)):
        raise ValueError("%s: read %d of the %s %s" % (path, len(items), match.group(1), name))
    return items


def wire_lengths(routing, units):
    """Wire length in microns by layer, from the ROUTED and NEW statements of one net."""
    lengths = collections.Counter()
    for statement in re.split(r"\+\s*(?:ROUTED|FIXED|COVER|NOSHIELD)\b|\bNEW\b", routing)[1:]:
        tokens = re.findall(r"\(\s*[^)]*\)|[^\s()]+", statement)
        if not tokens:
            continue
        layer = tokens[0]
        previous = None
        after_via = False
        virtual = False
        skip_next = False
        for token in tokens[1:]:
            if skip_next:
                skip_next = False
                continue
            if token == "TAPER":
                continue
            if token == "VIRTUAL":
                virtual = True
                continue
            if token in ("TAPERRULE", "STYLE", "MASK", "SHAPE", "RECT"):
                skip_next = True
                continue
            if token.startswith("("):
                values = token.strip("()").split()
                if len(values) < 2:
                    raise ValueError("unparsed point %r" % token)
                if after_via:
                    # the layer would change at the via, which the table of layers here does not follow
                    raise ValueError("a wire goes on after a via in %r" % statement[:80])
                x = previous[0] if values[0] == "*" else int(values[0])
                y = previous[1] if values[1] == "*" else int(values[1])
                if previous is not None and not virtual:
                    lengths[layer] += (abs(x - previous[0]) + abs(y - previous[1])) / units
                previous = (x, y)
                virtual = False
                continue
            if token == "+":
                break
            after_via = True
    return lengths


def tree_input(master):
    for pattern, pin in TREE_CELLS:
        if pattern.match(master):
            return pin if pin else "*"
    return None


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", action="append", default=[])
    parser.add_argument("--clock", action="append", required=True, help="clock port")
    parser.add_argument("--report", help="table of every clock net")
    args = parser.parse_args()

    lef_pins = read_lef_pins(args.lef)
    text = open(args.def_file).read()
    match = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    if not match:
        raise ValueError("%s: no UNITS DISTANCE MICRONS" % args.def_file)
    units = int(match.group(1))

    masters = {}
    for body in section(args.def_file, text, "COMPONENTS"):
        match = re.match(r"-\s+(\S+)\s+(\S+)", body)
        if not match:
            raise ValueError("unparsed component %r" % body[:80])
        masters[match.group(1)] = match.group(2)

    nets = {}
    net_of_pin = {}
    for body in section(args.def_file, text, "NETS"):
        match = re.match(r"-\s+(\S+)(.*)", body, re.S)
        if not match:
            raise ValueError("unparsed net %r" % body[:80])
        name, rest = match.groups()
        head, _, routing = rest.partition("+")
        pins = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head)
        nets[name] = (pins, "+" + routing if routing else "")
        for pin in pins:
            net_of_pin[pin] = name

    # walk each clock from its port through buffers, inverters and clock gates
    trunks = {}
    leaves = {}
    unknown = set()
    for clock in args.clock:
        start = net_of_pin.get(("PIN", clock))
        if start is None:
            print("FAIL  no net on the clock port %s" % clock)
            return 1
        pending = [start]
        seen = set()
        while pending:
            net = pending.pop()
            if net in seen:
                continue
            seen.add(net)
            sinks = 0
            for inst, pin in nets[net][0]:
                if inst == "PIN":
                    continue
                master = masters.get(inst)
                if master not in lef_pins:
                    unknown.add(master)
                    continue
                if pin not in lef_pins[master]:
                    raise ValueError("%s: pin %s of %s is not in the LEF" % (net, pin, master))
                direction = lef_pins[master][pin]
                if direction == "OUTPUT":
                    continue
                through = tree_input(master)
                if through == "*" or through == pin:
                    for output, kind in lef_pins[master].items():
                        if kind == "OUTPUT" and (inst, output) in net_of_pin:
                            pending.append(net_of_pin[(inst, output)])
                else:
                    sinks += 1
            (leaves if sinks else trunks)[net] = clock
    if unknown:
        print("FAIL  no LEF pins for %s" % ", ".join(sorted(str(name) for name in unknown)[:5]))
        return 1
    if not trunks:
        print("FAIL  no clock trunk net found")
        return 1

    total = collections.Counter()
    unrouted = []
    rows = []
    for net, clock in sorted(trunks.items()):
        lengths = wire_lengths(nets[net][1], units)
        if not lengths:
            unrouted.append(net)
        total.update(lengths)
        upper = sum(value for layer, value in lengths.items() if layer in TRUNK_LAYERS)
        rows.append((net, clock, "trunk", sum(lengths.values()), upper))
    leaf_total = collections.Counter()
    for net, clock in sorted(leaves.items()):
        lengths = wire_lengths(nets[net][1], units)
        leaf_total.update(lengths)
        upper = sum(value for layer, value in lengths.items() if layer in TRUNK_LAYERS)
        rows.append((net, clock, "leaf", sum(lengths.values()), upper))

    if args.report:
        with open(args.report, "w") as out:
            out.write("%-60s %-9s %-6s %10s %10s\n" % ("net", "clock", "kind", "wire_um", "m5_m7_um"))
            for row in rows:
                out.write("%-60s %-9s %-6s %10.1f %10.1f\n" % row)

    length = sum(total.values())
    upper = sum(value for layer, value in total.items() if layer in TRUNK_LAYERS)
    share = upper / length if length else 0.0
    by_layer = ", ".join("%s %.0f" % (layer, total[layer]) for layer in sorted(total))
    print("trunk nets %d, leaf nets %d" % (len(trunks), len(leaves)))
    print("trunk wire %.1f um by layer (um): %s" % (length, by_layer))
    print("leaf wire %.1f um by layer (um): %s" % (
        sum(leaf_total.values()), ", ".join("%s %.0f" % (layer, leaf_total[layer]) for layer in sorted(leaf_total))))
    failed = False
    if unrouted:
        print("FAIL  %d trunk nets have no routed wire, %s first" % (len(unrouted), unrouted[0]))
        failed = True
    passed = share >= MIN_SHARE
    print("%s  trunk wire on M5 to M7: %.1f%% of %.1f um, at least %.0f%% required" % (
        "PASS" if passed else "FAIL", 100 * share, length, 100 * MIN_SHARE))
    return 0 if passed and not failed else 1


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (OSError, ValueError, AttributeError) as error:
        print("FAIL  %s" % error)
        sys.exit(1)
