#!/usr/bin/env python3
"""Write the scan chains of the routed block for a test insertion flow at the top level."""

import argparse
import json
import sys
from pathlib import Path


def parts_of(chain):
    parts = []
    for cell in chain["cells"]:
        if cell["kind"] not in ("flop", "latch"):
            raise SystemExit(f"FAIL: {chain['scan_in']}: {cell['name']} is of kind {cell['kind']!r}, neither flop nor latch")
        if cell["kind"] != "flop":
            continue
        if not parts or parts[-1]["clock"] != cell["clock"]:
            parts.append({"clock": cell["clock"], "length": 0, "first": cell["name"]})
        parts[-1]["length"] += 1
        parts[-1]["last"] = cell["name"]
    return parts


def summary(description):
    chains = []
    for chain in sorted(description["chains"], key=lambda item: int(item["scan_in"].split("[")[1][:-1])):
        latches = [cell for cell in chain["cells"] if cell["kind"] == "latch"]
        entry = {
            "scan_in": chain["scan_in"],
            "scan_out": chain["scan_out"],
            "length": chain["length"],
            "inversion": chain["inversion"],
            "parts": parts_of(chain),
            "lockup_latch": None,
        }
        if latches:
            entry["lockup_latch"] = {"name": latches[0]["name"], "clock": latches[0]["clock"],
                                     "transparent": "clock low"}
        if sum(part["length"] for part in entry["parts"]) != chain["length"]:
            raise SystemExit(f"FAIL: {chain['scan_in']} lists {chain['length']} flops in its length "
                             f"but {sum(part['length'] for part in entry['parts'])} in its cells")
        chains.append(entry)
    return {
        "design": description["design"],
        "written_by": "make views (scripts/write_scan_view.py) from the chains that the layout stitched",
        "scan_enable": {"port": "scan_en", "active": 1},
        "shift": {"clocks": ["pix_clk", "ring_clk"], "period_ns": 10.0, "phase": "both clocks in phase",
                  "capture_edge": "rising", "scan_in_changes": "on the falling edge"},
        "flop_output": "QN, so each flop inverts the shifted bit",
        "chains": chains,
    }


def stil(view):
    # STIL (IEEE 1450) signals and scan structures, which test insertion tools read for a core's chains
    inputs = ["pix_clk", "ring_clk", "scan_en"] + [chain["scan_in"] for chain in view["chains"]]
    outputs = [chain["scan_out"] for chain in view["chains"]]
    lines = [
        "STIL 1.0;",
        "",
        "Header {",
        f'  Title "{view["design"]} scan chains";',
        '  Source "make views (scripts/write_scan_view.py)";',
        "}",
        "",
        "Signals {",
    ]
    lines += [f'  "{name}" In;' for name in inputs]
    lines += [f'  "{name}" Out;' for name in outputs]
    lines += [
        "}",
        "",
        "SignalGroups {",
        '  "_si" = \'' + " + ".join(f'"{chain["scan_in"]}"' for chain in view["chains"]) + "';",
        '  "_so" = \'' + " + ".join(f'"{chain["scan_out"]}"' for chain in view["chains"]) + "';",
        "}",
        "",
        "ScanStructures {",
    ]
    for index, chain in enumerate(view["chains"]):
        clocks = " ".join(f'"{part["clock"]}"' for part in chain["parts"])
        lines += [
            f'  ScanChain "chain_{index}" {{',
            f"    ScanLength {chain['length']};",
            f'    ScanIn "{chain["scan_in"]}";',
            f'    ScanOut "{chain["scan_out"]}";',
            f"    ScanInversion {chain['inversion']};",
            f"    ScanMasterClock {clocks};",
            '    ScanEnable "scan_en";',
        ]
        if chain["lockup_latch"]:
            latch = chain["lockup_latch"]
            lines.append(f'    Ann {{* lock-up latch {latch["name"]} on {latch["clock"]}, open while the clock is low *}}')
        lines.append("  }")
    lines += ["}", ""]
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--chains", required=True, help="chain description that the stitching wrote")
    parser.add_argument("--json", required=True)
    parser.add_argument("--stil", required=True)
    arguments = parser.parse_args()

    description = json.loads(Path(arguments.chains).read_text())
    view = summary(description)
    Path(arguments.json).write_text(json.dumps(view, indent=2) + "\n")
    Path(arguments.stil).write_text(stil(view))
    crossing = [chain["scan_in"] for chain in view["chains"] if chain["lockup_latch"]]
    lengths = [chain["length"] for chain in view["chains"]]
    print(f"{arguments.json}: {len(lengths)} chains of {min(lengths)} to {max(lengths)} flops, "
          f"lock-up latch in {', '.join(crossing) or 'none'}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
