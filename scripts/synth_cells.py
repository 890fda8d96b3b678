#!/usr/bin/env python3
"""Cells per unit from Yosys 'stat -json' of a hierarchical netlist."""

import argparse
import json
import sys
from collections import defaultdict

MACROS = ("fakeram7_", "fakeregfile_")


def load(path):
    text = open(path).read()
    start = text.find("\n{")
    if not text.startswith("{"):
        if start < 0:
            sys.exit(f"{path}: no JSON object found")
        text = text[start + 1:]
    return json.loads(text)


def unit_name(module):
    return module.lstrip("\\").split("$")[0]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("stat_json")
    parser.add_argument("top")
    parser.add_argument("report")
    parser.add_argument("blocks", nargs="*", help="black-box modules, counted with the macros")
    arguments = parser.parse_args()
    macros = MACROS + tuple(arguments.blocks)

    modules = load(arguments.stat_json)["modules"]
    modules = {name.lstrip("\\"): data for name, data in modules.items()}
    if arguments.top not in modules:
        sys.exit(f"{arguments.top} not in {arguments.stat_json}")

    # own leaf cells of every module, then totals with submodules
    totals = {}

    def total(name):
        if name in totals:
            return totals[name]
        counts = defaultdict(float)
        for cell, number in dict(modules[name]["num_cells_by_type"]).items():
            cell = cell.lstrip("\\")
            if cell in modules:
                for key, value in total(cell).items():
                    if key != "area":
                        counts[key] += number * value
            elif cell.startswith(macros):
                counts["macros"] += number
            else:
                counts["cells"] += number
                if cell.startswith(("DFF", "SDF")):
                    counts["flops"] += number
                if cell.startswith("ICG"):
                    counts["clock_gates"] += number
                if cell.endswith("_SL"):
                    counts["slvt"] += number
        # Yosys gives each module's area with its submodules already in it
        counts["area"] = modules[name].get("area", 0.0)
        totals[name] = counts
        return counts

    top = total(arguments.top)

    # units directly under the top, grouped by module name
    units = defaultdict(lambda: defaultdict(float))
    glue = dict(dict(modules[arguments.top]["num_cells_by_type"]))
    for cell, number in dict(modules[arguments.top]["num_cells_by_type"]).items():
        cell = cell.lstrip("\\")
        if cell not in modules:
            continue
        group = units[unit_name(cell)]
        group["instances"] += number
        for key, value in total(cell).items():
            group[key] += number * value
    own = defaultdict(float)
    for cell, number in glue.items():
        cell = cell.lstrip("\\")
        if cell in modules:
            continue
        if cell.startswith(macros):
            own["macros"] += number
        else:
            own["cells"] += number
            if cell.startswith(("DFF", "SDF")):
                own["flops"] += number

    lines = []
    lines.append(f"Cells per unit of {arguments.top} (Yosys, slow corner, before scan and repair)")
    lines.append("")
    header = f"{'unit':<22}{'instances':>10}{'cells':>10}{'per instance':>14}{'flops':>8}{'blocks':>8}{'area um2':>10}"
    lines.append(header)
    lines.append("-" * len(header))
    for name in sorted(units, key=lambda key: -units[key]["cells"]):
        group = units[name]
        per = group["cells"] / group["instances"]
        lines.append(f"{name:<22}{group['instances']:>10.0f}{group['cells']:>10.0f}{per:>14.0f}"
                     f"{group['flops']:>8.0f}{group['macros']:>8.0f}{group['area']:>10.1f}")
    lines.append(f"{'(top glue)':<22}{'':>10}{own['cells']:>10.0f}{'':>14}{own['flops']:>8.0f}{own['macros']:>8.0f}")
    lines.append("-" * len(header))
    lines.append(f"{'total':<22}{'':>10}{top['cells']:>10.0f}{'':>14}{top['flops']:>8.0f}{top['macros']:>8.0f}"
                 f"{top['area']:>10.1f}")
    lines.append("")
    share = 100.0 * top["slvt"] / top["cells"] if top["cells"] else 0.0
    lines.append(f"clock gates {top['clock_gates']:.0f}, SLVT cells {top['slvt']:.0f} ({share:.1f}%), "
                 "areas without SRAMs and blocks")

    with open(arguments.report, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(lines))


if __name__ == "__main__":
    main()
