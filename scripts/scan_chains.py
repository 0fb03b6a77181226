#!/usr/bin/env python3
"""Check the scan chains of a flat netlist against their description, and write
the shift bench's view of them."""

import argparse
import json
import os
import re
import sys
from collections import defaultdict
from pathlib import Path

SYNC_FIRST_STAGE = re.compile(r"(^|\.)meta_q(\[\d+\])?($|\$)")
SYNC_STAGE = re.compile(r"^(.*)(meta_q|sync_q)(\[\d+\])?($|\$)")
SCAN_FLOP = re.compile(r"^SDFHx\d_ASAP7_75t_(R|L|SL)$")
LOCKUP_LATCH = re.compile(r"^DLLx\d_ASAP7_75t_(R|L|SL)$")
CLOCK_GATE = re.compile(r"^ICGx\w+_ASAP7_75t_(R|L|SL)$")
BUFFER = re.compile(r"^(BUFx|HB\dx)\w+_ASAP7_75t_(R|L|SL)$")
INVERTER = re.compile(r"^(INVx|CKINVDCx)\w+_ASAP7_75t_(R|L|SL)$")
FLAVOUR = re.compile(r"^(\w+_ASAP7_75t_)(L|SL)$")
KIT_MODELS = (
    "asap7sc7p5t_AO_RVT_TT_201020.v",
    "asap7sc7p5t_INVBUF_RVT_TT_201020.v",
    "asap7sc7p5t_OA_RVT_TT_201020.v",
    "asap7sc7p5t_SEQ_RVT_TT_220101.v",
    "asap7sc7p5t_SIMPLE_RVT_TT_201020.v",
    "empty.v",
)
TOKEN = re.compile(r"\\(\S+)|([A-Za-z_][\w$]*)|(\d+'[bBhHdD][0-9a-fA-FxXzZ_]+)|(\d+)|(\S)")


def second_stage_key(name):
    """The synchronizer and bit that a first stage's output must reach, as its second stage names them."""
    match = SYNC_STAGE.match(name)
    return (match.group(1), match.group(3)) if match else None


def kit_model_dir():
    if "FLOW_HOME" not in os.environ:
        raise SystemExit("FAIL: FLOW_HOME is not set, so the cell models cannot be found")
    return Path(os.environ["FLOW_HOME"]) / "platforms/asap7/verilog/stdcell"


def read_models(paths):
    """Port names and directions of every module in the given files, in header order."""
    models = {}
    for path in paths:
        text = Path(path).read_text()
        for match in re.finditer(r"\bmodule\s+(\w+)\s*(?:#\s*\(.*?\)\s*)?(\((.*?)\))?\s*;(.*?)\bendmodule", text, re.S):
            name, header, body = match.group(1), match.group(3) or "", match.group(4)
            ports = {}
            order = []
            ansi = re.findall(r"\b(input|output|inout)\s+(?:logic|wire|reg)?\s*(\[[^\]]*\])?\s*(\w+)", header)
            if ansi:
                for direction, _, port in ansi:
                    ports[port] = direction
                    order.append(port)
            else:
                order = [port.strip() for port in header.split(",") if port.strip()]
                for direction, _, names in re.findall(r"\b(input|output|inout)\s+(\[[^\]]*\])?\s*([\w\s,]+);", body):
                    for port in names.split(","):
                        ports[port.strip()] = direction
            models[name] = (order, ports)
    return models


