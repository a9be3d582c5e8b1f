#!/usr/bin/env python3
import argparse
import re
import sys

SIGNAL_LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6", "M7"]
TOLERANCE = 0.0005  # half a database unit, in um


class Unreadable(Exception):
    pass


# LEF
def read_lef(path, macro):
    with open(path) as handle:
        text = handle.read()
    block = re.search(rf"^MACRO\s+{re.escape(macro)}\s*$(.*?)^END\s+{re.escape(macro)}\s*$", text, re.S | re.M)
    if not block:
        raise Unreadable(f"{path} has no MACRO {macro}")
    body = block.group(1)
    size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", body, re.M)
    if not size:
        raise Unreadable(f"MACRO {macro} in {path} has no SIZE")
    origin = re.search(r"^\s*ORIGIN\s+([-\d.]+)\s+([-\d.]+)\s*;", body, re.M)

    pins = {}
    for pin in re.finditer(r"^\s*PIN\s+(\S+)\s*$(.*?)^\s*END\s+\1\s*$", body, re.S | re.M):
        text = pin.group(2)
        direction = re.search(r"^\s*DIRECTION\s+(\w+)", text, re.M)
        use = re.search(r"^\s*USE\s+(\w+)", text, re.M)
        pins[pin.group(1)] = {
            "direction": direction.group(1) if direction else None,
            "use": use.group(1) if use else "SIGNAL",
            "shapes": layer_rects(text, f"pin {pin.group(1)}"),
        }
    obstruction = re.search(r"^\s*OBS\s*$(.*?)^\s*END\s*$", body, re.S | re.M)
    return {
        "size": (float(size.group(1)), float(size.group(2))),
        "origin": (float(origin.group(1)), float(origin.group(2))) if origin else (0.0, 0.0),
        "pins": pins,
        "obstructions": layer_rects(obstruction.group(1), "OBS") if obstruction else [],
    }


def layer_rects(text, where):
    shapes = []
    layer = None
    for statement in text.split(";"):
        words = statement.split()
        if not words or words[0] in {"PORT", "END"}:
            words = words[1:] if words else words
        if not words:
            continue
        if words[0] == "LAYER":
            layer = words[1]
        elif words[0] == "RECT":
            values = words[3:] if len(words) > 1 and words[1] == "MASK" else words[1:]
            if len(values) != 4 or layer is None:
                raise Unreadable(f"{where}: cannot read '{statement.strip()}'")
            x1, y1, x2, y2 = (float(v) for v in values)
            shapes.append((layer, (min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2))))
        elif words[0] in {"POLYGON", "VIA"}:
            raise Unreadable(f"{where}: {words[0]} shapes are not read by this check")
    return shapes


# DEF
def read_def(path):
    units = None
    die = None
    pins = {}
    supply_layers = set()
    with open(path) as handle:
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            elif line.startswith("DIEAREA"):
                numbers = [int(v) for v in re.findall(r"-?\d+", line)]
                if len(numbers) != 4:
                    raise Unreadable(f"{path}: DIEAREA is not a rectangle: {line.strip()}")
                die = numbers
            elif re.match(r"PINS\s+\d+\s*;", line):
                pins = read_def_pins(handle)
            elif re.match(r"SPECIALNETS\s+\d+\s*;", line):
                supply_layers = read_def_wire_layers(handle, "SPECIALNETS")
                break
    if units is None or die is None:
        raise Unreadable(f"{path}: no UNITS or DIEAREA ahead of PINS")
    if not pins:
        raise Unreadable(f"{path}: no PINS section")
    if not supply_layers:
        raise Unreadable(f"{path}: no supply wiring in SPECIALNETS")
    scale = 1.0 / units
    die_um = tuple(v * scale for v in die)
    for pin in pins.values():
        pin["shapes"] = [(layer, tuple(v * scale for v in rect)) for layer, rect in pin["shapes"]]
    return die_um, pins, supply_layers


def read_def_wire_layers(handle, section):
    layers = set()
    for line in handle:
        if line.startswith(f"END {section}"):
            return layers
        layers.update(re.findall(r"(?:ROUTED|FIXED|COVER|NEW)\s+(M\d+)\b", line))
    raise Unreadable(f"the DEF ends inside its {section} section")


