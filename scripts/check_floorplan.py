#!/usr/bin/env python3
import argparse
import os
import re
import sys
from collections import defaultdict

from check_monitor import Unreadable, keepout_crossings
from check_monitor import read_def as read_wiring
from check_monitor import read_lef as read_layers

UTILIZATION = 0.66
UTILIZATION_TOLERANCE = 0.01
ASPECT_RANGE = (1.0, 1.3)
MONITOR_MASTER = "aging_monitor"
MONITOR_EDGE_DISTANCE = 40.0
MONITOR_HALO = 5.0
CHAINS = 16
CHAIN_BALANCE = 0.02
TOP_SIGNAL_LAYER = 7
ALLOWED_ORIENTS = {"N", "FN"}  # R0 and MY

PIN_SIDES = [
    (r"^(match|flow)_", "west"),
    (r"^(prev|out)_", "east"),
    (r"^ring_", "north"),
    (r"^(core_clk|core_rst_n|scan_en|test_mode|scan_in|scan_out)(\[|$)", "south"),
]

SCAN_INPUT = {"SDFH": "SI", "DLL": "D"}
SCAN_OUTPUT = {"SDFH": "QN", "DLL": "Q"}


# SETTINGS
def read_config(path):
    settings = {}
    with open(path) as handle:
        for line in handle:
            match = re.match(r"\s*(?:export\s+)?([A-Z_0-9]+)\s*[:?]?=\s*(.*)$", line)
            if match:
                settings[match.group(1)] = match.group(2).strip()
    return settings


# LEF
def read_lef(paths):
    macros = {}
    for path in paths:
        with open(path) as handle:
            text = handle.read()
        for block in re.finditer(r"^MACRO\s+(\S+)(.*?)^END\s+\1\b", text, re.S | re.M):
            name, body = block.group(1), block.group(2)
            size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body)
            kind = re.search(r"^\s*CLASS\s+([A-Z ]+?)\s*;", body, re.M)
            macros[name] = {
                "size": (float(size.group(1)), float(size.group(2))) if size else (0.0, 0.0),
                "class": kind.group(1) if kind else "",
            }
    return macros


# DEF
def sections(text):
    found = {}
    for match in re.finditer(r"^(COMPONENTS|PINS|NETS|BLOCKAGES|SPECIALNETS)\s+\d+\s*;(.*?)^END\s+\1", text, re.S | re.M):
        found[match.group(1)] = match.group(2)
    return found


def statements(body):
    return [s.strip() for s in re.split(r";\s*\n", body) if s.strip().startswith("-")]


def read_def(path):
    with open(path) as handle:
        text = handle.read()
    units = float(re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text).group(1))
    die = [float(v) / units for v in re.search(r"DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", text).groups()]
    parts = sections(text)

    components = {}
    for statement in statements(parts.get("COMPONENTS", "")):
        head = statement.split()
        place = re.search(r"\+\s*(PLACED|FIXED|FIRM|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\S+)", statement)
        source = re.search(r"\+\s*SOURCE\s+(\S+)", statement)
        components[head[1]] = {
            "master": head[2],
            "placed": place is not None,
            "location": (float(place.group(2)) / units, float(place.group(3)) / units) if place else None,
            "orient": place.group(4) if place else None,
            "source": source.group(1) if source else "NETLIST",
        }

    pins = {}
    for statement in statements(parts.get("PINS", "")):
        name = statement.split()[1]
        layer = re.search(r"\+\s*LAYER\s+(\S+)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", statement)
        place = re.search(r"\+\s*(PLACED|FIXED|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", statement)
        if re.search(r"\+\s*USE\s+(POWER|GROUND)", statement):
            continue
        pins[name] = {
            "layer": layer.group(1) if layer else None,
            "location": (float(place.group(2)) / units, float(place.group(3)) / units) if place else None,
        }

    blockages = []
    for statement in re.split(r";", parts.get("BLOCKAGES", "")):
        if "PLACEMENT" in statement and "SOFT" not in statement and "PARTIAL" not in statement:
            rect = re.search(r"RECT\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", statement)
            if rect:
                blockages.append(tuple(float(v) / units for v in rect.groups()))

    nets = {}
    for statement in statements(parts.get("NETS", "")):
        name = statement.split()[1]
        head = re.split(r"\+\s*(?:ROUTED|FIXED|COVER|NOSHIELD)\b", statement, maxsplit=1)[0]
        nets[name] = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head)
    return {"die": die, "components": components, "pins": pins, "blockages": blockages, "nets": nets}


# GEOMETRY
def footprint(component, macros):
    width, height = macros[component["master"]]["size"]
    if component["orient"] in ("E", "W", "FE", "FW"):
        width, height = height, width
    x, y = component["location"]
    return (x, y, x + width, y + height)


def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def covers(outer, inner):
    return outer[0] <= inner[0] + 1e-6 and outer[1] <= inner[1] + 1e-6 and outer[2] >= inner[2] - 1e-6 and outer[3] >= inner[3] - 1e-6


