#!/usr/bin/env python3
"""Deliberate test fault for the hand-off SDC check: copy a hand-off SDC with the maximum input delay
of the pixel inputs made 20 ps longer. The check must fail on this copy."""

import re
import sys
from pathlib import Path

source, target = Path(sys.argv[1]), Path(sys.argv[2])
lines = source.read_text().splitlines()
pattern = re.compile(r"^(set_input_delay -clock pix_clk -max )(-?[0-9.]+)( \[get_ports \{pix_in_valid .*)$")
for number, line in enumerate(lines):
    match = pattern.match(line)
    if match:
        lines[number] = f"{match.group(1)}{float(match.group(2)) + 20:.3f}{match.group(3)}"
        break
else:
    raise SystemExit(f"{source}: no maximum input delay of pix_in_valid")
target.parent.mkdir(parents=True, exist_ok=True)
target.write_text("\n".join(lines) + "\n")
print(f"{target}: maximum input delay of the pixel inputs 20 ps longer")
