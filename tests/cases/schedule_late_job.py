#!/usr/bin/env python3
"""Deliberate test fault for the R1.1-A schedule check: copy rtl/cnr_input.sv with the row jobs
started 400 cycles later than the accumulator's row start would allow (JOB_DELAY = ACC_DELAY + 403
instead of + 3). A job then reads the overwritten slot's columns after the new raw row has written
them, and the check must fail. The copy goes to the build folder, never to rtl/."""

import sys
from pathlib import Path

source, target = Path(sys.argv[1]), Path(sys.argv[2])
text = source.read_text()
line = "localparam int JOB_DELAY = ACC_DELAY + 3;"
if text.count(line) != 1:
    raise SystemExit(f"{source}: no single line '{line}'")
text = text.replace(line, "localparam int JOB_DELAY = ACC_DELAY + 403;")
target.parent.mkdir(parents=True, exist_ok=True)
if not target.is_file() or target.read_text() != text:
    target.write_text(text)
print(f"{target}: row jobs start 403 cycles after the accumulator's row start, not 3")
