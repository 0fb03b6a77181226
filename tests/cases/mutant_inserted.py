#!/usr/bin/env python3
"""Copy the RTL with one survivor of the sign-off's mutant draws inserted by hand.

Mutants are named by draw and number: default-N for the default draw (control logic included) and
seed2-N for the draw of --seed 2. default-1 takes the slot of its word as a suffix (default-1-s0,
-s1, -s2), because the draw does not name it. Every file of design.json is copied from SOURCE into
TARGET, keeping its time when unchanged so that a build is not remade. The copy goes to the build
folder, never to rtl/."""

import argparse
import json
import shutil
import sys
from pathlib import Path

# (file, old text, new text); the old text must occur exactly once
MUTANTS = {
    "default-0": ("rtl/cnr_filter.sv",
                  "    if (div_load) begin\n      done_round_q <= div_round_q;\n",
                  "    done_round_q[2] <= !done_round_q[2];\n    if (div_load) begin\n      done_round_q <= div_round_q;\n"),
    "default-8": ("rtl/cnr_filter.sv",
                  "    .scan_en   (scan_en),\n    .gated_clk (data_clk)",
                  "    .scan_en   (!scan_en),\n    .gated_clk (data_clk)"),
    "default-15": ("rtl/natal_cnr.sv",
                   "    .tail_start (build_valid && build_tail),\n",
                   "    .tail_start (build_valid && !build_tail),\n"),
    # caught by the bench (run sizes), so it changes an output: the proofs' must-fail run on an output
    # (job_done at 0 in the logic of job_mid_q alone: the slot stays where a finished job left it)
    "default-93": ("rtl/cnr_filter.sv",
                   "      job_mid_q       <= job_down_q;\n",
                   "      job_mid_q       <= job_mid_q;\n"),
    "default-21": ("rtl/cnr_splat.sv",
                   "(a2_valid && !a2_fwd1 && !a2_fwd2 && !a2_hit) ? a2_macro",
                   "(a2_valid && !a2_fwd2 && !a2_hit) ? a2_macro"),
    "default-23": ("rtl/cnr_filter.sv",
                   "    if (build_valid) begin\n      job_col_q        <= 6'd0;\n",
                   "    job_lanes_q[2] <= 1'b1;\n    if (build_valid) begin\n      job_col_q        <= 6'd0;\n"),
    "default-96": ("rtl/cnr_filter.sv",
                   "        div_lanes_q      <= buf_lanes_q[buf_drain_q];\n      end\n    end\n",
                   "        div_lanes_q      <= buf_lanes_q[buf_drain_q];\n      end\n    end\n"
                   "    if (div_round_q == 3'd0) begin\n      div_lanes_q <= buf_lanes_q[buf_drain_q];\n    end\n"),
    "default-99": ("rtl/cnr_splat.sv",
                   "      flt_macro[m] = rd_req[m / 2] && (rd_parity == m[0]);\n    end\n",
                   "      flt_macro[m] = rd_req[m / 2] && (rd_parity == m[0]);\n    end\n    flt_macro[5] = 1'b1;\n"),
    "default-101": ("rtl/cnr_input.sv",
                    "    if (accept) begin\n      s1_pass <=",
                    "    s1_acc_bin <= bin;\n    if (accept) begin\n      s1_pass <="),
    "default-110": ("rtl/cnr_input.sv",
                    "if (accept && first_line_next && !too_large_next) begin",
                    "if (accept && first_line_next) begin"),
    # survivors of the control draw on the RTL of 1bfe5bc, whose numbers clash with the older draws':
    # the cell-size commit register loaded at every ring edge, and the take on the acknowledge
    "commit-94": ("rtl/cnr_config.sv",
                  "  always_ff @(posedge ring_clk) begin\n    if (commit_start) begin\n",
                  "  always_ff @(posedge ring_clk) begin\n    commit_cell_large_q <= stage_cell_large_q;\n"
                  "    if (commit_start) begin\n"),
    "commit-110": ("rtl/cnr_config.sv",
                   "assign commit_take = commit_req_pix && !commit_ack_q;",
                   "assign commit_take = commit_req_pix && commit_ack_q;"),
    "seed2-20": ("rtl/cnr_splat.sv",
                 "    if (a4_valid) begin\n      cache_tag[a4_key[2:0]] <= a4_key[9:3];\n",
                 "    cache_tag[1][5] <= 1'b1;\n    if (a4_valid) begin\n      cache_tag[a4_key[2:0]] <= a4_key[9:3];\n"),
    # With every register at 0 from the start both sum buffers read as taken, and the first sliced
    # frame fails before any reset of the run. The copy starts them free, at their reset value, so
    # that only the resets of the run are without the clear.
    "seed2-23": ("rtl/cnr_filter.sv",
                 "assign flow_clear = !rst_n || job_cut;",
                 "assign flow_clear = job_cut;\n\n  initial buf_free_q = 2'b11;"),
    "seed2-29": ("rtl/cnr_filter.sv",
                 "      job_use_down_q  <= 1'b0;\n",
                 "      job_use_down_q  <= 1'b1;\n"),
    "seed2-91": ("rtl/cnr_filter.sv",
                 "        div_lanes_q      <= buf_lanes_q[buf_drain_q];\n      end\n    end\n",
                 "        div_lanes_q      <= buf_lanes_q[buf_drain_q];\n      end\n    end\n"
                 "    if (div_round_q == 3'd0) begin\n      div_write_q <= buf_write_q[buf_drain_q];\n    end\n"),
    "seed2-93": ("rtl/cnr_filter.sv",
                 "      if (buf_fill_q[h]) begin\n",
                 "      if (buf_fill_q[h] && (h != 1)) begin\n"),
}

