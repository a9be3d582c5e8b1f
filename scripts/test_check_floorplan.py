#!/usr/bin/env python3
import argparse
import os
import re
import subprocess
import sys
import tempfile

ROOT = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..")
CASE = os.path.join(ROOT, "tests", "cases", "floorplan")


# PLANTS
def after(anchor, addition):
    def edit(text):
        if anchor not in text:
            raise ValueError(f"'{anchor.strip()}' is not in the case")
        return text.replace(anchor, anchor + addition, 1)
    return edit


def components(lines):
    def edit(text):
        count = int(re.search(r"^COMPONENTS (\d+) ;", text, re.M).group(1))
        text = re.sub(r"^COMPONENTS \d+ ;\n", f"COMPONENTS {count + len(lines)} ;\n", text, flags=re.M)
        return text.replace("END COMPONENTS\n", "".join(lines) + "END COMPONENTS\n", 1)
    return edit


def row_of(master, count, source=""):
    # Rows of cells below the monitor's halo.
    step = {"DECAPx10_ASAP7_75t_R": 2160, "AND2x2_ASAP7_75t_R": 324}[master]
    return [f"    - planted_{index} {master}{source} + PLACED ( {4000 + step * (index % 20)} {4050 + 270 * (index // 20)} ) N ;\n"
            for index in range(count)]


INV_ROUTE = "      + ROUTED M2 ( 46500 12000 ) ( 50500 * )\n"
COUNT_ROUTE = "      + ROUTED M5 ( 26972 30948 ) ( * 36400 )\n"
MATCH_ROUTE = "      + ROUTED M4 ( 42 25000 ) ( 10000 * )\n"

# Each case: name, edit of the routed DEF, and the items it must give, each
# as label, verdict and a pattern that the detail must hold. UNCHANGED asks
# for the detail of the case as routed, less the fill and decap left out.
UNCHANGED = None
LEFT_OUT = re.compile(r", \d+ um2 of fill and decap left out")

CASES = [
    ("as routed", None, [
        ("monitor keep-out", "PASS", r"no signal wire or via"),
        ("signal layers", "PASS", r""),
        ("utilization", "FAIL", r"^12\.48% .* 0 um2 of fill and decap left out"),
    ]),
    ("wire across the body", after(INV_ROUTE, "      NEW M3 ( 30000 10000 ) ( * 40000 )\n"), [
        ("monitor keep-out", "FAIL", r"^1 signal nets .*n_inv \(M3\)"),
    ]),
    ("via in the body", after(COUNT_ROUTE, "      NEW M3 ( 30000 20000 ) VIA34\n"), [
        ("monitor keep-out", "FAIL", r"^1 signal nets .*n_count0 \(VIA34\)"),
    ]),
    ("own wire along the pin row, off its pin", after(COUNT_ROUTE, "      NEW M4 ( 26972 30948 ) ( 30000 * )\n"), [
        ("monitor keep-out", "FAIL", r"^1 signal nets .*n_count0 \(M4\)"),
    ]),
    ("wire on M8", after(MATCH_ROUTE, "      NEW M8 ( 10000 40000 ) ( 20000 * )\n"), [
        ("signal layers", "FAIL", r"M8"),
        ("monitor keep-out", "PASS", r"no signal wire or via"),
    ]),
    ("via in no LEF", after(INV_ROUTE, "      NEW M2 ( 46500 12000 ) VIA_NONE\n"), [
        ("wiring", "FAIL", r"VIA_NONE"),
        ("monitor keep-out", "FAIL", r"not judged"),
        ("signal layers", "FAIL", r"not judged"),
    ]),
    ("fill and decap only", components(row_of("DECAPx10_ASAP7_75t_R", 200, " + SOURCE DIST")), [
        ("utilization", "FAIL", UNCHANGED),
        ("utilization", "FAIL", r"[1-9]\d+ um2 of fill and decap left out"),
    ]),
    ("logic cells added", components(row_of("AND2x2_ASAP7_75t_R", 200)), [
        ("utilization", "FAIL", r"^13\.16% "),
    ]),
]


# RUN
def run(script, def_file):
    command = [sys.executable, script, "--def", def_file, "--config", os.path.join(CASE, "settings.mk"),
               "--lef", os.path.join(ROOT, "views", "aging_monitor.lef")]
    result = subprocess.run(command, capture_output=True, text=True, timeout=300)
    items = {}
    for line in result.stdout.splitlines():
        match = re.match(r"(PASS|FAIL) ([^:]+): (.*)$", line)
        if match:
            items[match.group(2)] = (match.group(1), match.group(3))
    if result.returncode not in (0, 1) or not items:
        raise RuntimeError(f"the check ended with {result.returncode}: {result.stderr.strip()[-300:]}")
    return items


def main():
    parser = argparse.ArgumentParser(description="Runs the floorplan check on a routed case and on plants in it.")
    parser.add_argument("--script", default=os.path.join(ROOT, "scripts", "check_floorplan.py"), help="check to run")
    args = parser.parse_args()

    with open(os.path.join(CASE, "routed.def")) as handle:
        routed = handle.read()

    misses = 0
    clean = None
    with tempfile.TemporaryDirectory() as folder:
        for name, edit, wanted in CASES:
            def_file = os.path.join(folder, "case.def")
            try:
                with open(def_file, "w") as handle:
                    handle.write(edit(routed) if edit else routed)
                items = run(args.script, def_file)
            except (OSError, ValueError, RuntimeError, subprocess.TimeoutExpired) as error:
                print(f"FAIL {name}: {error}")
                misses += 1
                continue
            if clean is None:
                clean = items

            wrong = []
            for label, verdict, pattern in wanted:
                got = items.get(label)
                if got is None:
                    wrong.append(f"no {label} item")
                elif got[0] != verdict:
                    wrong.append(f"{label} {got[0]}, not {verdict} ({got[1]})")
                elif pattern is UNCHANGED and LEFT_OUT.sub("", got[1]) != LEFT_OUT.sub("", clean.get(label, ("", ""))[1]):
                    wrong.append(f"{label} moved to '{got[1]}'")
                elif pattern is not UNCHANGED and not re.search(pattern, got[1]):
                    wrong.append(f"{label} reads '{got[1]}'")
            print(f"{'FAIL' if wrong else 'PASS'} {name}: " + ("; ".join(wrong) if wrong else
                  ", ".join(f"{label} {items[label][0]}" for label, _, _ in wanted)))
            misses += bool(wrong)

    print(f"{len(CASES) - misses} passed, {misses} failed")
    return 1 if misses else 0


if __name__ == "__main__":
    sys.exit(main())
