#!/usr/bin/env python3
import argparse
import gzip
import os
import re
import sys

CONDITION = re.compile(r'^\s*when\s*:\s*"\(ENA\) \+ \(!ENA \* SE\)"\s*;\s*$', re.M)


def unhold_clock_gates(libs, folder):
    # OpenSTA passes no rising edge through an integrated clock gate whose
    # enable or test enable is held, and the registers behind it go untimed
    # and drop out of the mean clock arrival. Sign-off times them, so the
    # gates' conditional arcs lose their condition in a run-time copy of each
    # library that has them; the other libraries are used as they are.
    os.makedirs(folder, exist_ok=True)
    result = []
    for lib in libs:
        opener = gzip.open if lib.endswith(".gz") else open
        with opener(lib, "rt") as handle:
            text = handle.read()
        changed, count = CONDITION.subn("", text)
        if count == 0:
            result.append(lib)
            continue
        copy = os.path.join(folder, os.path.basename(lib).removesuffix(".gz"))
        with open(copy, "w") as handle:
            handle.write(changed)
        result.append(copy)
    return result


def main():
    parser = argparse.ArgumentParser(description="Prints the Liberty files to time with, clock gates unheld.")
    parser.add_argument("--folder", required=True)
    parser.add_argument("libs", nargs="+")
    args = parser.parse_args()
    try:
        print(" ".join(unhold_clock_gates(args.libs, args.folder)))
    except OSError as error:
        print(f"FAIL unhold clock gates: {error}", file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
