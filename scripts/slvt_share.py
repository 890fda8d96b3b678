#!/usr/bin/env python3
"""SLVT share of a level's standard cells, by count and by area, from its DEF and the cell LEFs."""

import argparse
import re
import sys
from pathlib import Path

PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")


def cell_areas(lef_paths):
    areas = {}
    for path in lef_paths:
        macro = None
        for line in Path(path).read_text().splitlines():
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                macro = words[1]
            elif macro and len(words) >= 4 and words[0] == "SIZE" and words[2] == "BY":
                areas[macro] = float(words[1]) * float(words[3].rstrip(";"))
            elif macro and words[:1] == ["END"] and words[1:2] == [macro]:
                macro = None
    return areas


def placed_masters(def_path):
    masters = []
    in_components = False
    for line in Path(def_path).read_text().splitlines():
        words = line.split()
        if words[:1] == ["COMPONENTS"]:
            in_components = True
        elif words[:2] == ["END", "COMPONENTS"]:
            break
        elif in_components and words[:1] == ["-"]:
            if len(words) < 3:
                sys.exit(f"slvt_share.py: unparsed component line: {line.strip()}")
            masters.append(words[2])
    if not in_components:
        sys.exit(f"slvt_share.py: {def_path} has no COMPONENTS section")
    return masters


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file")
    parser.add_argument("lefs", nargs="+")
    parser.add_argument("--limit", type=float, default=35.0, help="largest share in percent")
    args = parser.parse_args()

    areas = cell_areas(args.lefs)
    counts = {"SL": 0, "all": 0}
    area = {"SL": 0.0, "all": 0.0}
    unknown = set()
    for master in placed_masters(args.def_file):
        if PHYSICAL.match(master) or not master.endswith(("_L", "_R", "_SL")):
            continue
        if master not in areas:
            unknown.add(master)
            continue
        counts["all"] += 1
        area["all"] += areas[master]
        if master.endswith("_SL"):
            counts["SL"] += 1
            area["SL"] += areas[master]
    if unknown:
        sys.exit(f"slvt_share.py: no LEF size for {', '.join(sorted(unknown))}")
    if not counts["all"]:
        sys.exit("slvt_share.py: no standard cells found")

    count_share = 100.0 * counts["SL"] / counts["all"]
    area_share = 100.0 * area["SL"] / area["all"]
    print(f"standard cells {counts['all']}, SLVT {counts['SL']}")
    print(f"slvt_count_pct {count_share:.2f}")
    print(f"slvt_area_pct {area_share:.2f}")
    worst = max(count_share, area_share)
    if worst > args.limit:
        print(f"FAIL: SLVT share {worst:.2f}% above {args.limit:.0f}%")
        return 1
    print(f"PASS: SLVT share {worst:.2f}% within {args.limit:.0f}%")
    return 0


if __name__ == "__main__":
    sys.exit(main())