class Netlist:
    """A flat structural Verilog module, as the router writes it."""

    def __init__(self, path):
        self.path = path
        self.instances = {}
        self.ports = {}
        self.aliases = {}
        try:
            self.parse(Path(path).read_text())
        except IndexError:
            raise ValueError(f"{path}: ends inside a statement") from None

    @staticmethod
    def tokens(text):
        text = re.sub(r"//[^\n]*", "", text)
        text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
        for match in TOKEN.finditer(text):
            escaped, word, constant, number, symbol = match.groups()
            if escaped is not None:
                yield ("name", escaped)
            elif word is not None:
                yield ("name", word)
            elif constant is not None:
                yield ("const", constant)
            elif number is not None:
                yield ("number", number)
            else:
                yield ("symbol", symbol)

    def parse(self, text):
        tokens = list(self.tokens(text))
        position = 0
        last = "the start"

        def unread():
            kind, value = tokens[position]
            return ValueError(f"{self.path}: unread {value!r} after {last}")

        def expect(symbol):
            nonlocal position
            if tokens[position] != ("symbol", symbol):
                raise unread()
            position += 1

        def expression():
            nonlocal position
            kind, value = tokens[position]
            position += 1
            if kind == "const":
                return "const:" + value
            if kind != "name":
                raise ValueError(f"{self.path}: unexpected {value!r} in a connection after {last}")
            if tokens[position] == ("symbol", "["):
                index = tokens[position + 1][1]
                position += 3
                return f"{value}[{index}]"
            return value

        ended = False
        while position < len(tokens):
            kind, value = tokens[position]
            if kind == "name" and value in ("input", "output", "inout"):
                position += 1
                width = None
                if tokens[position] == ("symbol", "["):
                    high, low = int(tokens[position + 1][1]), int(tokens[position + 3][1])
                    width = (high, low)
                    position += 5
                while tokens[position] != ("symbol", ";"):
                    if tokens[position][0] == "name":
                        name = tokens[position][1]
                        if width is None:
                            self.ports[name] = value
                        else:
                            for bit in range(min(width), max(width) + 1):
                                self.ports[f"{name}[{bit}]"] = value
                        last = f"{value} {name}"
                    elif tokens[position] != ("symbol", ","):
                        raise unread()
                    position += 1
                position += 1
            elif kind == "name" and value in ("module", "wire", "endmodule"):
                while position < len(tokens) and tokens[position] != ("symbol", ";") and value != "endmodule":
                    position += 1
                position += 1
                ended = value == "endmodule"
            elif kind == "name" and value == "assign":
                position += 1
                left = expression()
                expect("=")
                right = expression()
                self.aliases[left] = right
                expect(";")
                last = f"assign {left}"
            elif kind == "name" and tokens[position + 1][0] == "name" and tokens[position + 2] == ("symbol", "("):
                cell, name = value, tokens[position + 1][1]
                position += 3
                pins = {}
                while tokens[position] != ("symbol", ")"):
                    if tokens[position] == ("symbol", "."):
                        pin = tokens[position + 1][1]
                        position += 3
                        if tokens[position] == ("symbol", "{"):
                            bits = []
                            position += 1
                            while tokens[position] != ("symbol", "}"):
                                if tokens[position] == ("symbol", ","):
                                    position += 1
                                bits.append(expression())
                            position += 1
                            for offset, net in enumerate(bits):
                                pins[f"{pin}[{len(bits) - 1 - offset}]"] = net
                        elif tokens[position] != ("symbol", ")"):
                            pins[pin] = expression()
                        position += 1
                    elif tokens[position] == ("symbol", ","):
                        position += 1
                    else:
                        raise unread()
                position += 1
                expect(";")
                self.instances[name] = (cell, pins)
                last = f"instance {name}"
            else:
                raise unread()
        if not ended:
            raise ValueError(f"{self.path}: no endmodule after {last}")

    def resolve(self, net):
        seen = set()
        while net in self.aliases and net not in seen:
            seen.add(net)
            net = self.aliases[net]
        return net

    def connect(self, models):
        """Drivers and loads of every net; cell pins take their direction from the models."""
        self.driver = {}
        self.loads = defaultdict(list)
        self.unknown_cells = set()
        self.unknown_pins = set()
        for name, direction in self.ports.items():
            if direction == "input":
                self.driver[self.resolve(name)] = ("port", name)
            else:
                self.loads[self.resolve(name)].append(("port", name))
        for name, (cell, pins) in self.instances.items():
            model = models.get(base_cell(cell))
            if model is None:
                self.unknown_cells.add(cell)
                continue
            for pin, net in pins.items():
                net = self.resolve(net)
                if pin.split("[")[0] not in model[1]:
                    self.unknown_pins.add(f"{cell}/{pin}")
                    continue
                if model[1][pin.split("[")[0]] == "output":
                    self.driver[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))

    def trace_net(self, net):
        """The first driver of a net that is not a buffer or inverter, the inversions and the cells passed."""
        net = self.resolve(net)
        inversions = 0
        for passed in range(256):
            source = self.driver.get(net)
            if source is None or source[0] == "port":
                return source, inversions, passed
            cell, pins = self.instances[source[0]]
            if BUFFER.match(cell):
                net = self.resolve(pins["A"])
            elif INVERTER.match(cell):
                net = self.resolve(pins["A"])
                inversions += 1
            else:
                return source, inversions, passed
        return None, inversions, 256

    def trace_back(self, name, pin):
        source, inversions, _ = self.trace_net(self.instances[name][1].get(pin, ""))
        return source, inversions

    def clock_root(self, name, pin="CLK"):
        for _ in range(256):
            source, _ = self.trace_back(name, pin)
            if source is None:
                return None
            if source[0] == "port":
                return source[1]
            if CLOCK_GATE.match(self.instances[source[0]][0]):
                name, pin = source[0], "CLK"
            else:
                return None
        return None


