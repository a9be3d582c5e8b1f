#!/usr/bin/env python3
import argparse
import concurrent.futures
import hashlib
import json
import os
import re
import subprocess
import sys

from check_slack import read_pending
from unhold_clock_gates import unhold_clock_gates

# A few ports of each interface, away from the resets' combinational paths
# and the scan outputs' bound.
PORTS = [
    "match_valid", "match_data[0]", "flow_sof", "flow_data[95]", "match_ready", "flow_ready",
    "prev_valid", "prev_data[40]", "out_ready", "out_valid", "out_data[0]", "out_tag[21]",
    "ring_in[0]", "ring_in[7]", "ring_out[0]", "ring_out[7]",
]
WORST_TOLERANCE = 1.0  # ps
PESSIMISM_BOUND = 12.0  # ps, the chip's budget allowance in doc/integration.rst
CORNER_ROLES = {"SS": "ss", "TT": "tt", "FF": "ff"}
PORT_DELAY = re.compile(r"^\s*set_(input|output)_delay\b")
OWN_TIMEOUT = 1800


class Unreadable(Exception):
    pass


# SIGN-OFF RUN
def signoff_figures(folder, layout_def):
    path = os.path.join(folder, "report.json")
    try:
        with open(path) as handle:
            report = json.load(handle)
    except (OSError, ValueError) as error:
        raise Unreadable(f"no sign-off report to compare with ({error}); run the sign-off command's slack check on this layout into {folder}")
    digest = sha256(layout_def)
    judged = [name for name, value in report.get("inputs", {}).items() if name.endswith("6_final.def")]
    if not judged:
        raise Unreadable(f"{path} names no 6_final.def among its inputs")
    if all(report["inputs"][name] != digest for name in judged):
        raise Unreadable(f"{path} judged another layout than {layout_def} (sha256 differs)")
    return report.get("figures", {})


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


# SDC
def clock_figures(sdc):
    periods = {}
    uncertainty = {}
    clock_of_port = {}
    for line in sdc.splitlines():
        clock = re.match(r"create_clock\s+-name\s+(\S+)\s+-period\s+([\d.]+)\s+\[get_ports \{?([^}\]]+)\}?\]", line)
        if clock:
            periods[clock.group(1)] = float(clock.group(2))
        margin = re.match(r"set_clock_uncertainty\s+-(setup|hold)\s+([\d.]+)\s+(\S+)", line)
        if margin:
            uncertainty[(margin.group(3), margin.group(1))] = float(margin.group(2))
        delay = re.match(r"set_(?:input|output)_delay\s.*-clock \[get_clocks \{(\S+)\}\].*\[get_ports \{([^}]+)\}\]\s*$", line)
        if delay:
            clock_of_port.setdefault(delay.group(2), delay.group(1))
    if not periods:
        raise Unreadable("the hand-off SDC creates no clock")
    return periods, uncertainty, clock_of_port


def port_sdc(sdc, clock_of_port, keep_objects):
    # The mode's constraints with every port delay replaced by 0 from the
    # ideal clock edge, so that a port's slack gives its figure directly.
    lines = []
    for line in sdc.splitlines():
        if PORT_DELAY.match(line):
            continue
        if not keep_objects and (re.search(r"get_(cells|pins|nets|lib_cells)\b", line) or line.startswith("current_design")):
            continue
        lines.append(line)
    if not keep_objects:
        # The model holds no cells or pins, so multi-line exceptions go too.
        lines = [line for line in "\n".join(lines).replace("\\\n", " ").splitlines()
                 if not re.search(r"get_(cells|pins|nets|lib_cells)\b", line)
                 and not re.match(r"\s*set_(max|min)_delay|\s*set_false_path|\s*set_multicycle_path", line)]
    for port in PORTS:
        if port not in clock_of_port:
            raise Unreadable(f"the hand-off SDC gives port {port} no delay")
        kind = "input" if port_direction(port) == "input" else "output"
        lines.append(f"set_{kind}_delay 0 -clock [get_clocks {{{clock_of_port[port]}}}] [get_ports {{{port}}}]")
    return "\n".join(lines) + "\n"


def port_direction(port):
    return "output" if re.match(r"(match_ready|flow_ready|prev_ready|out_valid|out_data|out_tag|ring_out|scan_out)", port) else "input"


