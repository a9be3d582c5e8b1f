#!/usr/bin/env python3
import argparse
from pathlib import Path

NAME = "aging_monitor"
SOURCE = "scripts/gen_monitor_views.py"

# BODY (um)
WIDTH = 20.0
HEIGHT = 16.0
AREA = WIDTH * HEIGHT

# M4 pins sit on the top M4 track and are centred on M5 tracks, so that a
# via from an M5 wire coming down from the north lands on each of them.
M4_WIDTH = 0.024
M4_PITCH = 0.048
M4_Y_OFFSET = 0.012
M5_PITCH = 0.048
M5_X_OFFSET = 0.012
PIN_PITCH_TRACKS = 14
SIGNAL_PIN_LENGTH = 2 * M5_PITCH
SUPPLY_PIN_LENGTH = 20 * M5_PITCH
# Each supply pin is seven bars, each one M4 track high and three tracks
# apart, from the pin row down: the stacks' M8 pads (0.08 um) then keep the
# 0.04 um of M8 spacing and their V8 cuts 0.104 um, over the 0.057 um rule. The via stack on each bar up to the M9 strap has a
# single V5 cut (the kit's via rule allows no more on a narrow M6), so seven
# bars give seven cuts in parallel. One bar 0.312 um high gave one V5 cut and
# 3.3% of drop (r12); a bar 0.288 um high would take the wide V5 rule but
# breaks the rule deck's M4 width rule (no even multiple of 24 nm).
SUPPLY_BARS = 7
SUPPLY_BAR_PITCH = 3 * M4_PITCH
# Keep-out: no signal routing on M1 to M5 over the body. M1 to M3 are
# obstructed over the whole body. On M4 only an opening round each pin stays
# free. On M5 a window over each pin, from just below the pin to the north
# edge, leaves room for the access via and the wire that leaves northwards,
# and nothing else. M6 is closed as well but over the supply pins, whose via
# stacks rise to the straps, so that no wire can reach a pin window from
# above. The router takes an obstruction as wide metal, which needs 0.072 um
# of spacing on M4 and M5, so every opening keeps 0.096 um (two tracks)
# between the router's shapes on a pin and the obstruction.
FULL_LAYERS = ["M1", "M2", "M3"]
WIDE_CLEARANCE = 2 * M4_PITCH
GRID = 0.004

# PINS: name, direction, use, width (1 for a scalar)
PINS = [
    ("VDD", "INOUT", "POWER", 1),
    ("clk", "INPUT", "CLOCK", 1),
    ("enable", "INPUT", "SIGNAL", 1),
    ("stress", "INPUT", "SIGNAL", 1),
    ("osc_sel", "INPUT", "SIGNAL", 3),
    ("count_en", "INPUT", "SIGNAL", 1),
    ("count", "OUTPUT", "SIGNAL", 16),
    ("count_valid", "OUTPUT", "SIGNAL", 1),
    ("VSS", "INOUT", "GROUND", 1),
]

# CORNERS: kit naming and operating points
CORNERS = {
    "ss": {"condition": "PVT_0P63V_100C", "voltage": 0.63, "temperature": 100, "clock_to_out": 200.0},
    "tt": {"condition": "PVT_0P7V_25C", "voltage": 0.7, "temperature": 25, "clock_to_out": 200.0},
    "ff": {"condition": "PVT_0P77V_0C", "voltage": 0.77, "temperature": 0, "clock_to_out": 40.0},
}

# TIMING AND POWER (ps, fF, nW)
INPUT_CAPACITANCE = 0.6
SETUP = 70.0
HOLD = 20.0
OUTPUT_TRANSITION = 20.0
MAX_CAPACITANCE = 50.0
LEAKAGE_NW = 600000.0
SLEW_INDEX = (5.0, 320.0)
LOAD_INDEX = (1.0, 50.0)


def on_grid(value):
    steps = round(value / GRID)
    if abs(steps * GRID - value) > 1e-9:
        raise ValueError(f"{value} is off the {GRID} um grid")
    return f"{steps * GRID:.3f}"


def pin_bits():
    bits = []
    for name, direction, use, width in PINS:
        if width == 1:
            bits.append((name, direction, use))
        else:
            for index in range(width):
                bits.append((f"{name}[{index}]", direction, use))
    return bits


def pin_rects():
    bits = pin_bits()
    span = (len(bits) - 1) * PIN_PITCH_TRACKS * M5_PITCH
    first_track = round(((WIDTH - span) / 2 - M5_X_OFFSET) / M5_PITCH)
    top_track = int((HEIGHT - M4_WIDTH / 2 - M4_Y_OFFSET) / M4_PITCH)
    centre_y = M4_Y_OFFSET + top_track * M4_PITCH
    rects = []
    for position, (name, direction, use) in enumerate(bits):
        centre_x = M5_X_OFFSET + (first_track + position * PIN_PITCH_TRACKS) * M5_PITCH
        length = SUPPLY_PIN_LENGTH if use in ("POWER", "GROUND") else SIGNAL_PIN_LENGTH
        bars = SUPPLY_BARS if use in ("POWER", "GROUND") else 1
        shapes = []
        for bar in range(bars):
            y = centre_y - bar * SUPPLY_BAR_PITCH
            rect = (centre_x - length / 2, y - M4_WIDTH / 2, centre_x + length / 2, y + M4_WIDTH / 2)
            if rect[0] < 0 or rect[1] < 0 or rect[2] > WIDTH or rect[3] > HEIGHT:
                raise ValueError(f"pin {name} leaves the body")
            shapes.append(rect)
        rects.append((name, direction, use, shapes))
    return rects


