#!/usr/bin/env python3
import argparse
import re
import sys
from collections import Counter

LIMIT = 0.28
FLAVOURS = ("L", "R", "SL")
CELL = re.compile(r"^(\w+)_ASAP7_75t_(L|R|SL)$")
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
KEYWORDS = {"input", "output", "inout", "wire", "reg", "tri", "supply0", "supply1", "assign", "parameter", "localparam"}


class Unreadable(Exception):
    pass


# DEF
def masters_from_def(path):
    masters = []
    declared = None
    inside = False
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            text = line.strip()
            if not inside:
                match = re.match(r"COMPONENTS\s+(\d+)\s*;", text)
                if match:
                    declared = int(match.group(1))
                    inside = True
                continue
            if text.startswith("END COMPONENTS"):
                break
            if not text.startswith("-"):
                # Continuation lines of a component carry only placement.
                if text.startswith("+") or text == ";" or not text:
                    continue
                raise Unreadable(f"line {number} of {path}: {text[:60]}")
            fields = text.split()
            if len(fields) < 3:
                raise Unreadable(f"line {number} of {path}: {text[:60]}")
            masters.append(fields[2])
    if declared is None:
        raise Unreadable(f"{path} has no COMPONENTS section")
    if declared != len(masters):
        raise Unreadable(f"{path} declares {declared} components, {len(masters)} read")
    return masters


# VERILOG
def statements(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    # Escaped names end at white space and may hold a semicolon.
    text = re.sub(r"\\\S+", "ESCAPED", text)
    return [s.strip() for s in text.split(";") if s.strip()]


def masters_from_verilog(path):
    with open(path) as handle:
        text = handle.read()
    masters = []
    modules = 0
    for statement in statements(text):
        statement = re.sub(r"^endmodule\s*", "", statement)
        if not statement:
            continue
        first = statement.split()[0]
        if first == "module":
            modules += 1
            continue
        if first in KEYWORDS or first.startswith("`"):
            continue
        match = re.match(r"([A-Za-z_][\w$]*)\s*(?:#\s*\(.*?\)\s*)?([A-Za-z_][\w$]*|ESCAPED)\s*(\[[^\]]*\]\s*)?\(", statement, re.S)
        if not match:
            raise Unreadable(f"{path}: cannot read '{statement[:60]}'")
        masters.append(match.group(1))
    if modules == 0:
        raise Unreadable(f"{path} holds no module")
    return masters


# COUNT
def main():
    parser = argparse.ArgumentParser(description="Holds the share of SLVT standard cells to its limit.")
    parser.add_argument("netlist", help="placed or routed DEF, or a Verilog netlist")
    parser.add_argument("--limit", type=float, default=LIMIT, help="largest SLVT share (default 0.28)")
    args = parser.parse_args()

    try:
        if re.search(r"\.def$", args.netlist):
            masters = masters_from_def(args.netlist)
        else:
            masters = masters_from_verilog(args.netlist)
    except (OSError, Unreadable) as error:
        print(f"FAIL slvt: cannot read the netlist ({error})")
        return 1

    counts = Counter()
    physical = 0
    other = 0
    for master in masters:
        match = CELL.match(master)
        if not match:
            other += 1
        elif PHYSICAL.match(master):
            physical += 1
        else:
            counts[match.group(2)] += 1
    total = sum(counts.values())
    if total == 0:
        print(f"FAIL slvt: no standard cells in {args.netlist}")
        return 1

    share = counts["SL"] / total
    flavours = ", ".join(f"_{f} {counts[f]}" for f in FLAVOURS)
    print(f"cells {total} ({flavours}); not counted: {physical} tap, fill and decap cells, {other} macros")
    passed = share <= args.limit
    print(f"{'PASS' if passed else 'FAIL'} slvt: {100 * share:.2f}% of cells are SLVT, limit {100 * args.limit:.0f}%")
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
