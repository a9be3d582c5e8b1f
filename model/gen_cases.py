import math
import random
import sys
from pathlib import Path

import monitor
import tdr_model as model
from tdr_model import Settings, Stats

CASES_DIR = Path(__file__).resolve().parent.parent / "tests" / "cases"

# REGISTERS
CONTROL = 0x01
GEOMETRY = 0x02
FILTER = 0x03
MON_CTRL = 0x08
MON_TEMP = 0x09
MON_LAMBDA = 0x10
MON_RAW = 0x20
MON_CORR = 0x28

START = 1 << 0
FIRST_FRAME = 1 << 1
MEASURE = 1 << 0
ENABLE = 1 << 2

# HEX DIGITS
MATCH_DIGITS = 20
FLOW_DIGITS = 25
OUT_DIGITS = 25
REG_DIGITS = 10
WORD_DIGITS = 8


def clamp(value, low, high):
    return min(max(value, low), high)


class Scene:
    def __init__(self, settings):
        self.settings = settings
        height = settings.height
        width = settings.width
        self.disparity = [[0] * width for _ in range(height)]
        self.confidence = [[0] * width for _ in range(height)]
        self.flow_x = [[0] * width for _ in range(height)]
        self.flow_y = [[0] * width for _ in range(height)]
        self.luma = [[0] * width for _ in range(height)]
        self.previous_disparity = [[0] * width for _ in range(height)]
        self.previous_confidence = [[0] * width for _ in range(height)]
        self.pad_flow = {}                   # (x, y) outside the frame to (flow_x, flow_y)

    def cells(self):
        for y in range(self.settings.height):
            for x in range(self.settings.width):
                yield x, y

    # Match and flow sources replicate the nearest frame pixel, but for the
    # flow of pad pixels that a scene draws itself.
    def nearest(self, x, y):
        return clamp(x, 0, self.settings.width - 1), clamp(y, 0, self.settings.height - 1)

    def match(self, x, y):
        x, y = self.nearest(x, y)
        return model.match_pixel(self.disparity[y][x], self.confidence[y][x])

    def flow(self, x, y):
        near_x, near_y = self.nearest(x, y)
        near_flow = self.flow_x[near_y][near_x], self.flow_y[near_y][near_x]
        flow_x, flow_y = self.pad_flow.get((x, y), near_flow)
        return model.flow_pixel(flow_x, flow_y, self.luma[near_y][near_x])

    # Every pad pixel that a tile sends gets its flow once, so a row sent by
    # two tiles carries the same pad both times.
    def pad_cells(self):
        settings = self.settings
        last_column = model.KEPT_COLS * (settings.stripes - 1) - model.MARGIN_COLS + model.TILE_COLS - 1
        for y in range(-model.MARGIN_ROWS, settings.height + model.MARGIN_ROWS):
            for x in range(-model.MARGIN_COLS, last_column + 1):
                if self.nearest(x, y) != (x, y):
                    yield x, y

    def draw_pad_flow(self, rng, low, high):
        for x, y in self.pad_cells():
            self.pad_flow[x, y] = rng.randint(low, high), rng.randint(low, high)

    # Padding of the previous frame must never be warped to, so it is made
    # close enough to pass the rejection threshold but different from any
    # frame pixel, so a clamp error shows up in the output.
    def previous(self, x, y):
        if 0 <= x < self.settings.width:
            return model.match_pixel(self.previous_disparity[y][x], self.previous_confidence[y][x])
        near_x, _ = self.nearest(x, y)
        disparity = min(model.DISP_MAX, self.previous_disparity[y][near_x] + 20)
        return model.match_pixel(disparity, model.CONF_MAX)


# SCENES
def smooth_disparity(x, y):
    value = 1200 + 500 * math.sin(x / 41 + 0.3) * math.cos(y / 23) + 2 * x
    if 60 <= x % 160 < 110 and 20 <= y % 48 < 40:
        value += 600
    return value


