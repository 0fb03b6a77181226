#!/usr/bin/env python3
"""Write a Yosys script that proves two versions of one unit equal, register for register.

Both versions are read with the unit's wrappers of the clock gate and the macros as black boxes, and
equiv_make pairs their registers, outputs and internal nets by name. equiv_simple then proves every
pair from the other pairs, so that equal registers give equal outputs and equal next states: from
equal reset states the two units are equal in every cycle. The script ends with equiv_status -assert,
which stops Yosys with an error where a pair is left unproven."""

import argparse
from pathlib import Path

# the unit's black boxes and the files that slang needs to resolve them
UNITS = {
    "cnr_splat": {
        "blackboxes": ["cnr_clock_gate", "cnr_tp_ram"],
        "files": ["tb/ICGx4_ASAP7_75t_R.sv", "sim/fakeregfile_128x64.sv", "rtl/cnr_clock_gate.sv",
                  "rtl/cnr_tp_ram.sv"],
    },
}


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--unit", default="cnr_splat", choices=sorted(UNITS))
    parser.add_argument("--gold", required=True, type=Path, help="the reference version of the unit")
    parser.add_argument("--gate", required=True, type=Path, help="the version that must equal it")
    parser.add_argument("script", type=Path, help="the Yosys script to write")
    args = parser.parse_args()

    unit = UNITS[args.unit]
    root = Path(__file__).resolve().parent.parent.parent
    boxes = " ".join(f"--blackboxed-module {name}" for name in unit["blackboxes"])
    files = " ".join(str(root / file) for file in unit["files"])
    lines = []
    for side, source in (("gold", args.gold), ("gate", args.gate)):
        if not source.is_file():
            raise SystemExit(f"{source}: no such file")
        lines += [f"read_slang --top {args.unit} {boxes} {files} {source.resolve()}",
                  f"hierarchy -top {args.unit}", "proc", f"rename {args.unit} {side}",
                  f"design -stash {side}"]
    lines += ["design -copy-from gold -as gold gold", "design -copy-from gate -as gate gate",
              "equiv_make gold gate equiv", "hierarchy -top equiv", "equiv_simple",
              "equiv_status -assert"]
    args.script.parent.mkdir(parents=True, exist_ok=True)
    args.script.write_text("\n".join(lines) + "\n")


if __name__ == "__main__":
    main()
