#!/usr/bin/env python3
"""Deliberate test fault for make splat-equiv: copy rtl/cnr_splat.sv with the two parts of the column
swapped where the tail's clear is spread over a slot's words ({column[4:1], column[0]} in place of
{column[0], column[4:1]}), so that a first tail clears the wrong columns' words. The proof must leave
the valid bits' clear unproven on the copy."""

import sys
from pathlib import Path

source, target = Path(sys.argv[1]), Path(sys.argv[2])
text = source.read_text()
good = "flush_slot[{c[0], c[4:1], 3'd0} +: 8]"
if text.count(good) != 1:
    raise SystemExit(f"{source}: the clear of the tail's columns is not written as '{good}'")
target.parent.mkdir(parents=True, exist_ok=True)
target.write_text(text.replace(good, "flush_slot[{c[4:1], c[0], 3'd0} +: 8]"))
print(f"{target}: the tail's column clear with the column's parts swapped")
