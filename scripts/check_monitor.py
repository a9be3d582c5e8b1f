#!/usr/bin/env python3
import argparse
import os
import re
import sys

MONITOR = "u_monitor"
HALO = 5.0
EDGE_DISTANCE = 40.0
NEIGHBOUR_DISTANCE = 30.0
NEIGHBOUR = re.compile(r"^u_filter\.g_lane\\?\[\d+\\?\]\.u_row_filter\.")
KEEPOUT_LAYERS = {"M1", "M2", "M3", "M4", "M5"}
PIN_TOLERANCE = 0.1  # pin access, about two M4 tracks


class Unreadable(Exception):
    pass


# SETTINGS AND LEF
def read_core(path):
    with open(path) as handle:
        for line in handle:
            match = re.match(r"\s*(?:export\s+)?CORE_AREA\s*[:?]?=\s*(.*)$", line)
            if match:
                values = match.group(1).split()
                if len(values) != 4:
                    raise Unreadable(f"CORE_AREA in {path} is '{match.group(1).strip()}'")
                return tuple(float(v) for v in values)
    raise Unreadable(f"no CORE_AREA in {path}")


def read_lef(paths):
    macros = {}
    vias = {}
    widths = {}
    for path in paths:
        with open(path) as handle:
            text = handle.read()
        for block in re.finditer(r"^MACRO\s+(\S+)(.*?)^END\s+\1\b", text, re.S | re.M):
            body = block.group(2)
            size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body)
            kind = re.search(r"^\s*CLASS\s+([A-Z]+)", body, re.M)
            pins = {}
            supplies = set()
            for pin in re.finditer(r"^\s*PIN\s+(\S+)(.*?)^\s*END\s+\1\s*$", body, re.S | re.M):
                pins[pin.group(1)] = [tuple(float(v) for v in r.split()) for r in re.findall(r"RECT\s+([-\d.\s]+);", pin.group(2))]
                if re.search(r"^\s*USE\s+(POWER|GROUND)\s*;", pin.group(2), re.M):
                    supplies.add(pin.group(1))
            # The body is what lies below the signal pin row, less the pin
            # access. Supply pins reach further down and are left out.
            bottoms = [rect[1] for name, rects in pins.items() if name not in supplies for rect in rects]
            body_top = min(bottoms) - PIN_TOLERANCE if bottoms else None
            macros[block.group(1)] = {
                "size": (float(size.group(1)), float(size.group(2))) if size else None,
                "class": kind.group(1) if kind else "",
                "pins": pins,
                "body_top": body_top,
            }
        for block in re.finditer(r"^VIA\s+(\S+)(.*?)^END\s+\1\b", text, re.S | re.M):
            vias[block.group(1)] = re.findall(r"LAYER\s+(\S+)\s*;", block.group(2))
        for block in re.finditer(r"^LAYER\s+(M\d+)(.*?)^END\s+\1\b", text, re.S | re.M):
            width = re.search(r"^\s*WIDTH\s+([\d.]+)\s*;", block.group(2), re.M)
            if width:
                widths[block.group(1)] = float(width.group(1))
    return macros, vias, widths


# DEF
def def_statements(handle, section):
    # Yields the statements of one section, each joined onto one line.
    inside = False
    pending = []
    for line in handle:
        text = line.strip()
        if not inside:
            if re.match(rf"{section}\s+\d+\s*;", text):
                inside = True
            continue
        if text.startswith(f"END {section}"):
            if pending:
                raise Unreadable(f"{section} ends inside '{' '.join(pending)[:60]}'")
            return
        if not text:
            continue
        pending.append(text)
        if text.endswith(";"):
            yield " ".join(pending)
            pending = []
    if inside:
        raise Unreadable(f"{section} has no end")


