"""Prints the flow's figures stage by stage, or as rows for runs/runs.csv."""

import argparse
import re
import sys
from pathlib import Path

# Figures files, routing reports and the logs whose run times add up to each
# stage. The eco variant's folders hold the last two alone.
STAGES = [
    ("place", None, None, ["3_1_place_gp_skip_io", "3_2_place_iop", "3_3_place_gp", "3_4_place_resized", "3_5_place_dp"]),
    ("cts", "4_cts", None, ["4_1_cts"]),
    ("grt", "5_1_grt", None, ["5_1_grt"]),
    ("route", None, "5_route_drc", ["5_2_route", "5_3_fillcell"]),
    ("eco", "6_0_eco_input", "6_0_eco_drc", ["6_0_eco"]),
    ("final", "6_final", None, ["6_1_fill", "6_report", "6_1_merge"]),
]
SUPPLIES = {"net:VDD", "net:VSS"}


def read_figures(path):
    scenes = {}
    totals = {}
    for line in path.read_text().splitlines():
        words = line.split()
        if len(words) == 8 and words[0] in ("setup", "hold"):
            check, scene, _, worst, _, total, _, failing = words
            scenes[(check, scene)] = (float(worst), float(total), int(failing))
        elif len(words) == 2:
            totals[words[0]] = float(words[1])
    if not scenes:
        raise ValueError(f"{path} has no slack lines")
    return scenes, totals


def elapsed_seconds(logs, names):
    total = 0.0
    found = False
    for name in names:
        path = logs / f"{name}.log"
        if not path.exists():
            continue
        text = path.read_text()
        for match in re.finditer(r"Elapsed time: ([0-9:.]+)\[h:\]min:sec", text):
            seconds = 0.0
            for part in match[1].split(":"):
                seconds = seconds * 60 + float(part)
            total += seconds
            found = True
        # The ECO runs outside the flow's timer and reports its own time.
        for match in re.finditer(r"ECO run time (\d+) s", text):
            total += float(match[1])
            found = True
    return total if found else None


def overflow(logs):
    path = logs / "5_1_grt.log"
    if not path.exists():
        return None, None
    text = path.read_text()
    last = None
    for match in re.finditer(r"GRT-9010\] (\d+) gcell edges exceed the adjusted capacity by (\d+) tracks;(.*)", text):
        last = match
    if last is None:
        # No edge over: the router says so only by its final report.
        if "GRT-0096" not in text:
            return None, None
        return 0, True
    return int(last[2]), "all have free tracks" in last[3]


# The placement's own report: worst and total slack over both corners.
def read_placed(path):
    values = {}
    for line in path.read_text().splitlines():
        match = re.fullmatch(r"(wns|tns) (max|min) (-?\d+(?:\.\d+)?)", line.strip())
        if match:
            values[f"{match[1]} {match[2]}"] = float(match[3])
    if "wns max" not in values:
        raise ValueError(f"{path} has no slack lines")
    return values


def route_violations(path):
    if not path.exists():
        return None
    counts = {"signal": 0, "supply": 0, "macro": 0}
    for block in path.read_text().split("violation type:")[1:]:
        sources = re.search(r"srcs: (.*)", block)
        nets = [word for word in sources[1].split() if word.startswith("net:")] if sources else []
        if not nets:
            counts["macro"] += 1
        elif set(nets) <= SUPPLIES:
            counts["supply"] += 1
        else:
            counts["signal"] += 1
    return counts


def worst(scenes, check):
    values = [value for (kind, _), value in scenes.items() if kind == check]
    return min(values, key=lambda value: value[0])


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--reports", required=True, type=Path)
    parser.add_argument("--logs", required=True, type=Path)
    parser.add_argument("--csv", nargs=3, metavar=("RUN", "COMMIT", "NOTE"),
                        help="print rows for runs/runs.csv instead of the table")
    options = parser.parse_args()

    spill, free = overflow(options.logs)
    rows = []
    for stage, figures, drc_report, logs in STAGES:
        seconds = elapsed_seconds(options.logs, logs)
        violations = route_violations(options.reports / f"{drc_report}.rpt") if drc_report else None
        scenes = totals = placed = None
        if stage == "place":
            path = options.reports / "3_place_timing.rpt"
            if not path.exists():
                continue
            placed = read_placed(path)
        elif figures:
            path = options.reports / f"{figures}_figures.rpt"
            if path.exists():
                scenes, totals = read_figures(path)
        if scenes is None and violations is None and placed is None:
            continue
        rows.append((stage, scenes, totals, placed, violations, seconds))
    if not rows:
        print(f"no figures under {options.reports}", file=sys.stderr)
        return 1

    if options.csv:
        run, commit, note = options.csv
        for stage, scenes, totals, placed, violations, _ in rows:
            drc = violations["signal"] if violations else ""
            spilled = spill if stage == "grt" and spill is not None else ""
            if placed:
                print(f"{run},{commit},{stage},{placed['wns max']:.1f},{placed.get('tns max', 0):.1f},"
                      f"{placed.get('wns min', 0):.1f},,,,,{note}")
            elif scenes is None:
                print(f"{run},{commit},{stage},,,,,{drc},,,{note}")
            else:
                setup = worst(scenes, "setup")
                hold = worst(scenes, "hold")
                # Area counts cells, taps and macros, as the placement rows do.
                area = f"{totals['design_area']:.0f}" if "design_area" in totals else ""
                print(f"{run},{commit},{stage},{setup[0]:.1f},{setup[1]:.1f},{hold[0]:.1f},{spilled},{drc},"
                      f"{int(totals['cells'])},{area},{note}")
        return 0

    for stage, scenes, totals, placed, violations, seconds in rows:
        time = f"{seconds:.0f} s" if seconds is not None else "no log"
        print(f"{stage}  ({time})")
        if placed:
            print(f"  setup worst {placed['wns max']:.1f} ps, total {placed.get('tns max', 0):.1f} ps;"
                  f" hold worst {placed.get('wns min', 0):.1f} ps (both corners, estimated wires)")
        for (check, scene), (slack, total, failing) in sorted((scenes or {}).items()):
            print(f"  {check:5} {scene:10} worst {slack:9.1f} ps  total {total:10.1f} ps  failing {failing}")
        if totals:
            print(f"  cells {int(totals['cells'])}, cell area {totals['cell_area']:.0f} um2,"
                  f" utilization {totals['utilization']:.1f}%")
            if "design_area" in totals:
                print(f"  area with taps and macros {totals['design_area']:.0f} um2")
        if stage == "grt" and spill is not None:
            state = "all with free tracks" if free else "some without free tracks"
            print(f"  overflow {spill} tracks over the adjusted capacity, {state}")
        if violations:
            print(f"  routing violations: {violations['signal']} on signal nets, {violations['macro']} between"
                  f" macros, {violations['supply']} on the supply grid")
    return 0


if __name__ == "__main__":
    sys.exit(main())
