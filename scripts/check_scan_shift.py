#!/usr/bin/env python3
import argparse
import glob
import gzip
import os
import re
import subprocess
import sys
import time

CHAINS = 16
PHYSICAL = re.compile(r"^(TAPCELL|FILLER\w*|DECAP\w*)_ASAP7_75t_(L|R|SL)$")
TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*(?:\[\d+\])?|\d+'[bBdDhH][0-9a-fA-FxXzZ_]+|\d+|[(){}.,=;]|\S")
NET = re.compile(r"\\\S+|[A-Za-z_][\w$]*(?:\[\d+\])?")
BUILD_SECONDS = 900
RUN_SECONDS = 300


class Unreadable(Exception):
    pass


# CELL MODELS
# Each cell is written from its Liberty functions. The reset synchronizers'
# clear and preset are asynchronous, and clear wins when both are asserted.
def expression(text):
    tokens = re.findall(r"[A-Za-z_]\w*|[01]|[!*+&|^()]|\S", text)
    words = {"!": "~", "*": "&", "+": "|", "0": "1'b0", "1": "1'b1"}
    for token in tokens:
        if not re.fullmatch(r"[A-Za-z_]\w*|[01!*+&|^()]", token):
            raise Unreadable(f"Liberty function '{text}'")
    joined = " ".join(words.get(token, token) for token in tokens)
    return joined.replace("~ ", "~").replace("( ", "(").replace(" )", ")")


def liberty_cells(paths, wanted):
    cells = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            text = handle.read()
        starts = [(m.start(), m.group(1)) for m in re.finditer(r"^\s*cell\s*\(\s*\"?(\w+)\"?\s*\)", text, re.M)]
        for index, (start, name) in enumerate(starts):
            if name in wanted and name not in cells:
                stop = starts[index + 1][0] if index + 1 < len(starts) else len(text)
                cells[name] = text[start:stop]
    return cells


def cell_model(name, text):
    names = []
    ports = []
    lines = []
    for pin in re.finditer(r"^\s*pin\s*\(\s*\"?(\w+)\"?\s*\)\s*\{(.*?)(?=^\s*pin\s*\(|\Z)", text, re.S | re.M):
        direction = re.search(r"^\s*direction\s*:\s*(\w+)", pin.group(2), re.M)
        function = re.search(r"^\s*function\s*:\s*\"([^\"]*)\"", pin.group(2), re.M)
        if direction is None or direction.group(1) not in ("input", "output"):
            continue
        names.append(pin.group(1))
        ports.append(f"  {direction.group(1)} {pin.group(1)};")
        if direction.group(1) == "output":
            if function is None:
                raise Unreadable(f"output {pin.group(1)} of {name} has no function")
            lines.append(f"  assign {pin.group(1)} = {expression(function.group(1))};")
    if re.search(r"^\s*statetable\b", text, re.M):
        raise Unreadable(f"{name} is a state table, which needs a model of its own")

    for group in re.finditer(r"^\s*(ff|latch)\s*\(\s*\"?(\w+)\"?\s*,\s*\"?(\w+)\"?\s*\)\s*\{([^}]*)\}", text, re.M):
        kind, state, inverse, body = group.groups()
        attributes = dict(re.findall(r"(\w+)\s*:\s*\"?([^\";]*)\"?\s*;", body))
        lines.insert(0, f"  reg {state};\n  wire {inverse} = ~{state};")
        if kind == "latch":
            lines.append(f"  always_latch begin\n    if ({expression(attributes['enable'])}) begin\n"
                         f"      {state} = {expression(attributes['data_in'])};\n    end\n  end")
            continue
        clock = re.fullmatch(r"\s*(!?)\s*(\w+)\s*", attributes["clocked_on"])
        if clock is None:
            raise Unreadable(f"clock of {name}: {attributes['clocked_on']}")
        events = [f"{'negedge' if clock.group(1) else 'posedge'} {clock.group(2)}"]
        steps = []
        for control, value in (("clear", "1'b0"), ("preset", "1'b1")):
            if control in attributes:
                lines.append(f"  wire {control} = {expression(attributes[control])};")
                events.append(f"posedge {control}")
                steps.append(f"if ({control}) {state} <= {value};")
        steps.append(f"{state} <= {expression(attributes['next_state'])};")
        lines.append(f"  always @({' or '.join(events)}) begin\n    " + "\n    else ".join(steps) + "\n  end")

    if not ports:
        raise Unreadable(f"{name} has no pins in its Liberty")
    return "\n".join([f"module {name} ({', '.join(names)});"] + ports + lines + ["endmodule"])