def read_def(path, vias):
    design = {"components": {}, "wiring": [], "vias": [], "pin_nets": {}, "routed": False}
    with open(path) as handle:
        for line in handle:
            match = re.match(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", line)
            if match:
                units = float(match.group(1))
                break
        else:
            raise Unreadable(f"{path} has no UNITS")

        # The VIAS section comes before COMPONENTS.
        sections = ["VIAS", "COMPONENTS", "NETS"]
        for line in handle:
            text = line.strip()
            found = next((s for s in sections if re.match(rf"{s}\s+\d+\s*;", text)), None)
            if found is None:
                continue
            sections = sections[sections.index(found) + 1:]
            body = def_statements(starting_with(line, handle), found)
            if found == "VIAS":
                for statement in body:
                    fields = statement.split()
                    layers = re.search(r"\+\s*LAYERS\s+(\S+)\s+(\S+)\s+(\S+)", statement)
                    metals = [layers.group(1), layers.group(3)] if layers else re.findall(r"\+\s*RECT\s+(M\d+)", statement)
                    vias[fields[1]] = sorted(set(metals))
            elif found == "COMPONENTS":
                for statement in body:
                    fields = statement.split()
                    if len(fields) < 3 or fields[0] != "-":
                        raise Unreadable(f"component '{statement[:60]}'")
                    place = re.search(r"\+\s*(?:PLACED|FIXED|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\S+)", statement)
                    design["components"][fields[1]] = {
                        "master": fields[2],
                        "location": (float(place.group(1)) / units, float(place.group(2)) / units) if place else None,
                        "orient": place.group(3) if place else None,
                    }
            else:
                for statement in body:
                    read_net(statement, units, vias, design)
            if not sections:
                break
    if "NETS" in sections:
        raise Unreadable(f"{path} has no NETS section")
    return design


def starting_with(first, handle):
    # A plain loop, because yield from would close the file with the generator.
    yield first
    for line in handle:
        yield line


def read_net(statement, units, vias, design):
    tokens = re.findall(r"\(|\)|[^\s()]+", statement)
    if len(tokens) < 2 or tokens[0] != "-":
        raise Unreadable(f"net '{statement[:60]}'")
    net = tokens[1]
    at = 2
    while at < len(tokens) and tokens[at] == "(":
        close = tokens.index(")", at)
        if close - at == 3:
            design["pin_nets"].setdefault(tokens[at + 1], {})[tokens[at + 2]] = net
        at = close + 1

    # Routed wiring: layer, then points, vias, rectangles and masks.
    while at < len(tokens):
        if tokens[at] in ("ROUTED", "FIXED", "COVER", "NOSHIELD") and tokens[at - 1] == "+" or tokens[at] == "NEW":
            design["routed"] = True
            at = read_path(tokens, at + 1, net, units, vias, design)
        else:
            at += 1


def read_path(tokens, at, net, units, vias, design):
    layer = tokens[at]
    at += 1
    point = None
    while at < len(tokens) and tokens[at] not in ("NEW", "+", ";"):
        token = tokens[at]
        if token == "(":
            close = tokens.index(")", at)
            values = tokens[at + 1:close]
            x = point[0] if values[0] == "*" else float(values[0]) / units
            y = point[1] if values[1] == "*" else float(values[1]) / units
            if point is not None:
                design["wiring"].append((net, layer, point, (x, y)))
            point = (x, y)
            at = close + 1
        elif token == "RECT":
            close = tokens.index(")", at)
            dx1, dy1, dx2, dy2 = (float(v) / units for v in tokens[at + 2:close])
            design["wiring"].append((net, layer, (point[0] + dx1, point[1] + dy1), (point[0] + dx2, point[1] + dy2)))
            at = close + 1
        elif token == "VIRTUAL":
            close = tokens.index(")", at)
            point = (float(tokens[at + 2]) / units, float(tokens[at + 3]) / units)
            at = close + 1
        elif token in ("MASK", "STYLE", "TAPERRULE"):
            at += 2
        elif token == "TAPER":
            at += 1
        else:
            if token not in vias:
                raise Unreadable(f"via {token} of net {net} is in no LEF or DEF")
            if point is None:
                raise Unreadable(f"via {token} of net {net} has no location")
            design["vias"].append((net, token, point))
            others = [m for m in vias[token] if m != layer and m.startswith("M")]
            if others:
                layer = others[0]
            at += 1
    return at


# GEOMETRY
def footprint(component, size):
    width, height = size
    if component["orient"] in ("E", "W", "FE", "FW"):
        width, height = height, width
    x, y = component["location"]
    return (x, y, x + width, y + height)


def place_rect(rect, box, size, orient):
    # A macro rectangle in the orientations that the floorplan allows.
    x1, y1, x2, y2 = rect
    if orient in ("FN", "S"):
        x1, x2 = size[0] - x2, size[0] - x1
    if orient in ("FS", "S"):
        y1, y2 = size[1] - y2, size[1] - y1
    return (box[0] + x1, box[1] + y1, box[0] + x2, box[1] + y2)


def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def gap(a, b):
    dx = max(a[0] - b[2], b[0] - a[2], 0.0)
    dy = max(a[1] - b[3], b[1] - a[3], 0.0)
    return (dx * dx + dy * dy) ** 0.5


def grow(box, margin):
    return (box[0] - margin, box[1] - margin, box[2] + margin, box[3] + margin)


# KEEP-OUT
def keepout_crossings(design, name, lef, outline, orient, vias, widths):
    body_top = lef["body_top"] if lef["body_top"] is not None else lef["size"][1]
    body = place_rect((0.0, 0.0, lef["size"][0], body_top), outline, lef["size"], orient)
    pins = {}
    for pin, net in design["pin_nets"].get(name, {}).items():
        pins[net] = [grow(place_rect(r, outline, lef["size"], orient), PIN_TOLERANCE) for r in lef["pins"].get(pin, [])]
    crossing = {}
    for net, layer, start, end in design["wiring"]:
        if layer not in KEEPOUT_LAYERS:
            continue
        half = widths.get(layer, 0.0) / 2
        shape = (min(start[0], end[0]) - half, min(start[1], end[1]) - half,
                 max(start[0], end[0]) + half, max(start[1], end[1]) + half)
        if not overlaps(shape, outline):
            continue
        # A wire of the monitor's own net may leave a pin, so only its
        # part over the outline must stay on the pin.
        inside = (max(shape[0], outline[0]), max(shape[1], outline[1]), min(shape[2], outline[2]), min(shape[3], outline[3]))
        on_pin = any(r[0] <= inside[0] and r[1] <= inside[1] and inside[2] <= r[2] and inside[3] <= r[3] for r in pins.get(net, []))
        if overlaps(shape, body) or not on_pin:
            crossing.setdefault(net, set()).add(layer)
    for net, via, (x, y) in design["vias"]:
        if not KEEPOUT_LAYERS.intersection(vias[via]) or not (outline[0] < x < outline[2] and outline[1] < y < outline[3]):
            continue
        on_pin = any(r[0] <= x <= r[2] and r[1] <= y <= r[3] for r in pins.get(net, []))
        if not on_pin:
            crossing.setdefault(net, set()).add(via)
    return crossing


# CHECKS
class Report:
    def __init__(self):
        self.failures = 0

    def check(self, passed, label, detail):
        print(f"{'PASS' if passed else 'FAIL'} {label}: {detail}")
        self.failures += not passed


def main():
    parser = argparse.ArgumentParser(description="Holds the aging monitor's placement and keep-outs in a placed or routed DEF.")
    parser.add_argument("--def", dest="def_file", required=True, help="placed or routed DEF")
    parser.add_argument("--config", default="flow/config.mk", help="flow settings with CORE_AREA")
    parser.add_argument("--lef", action="append", default=[], help="monitor LEF (default views/aging_monitor.lef)")
    args = parser.parse_args()

    report = Report()
    try:
        core = read_core(args.config)
        platform = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7", "lef")
        lefs = [os.path.join(platform, name) for name in sorted(os.listdir(platform)) if name.endswith(".lef")]
        lefs += args.lef or [os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "views", "aging_monitor.lef")]
        macros, vias, widths = read_lef(lefs)
        design = read_def(args.def_file, vias)
    except (OSError, Unreadable, ValueError, IndexError) as error:
        report.check(False, "monitor", f"cannot read the inputs ({error})")
        return 1

    components = design["components"]
    monitor = components.get(MONITOR)
    if monitor is None or monitor["location"] is None or monitor["master"] not in macros:
        report.check(False, "monitor", f"no placed {MONITOR} with a LEF in {args.def_file}")
        return 1
    lef = macros[monitor["master"]]
    outline = footprint(monitor, lef["size"])
    unknown = sorted({c["master"] for c in components.values() if c["master"] not in macros})
    if unknown:
        report.check(False, "monitor", f"no LEF for {', '.join(unknown[:5])}")
        return 1

    # PLACEMENT
    distance = min(outline[0] - core[0], outline[1] - core[1], core[2] - outline[2], core[3] - outline[3])
    report.check(distance >= EDGE_DISTANCE, "edge distance",
                 f"{distance:.2f} um from the nearest core edge, at least {EDGE_DISTANCE:.0f} um")

    halo = grow(outline, HALO)
    near = []
    closest = None
    for name, component in components.items():
        if name == MONITOR or component["location"] is None or macros[component["master"]]["class"] == "BLOCK":
            continue
        box = footprint(component, macros[component["master"]]["size"])
        if overlaps(halo, box):
            near.append(name)
        if NEIGHBOUR.match(name):
            spacing = gap(outline, box)
            if closest is None or spacing < closest[0]:
                closest = (spacing, name)
    report.check(not near, "halo", f"{len(near)} cells within {HALO:.0f} um of the outline" +
                 (f", such as {', '.join(near[:5])}" if near else ""))
    report.check(closest is not None and closest[0] <= NEIGHBOUR_DISTANCE, "row filter",
                 f"nearest row filter cell {closest[1]} at {closest[0]:.2f} um, at most {NEIGHBOUR_DISTANCE:.0f} um"
                 if closest else "no row filter cell in the DEF")

    # ROUTING
    if not design["routed"]:
        print(f"NOTE routing: {args.def_file} holds no signal wiring yet, so only the placement is checked")
    else:
        crossing = keepout_crossings(design, MONITOR, lef, outline, monitor["orient"], vias, widths)
        shapes = [f"{net} ({', '.join(sorted(kinds))})" for net, kinds in sorted(crossing.items())]
        report.check(not crossing, "keep-out",
                     f"{len(crossing)} signal nets on M1 to M5 over the monitor: {'; '.join(shapes[:8])}" if crossing
                     else "no signal wire or via on M1 to M5 over the monitor but those on its pins")

    print(f"MONITOR {'FAIL' if report.failures else 'PASS'} ({report.failures} failed)")
    return 1 if report.failures else 0


if __name__ == "__main__":
    sys.exit(main())
