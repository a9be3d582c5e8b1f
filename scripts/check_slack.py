"""Fails when the flow's timing at a stage is negative and signoff/pending does not list it."""

import argparse
import re
import sys
from pathlib import Path

# Before the tree, hold is timed against ideal clocks, where the memories'
# 50 ps input hold cannot be met, and the flow repairs hold after the tree.
# The placed check therefore reports hold and fails on setup alone, and from
# the tree's repair on any negative hold fails, listed or not.
HOLD_JUDGED = {"placed": False, "cts": True, "routed": True}


def read_pending(path):
    keys = set()
    for line in Path(path).read_text().splitlines():
        line = line.strip()
        if line and not line.startswith("#"):
            keys.add(line.split()[0])
    return keys


# The placement's report holds report_wns lines; a stage's figures report
# holds one line a scene and check.
def read_report(path):
    values = {}
    for line in Path(path).read_text().splitlines():
        line = line.strip()
        match = re.fullmatch(r"wns (max|min) (-?\d+(?:\.\d+)?)", line)
        if match:
            values["setup" if match[1] == "max" else "hold"] = (float(match[2]), "")
        match = re.fullmatch(r"(setup|hold) (\S+) worst (-?\d+(?:\.\d+)?|INF) total .*", line)
        if match and match[3] != "INF":
            slack = float(match[3])
            if match[1] not in values or slack < values[match[1]][0]:
                values[match[1]] = (slack, f" ({match[2]})")
    return values


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--report", required=True)
    parser.add_argument("--stage", required=True, choices=sorted(HOLD_JUDGED),
                        help="stage name used in the pending keys")
    parser.add_argument("--pending", default="signoff/pending")
    options = parser.parse_args()

    if not Path(options.report).exists():
        print(f"FAIL {options.stage}: {options.report} is missing")
        return 1
    values = read_report(options.report)
    pending = read_pending(options.pending) if Path(options.pending).exists() else set()
    failed = 0
    for kind in ("setup", "hold"):
        key = f"{options.stage}_{kind}_slack"
        if kind not in values:
            print(f"FAIL {key}: no {kind} figure in {options.report}")
            failed += 1
            continue
        slack, scene = values[kind]
        if kind == "hold" and not HOLD_JUDGED[options.stage]:
            state = "FAIL" if key in pending else "NOTE"
            note = " (reported only, so it needs no pending row)" if key in pending else ", reported only"
            failed += state == "FAIL"
            print(f"{state} {key}: {slack:.1f} ps{scene}{note}")
        elif kind == "hold" and slack < 0:
            print(f"FAIL {key}: {slack:.1f} ps{scene}; hold after the tree's repair must not be negative")
            failed += 1
        elif slack >= 0:
            state = "PASS" if key not in pending else "FAIL"
            note = "" if key not in pending else " (met, so its pending row must go)"
            failed += state == "FAIL"
            print(f"{state} {key}: {slack:.1f} ps{scene}{note}")
        elif key in pending:
            print(f"OPEN {key}: {slack:.1f} ps{scene}, listed in {options.pending}")
        else:
            print(f"FAIL {key}: {slack:.1f} ps{scene} and not listed in {options.pending}")
            failed += 1
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