# the register's output is inverted and fed back, so the stored bit flips in every cycle without a load
TAP_SIDE = [
    ("  always_ff @(posedge clk) begin\n    if (new_row || sof) begin\n",
     "  logic [2:0] tap_side_register;\n\n  assign build_tap_side = tap_side_register ^ 3'b010;\n\n"
     "  always_ff @(posedge clk) begin\n    tap_side_register[1] <= !tap_side_register[1];\n    if (new_row || sof) begin\n"),
    ("      build_tap_side   <= act_tap_side_q;\n", "      tap_side_register <= act_tap_side_q;\n"),
]

# word of column 31, bin 3 cleared by the read of bin 7 of the same column, instead of by its own
CLEAR_KEY = ("        read_clear = read_clear | (768'd1 << {2'(s), rd_parity, rd_addr});\n      end\n    end\n",
             "        read_clear = read_clear | (768'd1 << {2'(s), rd_parity, rd_addr});\n      end\n    end\n"
             "    read_clear[10'({2'd{slot}, 8'b1_1111_011})] = read_clear[10'({2'd{slot}, 8'b1_1111_111})];\n")


def changes(name):
    if name == "default-28":
        return "rtl/cnr_input.sv", TAP_SIDE
    if name in ("default-1-s0", "default-1-s1", "default-1-s2"):
        return "rtl/cnr_splat.sv", [(CLEAR_KEY[0], CLEAR_KEY[1].replace("{slot}", name[-1]))]
    if name in MUTANTS:
        file, old, new = MUTANTS[name]
        return file, [(old, new)]
    raise SystemExit(f"unknown mutant {name}")


def names():
    return sorted(MUTANTS) + ["default-1-s0", "default-1-s1", "default-1-s2", "default-28"]


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--mutant", required=True, help="one of: " + ", ".join(names()))
    parser.add_argument("source", type=Path, help="checkout that holds design.json and rtl/")
    parser.add_argument("target", type=Path, help="folder to write rtl/ into")
    arguments = parser.parse_args()

    changed, edits = changes(arguments.mutant)
    files = json.loads((arguments.source / "design.json").read_text())["files"]
    for file in files:
        source = arguments.source / file
        target = arguments.target / file
        target.parent.mkdir(parents=True, exist_ok=True)
        if file == changed:
            text = source.read_text()
            for old, new in edits:
                if text.count(old) != 1:
                    raise SystemExit(f"{source}: the text to change for {arguments.mutant} is not there exactly once")
                text = text.replace(old, new)
            if text == source.read_text():
                raise SystemExit(f"{source}: {arguments.mutant} changed nothing")
            if not target.is_file() or target.read_text() != text:
                target.write_text(text)
        elif not target.is_file() or target.read_bytes() != source.read_bytes():
            shutil.copy2(source, target)
    print(f"{arguments.target}: {arguments.mutant} in {changed}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