def base_cell(cell):
    match = FLAVOUR.match(cell)
    return match.group(1) + "R" if match else cell


def load_models(extra):
    directory = kit_model_dir()
    paths = [directory / name for name in KIT_MODELS] + [Path(path) for path in extra]
    missing = [str(path) for path in paths if not path.is_file()]
    if missing:
        raise SystemExit("FAIL: cell models missing: " + ", ".join(missing))
    return read_models(paths)


def check(arguments):
    description = json.loads(Path(arguments.chains).read_text())
    models = load_models(arguments.model)
    netlist = Netlist(arguments.netlist)
    netlist.connect(models)
    failures = []

    def fail(text):
        failures.append(text)
        if len(failures) <= 40:
            print("FAIL: " + text)

    if netlist.unknown_cells:
        fail("cells without a model: " + ", ".join(sorted(netlist.unknown_cells)[:10]))
    if netlist.unknown_pins:
        fail("pins that their cell's model lacks: " + ", ".join(sorted(netlist.unknown_pins)[:10]))

    scan_inputs = sorted(port for port in netlist.ports if port.startswith("scan_in["))
    chains = description["chains"]
    if len(chains) != len(scan_inputs):
        fail(f"{len(chains)} chains described for {len(scan_inputs)} scan inputs")
    if sorted(chain["scan_in"] for chain in chains) != scan_inputs:
        fail("the chains do not use every scan input exactly once")
    if sorted(chain["scan_out"] for chain in chains) != sorted(p.replace("scan_in", "scan_out") for p in scan_inputs):
        fail("the chains do not use every scan output exactly once")

    stitched = {}
    lengths = []
    for chain in chains:
        label = chain["scan_in"]
        expected = ("port", chain["scan_in"])
        inversions = 0
        flops = 0
        clocks = []
        first_stage = None
        for cell in chain["cells"]:
            name = cell["name"]
            if name not in netlist.instances:
                fail(f"{label}: {name} is not in the netlist")
                expected = None
                continue
            if name in stitched:
                fail(f"{label}: {name} is also in {stitched[name]}")
            stitched[name] = label
            master = netlist.instances[name][0]
            if first_stage is not None and (not SYNC_STAGE.match(name) or SYNC_STAGE.match(name).group(2) != "sync_q"
                                            or second_stage_key(name) != second_stage_key(first_stage)):
                fail(f"{label}: {first_stage} is a synchronizer's first stage, followed by {name}, not its second stage")
            first_stage = name if SYNC_FIRST_STAGE.search(name) else None
            if cell["kind"] == "flop":
                if not SCAN_FLOP.match(master):
                    fail(f"{label}: {name} is a {master}, not a scan flop")
                    continue
                source, passed = netlist.trace_back(name, "SI")
                output = "QN"
                inversions += passed + 1
                flops += 1
            else:
                if not LOCKUP_LATCH.match(master):
                    fail(f"{label}: {name} is a {master}, not a latch open while its clock is low")
                    continue
                source, passed = netlist.trace_back(name, "D")
                output = "Q"
                inversions += passed
            if source != expected:
                fail(f"{label}: {name} takes its scan data from {source}, expected {expected}")
            root = netlist.clock_root(name)
            if root != cell["clock"]:
                fail(f"{label}: {name} is clocked from {root}, described as {cell['clock']}")
            clocks.append((cell["kind"], root))
            expected = (name, output)
        if first_stage is not None:
            fail(f"{label}: ends with the synchronizer's first stage {first_stage}")
        source, passed, cells = netlist.trace_net(chain["scan_out"])
        inversions += passed
        if source != expected:
            fail(f"{label}: {chain['scan_out']} is driven from {source}, expected {expected}")
        if cells == 0:
            fail(f"{label}: {chain['scan_out']} has no buffer")
        if flops != chain["length"]:
            fail(f"{label}: {flops} flops, described as {chain['length']}")
        if inversions % 2 != chain["inversion"]:
            fail(f"{label}: inversion {inversions % 2}, described as {chain['inversion']}")
        lengths.append(flops)

        # one crossing at most, from ring_clk to pix_clk behind a lock-up latch
        flop_clocks = [clock for kind, clock in clocks if kind == "flop"]
        changes = [index for index in range(1, len(clocks)) if clocks[index][1] != clocks[index - 1][1]]
        latches = [index for index, (kind, _) in enumerate(clocks) if kind == "latch"]
        if len(set(flop_clocks)) > 1:
            ring_end = flop_clocks.index("pix_clk") if "pix_clk" in flop_clocks else len(flop_clocks)
            if flop_clocks != ["ring_clk"] * ring_end + ["pix_clk"] * (len(flop_clocks) - ring_end):
                fail(f"{label}: clocks change more than once, or from pix_clk to ring_clk")
            if len(latches) != 1 or len(changes) != 1 or clocks[latches[0]][1] != "ring_clk" \
                    or changes[0] != latches[0] + 1:
                fail(f"{label}: the crossing to pix_clk has no lock-up latch on ring_clk in front of it")
        elif latches:
            fail(f"{label}: lock-up latch in a chain of one clock")

    scan_flops = [name for name, (cell, _) in netlist.instances.items() if SCAN_FLOP.match(cell)]
    left_out = [name for name in scan_flops if name not in stitched]
    if left_out:
        fail(f"{len(left_out)} scan flops are in no chain, such as {left_out[0]}")
    first_stages = [name for name in netlist.instances if SYNC_FIRST_STAGE.search(name)]
    for name in first_stages:
        cell = netlist.instances[name][0]
        if not SCAN_FLOP.match(cell):
            fail(f"{name} is a synchronizer's first stage but a {cell}, so scan_en does not switch off its input")
    for name, (cell, _) in netlist.instances.items():
        if SCAN_FLOP.match(cell) or LOCKUP_LATCH.match(cell):
            source, _ = netlist.trace_back(name, "SI" if SCAN_FLOP.match(cell) else "D")
            if source is not None and source[0] != "port" and SYNC_FIRST_STAGE.search(source[0]) \
                    and second_stage_key(name) != second_stage_key(source[0]):
                fail(f"{name} takes its scan data from the synchronizer stage {source[0]}, not being its second stage")

    # scan_en tree
    enable_pins = [(name, "SE") for name, (cell, _) in netlist.instances.items()
                   if SCAN_FLOP.match(cell) or CLOCK_GATE.match(cell)]
    for name, pin in enable_pins:
        source, passed = netlist.trace_back(name, pin)
        if source != ("port", "scan_en") or passed % 2:
            fail(f"{name}/{pin} is driven from {source}, not from scan_en")
    tree_nets = [netlist.resolve("scan_en")]
    tree_buffers = 0
    largest_fanout = 0
    depth = 0
    while tree_nets:
        depth += 1
        next_nets = []
        for net in tree_nets:
            loads = netlist.loads.get(net, [])
            largest_fanout = max(largest_fanout, len(loads))
            for name, pin in loads:
                if name != "port" and (BUFFER.match(netlist.instances[name][0])
                                       or INVERTER.match(netlist.instances[name][0])):
                    tree_buffers += 1
                    next_nets.append(netlist.resolve(netlist.instances[name][1]["Y"]))
        tree_nets = next_nets
    if largest_fanout > arguments.max_fanout:
        fail(f"a scan_en net drives {largest_fanout} pins, over {arguments.max_fanout}")

    if lengths:
        spread = (max(lengths) - min(lengths)) / max(lengths)
        if spread > arguments.max_spread:
            fail(f"chain lengths {min(lengths)} to {max(lengths)} differ by {100 * spread:.1f}%")
    else:
        fail("no chains")
    lockups = sum(1 for chain in chains for cell in chain["cells"] if cell["kind"] == "latch")
    span = f"{min(lengths)} to {max(lengths)}" if lengths else "none"
    print(f"chains {len(chains)}, lengths {span}, "
          f"scan flops {len(scan_flops)}, lock-up latches {lockups}, synchronizer first stages in front of their second stages {len(first_stages)}")
    print(f"scan_en: {len(enable_pins)} enable pins, {tree_buffers} buffers in {depth - 1} levels, "
          f"largest fanout {largest_fanout}")
    if failures:
        print(f"scan chain check: FAIL ({len(failures)} faults)")
        return 1
    print("scan chain check: PASS")
    return 0