def wrapper(netlist, folder, top):
    with open(netlist) as handle:
        head = []
        for line in handle:
            head.append(line)
            if re.match(r"\s*(wire|[A-Za-z_][\w$]*\s+\\?[\w.$\[\]\\]+\s*\()", line) and len(head) > 2:
                break
    text = "".join(head)
    declarations = re.findall(r"^\s*(input|output|inout)\s*(\[\d+:\d+\])?\s*(\w+)\s*;", text, re.M)
    if not declarations:
        raise Unreadable(f"{netlist} declares no ports of {top}")
    names = [name for _, _, name in declarations]
    lines = [f"module {top}_wrapper ({', '.join(names)});"]
    lines += [f"  {kind} {width + ' ' if width else ''}{name};" for kind, width, name in declarations]
    lines.append(f"  {top} u_block ({', '.join(f'.{name}({name})' for name in names)});")
    lines.append("endmodule")
    path = os.path.join(folder, f"{top}_wrapper.v")
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    return path


# SESSIONS
def run_session(name, folder, environment):
    log = os.path.join(folder, f"{name}.log")
    env = dict(os.environ, **environment)
    script = os.path.join(os.path.dirname(os.path.abspath(__file__)), "time_view.tcl")
    try:
        with open(log, "w") as handle:
            status = subprocess.run(["sta", "-no_init", "-no_splash", "-exit", script], stdout=handle,
                                    stderr=subprocess.STDOUT, env=env, timeout=OWN_TIMEOUT).returncode
    except subprocess.TimeoutExpired:
        raise Unreadable(f"session {name} gave no answer within {OWN_TIMEOUT} s ({log})")
    with open(log) as handle:
        text = handle.read()
    failed = re.findall(r"^FAIL .*$", text, re.M)
    if status != 0 or failed:
        raise Unreadable(f"session {name} ended {status}: {' '.join(failed) or text.strip().splitlines()[-1:]} ({log})")
    figures = {}
    for kind, *words in (line.split() for line in text.splitlines() if line.startswith(("WORST ", "PORT "))):
        key = (kind, *words[:-1])
        figures[key] = None if words[-1] == "none" else float(words[-1])
    return figures