def outline(shapes):
    return (min(r[0] for r in shapes), min(r[1] for r in shapes), max(r[2] for r in shapes), max(r[3] for r in shapes))


def subtract(boxes, hole):
    # The parts of each box that lie outside the hole, as boxes.
    left, bottom, right, top = hole
    kept = []
    for box in boxes:
        x0, y0, x1, y1 = box
        if left >= x1 or right <= x0 or bottom >= y1 or top <= y0:
            kept.append(box)
            continue
        if y0 < bottom:
            kept.append((x0, y0, x1, bottom))
        if top < y1:
            kept.append((x0, top, x1, y1))
        middle = (max(y0, bottom), min(y1, top))
        if x0 < left:
            kept.append((x0, middle[0], left, middle[1]))
        if right < x1:
            kept.append((right, middle[0], x1, middle[1]))
    return kept


def opening(shapes, below):
    # From the given depth below a pin's lowest shape up to the north edge,
    # two tracks wider than the pin on either side.
    box = outline(shapes)
    return (box[0] - WIDE_CLEARANCE, box[1] - below, box[2] + WIDE_CLEARANCE, HEIGHT)


def obstructions(rects):
    body = (0.0, 0.0, WIDTH, HEIGHT)
    layers = [(layer, [body]) for layer in FULL_LAYERS]
    m4, m5, m6 = [body], [body], [body]
    for _, _, use, shapes in rects:
        m4 = subtract(m4, opening(shapes, WIDE_CLEARANCE))
        # The access via on the pin's lowest track reaches 0.023 um below it.
        m5 = subtract(m5, opening(shapes, WIDE_CLEARANCE + M4_PITCH))
        # Without M6 a wire crossing on M7 could drop into a pin's M5 window.
        if use in ("POWER", "GROUND"):
            m6 = subtract(m6, opening(shapes, WIDE_CLEARANCE + M4_PITCH))
    layers += [("M4", sorted(m4)), ("M5", sorted(m5)), ("M6", sorted(m6))]
    return layers


def write_lef(path):
    rects = pin_rects()
    lines = [
        f"# Generated by {SOURCE}; do not edit.",
        "VERSION 5.8 ;",
        'BUSBITCHARS "[]" ;',
        'DIVIDERCHAR "/" ;',
        "",
        f"MACRO {NAME}",
        "  CLASS BLOCK ;",
        "  ORIGIN 0 0 ;",
        f"  FOREIGN {NAME} 0 0 ;",
        f"  SIZE {on_grid(WIDTH)} BY {on_grid(HEIGHT)} ;",
        "  SYMMETRY X Y ;",
    ]
    for name, direction, use, shapes in rects:
        lines += [
            f"  PIN {name}",
            f"    DIRECTION {direction} ;",
            f"    USE {use} ;",
            "    PORT",
            "      LAYER M4 ;",
        ]
        lines += ["        RECT " + " ".join(on_grid(value) for value in rect) + " ;" for rect in shapes]
        lines += [
            "    END",
            f"  END {name}",
        ]
    lines.append("  OBS")
    for layer, boxes in obstructions(rects):
        lines.append(f"    LAYER {layer} ;")
        lines += ["      RECT " + " ".join(on_grid(value) for value in box) + " ;" for box in boxes]
    lines += [
        "  END",
        f"END {NAME}",
        "",
        "END LIBRARY",
    ]
    path.write_text("\n".join(lines) + "\n")


def table(kind, template, value):
    row = ", ".join(f"{value:g}" for _ in range(2))
    return [
        f"        {kind} ({template}) {{",
        f'          values ("{row}", \\',
        f'                  "{row}");',
        "        }",
    ]


def input_timing():
    lines = []
    for timing_type, value in (("setup_rising", SETUP), ("hold_rising", HOLD)):
        lines += [
            "      timing () {",
            '        related_pin : "clk";',
            f"        timing_type : {timing_type};",
        ]
        lines += table("rise_constraint", "monitor_constraint", value)
        lines += table("fall_constraint", "monitor_constraint", value)
        lines.append("      }")
    return lines


