#!/usr/bin/env python3
"""Write a proof that one unit with a survivor inserted equals the unit without it.

The survivor is inserted by tests/cases/mutant_inserted.py into a copy of the RTL under FOLDER/src.
FOLDER/NAME.sby reads the unit from both trees and drives both copies from one top, proof_top.sv,
which asserts every output and every register bit equal in every cycle, but the bits of the
registers named with --differs (with --outputs-only, the unit's own outputs alone). Both copies
start from all zeros and every input is free.

The solver has one clock, so each clock gate of the unit is replaced by the enable that it latches:
a flop on the gated clock becomes a flop on clk that loads when ENA or SE was 1 in the cycle
before the edge, which is what the gate's latch passes on while clk is low."""

import argparse
import json
import subprocess
import sys
from pathlib import Path

HERE = Path(__file__).resolve().parent
ROOT = HERE.parent.parent

# the unit's own sources, below it first; the clock gate cell is the bench's model
UNITS = {
    "cnr_filter": ["tb/ICGx4_ASAP7_75t_R.sv", "rtl/cnr_clock_gate.sv", "rtl/cnr_build_divider.sv",
                   "rtl/cnr_filter.sv"],
}

ENGINES = {
    "pdr": "abc pdr",
    "induction": "smtbmc yices",
    "bmc": "abc bmc3",
}


def unit_read(top, tree):
    files = " ".join(str(tree / file) for file in UNITS[top])
    return (f"read_slang --top {top} -G LUMA_BINS=6 {files}\n"
            f"hierarchy -top {top}\n"
            "proc\n"
            "flatten\n"
            "memory -nomap\n"
            "memory_map\n"
            "opt_clean\n")


def ones(value):
    return int(value, 2) if set(value) <= {"0", "1"} else int(value)


def gates_to_enables(module):
    cells = module["cells"]
    clock = module["netnames"]["clk"]["bits"]
    driver = {}
    for name, cell in cells.items():
        for port, direction in cell["port_directions"].items():
            if direction == "output":
                for bit in cell["connections"][port]:
                    driver[bit] = name

    # gated clock bit -> (and gate, latch, enable bit)
    gated = {}
    for name, cell in cells.items():
        if cell["type"] != "$and" or len(cell["connections"]["Y"]) != 1:
            continue
        a, b = cell["connections"]["A"], cell["connections"]["B"]
        for this, other in ((a, b), (b, a)):
            latch = driver.get(other[0])
            if this == clock and latch and cells[latch]["type"] == "$dlatch":
                enable = cells[latch]["connections"]["EN"]
                if enable != clock or ones(cells[latch]["parameters"]["EN_POLARITY"]) != 0:
                    raise SystemExit(f"{latch}: not a latch that is open while clk is low")
                gated[cell["connections"]["Y"][0]] = (name, latch, cells[latch]["connections"]["D"][0])
    if not gated:
        raise SystemExit("no clock gate found")

    for name, cell in list(cells.items()):
        clk = cell["connections"].get("CLK")
        if not clk or clk[0] not in gated:
            continue
        if cell["type"] != "$dff" or ones(cell["parameters"]["CLK_POLARITY"]) != 1:
            raise SystemExit(f"{name}: {cell['type']} on a gated clock is not handled")
        cell["type"] = "$dffe"
        cell["parameters"]["EN_POLARITY"] = "1"
        cell["port_directions"]["EN"] = "input"
        cell["connections"]["EN"] = [gated[clk[0]][2]]
        cell["connections"]["CLK"] = clock

    for bit, (gate, latch, _) in gated.items():
        del cells[gate]
        del cells[latch]

    # every register bit becomes an output as well, named after its net, so the proof can hold the
    # two copies' states together
    place = {}
    for name, net in sorted(module["netnames"].items()):
        if not name.startswith("$"):
            for index, bit in enumerate(net["bits"]):
                place.setdefault(bit, (name, index))
    for name, cell in cells.items():
        if cell["type"] in ("$dff", "$dffe"):
            for bit in cell["connections"]["Q"]:
                if bit in place:
                    net, index = place[bit]
                    port = "state_" + "".join(c if c.isalnum() else "_" for c in net) + f"_{index}"
                    module["ports"][port] = {"direction": "output", "bits": [bit]}
    return len(gated)