def read_def_pins(handle):
    pins = {}
    statement = []
    for line in handle:
        text = line.strip()
        if text.startswith("END PINS"):
            break
        statement.append(text)
        if text.endswith(";"):
            pin = parse_def_pin(" ".join(statement))
            pins[pin["name"]] = pin
            statement = []
    else:
        raise Unreadable("the DEF ends inside its PINS section")
    return pins


def parse_def_pin(text):
    name = re.match(r"-\s+(\S+)", text)
    if not name:
        raise Unreadable(f"cannot read DEF pin '{text[:80]}'")
    direction = re.search(r"\+\s+DIRECTION\s+(\w+)", text)
    use = re.search(r"\+\s+USE\s+(\w+)", text)
    shapes = []
    # Each port lists its layers, then one placement that moves them all.
    for port in re.split(r"\+\s+PORT\b", text)[1:] or [text]:
        local = [(m.group(1), [int(v) for v in m.groups()[1:]])
                 for m in re.finditer(r"\+\s+LAYER\s+(\S+)(?:\s+\+\s+\w+\s+\S+)?\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", port)]
        place = re.search(r"\+\s+(?:FIXED|PLACED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)", port)
        if local and not place:
            raise Unreadable(f"DEF pin {name.group(1)} has shapes but no placement")
        for layer, box in local:
            shapes.append((layer, transform(box, int(place.group(1)), int(place.group(2)), place.group(3), name.group(1))))
    return {
        "name": name.group(1),
        "direction": direction.group(1) if direction else None,
        "use": use.group(1) if use else "SIGNAL",
        "shapes": shapes,
    }


def transform(box, x, y, orientation, name):
    x1, y1, x2, y2 = box
    corners = [(x1, y1), (x2, y2)]
    turns = {
        "N": lambda a, b: (a, b), "S": lambda a, b: (-a, -b),
        "E": lambda a, b: (b, -a), "W": lambda a, b: (-b, a),
        "FN": lambda a, b: (-a, b), "FS": lambda a, b: (a, -b),
        "FE": lambda a, b: (b, a), "FW": lambda a, b: (-b, -a),
    }
    if orientation not in turns:
        raise Unreadable(f"DEF pin {name} has orientation {orientation}")
    moved = [turns[orientation](a, b) for a, b in corners]
    xs = [a + x for a, _ in moved]
    ys = [b + y for _, b in moved]
    return (min(xs), min(ys), max(xs), max(ys))


# GEOMETRY
def side(rect, width, height):
    x1, y1, x2, y2 = rect
    sides = set()
    if abs(x1) <= TOLERANCE:
        sides.add("W")
    if abs(x2 - width) <= TOLERANCE:
        sides.add("E")
    if abs(y1) <= TOLERANCE:
        sides.add("S")
    if abs(y2 - height) <= TOLERANCE:
        sides.add("N")
    return "".join(sorted(sides)) or "inside"


def rounded(shapes):
    return sorted((layer, tuple(round(v, 3) for v in rect)) for layer, rect in shapes)


def covered(rects, box):
    # Union of the rectangles over the box, on the grid of their own edges.
    x1, y1, x2, y2 = box
    xs = sorted({x1, x2} | {min(max(r[0], x1), x2) for r in rects} | {min(max(r[2], x1), x2) for r in rects})
    ys = sorted({y1, y2} | {min(max(r[1], y1), y2) for r in rects} | {min(max(r[3], y1), y2) for r in rects})
    holes = []
    for left, right in zip(xs, xs[1:]):
        for bottom, top in zip(ys, ys[1:]):
            if right - left <= TOLERANCE or top - bottom <= TOLERANCE:
                continue
            cx, cy = (left + right) / 2, (bottom + top) / 2
            if not any(r[0] <= cx <= r[2] and r[1] <= cy <= r[3] for r in rects):
                holes.append((left, bottom, right, top))
    return holes