def output_timing(clock_to_out):
    lines = [
        "      timing () {",
        '        related_pin : "clk";',
        "        timing_type : rising_edge;",
        "        timing_sense : non_unate;",
    ]
    lines += table("cell_rise", "monitor_delay", clock_to_out)
    lines += table("rise_transition", "monitor_delay", OUTPUT_TRANSITION)
    lines += table("cell_fall", "monitor_delay", clock_to_out)
    lines += table("fall_transition", "monitor_delay", OUTPUT_TRANSITION)
    lines.append("      }")
    return lines


def pin_body(direction, use, clock_to_out):
    lines = [
        f"      direction : {direction.lower()};",
        "      related_power_pin : VDD;",
        "      related_ground_pin : VSS;",
    ]
    if direction == "INPUT":
        lines.append(f"      capacitance : {INPUT_CAPACITANCE:g};")
        if use == "CLOCK":
            lines.append("      clock : true;")
        else:
            lines += input_timing()
    else:
        lines.append(f"      max_capacitance : {MAX_CAPACITANCE:g};")
        lines += output_timing(clock_to_out)
    return lines


def write_liberty(path, corner):
    point = CORNERS[corner]
    library = f"{NAME}_{corner}"
    lines = [
        f"/* Generated by {SOURCE}; do not edit. */",
        f"library ({library}) {{",
        "  technology (cmos);",
        "  delay_model : table_lookup;",
        '  time_unit : "1ps";',
        '  voltage_unit : "1V";',
        '  current_unit : "1mA";',
        '  pulling_resistance_unit : "1kohm";',
        '  leakage_power_unit : "1nW";',
        "  capacitive_load_unit (1, ff);",
        "  input_threshold_pct_rise : 50;",
        "  input_threshold_pct_fall : 50;",
        "  output_threshold_pct_rise : 50;",
        "  output_threshold_pct_fall : 50;",
        "  slew_lower_threshold_pct_rise : 10;",
        "  slew_lower_threshold_pct_fall : 10;",
        "  slew_upper_threshold_pct_rise : 90;",
        "  slew_upper_threshold_pct_fall : 90;",
        "  slew_derate_from_library : 1;",
        "  nom_process : 1;",
        f"  nom_temperature : {point['temperature']};",
        f"  nom_voltage : {point['voltage']};",
        f"  voltage_map (VDD, {point['voltage']});",
        "  voltage_map (VSS, 0);",
        f"  operating_conditions ({point['condition']}) {{",
        "    process : 1;",
        f"    temperature : {point['temperature']};",
        f"    voltage : {point['voltage']};",
        "  }",
        f"  default_operating_conditions : {point['condition']};",
        "  lu_table_template (monitor_delay) {",
        "    variable_1 : input_net_transition;",
        "    variable_2 : total_output_net_capacitance;",
        f'    index_1 ("{SLEW_INDEX[0]:g}, {SLEW_INDEX[1]:g}");',
        f'    index_2 ("{LOAD_INDEX[0]:g}, {LOAD_INDEX[1]:g}");',
        "  }",
        "  lu_table_template (monitor_constraint) {",
        "    variable_1 : constrained_pin_transition;",
        "    variable_2 : related_pin_transition;",
        f'    index_1 ("{SLEW_INDEX[0]:g}, {SLEW_INDEX[1]:g}");',
        f'    index_2 ("{SLEW_INDEX[0]:g}, {SLEW_INDEX[1]:g}");',
        "  }",
    ]
    buses = sorted({width for _, _, use, width in PINS if width > 1})
    for width in buses:
        lines += [
            f"  type (bus_{width}) {{",
            "    base_type : array;",
            "    data_type : bit;",
            f"    bit_width : {width};",
            f"    bit_from : {width - 1};",
            "    bit_to : 0;",
            "    downto : true;",
            "  }",
        ]
    lines += [
        f"  cell ({NAME}) {{",
        f"    area : {AREA:g};",
        "    interface_timing : true;",
        "    dont_touch : true;",
        "    dont_use : true;",
        f"    cell_leakage_power : {LEAKAGE_NW:g};",
        "    pg_pin (VDD) {",
        "      voltage_name : VDD;",
        "      pg_type : primary_power;",
        "    }",
        "    pg_pin (VSS) {",
        "      voltage_name : VSS;",
        "      pg_type : primary_ground;",
        "    }",
    ]
    for name, direction, use, width in PINS:
        if use in ("POWER", "GROUND"):
            continue
        if width == 1:
            lines.append(f"    pin ({name}) {{")
        else:
            lines += [f"    bus ({name}) {{", f"      bus_type : bus_{width};"]
        lines += pin_body(direction, use, point["clock_to_out"])
        lines.append("    }")
    lines += ["  }", "}"]
    path.write_text("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser(description="Write the LEF and Liberty views of the aging monitor.")
    parser.add_argument("--out", type=Path, default=Path(__file__).resolve().parent.parent / "views")
    args = parser.parse_args()
    args.out.mkdir(parents=True, exist_ok=True)
    write_lef(args.out / f"{NAME}.lef")
    for corner in CORNERS:
        write_liberty(args.out / f"{NAME}_{corner}.lib", corner)


if __name__ == "__main__":
    main()