def escaped(name):
    return "\\" + name + " "


def bench(arguments):
    description = json.loads(Path(arguments.chains).read_text())
    chains = sorted(description["chains"], key=lambda chain: int(re.search(r"\d+", chain["scan_in"]).group()))
    indices = [int(re.search(r"\d+", chain["scan_in"]).group()) for chain in chains]
    if indices != list(range(len(chains))):
        raise SystemExit("FAIL: scan inputs are not numbered 0 to N-1")
    longest = max(chain["length"] for chain in chains)
    lines = [
        f"// written by scripts/scan_chains.py from {Path(arguments.chains).name}",
        f"localparam int CHAIN_COUNT = {len(chains)};",
        f"localparam int MAX_LENGTH = {longest};",
        "localparam int CHAIN_LENGTH [CHAIN_COUNT] = '{" + ", ".join(str(c["length"]) for c in chains) + "};",
        "localparam bit CHAIN_INVERSION [CHAIN_COUNT] = '{" + ", ".join(str(c["inversion"]) for c in chains) + "};",
        "wire [MAX_LENGTH-1:0] chain_state [CHAIN_COUNT];",
    ]
    for index, chain in enumerate(chains):
        flops = [cell["name"] for cell in chain["cells"] if cell["kind"] == "flop"]
        for position, name in enumerate(flops):
            lines.append(f"assign chain_state[{index}][{position}] = dut.{escaped(name)}.QN;")
    out = Path(arguments.out)
    out.parent.mkdir(parents=True, exist_ok=True)
    out.write_text("\n".join(lines) + "\n")
    print(f"{out}: {len(chains)} chains, longest {longest}")
    return 0