def write_models(path, masters, libraries, own_models):
    wanted = {master for master in masters if master not in own_models and not PHYSICAL.match(master)}
    cells = liberty_cells(libraries, wanted)
    missing = sorted(wanted - cells.keys())
    if missing:
        raise Unreadable(f"no Liberty or model for {', '.join(missing[:5])}")
    models = [cell_model(name, cells[name]) for name in sorted(cells)]
    models += [f"module {master};\nendmodule" for master in sorted(masters) if PHYSICAL.match(master)]
    with open(path, "w") as handle:
        handle.write("\n\n".join(models) + "\n")
    outputs = {}
    repeaters = {}
    for model in models:
        name = re.match(r"module (\w+)", model).group(1)
        outputs[name] = set(re.findall(r"^  output (\w+);", model, re.M))
        # A cell whose output copies or inverts one input can sit in a chain.
        repeater = re.findall(r"^  assign (\w+) = (~?)([A-Za-z_]\w*);$", model, re.M)
        if len(outputs[name]) == 1 and len(repeater) == 1:
            repeaters[name] = (repeater[0][0], repeater[0][2], repeater[0][1] == "~")
    return outputs, repeaters


def own_outputs(paths):
    outputs = {}
    for path in paths:
        with open(path) as handle:
            text = handle.read()
        for module in re.finditer(r"^\s*module\s+(\w+)(.*?)^\s*endmodule", text, re.S | re.M):
            found = re.findall(r"\boutput\s+(?:logic|wire|reg)?\s*(?:\[[^\]]*\]\s*)?(\w+)", module.group(2))
            outputs[module.group(1)] = set(found)
    return outputs


# NETLIST
def name_of(token):
    return token[1:] if token.startswith("\\") else token


def read_netlist(path):
    with open(path) as handle:
        text = handle.read()
    # Comments are blanked rather than cut, so that offsets stay those of the file.
    text = re.sub(r"/\*.*?\*/|//[^\n]*", lambda match: " " * len(match.group(0)), text, flags=re.S)
    instances = {}
    aliases = {}
    tokens = []
    start = 0
    for match in TOKEN.finditer(text):
        if not tokens:
            start = match.start()
        if match.group(0) != ";":
            tokens.append(match.group(0))
            continue
        read_statement(tokens, (start, match.end()), instances, aliases)
        tokens = []
    if not instances:
        raise Unreadable(f"{path} holds no instances")
    return text, instances, aliases


def read_statement(tokens, span, instances, aliases):
    if tokens and tokens[0] == "endmodule":
        tokens = tokens[1:]
    if not tokens or tokens[0] in ("module", "input", "output", "inout", "wire", "supply0", "supply1"):
        return
    if tokens[0] == "assign":
        if len(tokens) != 4 or tokens[2] != "=":
            raise Unreadable(f"assignment {' '.join(tokens)[:60]}")
        aliases[name_of(tokens[1])] = name_of(tokens[3])
        return
    if len(tokens) < 4 or tokens[2] != "(" or tokens[-1] != ")":
        raise Unreadable(f"statement {' '.join(tokens)[:60]}")
    master, name = tokens[0], name_of(tokens[1])
    connections = {}
    at = 3
    while at < len(tokens) - 1:
        if tokens[at] == ",":
            at += 1
            continue
        if tokens[at] != "." or tokens[at + 2] != "(":
            raise Unreadable(f"connection of {name}: {' '.join(tokens[at:at + 5])}")
        close = tokens.index(")", at + 3)
        connections[tokens[at + 1]] = [name_of(t) for t in tokens[at + 3:close] if NET.fullmatch(t)]
        at = close + 1
    instances[name] = (master, connections, span)


