#!/usr/bin/env python3
import argparse
import collections
import re
import sys

import klayout.db as db

# The memories and the monitor are black boxes: the kit ships no layout for
# the memories, and the monitor comes as a LEF abstract alone.
BLACK_BOXES = re.compile(r"^(fakeram\w*|fakeregfile\w*|aging_monitor)$")


class Unreadable(Exception):
    pass


def def_components(path):
    masters = collections.Counter()
    design = None
    with open(path) as handle:
        for line in handle:
            if line.startswith("DESIGN "):
                design = line.split()[1]
            elif re.match(r"COMPONENTS\s+\d+\s*;", line):
                expected = int(line.split()[1])
                for entry in handle:
                    if entry.startswith("END COMPONENTS"):
                        break
                    component = re.match(r"\s*-\s+(\S+)\s+(\S+)", entry)
                    if component:
                        masters[component.group(2)] += 1
                else:
                    raise Unreadable(f"{path} ends inside COMPONENTS")
                if sum(masters.values()) != expected:
                    raise Unreadable(f"{path} lists {sum(masters.values())} components, not {expected}")
                return design, masters
    raise Unreadable(f"{path} has no COMPONENTS section")


def main():
    parser = argparse.ArgumentParser(description="Checks that the hand-off GDS holds every master of the layout.")
    parser.add_argument("--gds", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    args = parser.parse_args()

    try:
        design, masters = def_components(args.def_file)
        layout = db.Layout()
        layout.read(args.gds)
    except (OSError, RuntimeError, Unreadable) as error:
        print(f"FAIL view gds: {error}")
        return 1

    faults = []
    top = layout.cell(design) if design else None
    if top is None:
        print(f"FAIL view gds: no cell {design} in {args.gds}")
        return 1
    placed = collections.Counter()
    for instance in top.each_inst():
        placed[layout.cell(instance.cell_index).name] += instance.size()

    boxes = []
    for master, count in sorted(masters.items()):
        cell = layout.cell(master)
        if BLACK_BOXES.match(master):
            drawn = cell is not None and not cell.bbox().empty()
            boxes.append(f"{master} x{count}{' (has shapes)' if drawn else ''}")
            if drawn:
                faults.append(f"black box {master} has a layout in the GDS; the list of black boxes is out of date")
            continue
        if cell is None:
            faults.append(f"master {master} ({count} instances) has no cell in the GDS")
        elif cell.bbox().empty():
            faults.append(f"master {master} ({count} instances) is an empty cell in the GDS")
        if placed[master] != count:
            faults.append(f"master {master} is placed {placed[master]} times in the GDS, {count} times in the DEF")

    for fault in faults[:30]:
        print(f"FAIL view gds: {fault}")
    if len(faults) > 30:
        print(f"FAIL view gds: and {len(faults) - 30} more")
    if faults:
        return 1
    drawn = sum(count for master, count in masters.items() if not BLACK_BOXES.match(master))
    print(f"PASS view gds: {len(masters) - len(boxes)} masters, {drawn} instances, each drawn and placed as in the DEF; "
          f"black boxes with no layout: {', '.join(boxes)}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
