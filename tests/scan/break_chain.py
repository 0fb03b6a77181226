#!/usr/bin/env python3
"""Deliberate test fault for the shift bench: in a copy of the netlist, one scan flop
takes its scan input from the net that feeds the flop before it, so that flop drops
out of the chain. The chain check and the shift bench must both fail on this copy."""

import json
import re
import sys
from pathlib import Path

netlist, chains, out = Path(sys.argv[1]), Path(sys.argv[2]), Path(sys.argv[3])
chain_index = int(sys.argv[4]) if len(sys.argv) > 4 else 5
text = netlist.read_text()
description = json.loads(chains.read_text())
chain = next((c for c in description["chains"] if c["scan_in"] == f"scan_in[{chain_index}]"), None)
if chain is None:
    sys.exit(f"FAIL: {chains} describes no chain on scan_in[{chain_index}]")
flops = [cell["name"] for cell in chain["cells"] if cell["kind"] == "flop"]
position = len(flops) // 2


def scan_input(name):
    start = re.search(re.escape("\\" + name + " ") + r"\s*\(", text)
    if start is None:
        sys.exit(f"FAIL: {name} is not in {netlist}")
    end = text.index(";", start.end())
    pin = re.search(r"\.SI\(([^()]*)\)", text[start.end():end])
    if pin is None:
        sys.exit(f"FAIL: {name} has no SI connection in {netlist}")
    return start.end() + pin.start(1), start.end() + pin.end(1)


skipped = flops[position - 1]
first, last = scan_input(skipped)
bypass = text[first:last]
first, last = scan_input(flops[position])
text = text[:first] + bypass + text[last:]
out.parent.mkdir(parents=True, exist_ok=True)
out.write_text(text)
print(f"{out}: {flops[position]} now bypasses {skipped} in scan_in[{chain_index}]")
