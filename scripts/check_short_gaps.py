#!/usr/bin/env python3
import argparse
import sys
import time

import klayout.db as db

# GDS layer numbers of the kit's metals
LAYERS = {"M1": 19, "M2": 20, "M3": 30, "M4": 40, "M5": 50, "M6": 60, "M7": 70, "M8": 80, "M9": 90}

# LOWER METALS
# The spacing follows the lengths of the two facing edges: 18 nm when both
# are over 36 nm, 25 nm when one is, 27 nm when both are 24 to 36 nm and 31
# nm when both are 24 nm or less. A pair of 24 nm or less against 24 to 36 nm
# takes 27 nm.
def lower_metal_spacing(first, second):
    short, long = sorted((first, second))
    if short > 36:
        return 18
    if long > 36:
        return 25
    if long <= 24:
        return 31
    return 27


# TOP METALS
# 40 nm when both edges are 80 nm or longer, 43 nm when one is shorter and
# 46 nm when both are.
def top_metal_spacing(first, second):
    short, long = sorted((first, second))
    if short >= 80:
        return 40
    if long >= 80:
        return 43
    return 46


# ROUTING METALS
# Line ends on one track or on adjacent tracks keep 40 nm along the track.
# The layer's direction, pitch and the largest distance searched (the
# diagonal of 40 nm along and one free gap across).
LINE_ENDS = {
    "M4": ("horizontal", 48, 24),
    "M5": ("vertical", 48, 24),
    "M6": ("horizontal", 64, 32),
    "M7": ("vertical", 64, 32),
}
LINE_END_SPACING = 40


class Unreadable(Exception):
    pass


def layer_region(layout, name):
    index = layout.find_layer(LAYERS[name], 0)
    if index is None:
        raise Unreadable(f"the GDS has no {name} ({LAYERS[name]}/0)")
    region = db.Region(layout.top_cell().begin_shapes_rec(index))
    if region.is_empty():
        raise Unreadable(f"the GDS has no {name} shapes")
    return region.merged()


def length_misses(region, rule, search, nm):
    misses = []
    seen = set()
    pairs = region.space_check(round(search * nm), True, db.Metrics.Projection)
    for pair in pairs.each():
        key = tuple(sorted((str(pair.first), str(pair.second))))
        if key in seen:
            continue
        seen.add(key)
        first = pair.first.length() / nm
        second = pair.second.length() / nm
        gap = pair.distance() / nm
        need = rule(first, second)
        if gap < need - 1e-6:
            shorter = pair.first if first <= second else pair.second
            misses.append((gap, need, f"edges of {first:.0f} and {second:.0f} nm", shorter.bbox().center()))
    return misses


# Hulls run clockwise, so an end that runs upward faces west and one that
# runs east faces north.
def outside(edge, direction):
    if direction == "horizontal":
        return -1 if edge.p2.y > edge.p1.y else 1
    return 1 if edge.p2.x > edge.p1.x else -1


def line_end_misses(region, direction, pitch, width, nm):
    misses = []
    angle = 90 if direction == "horizontal" else 0
    ends = region.edges().with_angle(angle, False)
    search = (LINE_END_SPACING ** 2 + (pitch - width) ** 2) ** 0.5 + 1
    pairs = ends.space_check(round(search * nm), False, db.Metrics.Euclidian)
    for pair in pairs.each():
        first, second = pair.first.bbox(), pair.second.bbox()
        if direction == "horizontal":
            along = (second.left - first.left) * outside(pair.first, direction)
            facing = (first.left - second.left) * outside(pair.second, direction)
            across = max(first.bottom, second.bottom) - min(first.top, second.top)
        else:
            along = (second.bottom - first.bottom) * outside(pair.first, direction)
            facing = (first.bottom - second.bottom) * outside(pair.second, direction)
            across = max(first.left, second.left) - min(first.right, second.right)
        if along <= 0 or facing <= 0:
            continue
        along /= nm
        across = max(across, 0) / nm
        if along < LINE_END_SPACING - 1e-6 and across < pitch - 1e-6:
            misses.append((along, LINE_END_SPACING, f"ends {across:.0f} nm apart across the track",
                           pair.bbox().center()))
    return misses


def main():
    parser = argparse.ArgumentParser(description="Gaps at short edges and line ends in a GDS, over the whole die")
    parser.add_argument("--gds", required=True)
    parser.add_argument("--show", type=int, default=5, help="places printed for each layer")
    args = parser.parse_args()

    started = time.time()
    layout = db.Layout()
    try:
        layout.read(args.gds)
    except Exception as error:
        print(f"FAIL short_gaps: {args.gds} can't be read: {error}")
        return 2
    nm = 1 / (layout.dbu * 1000)
    failed = False
    try:
        for name in ("M1", "M2", "M3"):
            misses = length_misses(layer_region(layout, name), lower_metal_spacing, 31, nm)
            failed |= report(name, "edge lengths", misses, layout.dbu, args.show)
        for name in ("M8", "M9"):
            misses = length_misses(layer_region(layout, name), top_metal_spacing, 46, nm)
            failed |= report(name, "edge lengths", misses, layout.dbu, args.show)
        for name, (direction, pitch, width) in LINE_ENDS.items():
            misses = line_end_misses(layer_region(layout, name), direction, pitch, width, nm)
            failed |= report(name, "line ends", misses, layout.dbu, args.show)
    except Unreadable as error:
        print(f"FAIL short_gaps: {error}")
        return 2
    print(f"short_gaps: {args.gds} read in {time.time() - started:.0f} s")
    return 1 if failed else 0


def report(name, kind, misses, dbu, show):
    if not misses:
        print(f"PASS {name} {kind}: no gap under its rule")
        return False
    worst = min(misses, key=lambda miss: miss[0] - miss[1])
    count = "1 gap under its rule" if len(misses) == 1 else f"{len(misses)} gaps under their rule"
    print(f"FAIL {name} {kind}: {count}, worst {worst[0]:.1f} nm against {worst[1]} nm")
    for gap, need, detail, centre in sorted(misses, key=lambda miss: miss[0] - miss[1])[:show]:
        print(f"    {gap:.1f} nm < {need} nm, {detail}, at ({centre.x * dbu:.3f}, {centre.y * dbu:.3f})")
    return True


if __name__ == "__main__":
    sys.exit(main())
