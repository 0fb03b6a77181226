#!/usr/bin/env python3
"""Copy rtl/cnr_filter.sv with its schedule changed, for the must-fail runs of the schedule checks.

--slow-divider  each quotient takes 8 cycles instead of 7 (an idle count after the sixth step)
--one-buffer    only the first of the two sum buffers is used, so a job's last column waits for
                the dividers to take the column before it
--keep-on-cut   a job cut by a new event leaves the stage valid bits, the sum buffers and the
                dividers as they were
The copy goes to the build folder, never to rtl/."""

import argparse
from pathlib import Path


def replace(text, old, new, source):
    if text.count(old) != 1:
        raise SystemExit(f"{source}: no single line '{old}'")
    return text.replace(old, new)


parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
parser.add_argument("--slow-divider", action="store_true")
parser.add_argument("--one-buffer", action="store_true")
parser.add_argument("--keep-on-cut", action="store_true")
parser.add_argument("source", type=Path)
parser.add_argument("target", type=Path)
arguments = parser.parse_args()
if not (arguments.slow_divider or arguments.one_buffer or arguments.keep_on_cut):
    raise SystemExit("name at least one change")

text = arguments.source.read_text()
if arguments.slow_divider:
    text = replace(text, "end else if (div_count_q == 3'd6) begin", "end else if (div_count_q == 3'd7) begin",
                   arguments.source)
    text = replace(text, "div_done_q <= (div_count_q == 3'd6);", "div_done_q <= (div_count_q == 3'd7);",
                   arguments.source)
    text = text.replace(".step     (div_count_q != 3'd0),", ".step     ((div_count_q != 3'd0) && (div_count_q != 3'd7)),")
if arguments.one_buffer:
    text = replace(text, "buf_take_q             <= !buf_take_q;", "buf_take_q             <= 1'b0;", arguments.source)
    text = replace(text, "buf_put_q             <= !buf_put_q;", "buf_put_q             <= 1'b0;", arguments.source)
    text = replace(text, "buf_drain_q             <= !buf_drain_q;", "buf_drain_q             <= 1'b0;",
                   arguments.source)
if arguments.keep_on_cut:
    text = replace(text, "assign flow_clear = !rst_n || job_cut;", "assign flow_clear = !rst_n;", arguments.source)
arguments.target.parent.mkdir(parents=True, exist_ok=True)
if not arguments.target.is_file() or arguments.target.read_text() != text:
    arguments.target.write_text(text)
print(f"{arguments.target}: {'slower divider ' if arguments.slow_divider else ''}"
      f"{'one sum buffer ' if arguments.one_buffer else ''}"
      f"{'datapath kept on a cut' if arguments.keep_on_cut else ''}".strip())
