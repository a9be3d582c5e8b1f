"""Fails on routed slack or router violations that signoff/pending does not list."""

import argparse
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from flow_report import overflow, read_figures, route_violations  # noqa: E402
from check_slack import read_pending  # noqa: E402


def judge(key, value, bad, pending, text):
    if not bad:
        if key in pending:
            print(f"FAIL {key}: {text} (met, so its pending row must go)")
            return 1
        print(f"PASS {key}: {text}")
        return 0
    if key in pending:
        print(f"OPEN {key}: {text}, listed in signoff/pending")
        return 0
    print(f"FAIL {key}: {text} and not listed in signoff/pending")
    return 1


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--figures", required=True, type=Path, help="the final step's figures report")
    parser.add_argument("--drc", required=True, type=Path, help="the detailed router's violation report")
    parser.add_argument("--grt-logs", type=Path, help="the folder of the global route's log, whose overflow is judged")
    parser.add_argument("--stage", default="routed")
    parser.add_argument("--pending", default="signoff/pending")
    options = parser.parse_args()

    paths = [options.figures, options.drc]
    if options.grt_logs:
        paths.append(options.grt_logs / "5_1_grt.log")
    for path in paths:
        if not path.exists():
            print(f"FAIL {options.stage}: {path} is missing")
            return 1
    scenes, _ = read_figures(options.figures)
    violations = route_violations(options.drc)
    pending = read_pending(options.pending) if Path(options.pending).exists() else set()

    failed = 0
    for check in ("setup", "hold"):
        values = {scene: slack for (kind, scene), (slack, _, _) in scenes.items() if kind == check}
        if not values:
            print(f"FAIL {options.stage}_{check}_slack: no {check} lines in {options.figures}")
            failed += 1
            continue
        scene = min(values, key=values.get)
        slack = values[scene]
        # Hold is repaired after the tree, so no pending row excuses a miss here.
        if check == "hold" and slack < 0:
            print(f"FAIL {options.stage}_hold_slack: {slack:.1f} ps worst ({scene}); hold must not be negative")
            failed += 1
            continue
        failed += judge(f"{options.stage}_{check}_slack", slack, slack < 0, pending,
                        f"{slack:.1f} ps worst ({scene})")
    failed += judge(f"{options.stage}_signal_drc", violations["signal"], violations["signal"] > 0, pending,
                    f"{violations['signal']} router markers on signal nets")
    failed += judge(f"{options.stage}_grid_drc", violations["supply"] + violations["macro"],
                    violations["supply"] + violations["macro"] > 0, pending,
                    f"{violations['supply']} router markers on the supply grid, {violations['macro']} at macros")
    if options.grt_logs:
        spill, free = overflow(options.grt_logs)
        if spill is None:
            print(f"FAIL grt_overflow: {options.grt_logs / '5_1_grt.log'} has no final congestion report")
            return 1
        where = "all edges with free tracks" if free else "some edges with no free track"
        failed += judge("grt_overflow", spill, spill > 0, pending,
                        f"{spill} tracks over the global route's adjusted capacity, {where}")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
