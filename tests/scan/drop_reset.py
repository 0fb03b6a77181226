#!/usr/bin/env python3
"""Deliberate test fault for the reset bench: copy the RTL and feed the pixel reset
synchronizer a constant 1, so that the pixel domain is never reset. The reset bench
must fail on this copy."""

import re
import shutil
import sys
from pathlib import Path

out = Path(sys.argv[1])
sources = [Path(name) for name in sys.argv[2:]]
out.mkdir(parents=True, exist_ok=True)
changed = 0
for source in sources:
    text = source.read_text()
    instance = re.search(r"\bu_pix_rst_sync\s*\((.*?)\);", text, re.S)
    if instance:
        body, count = re.subn(r"\.d\s*\(\s*pix_rst_n\s*\)", ".d (1'b1)", instance.group(1))
        text = text[:instance.start(1)] + body + text[instance.end(1):]
        changed += count
    (out / source.name).write_text(text)
if changed != 1:
    sys.exit(f"FAIL: expected one pixel reset connection to cut, found {changed}")
print(f"{out}: u_pix_rst_sync now takes 1'b1 in place of pix_rst_n")