def flavours(arguments):
    """Modules for the LVT and SLVT cells of a netlist, each built on the kit's RVT model."""
    directory = kit_model_dir()
    models = read_models([directory / name for name in KIT_MODELS])
    used = set()
    for path in arguments.netlist:
        used |= {cell for cell, _ in Netlist(path).instances.values()}
    lines = [f"// written by scripts/scan_chains.py: LVT and SLVT cells on the RVT models of {directory}"]
    for cell in sorted(used):
        if not FLAVOUR.match(cell):
            continue
        base = base_cell(cell)
        if base not in models:
            raise SystemExit(f"FAIL: {cell} has no model {base}")
        order, ports = models[base]
        lines.append(f"module {cell} ({', '.join(order)});")
        for port in order:
            lines.append(f"  {ports[port]} {port};")
        connections = ", ".join(f".{port}({port})" for port in order)
        lines.append(f"  {base} rvt ({connections});" if order else f"  {base} rvt ();")
        lines.append("endmodule")
    out = Path(arguments.out)
    out.parent.mkdir(parents=True, exist_ok=True)
    out.write_text("\n".join(lines) + "\n")
    files = out.with_suffix(".f")
    files.write_text("".join(f"{directory / name}\n" for name in KIT_MODELS) + f"{out}\n")
    print(f"{out}: {sum(1 for line in lines if line.startswith('module'))} cells on RVT models")
    return 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)
    checker = commands.add_parser("check", help="trace every chain in the netlist")
    checker.add_argument("--chains", required=True)
    checker.add_argument("--netlist", required=True)
    checker.add_argument("--model", action="append", default=[], help="model of a macro")
    checker.add_argument("--max-spread", type=float, default=0.05)
    checker.add_argument("--max-fanout", type=int, default=24)
    writer = commands.add_parser("bench", help="write the chain view for the shift bench")
    writer.add_argument("--chains", required=True)
    writer.add_argument("--out", required=True)
    cells = commands.add_parser("cells", help="write LVT and SLVT cell modules for a netlist")
    cells.add_argument("--netlist", action="append", default=[])
    cells.add_argument("--out", required=True)
    arguments = parser.parse_args()
    handler = {"check": check, "bench": bench, "cells": flavours}[arguments.command]
    try:
        sys.exit(handler(arguments))
    except (OSError, ValueError) as error:
        sys.exit(f"FAIL: {error}")


if __name__ == "__main__":
    main()