def unit_netlist(top, tree, folder, copy):
    raw = folder / f"{copy}_raw.json"
    subprocess.run(["yosys", "-q", "-p", unit_read(top, tree).replace("\n", "; ") + f"write_json {raw}"],
                   check=True)
    netlist = json.loads(raw.read_text())
    module = netlist["modules"][top]
    gates = gates_to_enables(module)
    netlist["modules"] = {copy: module}
    path = folder / f"{copy}.json"
    path.write_text(json.dumps(netlist))
    print(f"{path}: {gates} clock gates replaced by enables")
    return path, module


def unit_ports(module):
    return [(name, port["direction"], len(port["bits"])) for name, port in module["ports"].items()]


def proof_top(ports, holds, differs, outputs_only):
    lines = ["module proof_top ("]
    inputs = [(name, width) for name, direction, width in ports if direction == "input"
              and name != "clk" and name not in holds]
    lines.append("  input logic clk,")
    lines.append(",\n".join(f"  input logic [{width - 1}:0] {name}" for name, width in inputs))
    lines.append(");")
    lines.append("")
    for name, direction, width in ports:
        if direction == "output":
            lines.append(f"  logic [{width - 1}:0] gold_{name};")
            lines.append(f"  logic [{width - 1}:0] gate_{name};")
    lines.append("")
    for copy in ("gold", "gate"):
        connections = []
        for name, direction, width in ports:
            if direction == "output":
                connections.append(f"    .{name}({copy}_{name})")
            elif name in holds:
                connections.append(f"    .{name}({width}'d{holds[name]})")
            else:
                connections.append(f"    .{name}({name})")
        lines.append(f"  {copy} u_{copy} (")
        lines.append(",\n".join(connections))
        lines.append("  );")
        lines.append("")
    lines.append("  always @* begin")
    for name, direction, width in ports:
        if outputs_only and name.startswith("state_"):
            continue
        if direction == "output" and not any(name.startswith(f"state_{register}_") for register in differs):
            lines.append(f"    assert (gold_{name} == gate_{name});")
    lines.append("  end")
    lines.append("")
    lines.append("endmodule")
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--mutant", required=True)
    parser.add_argument("--unit", required=True, choices=sorted(UNITS))
    parser.add_argument("--engine", default="pdr", choices=sorted(ENGINES))
    parser.add_argument("--depth", type=int, default=20, help="steps for the induction and bmc engines")
    parser.add_argument("--hold", action="append", default=[], metavar="PORT=VALUE",
                        help="input held at a constant, as the sign-off holds scan_en")
    parser.add_argument("--differs", action="append", default=[], metavar="REGISTER",
                        help="register that the mutant lets differ, the only one whose equality is not asserted")
    parser.add_argument("--outputs-only", action="store_true",
                        help="assert only the unit's own outputs, not its register bits")
    parser.add_argument("folder", type=Path)
    arguments = parser.parse_args()

    folder = arguments.folder.resolve()
    source = folder / "src"
    subprocess.run([sys.executable, str(ROOT / "tests/cases/mutant_inserted.py"), "--mutant", arguments.mutant,
                    str(ROOT), str(source)], check=True)
    for file in UNITS[arguments.unit]:
        if file.startswith("tb/"):
            (source / file).parent.mkdir(parents=True, exist_ok=True)
            (source / file).write_bytes((ROOT / file).read_bytes())

    top = arguments.unit
    gold, module = unit_netlist(top, ROOT, folder, "gold")
    gate, gate_module = unit_netlist(top, source, folder, "gate")
    ports = unit_ports(module)
    holds = dict(item.split("=") for item in arguments.hold)
    gate_ports = {name for name, _, _ in unit_ports(gate_module)}
    ports = [port for port in ports if port[0] in gate_ports]
    (folder / "proof_top.sv").write_text(proof_top(ports, holds, arguments.differs, arguments.outputs_only))

    script = (f"read_json {gold}\n"
              f"read_json {gate}\n"
              f"read_verilog -formal -sv {folder / 'proof_top.sv'}\n"
              "hierarchy -top proof_top\n"
              "proc\n"
              "flatten\n"
              "setundef -zero -init\n")

    mode = "bmc" if arguments.engine == "bmc" else "prove"
    options = f"mode {mode}\n"
    if arguments.engine != "pdr":
        options += f"depth {arguments.depth}\n"

    name = arguments.mutant
    (folder / f"{name}.sby").write_text(
        f"[options]\n{options}\n"
        f"[engines]\n{ENGINES[arguments.engine]}\n\n"
        f"[script]\n{script}")
    (folder / "proof.json").write_text(json.dumps({"mutant": name, "unit": top, "engine": arguments.engine,
                                                   "hold": arguments.hold}) + "\n")
    print(f"{folder / name}.sby: {name} in {top}, engine {arguments.engine}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
