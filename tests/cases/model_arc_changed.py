#!/usr/bin/env python3
"""Deliberate test fault for the model check: copy a Liberty model of the block with the setup
arc of pix_in_valid made 20 ps longer. The model check must fail on this copy."""

import re
import sys
from pathlib import Path

source, target = Path(sys.argv[1]), Path(sys.argv[2])
text = source.read_text()
pin = text.index('pin("pix_in_valid")')
arc = text.index("timing_type : setup_rising;", pin)
table = text.index("rise_constraint", arc)
start = text.index("values(", table)
end = text.index(");", start)


def longer(match):
    return f"{float(match.group(0)) + 20:.2f}"


text = text[:start] + re.sub(r"-?\d+(\.\d+)?", longer, text[start:end]) + text[end:]
target.parent.mkdir(parents=True, exist_ok=True)
target.write_text(text)
print(f"{target}: setup of pix_in_valid at the rising clock 20 ps longer")