def main():
    parser = argparse.ArgumentParser(description="Holds the hand-off views to sign-off's timing of the same layout.")
    parser.add_argument("--views", required=True)
    parser.add_argument("--def", dest="layout_def", required=True)
    parser.add_argument("--signoff", required=True, help="report folder of a sign-off run with the slack check")
    parser.add_argument("--work", required=True)
    parser.add_argument("--libs-ss", required=True)
    parser.add_argument("--libs-tt", required=True)
    parser.add_argument("--libs-ff", required=True)
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--top", default="havelock_tdr")
    parser.add_argument("--pending", default="signoff/pending")
    args = parser.parse_args()

    faults = []
    try:
        figures = signoff_figures(args.signoff, args.layout_def)
        os.makedirs(args.work, exist_ok=True)
        libs = {corner: unhold_clock_gates(getattr(args, f"libs_{corner.lower()}").split(), os.path.join(args.work, "liberty", corner))
                for corner in CORNER_ROLES}
        netlist = os.path.join(args.views, f"{args.top}.v")
        spef = os.path.join(args.views, f"{args.top}.spef")
        sdc = {}
        for mode in ("func", "shift"):
            with open(os.path.join(args.views, f"{args.top}_{mode}.sdc")) as handle:
                sdc[mode] = handle.read()
        periods, uncertainty, clock_of_port = clock_figures(sdc["func"])
        flat_sdc = os.path.join(args.work, "func_ports.sdc")
        with open(flat_sdc, "w") as handle:
            handle.write(port_sdc(sdc["func"], clock_of_port, keep_objects=True))
        model_sdc = os.path.join(args.work, "func_ports_model.sdc")
        with open(model_sdc, "w") as handle:
            handle.write(port_sdc(sdc["func"], clock_of_port, keep_objects=False))
        wrapped = wrapper(netlist, args.work, args.top)
    except (OSError, Unreadable) as error:
        print(f"FAIL view timing: {error}")
        return 1

    # Whole-block slack from the hand-off files alone, each corner with the
    # mode's constraints of that corner, and each port's slack
    # on the flat layout with sign-off's parasitics and on the model.
    sessions = {}
    for mode in ("func", "shift"):
        for corner in ("SS", "FF"):
            sessions[f"worst_{mode}_{corner}"] = {
                "TIMING_LIBS": " ".join(libs[corner]), "TIMING_VERILOG": netlist, "TIMING_TOP": args.top,
                "TIMING_SPEF": spef, "TIMING_SDC": os.path.join(args.views, f"{args.top}_{mode}_{corner.lower()}.sdc"),
            }
    for corner, role in CORNER_ROLES.items():
        sessions[f"flat_{corner}"] = {
            "TIMING_LIBS": " ".join(libs[corner]), "TIMING_VERILOG": netlist, "TIMING_TOP": args.top,
            "TIMING_SPEF": os.path.join(args.signoff, "parasitics", f"{corner}.spef"), "TIMING_SDC": flat_sdc,
            "TIMING_PORTS": " ".join(PORTS),
        }
        sessions[f"model_{corner}"] = {
            "TIMING_LIBS": " ".join(libs[corner] + [os.path.join(args.views, f"{args.top}_{role}.lib")]),
            "TIMING_VERILOG": wrapped, "TIMING_TOP": f"{args.top}_wrapper", "TIMING_SPEF": "",
            "TIMING_SDC": model_sdc, "TIMING_PORTS": " ".join(PORTS),
        }
    results = {}
    with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
        futures = {pool.submit(run_session, name, args.work, environment): name for name, environment in sessions.items()}
        for future in concurrent.futures.as_completed(futures):
            name = futures[future]
            try:
                results[name] = future.result()
            except (OSError, Unreadable) as error:
                faults.append(str(error))
    if faults:
        for fault in faults:
            print(f"FAIL view timing: {fault}")
        return 1

    # WORST SLACK
    for mode in ("func", "shift"):
        for corner in ("SS", "FF"):
            for check, side in (("setup", "max"), ("hold", "min")):
                key = f"{check}_slack_{mode}_{corner}_ns"
                if key not in figures:
                    faults.append(f"sign-off's report has no figure {key}")
                    continue
                theirs = figures[key] * 1000.0
                ours = results[f"worst_{mode}_{corner}"].get(("WORST", side))
                line = f"{check} {mode} {corner}: hand-off files {ours:+.2f} ps, sign-off {theirs:+.2f} ps"
                if ours is None or abs(ours - theirs) > WORST_TOLERANCE:
                    faults.append(f"{line}, more than {WORST_TOLERANCE:g} ps apart")
                else:
                    print(f"PASS view timing: {line}")

    # PORT FIGURES
    # A model may be pessimistic up to the bound and never optimistic. A miss
    # may stand open under its pending row; every other fault fails.
    model_faults = []
    # Setup is the period less uncertainty less slack, hold the negative slack
    # less uncertainty; on outputs these are the latest and earliest arrival.
    # Either way a model slack above the flat one is optimistic.
    for corner in CORNER_ROLES:
        flat = results[f"flat_{corner}"]
        model = results[f"model_{corner}"]
        largest = 0.0
        for port in PORTS:
            clock = clock_of_port[port]
            for check in ("setup", "hold"):
                theirs = flat.get(("PORT", port, check))
                ours = model.get(("PORT", port, check))
                if theirs is None or ours is None:
                    faults.append(f"{corner} {port} {check}: no path on the {'flat layout' if theirs is None else 'model'}")
                    continue
                if check == "setup":
                    figure = lambda slack: periods[clock] - uncertainty.get((clock, "setup"), 0.0) - slack
                else:
                    figure = lambda slack: -slack - uncertainty.get((clock, "hold"), 0.0)
                if port_direction(port) == "output":
                    name = "latest output" if check == "setup" else "earliest output"
                    if check == "hold":
                        figure = lambda slack: slack + uncertainty.get((clock, "hold"), 0.0)
                else:
                    name = check
                pessimism = theirs - ours
                largest = max(largest, pessimism)
                line = f"{corner} {port} {name}: model {figure(ours):.2f} ps, flat {figure(theirs):.2f} ps"
                if pessimism < 0.0:
                    model_faults.append(f"{line}, {-pessimism:.2f} ps optimistic")
                elif pessimism > PESSIMISM_BOUND:
                    model_faults.append(f"{line}, {pessimism:.2f} ps pessimistic (at most {PESSIMISM_BOUND:g})")
        print(f"NOTE view timing: {corner} model against sign-off on {len(PORTS)} ports, at most {largest:.2f} ps pessimistic")

    listed = "view_model_ports" in read_pending(args.pending) if os.path.exists(args.pending) else False
    for fault in model_faults:
        print(f"{'OPEN' if listed else 'FAIL'} view timing: {fault}")
    if model_faults and not listed:
        faults.append("model misses not listed in signoff/pending as view_model_ports")
    if not model_faults and listed:
        faults.append(f"no port's model is optimistic or over {PESSIMISM_BOUND:g} ps pessimistic, so the pending row view_model_ports must go")
    for fault in faults:
        print(f"FAIL view timing: {fault}")
    if faults:
        return 1
    if model_faults:
        print(f"OPEN view timing: whole-block slack within {WORST_TOLERANCE:g} ps; {len(model_faults)} model figures "
              f"optimistic or over {PESSIMISM_BOUND:g} ps pessimistic, listed in signoff/pending")
        return 0
    print(f"PASS view timing: whole-block slack within {WORST_TOLERANCE:g} ps, and {len(PORTS)} ports' models "
          f"never optimistic and at most {PESSIMISM_BOUND:g} ps pessimistic against sign-off at SS, TT and FF")
    return 0


if __name__ == "__main__":
    sys.exit(main())
