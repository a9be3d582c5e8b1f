#!/usr/bin/env python3
import argparse
import os
import re
import subprocess
import sys

MODES = ("func", "shift")
CORNERS = ("ss", "tt", "ff")
TIMEOUT = 900
MESSAGE = re.compile(r"\s*(\[?(WARNING|ERROR)|Warning|Error|FAIL)")
PHYSICAL_ONLY = re.compile(r"^Warning 198: .* module (DECAP|FILLER|TAPCELL)\w*_ASAP7_75t_\w+ not found\. Creating black box")
# Words that tie a file to this machine: another file read at run time, an
# environment variable, or an absolute or home path.
MACHINE_BOUND = [
    (re.compile(r"^\s*(source|read_sdc|include|read_liberty|read_verilog|exec|open)\b", re.M), "reads another file"),
    (re.compile(r"\$(::)?env\b|\$\{?(PDK_ROOT|FLOW_HOME|HOME)\b"), "reads the environment"),
    (re.compile(r"(?:^|[\s{\"\[])(?:~/|/(?:opt|work|var|home|tmp|usr|root|etc|mnt|srv|scratch)/)"), "holds a path"),
]


def machine_bound(text):
    found = []
    for number, line in enumerate(text.splitlines(), 1):
        if line.lstrip().startswith("#"):
            continue
        for pattern, what in MACHINE_BOUND:
            if pattern.search(line):
                found.append(f"line {number} {what}: {line.strip()[:100]}")
    return found


def read_in_timer(libs, netlist, top, sdc, log):
    script = os.path.join(os.path.dirname(os.path.abspath(__file__)), "read_view.tcl")
    env = dict(os.environ, READ_LIBS=" ".join(libs), READ_VERILOG=netlist, READ_TOP=top, READ_SDC=sdc)
    try:
        with open(log, "w") as handle:
            status = subprocess.run(["sta", "-no_init", "-no_splash", "-exit", script], stdout=handle,
                                    stderr=subprocess.STDOUT, env=env, timeout=TIMEOUT).returncode
    except subprocess.TimeoutExpired:
        return [f"the timer did not finish within {TIMEOUT} s ({log})"], ""
    with open(log) as handle:
        text = handle.read()
    faults = []
    if status != 0 or "READ DONE" not in text:
        faults.append(f"the timer ended {status} before the end of its script ({log})")
    # The kit's own libraries warn about themselves, and the netlist's
    # fillers, decaps and taps have no timing view; anything else that the
    # netlist or the SDC brings is a fault.
    after = text.split("LIBRARIES READ", 1)[-1]
    netlist_part, _, sdc_part = after.partition("NETLIST READ")
    messages = [line for line in netlist_part.splitlines()
                if MESSAGE.match(line) and not PHYSICAL_ONLY.search(line)]
    messages += [line for line in sdc_part.splitlines() if MESSAGE.match(line)]
    faults += [f"{line.strip()[:160]}" for line in messages[:20]]
    if len(messages) > 20:
        faults.append(f"and {len(messages) - 20} more messages ({log})")
    note = next((line for line in text.splitlines() if line.startswith("NOTE read view:")), "")
    return faults, note


def main():
    parser = argparse.ArgumentParser(description="Reads each mode's hand-off SDC on the hand-off netlist.")
    parser.add_argument("--views", required=True)
    parser.add_argument("--libs", required=True, help="Liberty files of one corner")
    parser.add_argument("--work", required=True)
    parser.add_argument("--top", default="havelock_tdr")
    args = parser.parse_args()

    os.makedirs(args.work, exist_ok=True)
    netlist = os.path.join(args.views, f"{args.top}.v")
    failed = False
    # Each mode's file for all corners, and its file for each corner.
    for mode in [name for base in MODES for name in (base, *(f"{base}_{corner}" for corner in CORNERS))]:
        sdc = os.path.join(args.views, f"{args.top}_{mode}.sdc")
        try:
            with open(sdc) as handle:
                text = handle.read()
        except OSError as error:
            print(f"FAIL view sdc {mode}: {error}")
            failed = True
            continue
        faults = machine_bound(text)
        if not re.search(r"^\s*create_clock\b", text, re.M):
            faults.append("creates no clock")
        timer_faults, note = read_in_timer(args.libs.split(), netlist, args.top, sdc, os.path.join(args.work, f"sdc_{mode}.log"))
        faults += timer_faults
        for fault in faults:
            print(f"FAIL view sdc {mode}: {fault}")
        if faults:
            failed = True
        else:
            count = sum(1 for line in text.splitlines() if line.strip() and not line.lstrip().startswith("#"))
            print(f"PASS view sdc {mode}: {count} lines stand alone and read on the netlist with no message; "
                  f"{note.removeprefix('NOTE read view: ')}")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
