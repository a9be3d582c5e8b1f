#!/usr/bin/env python3
"""Write the supply landings of the block for the static IR analysis.

The chip's supply is assumed to land on the block's M9 straps through square
pads of 16 um, at a pitch of 50 um for each rail. Along each pad row VDD and
VSS pads alternate every 25 um, and the rows are 50 um apart. The grid is
anchored on the aging monitor: its VDD pin lies under a VDD pad and its VSS
pin, 16.8 um further east, under the next VSS pad. Only pads whose centre lies
on the die are kept.

Each pad is modelled as a set of source points: on every M9 strap of the
pad's net that lies wholly under the pad, one point every 3.2 um along the
strap within the pad.

Reads a DEF with the power grid and the placed monitor, and the monitor's
LEF. Writes a TOML file for sign-off's [power] table and a CSV of the pads
for the integration notes. Both outputs are committed; make signoff
regenerates them from the routed layout and fails when they differ.
"""
import argparse
import re
import sys
from pathlib import Path

PAD = 16.0
PITCH = 50.0
ROW_OFFSET_VSS = 25.0
POINT_STEP = 3.2
MONITOR = "u_monitor"
# VDD pin's place under its pad: 4 um east of the pad's centre puts the VSS
# pin, 16.8 um east of it, 3.8 um inside the next VSS pad.
MONITOR_VDD_OFFSET = 4.0
SOURCE = "scripts/gen_landings.py"


class Unreadable(Exception):
    pass


def read_lef_pins(path, macro):
    text = Path(path).read_text()
    block = re.search(rf"^MACRO\s+{macro}\b(.*?)^END\s+{macro}\b", text, re.S | re.M)
    if not block:
        raise Unreadable(f"no MACRO {macro} in {path}")
    pins = {}
    for pin in re.finditer(r"^\s*PIN\s+(\S+)(.*?)^\s*END\s+\1\s*$", block.group(1), re.S | re.M):
        rects = re.findall(r"RECT\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s*;", pin.group(2))
        if rects:
            pins[pin.group(1)] = tuple(float(v) for v in rects[0])
    return pins