# CHECKS
def check(lef, die, def_pins, supply_layers):
    faults = []
    width, height = die[2] - die[0], die[3] - die[1]
    if abs(lef["size"][0] - width) > TOLERANCE or abs(lef["size"][1] - height) > TOLERANCE:
        faults.append(f"macro size {lef['size'][0]} x {lef['size'][1]} is not the die's {width:g} x {height:g}")
    if lef["origin"] != (0.0, 0.0) or die[0] != 0 or die[1] != 0:
        faults.append(f"macro origin {lef['origin']} and die corner ({die[0]:g}, {die[1]:g}) are not both at 0")

    for name, port in sorted(def_pins.items()):
        pin = lef["pins"].get(name)
        if pin is None:
            faults.append(f"port {name} of the DEF is no pin of the LEF")
            continue
        if pin["direction"] != port["direction"]:
            faults.append(f"pin {name} is {pin['direction']} in the LEF, {port['direction']} in the DEF")
        if pin["use"] != port["use"]:
            faults.append(f"pin {name} is USE {pin['use']} in the LEF, {port['use']} in the DEF")
        lef_shapes = rounded(pin["shapes"])
        def_shapes = rounded(port["shapes"])
        if not def_shapes:
            faults.append(f"port {name} of the DEF has no shape")
        elif lef_shapes != def_shapes:
            faults.append(f"pin {name} differs in shape: LEF {describe(lef_shapes)}, DEF {describe(def_shapes)}")
        if port["use"] == "SIGNAL":
            lef_sides = {side(rect, width, height) for _, rect in pin["shapes"]}
            def_sides = {side(rect, width, height) for _, rect in port["shapes"]}
            if lef_sides != def_sides or "inside" in lef_sides:
                faults.append(f"pin {name} lies on side {'/'.join(sorted(lef_sides))} in the LEF, {'/'.join(sorted(def_sides))} in the DEF")
    for name in sorted(set(lef["pins"]) - set(def_pins)):
        faults.append(f"pin {name} of the LEF is no port of the DEF")

    # Every layer of the supply grid is closed too, so the chip reaches the
    # block's supply only through the pins.
    closed = SIGNAL_LAYERS + sorted(supply_layers - set(SIGNAL_LAYERS), key=lambda name: int(name[1:]))
    box = (0.0, 0.0, width, height)
    for layer in closed:
        rects = [rect for name, rect in lef["obstructions"] if name == layer]
        holes = covered(rects, box)
        if not rects:
            faults.append(f"no obstruction on {layer}")
        elif holes:
            area = sum((h[2] - h[0]) * (h[3] - h[1]) for h in holes)
            faults.append(f"obstruction on {layer} leaves {len(holes)} openings, {area:.3f} um2, first at {holes[0]}")
    return faults, closed


def describe(shapes):
    text = ", ".join(f"{layer} {rect}" for layer, rect in shapes[:3])
    return text + (f" and {len(shapes) - 3} more" if len(shapes) > 3 else "")


def main():
    parser = argparse.ArgumentParser(description="Holds the block's LEF abstract to the routed DEF.")
    parser.add_argument("--lef", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--macro", default="havelock_tdr")
    args = parser.parse_args()

    try:
        lef = read_lef(args.lef, args.macro)
        die, def_pins, supply_layers = read_def(args.def_file)
    except (OSError, Unreadable) as error:
        print(f"FAIL view lef: {error}")
        return 1

    faults, closed = check(lef, die, def_pins, supply_layers)
    for fault in faults[:40]:
        print(f"FAIL view lef: {fault}")
    if len(faults) > 40:
        print(f"FAIL view lef: and {len(faults) - 40} more")
    if faults:
        return 1
    signals = sum(1 for port in def_pins.values() if port["use"] == "SIGNAL")
    print(f"PASS view lef: {args.macro} is {lef['size'][0]:g} x {lef['size'][1]:g} um as the die; "
          f"{signals} signal and {len(def_pins) - signals} supply pins equal the DEF's ports; "
          f"{', '.join(closed)} obstructed over the whole block")
    return 0


if __name__ == "__main__":
    sys.exit(main())
