#!/usr/bin/env python3
"""Share of SLVT cells among the standard cells of a natal_cnr DEF."""

import argparse
import collections
import re
import sys

FLAVOURS = {"R": "RVT", "L": "LVT", "SL": "SLVT", "SRAM": "SRAM"}
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--max-share", type=float, required=True)
    args = parser.parse_args()

    text = open(args.def_file).read()
    match = re.search(r"^COMPONENTS (\d+) ;(.*?)^END COMPONENTS", text, re.M | re.S)
    if not match:
        print("FAIL  no COMPONENTS section in %s" % args.def_file)
        return 1
    declared = int(match.group(1))
    masters = re.findall(r"^\s*-\s+\S+\s+(\S+)", match.group(2), re.M)
    if len(masters) != declared:
        print("FAIL  read %d components of the %d declared" % (len(masters), declared))
        return 1

    counts = collections.Counter()
    physical = 0
    other = collections.Counter()
    for master in masters:
        flavour = re.search(r"_ASAP7_75t_(R|L|SL|SRAM)$", master)
        if not flavour:
            other[master] += 1
            continue
        if PHYSICAL.match(master):
            physical += 1
            continue
        counts[FLAVOURS[flavour.group(1)]] += 1

    cells = sum(counts.values())
    if cells == 0:
        print("FAIL  no standard cells in %s" % args.def_file)
        return 1
    for label in ("RVT", "LVT", "SLVT", "SRAM"):
        print("%-5s %7d cells %6.1f%%" % (label, counts[label], 100.0 * counts[label] / cells))
    print("left out: %d tap and fill cells, %d other instances (%s)" % (
        physical, sum(other.values()), ", ".join(sorted(other))))
    share = counts["SLVT"] / cells
    passed = share <= args.max_share
    print("%s  SLVT is %.1f%% of %d cells, at most %.0f%% allowed" % (
        "PASS" if passed else "FAIL", 100 * share, cells, 100 * args.max_share))
    return 0 if passed else 1


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (OSError, ValueError) as error:
        print("FAIL  %s" % error)
        sys.exit(1)
