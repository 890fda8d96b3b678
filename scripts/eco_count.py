#!/usr/bin/env python3
"""Instances of an ECO revision that differ from its base routed database.

Both layouts are read from their DEF. The count covers every cell and macro
of the base, with taps and fillers (LEF classes CORE WELLTAP and CORE
SPACER, decaps among them) left out, so fill placed before or after the ECO
does not count. An instance counts once however many ways it changed.
"""

import argparse
import sys
from pathlib import Path

PHYSICAL_CLASSES = {("CORE", "WELLTAP"), ("CORE", "SPACER")}
FLAVOURS = ("_SL", "_L", "_R")


class CountError(Exception):
    pass


def lef_classes(paths):
    classes = {}
    for path in paths:
        if not Path(path).is_file():
            raise CountError(f"{path} is missing")
        macro = None
        for line in Path(path).read_text().splitlines():
            words = line.replace(";", " ").split()
            if words[:1] == ["MACRO"] and len(words) >= 2:
                macro = words[1]
            elif macro and words[:1] == ["CLASS"] and len(words) >= 2:
                classes[macro] = tuple(words[1:3])
            elif macro and words[:2] == ["END", macro]:
                macro = None
    if not classes:
        raise CountError("no MACRO with a CLASS in the LEF files")
    return classes


def components(path):
    """Instance name to (master, location, orientation) from a DEF's COMPONENTS."""
    if not Path(path).is_file():
        raise CountError(f"{path} is missing")
    found = {}
    declared = None
    statement = []
    inside = False
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        words = line.split()
        if not inside:
            if words[:1] == ["COMPONENTS"]:
                if len(words) < 2 or not words[1].isdigit():
                    raise CountError(f"{path}:{number}: unparsed line: {line.strip()}")
                declared = int(words[1])
                inside = True
            continue
        if words[:2] == ["END", "COMPONENTS"]:
            if statement:
                raise CountError(f"{path}:{number}: component without its ';'")
            break
        statement.extend(words)
        if not statement or statement[-1] != ";":
            continue
        if statement[0] != "-" or len(statement) < 4:
            raise CountError(f"{path}:{number}: unparsed component: {' '.join(statement)}")
        name, master = statement[1], statement[2]
        place = None
        for index, word in enumerate(statement):
            if word in ("PLACED", "FIXED", "COVER", "FIRM"):
                try:
                    if statement[index + 1] != "(" or statement[index + 4] != ")":
                        raise ValueError
                    place = (int(statement[index + 2]), int(statement[index + 3]), statement[index + 5])
                except (IndexError, ValueError):
                    raise CountError(f"{path}:{number}: unparsed placement: {' '.join(statement)}") from None
        if name in found:
            raise CountError(f"{path}:{number}: instance {name} appears twice")
        found[name] = (master, place)
        statement = []
    else:
        if declared is None:
            raise CountError(f"{path} has no COMPONENTS section")
        raise CountError(f"{path}: COMPONENTS section without its END")
    if len(found) != declared:
        raise CountError(f"{path}: COMPONENTS declares {declared}, {len(found)} read")
    return found


def counted(instances, classes, path):
    kept = {}
    unknown = set()
    for name, (master, place) in instances.items():
        if master not in classes:
            unknown.add(master)
            continue
        if classes[master] not in PHYSICAL_CLASSES:
            kept[name] = (master, place)
    if unknown:
        raise CountError(f"{path}: no LEF class for {', '.join(sorted(unknown))}")
    return kept


def stem(master):
    for flavour in FLAVOURS:
        if master.endswith(flavour):
            return master[: -len(flavour)]
    return master


def compare(base, revision):
    kinds = {"added": [], "removed": [], "resized": [], "swapped": [], "moved": []}
    for name in sorted(set(revision) - set(base)):
        kinds["added"].append(name)
    for name in sorted(base):
        if name not in revision:
            kinds["removed"].append(name)
            continue
        base_master, base_place = base[name]
        master, place = revision[name]
        if master != base_master:
            kind = "swapped" if stem(master) == stem(base_master) else "resized"
            kinds[kind].append(name)
        if place != base_place:
            kinds["moved"].append(name)
    return kinds


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("base_def", help="DEF of the base routed database")
    parser.add_argument("revision_def", help="DEF of the ECO round")
    parser.add_argument("--lef", nargs="+", required=True, help="LEF files that give every master's class")
    parser.add_argument("--limit", type=float, default=4.0, help="largest share of changed instances, percent")
    parser.add_argument("--names", type=Path, help="write each changed instance and its kinds to this file")
    args = parser.parse_args()

    try:
        classes = lef_classes(args.lef)
        base = counted(components(args.base_def), classes, args.base_def)
        revision = counted(components(args.revision_def), classes, args.revision_def)
    except CountError as error:
        print(f"eco_count.py: {error}")
        return 2
    if not base:
        print(f"eco_count.py: {args.base_def} has no cells or macros")
        return 2

    kinds = compare(base, revision)
    changed = {}
    for kind, names in kinds.items():
        for name in names:
            changed.setdefault(name, []).append(kind)
    share = 100.0 * len(changed) / len(base)

    print(f"base_instances {len(base)}")
    print(f"revision_instances {len(revision)}")
    for kind, names in kinds.items():
        print(f"{kind} {len(names)}")
    print(f"changed {len(changed)}")
    print(f"changed_pct {share:.3f}")
    print("covers cells and macros of both DEFs; taps, fillers and decaps are left out")
    if args.names:
        args.names.write_text("".join(f"{name} {','.join(kinds_of)}\n" for name, kinds_of in sorted(changed.items())))
    if share > args.limit:
        print(f"FAIL: {len(changed)} changed instances, {share:.3f}% of {len(base)}, above {args.limit:.2f}%")
        return 1
    print(f"PASS: {len(changed)} changed instances, {share:.3f}% of {len(base)}, within {args.limit:.2f}%")
    return 0


if __name__ == "__main__":
    sys.exit(main())
