#!/usr/bin/env python3
"""Copy a sign-off report.json with one field taken out: an item of a check, or with CHECK 'figures' a figure.

usage: report_item_removed.py REPORT CHECK NAME OUT
"""

import json
import sys


def main():
    if len(sys.argv) != 5:
        sys.exit(__doc__.strip().splitlines()[-1])
    source, check, name, target = sys.argv[1:]
    with open(source) as handle:
        report = json.load(handle)
    if check == "figures":
        if name not in report["figures"]:
            sys.exit(f"{source}: no figure {name} to take out")
        del report["figures"][name]
    else:
        items = report["checks"][check]["items"]
        kept = [item for item in items if item.get("name") != name]
        if len(kept) != len(items) - 1:
            sys.exit(f"{source}: check {check} has {len(items) - len(kept)} items {name}, not one")
        report["checks"][check]["items"] = kept
    with open(target, "w") as handle:
        json.dump(report, handle, indent=1)


if __name__ == "__main__":
    main()
