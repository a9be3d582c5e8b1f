#!/usr/bin/env python3
import argparse
import csv
import os
import sys

INSTANCE = "u_monitor"
SUPPLY = 0.7
LIMIT_PCT = 1.0
POWER = "VDD"
GROUND = "VSS"
COLUMNS = {"Instance", "Terminal", "Voltage"}


def worst_drop(path, nominal):
    # Each row is one node of an instance's supply pin, so a pin may have several.
    with open(path, newline="") as handle:
        rows = csv.DictReader(handle)
        if rows.fieldnames is None or not COLUMNS.issubset(rows.fieldnames):
            raise ValueError(f"{path} has no {', '.join(sorted(COLUMNS))} columns")
        worst = None
        for row in rows:
            if (row["Instance"] or "").replace("\\", "") != INSTANCE:
                continue
            drop = abs(float(row["Voltage"]) - nominal)
            if worst is None or drop > worst[0]:
                worst = (drop, row)
    if worst is None:
        raise ValueError(f"{path} has no voltage at {INSTANCE}")
    return worst


def main():
    parser = argparse.ArgumentParser(description="Holds the static drop at the aging monitor's supply pins to 1% of the supply.")
    parser.add_argument("--folder", default="build/signoff/havelock_tdr/ir", help="the sign-off run's ir folder")
    parser.add_argument("--supply", type=float, default=SUPPLY, help="supply in V at the analysed corner (default 0.7)")
    parser.add_argument("--limit", type=float, default=LIMIT_PCT, help="largest drop in percent of the supply (default 1)")
    args = parser.parse_args()

    limit = args.supply * args.limit / 100
    failures = 0
    for net, nominal in ((POWER, args.supply), (GROUND, 0.0)):
        path = os.path.join(args.folder, f"{net}.voltage.csv")
        try:
            drop, row = worst_drop(path, nominal)
        except (OSError, ValueError, KeyError) as error:
            print(f"FAIL ir {net}: cannot read the voltages ({error})")
            failures += 1
            continue
        passed = drop <= limit
        failures += not passed
        where = f"{row['Terminal']} at ({row.get('X location', '?')}, {row.get('Y location', '?')})"
        print(f"{'PASS' if passed else 'FAIL'} ir {net}: {1e3 * drop:.2f} mV ({100 * drop / args.supply:.2f}%) at {INSTANCE} {where}, "
              f"limit {1e3 * limit:.1f} mV")
    print(f"MONITOR IR {'FAIL' if failures else 'PASS'} ({failures} failed)")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