def smooth_luma(x, y):
    value = 40
    value += 35 * ((x // 29) % 3)
    value += 40 * (((y + 2) // 4) % 2)
    value += 25 * ((y // 4) % 2)
    if 60 <= x % 160 < 110 and 20 <= y % 48 < 40:
        value += 60
    return value


def smooth_scene(settings, rng):
    scene = Scene(settings)
    for x, y in scene.cells():
        clean = smooth_disparity(x, y)
        scene.disparity[y][x] = clamp(round(clean) + rng.randint(-6, 6), 0, model.DISP_MAX)
        scene.confidence[y][x] = 0 if rng.random() < 0.05 else rng.randint(8, 127)
        scene.luma[y][x] = clamp(smooth_luma(x, y) + rng.randint(-4, 4), 0, 255)
        flow_x = round(32 * math.sin(x / 53 + y / 71)) + rng.randint(-2, 2)
        flow_y = round(28 * math.cos(x / 61 - y / 37)) + rng.randint(-2, 2)
        scene.flow_x[y][x] = clamp(flow_x, -32, 32)
        scene.flow_y[y][x] = clamp(flow_y, -32, 32)
        previous = smooth_disparity(x - 2, y + 1) + rng.randint(-10, 10)
        scene.previous_disparity[y][x] = clamp(round(previous), 0, model.DISP_MAX)
        scene.previous_confidence[y][x] = rng.randint(20, 127)
    return scene


# Low confidence keeps C near 8192, where one unit of C moves the quotient,
# and the horizontal luma steps of 5 give the weight 175 (binary 10101111),
# so the low bits of every recurrence product are used.
def texture_scene(settings, rng):
    scene = smooth_scene(settings, rng)
    for x, y in scene.cells():
        scene.confidence[y][x] = rng.randint(1, 3)
        scene.luma[y][x] = 100 + 5 * (x % 2) + 10 * (y % 2) + 25 * ((x // 7) % 2)
        scene.previous_confidence[y][x] = rng.randint(1, 3)
    return scene


EXTREME_X = [-256, 255, -254, 254, -130, 130, -6, 6, -2, 2, 0]
EXTREME_Y = [-64, 63, -62, 62, -30, 30, -6, 6, -2, 2, 0]


def still_scene(settings, rng):
    scene = smooth_scene(settings, rng)
    for x, y in scene.cells():
        scene.flow_x[y][x] = 0
        scene.flow_y[y][x] = 0
    return scene


# Pad flow that changes from pixel to pixel makes the pixels clamped to
# column W-1 read a different line in nearly every slot.
def padflow_scene(settings, rng):
    scene = still_scene(settings, rng)
    scene.draw_pad_flow(rng, -32, 32)
    return scene


# Pad flow that moves 0 and 4 lines down in turn on even rows, and -1 and 3
# on odd ones, so the clamped reads of both rows of a lane alternate between
# two lines 4 apart. A bank chosen by line slot would take them all.
def pad_lines_scene(settings, rng):
    scene = still_scene(settings, rng)
    for x, y in scene.pad_cells():
        scene.pad_flow[x, y] = 0, 4 * (4 * (x % 2) - y % 2)
    return scene


def clamps_scene(settings, rng):
    scene = smooth_scene(settings, rng)
    for x, y in scene.cells():
        scene.flow_x[y][x] = rng.choice(EXTREME_X)
        scene.flow_y[y][x] = rng.choice(EXTREME_Y)
    return scene


# Patches are 16 columns by 8 rows. Neighbouring patches of the upper three
# rows differ in luma by 255, and from the bottom row by 127 or 128, which
# gives a weight of exactly 0, so each of them is filtered on its own. The
# bottom patch row shares one luma and blends.
DIVIDE_PATCHES = [
    (0, 0), (1, 4095), (2, 4095), (127, 4095), (1, 1), (2, 1), (127, 0),
    (0, 4095), (1, 0), (127, 1), (3, 4095), (2, 0), (5, 1), (127, 4094),
    (0, 1), (63, 4095), (1, 2), (126, 2047), (2, 4094), (7, 4095), (64, 1),
    (0, 0), (3, 1), (127, 2048), (1, 4094), (9, 3), (31, 4095), (0, 2047),
    (127, 4095), (1, 4095), (5, 4095), (2, 2), (11, 4093), (0, 0), (1, 3),
    (0, 0), (0, 0), (127, 3), (15, 1), (3, 2), (0, 4095), (127, 4095),
]


def divide_scene(settings, rng):
    scene = Scene(settings)
    for x, y in scene.cells():
        column, row = x // 16, y // 8
        if row < 3:
            confidence, disparity = DIVIDE_PATCHES[(row * 14 + column) % len(DIVIDE_PATCHES)]
            luma = 255 * ((column + row) % 2)
        else:
            confidence = rng.choice([0, 1, 2, 3, 5, 127])
            disparity = rng.choice([0, 1, 4095])
            luma = 128
        scene.disparity[y][x] = disparity
        scene.confidence[y][x] = confidence
        scene.luma[y][x] = luma
    return scene


def flat_scene(settings, rng):
    scene = Scene(settings)
    for x, y in scene.cells():
        scene.disparity[y][x] = 2000
        scene.confidence[y][x] = 100 - 10 * (x * 5 // settings.width)
        scene.luma[y][x] = 128
        scene.flow_x[y][x] = rng.randint(-32, 32)
        scene.flow_y[y][x] = rng.randint(-32, 32)
        scene.previous_disparity[y][x] = 2000
        scene.previous_confidence[y][x] = rng.randint(0, 127)
    return scene


# CASES
FRAME_CASES = {
    "workload": (Settings(width=400, stripes=2, tiles=6, decay=224, threshold=48), smooth_scene, 11),
    "stalls": (Settings(width=300, stripes=2, tiles=2, decay=224, threshold=48), smooth_scene, 12),
    "clamps": (Settings(width=448, stripes=2, tiles=2, decay=224, threshold=48), clamps_scene, 13),
    "first_frame": (Settings(width=224, stripes=1, tiles=2, decay=224, threshold=48, first_frame=True), smooth_scene, 14),
    "divide": (Settings(width=224, stripes=1, tiles=2, decay=224, threshold=48, first_frame=True), divide_scene, 15),
    "flat": (Settings(width=224, stripes=1, tiles=2, decay=224, threshold=48), flat_scene, 16),
    "resets": (Settings(width=224, stripes=1, tiles=2, decay=224, threshold=48), smooth_scene, 17),
    "geometry": (Settings(width=4092, stripes=20, tiles=1, decay=224, threshold=48), texture_scene, 18),
    "narrow": (Settings(width=32, stripes=1, tiles=5, decay=224, threshold=32), still_scene, 20),
    "padflow_32": (Settings(width=32, stripes=1, tiles=5, decay=224, threshold=32), padflow_scene, 21),
    "padflow_4": (Settings(width=4, stripes=1, tiles=5, decay=224, threshold=32), padflow_scene, 22),
    "padflow_lines": (Settings(width=32, stripes=1, tiles=5, decay=224, threshold=32), pad_lines_scene, 23),
}

# Frames too long for the testbench keep only their first tiles, and the lines
# of the previous frame that those tiles and the two after them read.
PREFIX_CASES = {
    "long": (Settings(width=224, stripes=1, tiles=65, decay=224, threshold=48), smooth_scene, 19, 5),
}

# The runs at one and three lanes use these cases and monitor, which has no
# output. The down pass rounds at other rows, so each lane count has its own
# expected output.
LANE_CASES = ("workload", "stalls", "resets", "long", "geometry", "narrow", "padflow_32", "padflow_4", "padflow_lines")
OTHER_LANES = (1, 3)

MONITOR_LAMBDAS = [
    120, -75, 310, -1200, -3222, 2560, -1, 1, 32767, -32768, 700, -450, 999, 64, -64, 4000,
]
MONITOR_TEMPERATURE = 62
MONITOR_REFERENCE = 27
MONITOR_EXPONENT = 0

# The second round saturates the first oscillator's correction and is
# abandoned while the second one counts.
ABORT_LAMBDA = 32767
ABORT_TEMPERATURE = 127
ABORT_REFERENCE = -128
ABORT_EXPONENT = 7


def west_streams(settings, scene):
    match = []
    flow = []
    for k in range(settings.stripes * settings.tiles):
        stripe, tile = divmod(k, settings.tiles)
        for r in range(model.TILE_ROWS):
            y = model.KEPT_ROWS * tile - model.MARGIN_ROWS + r
            for c in range(0, model.TILE_COLS, 4):
                x = model.KEPT_COLS * stripe - model.MARGIN_COLS + c
                match.append(model.join_beat([scene.match(x + i, y) for i in range(4)], model.PIXEL_BITS))
                flow.append(model.join_beat([scene.flow(x + i, y) for i in range(4)], model.GUIDE_BITS))
    return match, flow


def previous_stream(settings, scene):
    if settings.first_frame:
        return []
    beats = []
    for stripe in range(settings.stripes):
        for y in range(settings.height):
            for w in range(0, model.WINDOW_COLS, 4):
                x = model.KEPT_COLS * stripe - model.WINDOW_LEFT + w
                beats.append(model.join_beat([scene.previous(x + i, y) for i in range(4)], model.PIXEL_BITS))
    return beats


def frame_case(name):
    if name in PREFIX_CASES:
        settings, build, seed, _ = PREFIX_CASES[name]
    else:
        settings, build, seed = FRAME_CASES[name]
    scene = build(settings, random.Random(seed))
    match, flow = west_streams(settings, scene)
    return settings, match, flow, previous_stream(settings, scene)


def prefix(settings, kept, match, flow, previous, out, tile_last):
    beats = kept * model.BEATS_PER_TILE
    lines = min(settings.height, model.KEPT_ROWS * (kept + 2))
    return (match[:beats], flow[:beats], previous[:lines * model.BEATS_PER_LINE],
            out[:tile_last[kept - 1] + 1], tile_last[:kept])


def frame_registers(settings):
    geometry = settings.stripes | (settings.tiles << 8) | (settings.width << 16)
    control = FIRST_FRAME if settings.first_frame else 0
    return [
        (GEOMETRY, geometry),
        (FILTER, settings.decay | (settings.threshold << 16)),
        (CONTROL, control),
        (CONTROL, control | START),
    ]


def temperatures(temperature, reference):
    return (temperature & 0xFF) | ((reference & 0xFF) << 8)


def monitor_case():
    registers = [(MON_LAMBDA + i, value & 0xFFFF) for i, value in enumerate(MONITOR_LAMBDAS)]
    registers.append((MON_TEMP, temperatures(MONITOR_TEMPERATURE, MONITOR_REFERENCE)))
    registers.append((MON_CTRL, ENABLE | (MONITOR_EXPONENT << 8)))
    registers.append((MON_CTRL, ENABLE | (MONITOR_EXPONENT << 8) | MEASURE))
    raws, corrections = monitor.measure_round(MONITOR_LAMBDAS, MONITOR_TEMPERATURE, MONITOR_REFERENCE, MONITOR_EXPONENT)
    reads = [(MON_RAW + i, raw) for i, raw in enumerate(raws)]
    reads += [(MON_CORR + i, value) for i, value in enumerate(corrections)]
    return registers, reads, raws, corrections


# Only oscillator 0 finishes the abandoned round, the others keep the first
# round's results. The first read is the one the testbench polls.
def monitor_abort_case(raws, corrections):
    lambdas = list(MONITOR_LAMBDAS)
    band = monitor.band(ABORT_TEMPERATURE)
    lambdas[band] = ABORT_LAMBDA
    registers = [
        (MON_LAMBDA + band, ABORT_LAMBDA & 0xFFFF),
        (MON_TEMP, temperatures(ABORT_TEMPERATURE, ABORT_REFERENCE)),
        (MON_CTRL, ENABLE | (ABORT_EXPONENT << 8) | MEASURE),
    ]
    raw = monitor.raw_count(0, ABORT_EXPONENT)
    correction = monitor.corrected(raw, lambdas, ABORT_TEMPERATURE, ABORT_REFERENCE)
    reads = [(MON_RAW, raw), (MON_CORR, correction)]
    reads += [(MON_RAW + i, raws[i]) for i in range(1, monitor.OSCILLATORS)]
    reads += [(MON_CORR + i, corrections[i]) for i in range(1, monitor.OSCILLATORS)]
    return registers, reads


# FILES
def write_hex(path, values, digits):
    lines = [f"{value:0{digits}x}" for value in values] or ["0"]
    path.write_text("\n".join(lines) + "\n")


def write_case(name, match, flow, previous, out, tile_last, registers, reads, frames):
    folder = CASES_DIR / name
    folder.mkdir(parents=True, exist_ok=True)
    (folder / "README.rst").write_text("Generated by model/gen_cases.py, do not edit.\n")
    counts = [len(match), len(flow), len(previous), len(out), len(registers), len(reads), len(tile_last), frames]
    write_hex(folder / "counts.hex", counts, WORD_DIGITS)
    write_hex(folder / "regs.hex", [(address << 32) | data for address, data in registers], REG_DIGITS)
    write_hex(folder / "match.hex", [(i == 0) << 76 | beat for i, beat in enumerate(match)], MATCH_DIGITS)
    write_hex(folder / "flow.hex", [(i == 0) << 96 | beat for i, beat in enumerate(flow)], FLOW_DIGITS)
    write_hex(folder / "prev.hex", [(i == 0) << 76 | beat for i, beat in enumerate(previous)], MATCH_DIGITS)
    write_hex(folder / "out.hex", [(tag << 76) | data for tag, data in out], OUT_DIGITS)
    write_hex(folder / "tiles.hex", tile_last, WORD_DIGITS)
    write_hex(folder / "reads.hex", [(address << 32) | data for address, data in reads], REG_DIGITS)
    return sum(path.stat().st_size for path in folder.iterdir())


def write_stage(name, registers, reads):
    folder = CASES_DIR / name
    write_hex(folder / "regs2.hex", [(address << 32) | data for address, data in registers], REG_DIGITS)
    write_hex(folder / "reads2.hex", [(address << 32) | data for address, data in reads], REG_DIGITS)


def main(names):
    for name in names:
        if name == "monitor":
            registers, reads, raws, corrections = monitor_case()
            size = write_case(name, [], [], [], [], [], registers, reads, 0)
            write_stage(name, *monitor_abort_case(raws, corrections))
            for lanes in OTHER_LANES:
                write_hex(CASES_DIR / name / f"out_lanes{lanes}.hex", [], OUT_DIGITS)
            print(f"{name:12s} {len(reads)} reads, {size // 1024} KiB")
            continue
        settings, match, flow, previous = frame_case(name)
        match_all, flow_all, previous_all = match, flow, previous
        stats = Stats()
        out, tile_last = model.refine_frame(settings, match, flow, previous, stats=stats)
        frames = 1
        if name in PREFIX_CASES:
            kept = PREFIX_CASES[name][3]
            match, flow, previous, out, tile_last = prefix(settings, kept, match, flow, previous, out, tile_last)
            frames = 0
        size = write_case(name, match, flow, previous, out, tile_last, frame_registers(settings), [], frames)
        if name in LANE_CASES:
            for lanes in OTHER_LANES:
                lane_out, _ = model.refine_frame(settings, match_all, flow_all, previous_all, lanes=lanes)
                lane_out = lane_out[:len(out)]
                write_hex(CASES_DIR / name / f"out_lanes{lanes}.hex", [(tag << 76) | data for tag, data in lane_out], OUT_DIGITS)
        clamps = ", ".join(f"{edge} {count}" for edge, count in sorted(stats.clamps.items()))
        print(f"{name:12s} {len(out)} out beats, {size // 1024} KiB, rejected {stats.rejected}, clamps: {clamps or 'none'}")


if __name__ == "__main__":
    main(sys.argv[1:] or [*FRAME_CASES, *PREFIX_CASES, "monitor"])
