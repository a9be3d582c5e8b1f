#!/usr/bin/env python3
import os
import subprocess
import sys
import tempfile

import klayout.db as db

ROOT = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..")
CHECK = os.path.join(ROOT, "scripts", "check_short_gaps.py")
LAYERS = {"M1": 19, "M2": 20, "M3": 30, "M4": 40, "M5": 50, "M6": 60, "M7": 70, "M8": 80, "M9": 90}


# SHAPES
# Boxes in nm. Every layer gets one pair of shapes that keeps its rule, so
# that the clean layout passes on each layer; a bad layout adds one pair
# that breaks it.
CLEAN = {
    "M1": [(0, 0, 18, 1000), (36, 0, 54, 1000)],
    "M2": [(0, 0, 1000, 18), (0, 36, 1000, 54)],
    "M3": [(0, 0, 142, 34), (167, -500, 185, 500)],
    "M4": [(0, 0, 500, 24), (540, 0, 1000, 24)],
    "M5": [(0, 0, 24, 500), (0, 540, 24, 1000)],
    "M6": [(0, 0, 500, 32), (540, 0, 1000, 32)],
    "M7": [(0, 0, 32, 500), (0, 540, 32, 1000)],
    "M8": [(0, 0, 2000, 80), (0, 120, 2000, 200)],
    "M9": [(0, 0, 80, 2000), (120, 0, 200, 2000)],
}
PLANTS = {
    "M2": [(0, 0, 100, 18), (128, 0, 228, 18)],
    "M3": [(0, 0, 142, 34), (163, -500, 181, 500)],
    "M4": [(0, 0, 160, 24), (161, 66, 800, 90)],
    "M6": [(0, 0, 500, 32), (530, 0, 1000, 32)],
    "M8": [(0, 0, 200, 40), (242, -500, 322, 500)],
}
EXPECTED_FAILS = {"M2": "edge lengths", "M3": "edge lengths", "M4": "line ends", "M6": "line ends", "M8": "edge lengths"}


def write_gds(path, plants, missing=None):
    layout = db.Layout()
    layout.dbu = 0.00025
    top = layout.create_cell("case")
    offset = 0
    for name, number in LAYERS.items():
        if name == missing:
            continue
        layer = layout.layer(number, 0)
        groups = [CLEAN[name]] + ([plants[name]] if name in plants else [])
        for boxes in groups:
            for left, bottom, right, top_edge in boxes:
                box = db.DBox(left / 1000, bottom / 1000, right / 1000, top_edge / 1000).moved(offset / 1000, 0)
                top.shapes(layer).insert(box)
            offset += 5000
    layout.write(path)


def run(path):
    result = subprocess.run([sys.executable, CHECK, "--gds", path], capture_output=True, text=True)
    return result.returncode, result.stdout + result.stderr


def main():
    failures = []
    with tempfile.TemporaryDirectory() as folder:
        clean = os.path.join(folder, "clean.gds")
        write_gds(clean, {})
        status, output = run(clean)
        print(output, end="")
        if status != 0:
            failures.append(f"the clean case exits {status}")

        bad = os.path.join(folder, "bad.gds")
        write_gds(bad, PLANTS)
        status, output = run(bad)
        print(output, end="")
        if status != 1:
            failures.append(f"the bad case exits {status}, not 1")
        for name, kind in EXPECTED_FAILS.items():
            if f"FAIL {name} {kind}: 1 gap under its rule" not in output:
                failures.append(f"the plant on {name} was not reported once")
        for name in set(LAYERS) - set(EXPECTED_FAILS):
            if f"FAIL {name} " in output:
                failures.append(f"{name} failed without a plant")

        partial = os.path.join(folder, "partial.gds")
        write_gds(partial, {}, missing="M9")
        status, output = run(partial)
        print(output, end="")
        if status != 2 or "FAIL short_gaps: the GDS has no M9" not in output:
            failures.append(f"a GDS without M9 exits {status}, not 2 with its reason")

    for failure in failures:
        print(f"FAIL test-check-short-gaps: {failure}")
    if not failures:
        print("PASS test-check-short-gaps: the clean case passes, each plant is found, a missing layer fails")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
