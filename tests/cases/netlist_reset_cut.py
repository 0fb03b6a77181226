#!/usr/bin/env python3
"""Deliberate test fault for the reset bench on the synthesized netlist: the first stage of the
pixel reset synchronizer takes a constant 1 in place of pix_rst_n, so that the pixel domain is
never reset. The bench must fail on this netlist, which is changed in place."""

import re
import sys
from pathlib import Path

netlist = Path(sys.argv[1])
text = netlist.read_text()
text, count = re.subn(r"(\\u_pix_rst_sync\.meta_q\S*\s+\([^;]*?\.D\()pix_rst_n(\))", r"\g<1>1'b1\g<2>", text)
if count != 1:
    sys.exit(f"FAIL: expected one pixel reset connection in {netlist}, found {count}")
netlist.write_text(text)
print(f"{netlist}: u_pix_rst_sync now takes 1'b1 in place of pix_rst_n")