# CHECKS
class Report:
    def __init__(self):
        self.failures = 0

    def check(self, passed, label, detail):
        print(f"{'PASS' if passed else 'FAIL'} {label}: {detail}")
        if not passed:
            self.failures += 1


def check_outline(report, settings, design, macros):
    core = [float(v) for v in settings["CORE_AREA"].split()]
    width, height = core[2] - core[0], core[3] - core[1]
    aspect = max(width, height) / min(width, height)
    report.check(ASPECT_RANGE[0] <= aspect <= ASPECT_RANGE[1], "aspect", f"core {width:.3f} x {height:.3f} um, 1:{aspect:.3f}")

    # Fill and decap cells, both of class CORE SPACER, come in after routing
    # and are left out, so that a routed DEF gives the starting figure.
    area = 0.0
    spacers = 0.0
    for component in design["components"].values():
        if component["source"] == "TIMING":
            continue
        master = macros.get(component["master"])
        if master is None:
            report.check(False, "utilization", f"no LEF for {component['master']}")
            return core
        if master["class"] == "CORE SPACER":
            spacers += master["size"][0] * master["size"][1]
        else:
            area += master["size"][0] * master["size"][1]
    utilization = area / (width * height)
    report.check(abs(utilization - UTILIZATION) <= UTILIZATION_TOLERANCE, "utilization",
                 f"{100 * utilization:.2f}% (cells, taps and macros {area:.0f} um2 over core {width * height:.0f} um2"
                 + (f", {spacers:.0f} um2 of fill and decap left out)" if spacers else ")"))
    return core


def check_macros(report, design, macros):
    wrong = []
    count = 0
    for name, component in design["components"].items():
        if macros[component["master"]]["class"].startswith("BLOCK"):
            count += 1
            if component["orient"] not in ALLOWED_ORIENTS:
                wrong.append(f"{name} {component['orient']}")
    report.check(count > 0 and not wrong, "macro orientation",
                 f"{count} macros, all R0 or MY" if not wrong else "; ".join(wrong[:10]))


def check_monitor(report, core, design, macros, wiring, layers):
    found = [(name, c) for name, c in design["components"].items() if c["master"] == MONITOR_MASTER]
    if len(found) != 1 or not found[0][1]["placed"]:
        report.check(False, "monitor", f"{len(found)} placed instances of {MONITOR_MASTER}")
        return
    name, monitor = found[0]
    box = footprint(monitor, macros)
    distance = min(box[0] - core[0], box[1] - core[1], core[2] - box[2], core[3] - box[3])
    report.check(distance >= MONITOR_EDGE_DISTANCE, "monitor edge distance", f"{distance:.2f} um from the nearest core edge")

    halo = (box[0] - MONITOR_HALO, box[1] - MONITOR_HALO, box[2] + MONITOR_HALO, box[3] + MONITOR_HALO)
    intruders = [other for other, c in design["components"].items()
                 if other != name and c["placed"] and overlaps(halo, footprint(c, macros))]
    report.check(not intruders, "monitor halo", f"{len(intruders)} cells within {MONITOR_HALO} um" +
                 (f", such as {', '.join(intruders[:5])}" if intruders else ""))
    report.check(any(covers(b, halo) for b in design["blockages"]), "monitor blockage",
                 "a hard placement blockage covers the halo" if any(covers(b, halo) for b in design["blockages"]) else "no hard placement blockage covers the halo")

    if wiring is None:
        report.check(False, "monitor keep-out", "not judged, the wiring could not be read")
    elif not wiring["routed"]:
        report.check(True, "monitor keep-out", "not routed yet, nothing over the body")
    else:
        crossing = keepout_crossings(wiring, name, layers["macros"][MONITOR_MASTER], box, monitor["orient"],
                                     layers["vias"], layers["widths"])
        shapes = [f"{net} ({', '.join(sorted(kinds))})" for net, kinds in sorted(crossing.items())]
        report.check(not crossing, "monitor keep-out",
                     f"{len(crossing)} signal nets on M1 to M5 over the monitor: {'; '.join(shapes[:8])}" if crossing
                     else "no signal wire or via on M1 to M5 over the monitor but those on its pins")


def pin_side(location, die):
    x, y = location
    distances = {"west": x - die[0], "east": die[2] - x, "south": y - die[1], "north": die[3] - y}
    return min(distances, key=distances.get)


def check_pins(report, design):
    wrong = []
    for name, pin in sorted(design["pins"].items()):
        wanted = next((side for pattern, side in PIN_SIDES if re.match(pattern, name)), None)
        if wanted is None:
            wrong.append(f"{name} has no side")
        elif pin["location"] is None:
            wrong.append(f"{name} unplaced")
        elif pin_side(pin["location"], design["die"]) != wanted:
            wrong.append(f"{name} on {pin_side(pin['location'], design['die'])}, not {wanted}")
    report.check(design["pins"] and not wrong, "pin sides",
                 f"{len(design['pins'])} pins on their sides" if not wrong else "; ".join(wrong[:10]))