def read_def(path):
    units = None
    die = None
    monitor = None
    straps = {}
    net = None
    in_special = False
    with open(path) as handle:
        for line in handle:
            if units is None:
                match = re.match(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", line)
                if match:
                    units = float(match.group(1))
                continue
            if die is None:
                match = re.match(r"DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", line)
                if match:
                    die = tuple(float(v) / units for v in match.groups())
                continue
            if monitor is None:
                match = re.match(rf"\s*-\s+{MONITOR}\s+(\S+)\s+\+\s+(?:FIXED|PLACED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", line)
                if match:
                    monitor = (match.group(1), float(match.group(2)) / units, float(match.group(3)) / units, match.group(4))
                continue
            if line.startswith("SPECIALNETS"):
                in_special = True
                continue
            if not in_special:
                continue
            if line.startswith("END SPECIALNETS"):
                break
            match = re.match(r"\s*-\s+(\S+)", line)
            if match:
                net = match.group(1)
            for wire in re.finditer(r"M9\s+(\d+)\s+\+\s+SHAPE\s+STRIPE\s+\(\s*(\d+)\s+(\d+)\s*\)\s+\(\s*(\S+)\s+(\S+)\s*\)", line):
                width, x1, y1, x2, y2 = wire.groups()
                x2 = x1 if x2 == "*" else x2
                y2 = y1 if y2 == "*" else y2
                if x1 != x2:
                    raise Unreadable(f"M9 strap of {net} at {x1} is not vertical")
                straps.setdefault(net, []).append((float(x1) / units, float(width) / units,
                                                   min(float(y1), float(y2)) / units, max(float(y1), float(y2)) / units))
    if units is None or die is None:
        raise Unreadable(f"{path} has no UNITS or DIEAREA")
    if monitor is None:
        raise Unreadable(f"{path} has no placed {MONITOR}")
    for name in ("VDD", "VSS"):
        if not straps.get(name):
            raise Unreadable(f"{path} has no M9 strap on {name}")
    return die, monitor, straps


def pads(die, monitor, pins):
    master, x, y, orient = monitor
    if orient != "N":
        raise Unreadable(f"{MONITOR} is placed {orient}; the grid is worked out for N")
    vdd = pins["VDD"]
    vdd_x = x + (vdd[0] + vdd[2]) / 2
    pin_y = y + (vdd[1] + vdd[3]) / 2
    first_x = vdd_x - MONITOR_VDD_OFFSET
    first_y = pin_y
    first_x -= PITCH * int(first_x // PITCH)
    first_y -= PITCH * int(first_y // PITCH)
    result = []
    row_y = first_y
    while row_y <= die[3]:
        for net, shift in (("VDD", 0.0), ("VSS", ROW_OFFSET_VSS)):
            column_x = first_x + shift
            column_x -= PITCH * int(column_x // PITCH)
            while column_x <= die[2]:
                if die[0] <= column_x and die[1] <= row_y:
                    result.append((net, round(column_x, 3), round(row_y, 3)))
                column_x += PITCH
        row_y += PITCH
    return sorted(result, key=lambda pad: (pad[0], pad[2], pad[1]))


def source_points(pad, straps):
    net, cx, cy = pad
    half = PAD / 2
    points = []
    for x, width, y1, y2 in straps[net]:
        if cx - half <= x - width / 2 and x + width / 2 <= cx + half:
            steps = int(PAD / POINT_STEP)
            for index in range(steps + 1):
                py = cy - steps * POINT_STEP / 2 + index * POINT_STEP
                if y1 <= py <= y2:
                    points.append((round(x, 3), round(py, 3)))
    return points


def main():
    parser = argparse.ArgumentParser(description="Write the supply landings as sign-off IR sources.")
    parser.add_argument("--def", dest="def_file", required=True, help="DEF with the power grid and the placed monitor")
    parser.add_argument("--lef", default="views/aging_monitor.lef")
    parser.add_argument("--toml", default="signoff/havelock_tdr.landings.toml")
    parser.add_argument("--csv", default="views/landings.csv")
    args = parser.parse_args()
    try:
        die, monitor, straps = read_def(args.def_file)
        pins = read_lef_pins(args.lef, monitor[0])
        if "VDD" not in pins or "VSS" not in pins:
            raise Unreadable(f"{args.lef} has no VDD or VSS pin")
        grid = pads(die, monitor, pins)
    except (OSError, Unreadable, ValueError) as error:
        print(f"FAIL landings: {error}")
        return 1

    sources = {"VDD": [], "VSS": []}
    rows = []
    for pad in grid:
        points = source_points(pad, straps)
        if not points:
            print(f"FAIL landings: no {pad[0]} strap lies under the pad at ({pad[1]}, {pad[2]})")
            return 1
        sources[pad[0]] += points
        rows.append(f"{pad[0]},{pad[1]:.3f},{pad[2]:.3f},{PAD:.1f},{len(points)}")

    lines = [
        f"# Generated by {SOURCE} from the routed layout; do not edit.",
        f"# Supply landings: {PAD:g} um pads at a {PITCH:g} um pitch for each rail,",
        "# each modelled as the points of its net's M9 straps under the pad.",
        "[power]",
    ]
    for net in ("VDD", "VSS"):
        body = ", ".join(f'["M9", {x:.3f}, {y:.3f}]' for x, y in sources[net])
        lines.append(f"sources.{net} = [{body}]")
    Path(args.toml).write_text("\n".join(lines) + "\n")
    Path(args.csv).write_text(f"# Generated by {SOURCE} from the routed layout; do not edit.\n"
                              "net,x_um,y_um,size_um,source_points\n" + "\n".join(rows) + "\n")
    counts = {net: sum(1 for pad in grid if pad[0] == net) for net in sources}
    print(f"PASS landings: {counts['VDD']} VDD and {counts['VSS']} VSS pads, "
          f"{len(sources['VDD'])} and {len(sources['VSS'])} source points")
    return 0


if __name__ == "__main__":
    sys.exit(main())
