#!/usr/bin/env python3
import argparse
import os
import re
import subprocess
import sys

CORNERS = ("ss", "tt", "ff")
TIMEOUT = 300
MESSAGE = re.compile(r"\s*(\[?(WARNING|ERROR)|Warning|Error|FAIL)")
SETUP = {"setup_rising", "setup_falling", "recovery_rising", "recovery_falling"}
HOLD = {"hold_rising", "hold_falling", "removal_rising", "removal_falling"}
LAUNCH = {"rising_edge", "falling_edge"}
CLOCK = {"min_pulse_width", "minimum_period", "max_clock_tree_path", "min_clock_tree_path"}


class Unreadable(Exception):
    pass


# LIBERTY
def groups(text, start=0, end=None):
    # Yields (kind, name, body) for each group directly inside text[start:end].
    end = len(text) if end is None else end
    at = start
    pattern = re.compile(r'(\w+)\s*\(\s*"?([^")]*)"?\s*\)\s*\{|[{}]')
    while True:
        match = pattern.search(text, at, end)
        if not match:
            return
        if match.group(0) == "}":
            raise Unreadable(f"unbalanced '}}' at offset {match.start()}")
        if match.group(0) == "{":
            raise Unreadable(f"unnamed group at offset {match.start()}")
        depth = 1
        scan = match.end()
        while depth:
            brace = re.compile(r"[{}]").search(text, scan, end)
            if not brace:
                raise Unreadable(f"group {match.group(1)}({match.group(2)}) is not closed")
            depth += 1 if brace.group(0) == "{" else -1
            scan = brace.end()
        yield match.group(1), match.group(2), (match.end(), scan - 1)
        at = scan


def read_liberty(path, cell_name):
    with open(path) as handle:
        text = handle.read()
    text = re.sub(r"/\*.*?\*/", lambda m: " " * len(m.group(0)), text, flags=re.S)
    text = text.replace("\\\n", "  ")
    library = next(groups(text), None)
    if not library or library[0] != "library":
        raise Unreadable(f"{path} holds no library group")
    cells = {name: span for kind, name, span in groups(text, *library[2]) if kind == "cell"}
    if cell_name not in cells:
        raise Unreadable(f"{path} has no cell {cell_name}")
    pins = {}

    def take(span):
        for kind, name, inner in groups(text, *span):
            if kind == "bus":
                take(inner)
            elif kind == "pin":
                body = text[inner[0]:inner[1]]
                direction = re.search(r"^\s*direction\s*:\s*(\w+)", body, re.M)
                arcs = []
                for timing_kind, _, timing in groups(text, *inner):
                    if timing_kind != "timing":
                        continue
                    words = text[timing[0]:timing[1]]
                    kind_of = re.search(r"^\s*timing_type\s*:\s*(\w+)", words, re.M)
                    related = re.search(r'^\s*related_pin\s*:\s*"([^"]+)"', words, re.M)
                    arcs.append((kind_of.group(1) if kind_of else "combinational", related.group(1) if related else None))
                pins[name] = {"direction": direction.group(1) if direction else None, "arcs": arcs}

    take(cells[cell_name])
    return pins


# EXPECTATIONS
def ports_of(netlist, top):
    with open(netlist) as handle:
        head = handle.read(200000)
    module = re.search(rf"^module\s+{re.escape(top)}\b(.*?)^endmodule", head, re.S | re.M) or re.search(rf"^module\s+{re.escape(top)}\b(.*)", head, re.S | re.M)
    if not module:
        raise Unreadable(f"{netlist} has no module {top} near its start")
    ports = {}
    for kind, width, name in re.findall(r"^\s*(input|output|inout)\s*(?:\[(\d+):(?:\d+)\])?\s*(\w+)\s*;", module.group(1), re.M):
        if width:
            for bit in range(int(width) + 1):
                ports[f"{name}[{bit}]"] = kind
        else:
            ports[name] = kind
    if not ports:
        raise Unreadable(f"{netlist} declares no port of {top}")
    return ports


def port_names(fragment):
    return re.findall(r"get_ports\s+\{?([^}\]]+?)\}?\]", fragment)


def sdc_roles(path):
    with open(path) as handle:
        text = handle.read().replace("\\\n", " ")
    clocks = {}
    held = set()
    free_hold = set()
    for line in text.splitlines():
        if line.startswith("create_clock"):
            name = re.search(r"-name\s+(\S+)", line)
            for port in port_names(line):
                clocks[port] = name.group(1) if name else port
        elif line.startswith("set_case_analysis"):
            held.update(port_names(line))
        elif re.match(r"set_false_path\s+-hold\s+-from\b", line) and "-to" not in line and "-through" not in line:
            free_hold.update(port_names(line))
    if not clocks:
        raise Unreadable(f"{path} creates no clock on a port")
    return clocks, held, free_hold