def check_layers(report, settings, design, wiring, layers):
    top = settings.get("MAX_ROUTING_LAYER", "")
    report.check(re.fullmatch(r"M\d+", top) is not None and int(top[1:]) <= TOP_SIGNAL_LAYER,
                 "routing layers setting", f"MAX_ROUTING_LAYER = {top or 'unset'}")
    if wiring is None:
        report.check(False, "signal layers", "not judged, the wiring could not be read")
        return
    metals = [layer for _, layer, _, _ in wiring["wiring"]]
    metals += [metal for _, via, _ in wiring["vias"] for metal in layers["vias"][via]]
    high = {layer for layer in metals if re.fullmatch(r"M\d+", layer) and int(layer[1:]) > TOP_SIGNAL_LAYER}
    high |= {pin["layer"] for pin in design["pins"].values() if pin["layer"] and int(pin["layer"][1:]) > TOP_SIGNAL_LAYER}
    report.check(not high, "signal layers", "signals and pins on M7 or below" if not high else f"signals on {sorted(high)}")


def check_chains(report, design):
    components = design["components"]
    loads = defaultdict(list)
    pin_net = {}
    for net, connections in design["nets"].items():
        for inst, pin in connections:
            loads[net].append((inst, pin))
            pin_net[(inst, pin)] = net

    def kind(master):
        return next((k for k in SCAN_INPUT if master.startswith(k)), None)

    def follow(net, seen):
        # Next scan element or scan output from a net, through buffers and inverters.
        for inst, pin in loads[net]:
            if inst == "PIN":
                if pin.startswith("scan_out"):
                    return ("port", pin)
                continue
            master = components[inst]["master"]
            scan = kind(master)
            if scan and pin == SCAN_INPUT[scan]:
                return ("cell", inst)
            if re.match(r"(CK)?(BUF|INV)|HB", master) and inst not in seen:
                seen.add(inst)
                out = pin_net.get((inst, "Y"))
                if out:
                    found = follow(out, seen)
                    if found:
                        return found
        return None

    lengths = []
    problems = []
    for port in sorted((n for n in design["pins"] if n.startswith("scan_in")), key=lambda n: int(re.search(r"\d+", n).group())):
        net = pin_net.get(("PIN", port))
        flops, seen = 0, set()
        while net is not None:
            step = follow(net, seen)
            if step is None:
                problems.append(f"{port} ends nowhere after {flops} flops")
                break
            if step[0] == "port":
                break
            inst = step[1]
            if inst in seen:
                problems.append(f"{port} loops at {inst}")
                break
            seen.add(inst)
            scan = kind(components[inst]["master"])
            flops += scan == "SDFH"
            net = pin_net.get((inst, SCAN_OUTPUT[scan]))
            if net is None:
                problems.append(f"{port} breaks at {inst} after {flops} flops")
        lengths.append(flops)
    balanced = bool(lengths) and max(lengths) <= min(lengths) * (1 + CHAIN_BALANCE)
    scan_cells = sum(1 for c in components.values() if c["master"].startswith("SDFH"))
    report.check(len(lengths) == CHAINS and not problems and balanced and sum(lengths) == scan_cells, "scan chains",
                 f"{len(lengths)} chains of {min(lengths, default=0)} to {max(lengths, default=0)} flops, "
                 f"{sum(lengths)} of {scan_cells} scan flops" + (f"; {'; '.join(problems[:4])}" if problems else ""))


def main():
    parser = argparse.ArgumentParser(description="Holds a placed or routed DEF and the flow settings to the floorplan and scan targets.")
    parser.add_argument("--def", dest="def_file", required=True, help="placed or routed DEF")
    parser.add_argument("--config", required=True, help="the flow's config.mk")
    parser.add_argument("--lef", action="append", default=[], help="extra LEF files (the monitor's)")
    args = parser.parse_args()

    settings = read_config(args.config)
    platform = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7", "lef")
    lefs = [os.path.join(platform, f) for f in sorted(os.listdir(platform)) if f.endswith(".lef")]
    monitor_lef = os.path.join(os.path.dirname(os.path.abspath(args.config)), "..", "views", "aging_monitor.lef")
    lefs += args.lef or [monitor_lef]
    macros = read_lef(lefs)
    design = read_def(args.def_file)

    # Wires and vias are read as the monitor check reads them, so that both
    # judge the keep-out alike.
    report = Report()
    try:
        layers = dict(zip(("macros", "vias", "widths"), read_layers(lefs)))
        wiring = read_wiring(args.def_file, layers["vias"])
    except (OSError, Unreadable, ValueError, IndexError) as error:
        report.check(False, "wiring", f"cannot read the routing of {args.def_file} ({error})")
        layers, wiring = None, None

    core = check_outline(report, settings, design, macros)
    check_macros(report, design, macros)
    check_monitor(report, core, design, macros, wiring, layers)
    check_pins(report, design)
    check_layers(report, settings, design, wiring, layers)
    check_chains(report, design)
    print(f"FLOORPLAN {'FAIL' if report.failures else 'PASS'} ({report.failures} failed)")
    return 1 if report.failures else 0


if __name__ == "__main__":
    sys.exit(main())
