"""Fails when the flow's timing at a stage is negative and signoff/pending does not list it."""

import argparse
import re
import sys
from pathlib import Path

FIGURES = {
    "wns max": "setup",
    "wns min": "hold",
}


def read_pending(path):
    keys = set()
    for line in Path(path).read_text().splitlines():
        line = line.strip()
        if line and not line.startswith("#"):
            keys.add(line.split()[0])
    return keys


def read_report(path):
    values = {}
    for line in Path(path).read_text().splitlines():
        match = re.fullmatch(r"(wns|tns) (max|min) (-?\d+(?:\.\d+)?)", line.strip())
        if match:
            values[f"{match[1]} {match[2]}"] = float(match[3])
    return values


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--report", required=True)
    parser.add_argument("--stage", required=True, help="stage name used in the pending keys, e.g. placed")
    parser.add_argument("--pending", default="signoff/pending")
    options = parser.parse_args()

    values = read_report(options.report)
    pending = read_pending(options.pending) if Path(options.pending).exists() else set()
    failed = 0
    for figure, kind in FIGURES.items():
        key = f"{options.stage}_{kind}_slack"
        if figure not in values:
            print(f"FAIL {key}: no '{figure}' line in {options.report}")
            failed += 1
            continue
        slack = values[figure]
        if slack >= 0:
            state = "PASS" if key not in pending else "FAIL"
            note = "" if key not in pending else " (met, so its pending row must go)"
            failed += state == "FAIL"
            print(f"{state} {key}: {slack:.1f} ps{note}")
        elif key in pending:
            print(f"OPEN {key}: {slack:.1f} ps, listed in {options.pending}")
        else:
            print(f"FAIL {key}: {slack:.1f} ps and not listed in {options.pending}")
            failed += 1
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