# CHECKS
def check_arcs(pins, ports, clocks, held, free_hold):
    faults = []
    quiet = []
    for port, kind in sorted(ports.items()):
        pin = pins.get(port)
        if pin is None:
            faults.append(f"port {port} is no pin of the model")
            continue
        if pin["direction"] != kind:
            faults.append(f"pin {port} is {pin['direction']} in the model, {kind} in the netlist")
        types = {arc for arc, _ in pin["arcs"]}
        related = {clock for _, clock in pin["arcs"] if clock}
        if port in held:
            if pin["arcs"]:
                faults.append(f"pin {port} is held by case analysis but has arcs {sorted(types)}")
            quiet.append(port)
        elif port in clocks:
            if not types & CLOCK:
                faults.append(f"clock pin {port} has no pulse-width or clock-tree arc")
        elif kind == "input":
            if not types & SETUP or not related & set(clocks):
                faults.append(f"input {port} has no setup or recovery arc to a clock")
            if port not in free_hold and not types & HOLD:
                faults.append(f"input {port} has no hold or removal arc")
            if port in free_hold and types & HOLD:
                faults.append(f"input {port} has a hold arc although its hold is false")
        elif kind == "output":
            if not types & LAUNCH or not related & set(clocks):
                faults.append(f"output {port} has no clock-to-output arc")
    for pin in sorted(set(pins) - set(ports)):
        faults.append(f"pin {pin} of the model is no port of the netlist")
    return faults, quiet


def read_in_timer(lib, log):
    script = os.path.join(os.path.dirname(os.path.abspath(__file__)), "read_view.tcl")
    env = dict(os.environ, READ_LIBS=lib)
    for name in ("READ_VERILOG", "READ_TOP", "READ_SDC"):
        env.pop(name, None)
    try:
        with open(log, "w") as handle:
            status = subprocess.run(["sta", "-no_init", "-no_splash", "-exit", script], stdout=handle,
                                    stderr=subprocess.STDOUT, env=env, timeout=TIMEOUT).returncode
    except subprocess.TimeoutExpired:
        return [f"the timer did not read it within {TIMEOUT} s"]
    with open(log) as handle:
        text = handle.read()
    faults = [line.strip()[:160] for line in text.splitlines() if MESSAGE.match(line)]
    if status != 0 or "READ DONE" not in text:
        faults.append(f"the timer ended {status} before the end of its script ({log})")
    return faults


def main():
    parser = argparse.ArgumentParser(description="Checks the block's timing model of each corner.")
    parser.add_argument("--views", required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("--top", default="havelock_tdr")
    parser.add_argument("--mode", default="func", help="the mode that the models are written in")
    args = parser.parse_args()

    os.makedirs(args.work, exist_ok=True)
    try:
        ports = ports_of(os.path.join(args.views, f"{args.top}.v"), args.top)
        clocks, held, free_hold = sdc_roles(os.path.join(args.views, f"{args.top}_{args.mode}.sdc"))
    except (OSError, Unreadable) as error:
        print(f"FAIL view liberty: {error}")
        return 1

    failed = False
    for corner in CORNERS:
        lib = os.path.join(args.views, f"{args.top}_{corner}.lib")
        try:
            pins = read_liberty(lib, args.top)
        except (OSError, Unreadable) as error:
            print(f"FAIL view liberty {corner}: {error}")
            failed = True
            continue
        faults, quiet = check_arcs(pins, ports, clocks, held, free_hold)
        faults += [f"OpenSTA: {line}" for line in read_in_timer(lib, os.path.join(args.work, f"liberty_{corner}.log"))]
        for fault in faults[:30]:
            print(f"FAIL view liberty {corner}: {fault}")
        if len(faults) > 30:
            print(f"FAIL view liberty {corner}: and {len(faults) - 30} more")
        if faults:
            failed = True
            continue
        arcs = sum(len(pin["arcs"]) for pin in pins.values())
        print(f"PASS view liberty {corner}: {len(ports)} ports, {arcs} arcs, every port timed but "
              f"{', '.join(quiet) or 'none'} (held by case analysis in {args.mode}); OpenSTA reads it with no message")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