def single(connections, pin):
    nets = connections.get(pin, [])
    return nets[0] if len(nets) == 1 else None


# CHAINS
# Each chain is followed back from its scan output through buffers,
# inverters (clock cells too, which the repair may use), the lockup latch and
# the scan flops to a scan input.
def trace(instances, aliases, outputs, repeaters):
    drivers = {}
    for name, (master, connections, _) in instances.items():
        for pin, nets in connections.items():
            if pin in outputs.get(master, ()) and len(nets) == 1:
                drivers[nets[0]] = (name, master, pin)

    chains = []
    problems = []
    for chain in range(CHAINS):
        net = f"scan_out[{chain}]"
        flops = 0
        inversions = 0
        steps = 0
        source = None
        while steps <= len(instances):
            steps += 1
            match = re.match(r"^scan_in\[(\d+)\]$", net)
            if match:
                source = int(match.group(1))
                break
            if net not in drivers and net in aliases:
                net = aliases[net]
                continue
            if net not in drivers:
                problems.append(f"scan_out[{chain}] ends at net {net}, which no cell drives, after {flops} flops")
                break
            name, master, pin = drivers[net]
            connections = instances[name][1]
            if master.startswith("SDFH") and pin == "QN":
                flops += 1
                inversions += 1
                net = single(connections, "SI")
            elif master.startswith("DLL") and pin == "Q":
                net = single(connections, "D")
            elif master in repeaters and pin == repeaters[master][0]:
                inversions += repeaters[master][2]
                net = single(connections, repeaters[master][1])
            else:
                problems.append(f"scan_out[{chain}] passes through {name} ({master}) after {flops} flops")
                break
            if net is None:
                problems.append(f"scan_out[{chain}] reaches an open or tied input of {name} after {flops} flops")
                break
        else:
            problems.append(f"scan_out[{chain}] loops")
        chains.append((source, flops, inversions % 2 == 1))
    return chains, problems


# SHIFT CONE
# With scan_en at 1 a scan flop loads SI, so the logic that reaches only D
# inputs cannot reach a scan output. The simulation keeps every scan flop and
# every cell that reaches a scan output or a scan flop's CLK, SE or SI.
def shift_cone(instances, aliases, outputs):
    drivers = {}
    for name, (master, connections, _) in instances.items():
        for pin, nets in connections.items():
            if pin in outputs.get(master, ()):
                for net in nets:
                    drivers.setdefault(net, []).append(name)

    keep = set()
    pending = [f"scan_out[{chain}]" for chain in range(CHAINS)]
    for name, (master, connections, _) in instances.items():
        if master.startswith("SDFH"):
            keep.add(name)
            for pin in ("CLK", "SE", "SI"):
                pending += connections.get(pin, [])
    seen = set()
    while pending:
        net = pending.pop()
        if net in seen:
            continue
        seen.add(net)
        if net in aliases:
            pending.append(aliases[net])
        for name in drivers.get(net, []):
            if name in keep:
                continue
            keep.add(name)
            master, connections, _ = instances[name]
            for pin, nets in connections.items():
                if pin not in outputs.get(master, ()):
                    pending += nets
    return keep


def write_cone(path, text, instances, keep):
    dropped = sorted(span for name, (_, _, span) in instances.items() if name not in keep)
    pieces = []
    at = 0
    for start, end in dropped:
        pieces.append(text[at:start])
        at = end
    pieces.append(text[at:])
    with open(path, "w") as handle:
        handle.write("".join(pieces))


# SIMULATION
def run(command, seconds, log):
    with open(log, "w") as handle:
        try:
            result = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, timeout=seconds)
        except subprocess.TimeoutExpired:
            return None
    return result.returncode


def main():
    parser = argparse.ArgumentParser(description="Shifts a pattern through every scan chain of a placed or routed netlist.")
    parser.add_argument("--netlist", required=True, help="Verilog netlist written from the DEF")
    parser.add_argument("--liberty", nargs="+", required=True, help="the cells' Liberty files at one corner")
    parser.add_argument("--work", default="build/scan", help="folder for the models, the build and the logs")
    parser.add_argument("--bench", default="tb/tdr_scan_tb.sv")
    parser.add_argument("--models", default="sim", help="folder of the macro and clock gate models")
    parser.add_argument("--jobs", type=int, default=2)
    args = parser.parse_args()
    os.makedirs(args.work, exist_ok=True)
    started = time.time()

    # MODELS AND NETLIST
    try:
        text, instances, aliases = read_netlist(args.netlist)
        own = sorted(glob.glob(os.path.join(args.models, "*.sv")))
        outputs = own_outputs(own)
        masters = {master for master, _, _ in instances.values()}
        models = os.path.join(args.work, "cells.v")
        cell_outputs, repeaters = write_models(models, masters, args.liberty, set(outputs))
        outputs.update(cell_outputs)
    except (OSError, Unreadable, ValueError, IndexError, KeyError) as error:
        print(f"FAIL scan shift: cannot read the inputs ({error})")
        return 1

    # TRACE
    chains, problems = trace(instances, aliases, outputs, repeaters)
    scan_flops = sum(1 for master, _, _ in instances.values() if master.startswith("SDFH"))
    stitched = sum(flops for _, flops, _ in chains)
    sources = sorted(source for source, _, _ in chains if source is not None)
    for problem in problems:
        print(f"FAIL scan trace: {problem}")
    if not problems and sources != list(range(CHAINS)):
        print(f"FAIL scan trace: the scan outputs come from scan inputs {sources}")
    if problems or sources != list(range(CHAINS)):
        return 1
    print(f"{'PASS' if stitched == scan_flops else 'FAIL'} scan trace: {CHAINS} chains of "
          f"{min(f for _, f, _ in chains)} to {max(f for _, f, _ in chains)} flops hold {stitched} of {scan_flops} scan flops")
    if stitched != scan_flops:
        return 1

    table = os.path.join(args.work, "chains.hex")
    with open(table, "w") as handle:
        for source, flops, inverted in chains:
            handle.write(f"{(inverted << 24) | (source << 16) | flops:08x}\n")
    keep = shift_cone(instances, aliases, outputs)
    cone = os.path.join(args.work, "shift_netlist.v")
    write_cone(cone, text, instances, keep)
    print(f"NOTE scan shift: {len(keep)} of {len(instances)} cells can reach a scan output while shifting and are simulated")

    # BUILD AND RUN
    objects = os.path.join(args.work, "obj")
    build = ["verilator", "--binary", "--timing", "-Wno-fatal", "-Wno-lint", "-Wno-style", "--timescale", "1ns/1ps",
             "-j", str(args.jobs), "--Mdir", objects, "--top-module", "tdr_scan_tb", "-o", "scan_tb",
             models] + own + [cone, args.bench]
    status = run(build, BUILD_SECONDS, os.path.join(args.work, "build.log"))
    if status != 0:
        reason = f"no build within {BUILD_SECONDS} s" if status is None else f"the build failed, see {args.work}/build.log"
        print(f"FAIL scan shift: {reason}")
        return 1
    built = time.time()

    log = os.path.join(args.work, "shift.log")
    status = run([os.path.join(objects, "scan_tb"), f"+chains={table}"], RUN_SECONDS, log)
    with open(log) as handle:
        lines = [line.rstrip() for line in handle if re.match(r"^(PASS|FAIL|SCAN)", line)]
    for line in lines:
        print(line)
    verdict = next((line for line in lines if line.startswith("SCAN ")), None)
    if status is None or verdict is None:
        print(f"FAIL scan shift: no verdict{f' within {RUN_SECONDS} s' if status is None else ''}, see {log}")
        return 1
    print(f"NOTE scan shift: build {built - started:.0f} s, shift {time.time() - built:.0f} s")
    return 0 if status == 0 and verdict.startswith("SCAN PASS") else 1


if __name__ == "__main__":
    sys.exit(main())
