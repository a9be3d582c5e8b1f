from collections import Counter
from dataclasses import dataclass, field

from tables import W_H, W_V

# GEOMETRY
TILE_COLS = 256
TILE_ROWS = 20
KEPT_COLS = 224
MARGIN_COLS = 16
MARGIN_ROWS = 2
KEPT_ROWS = 16
WINDOW_COLS = 320
WINDOW_LEFT = 48
BEATS_PER_ROW = TILE_COLS // 4
BEATS_PER_LINE = WINDOW_COLS // 4
BEATS_PER_TILE = TILE_ROWS * BEATS_PER_ROW

# FIELDS
DISP_BITS = 12
CONF_BITS = 7
PIXEL_BITS = DISP_BITS + CONF_BITS
FLOW_X_BITS = 9
FLOW_Y_BITS = 7
GUIDE_BITS = 24
STORE_SHIFT = 8
STORE_LIMIT = 1 << 13
DISP_MAX = (1 << DISP_BITS) - 1
CONF_MAX = (1 << CONF_BITS) - 1


@dataclass(frozen=True)
class Settings:
    width: int = 3840
    stripes: int = 18
    tiles: int = 135
    decay: int = 224
    threshold: int = 32
    first_frame: bool = False

    @property
    def height(self):
        return 16 * self.tiles


@dataclass
class Stats:
    row_store_max: int = 0
    state_store_max: int = 0
    clamps: Counter = field(default_factory=Counter)
    rejected: int = 0


# BEAT PACKING
def extract(value, low, bits):
    return (value >> low) & ((1 << bits) - 1)


def signed(value, bits):
    return value - (1 << bits) if value >> (bits - 1) else value


def split_beat(beat, bits):
    return [extract(beat, bits * i, bits) for i in range(4)]


def join_beat(pixels, bits):
    beat = 0
    for i, pixel in enumerate(pixels):
        beat |= pixel << (bits * i)
    return beat


def match_pixel(disparity, confidence):
    return (confidence << DISP_BITS) | disparity


def split_match(pixel):
    return extract(pixel, 0, DISP_BITS), extract(pixel, DISP_BITS, CONF_BITS)


def flow_pixel(flow_x, flow_y, luma):
    x_bits = flow_x & ((1 << FLOW_X_BITS) - 1)
    y_bits = flow_y & ((1 << FLOW_Y_BITS) - 1)
    return (luma << 16) | (y_bits << FLOW_X_BITS) | x_bits


def split_flow(pixel):
    flow_x = signed(extract(pixel, 0, FLOW_X_BITS), FLOW_X_BITS)
    flow_y = signed(extract(pixel, FLOW_X_BITS, FLOW_Y_BITS), FLOW_Y_BITS)
    return flow_x, flow_y, extract(pixel, 16, 8)


def out_tag(row, j):
    return (row << 10) | j


# ARITHMETIC
def clamp(value, low, high):
    return min(max(value, low), high)


def round4(flow):
    if flow >= 0:
        return (flow + 2) >> 2
    return -((-flow + 2) >> 2)


def store(value):
    return (value + 128) >> STORE_SHIFT


def expand(stored):
    return stored << STORE_SHIFT


def rec(x, p, weight):
    return x + ((weight * (p - x) + 128) >> 8)


def fuse(d_new, c_new, d_prev, c_prev, decay, threshold):
    c_warp = (c_prev * decay + 128) >> 8
    if abs(d_prev - d_new) > threshold:
        c_warp = 0
    total = c_new * d_new + c_warp * d_prev
    return 2 * total, (c_new + c_warp) << 13


def divide(n, c):
    if c == 0:
        return 0, 0
    confidence = min(CONF_MAX, (c + 8192) >> 14)
    if n >= c:
        return DISP_MAX, confidence
    quotient = (8192 * n) // c
    return min(DISP_MAX, (quotient + 1) >> 1), confidence


# WARP
def warp(x, y, flow_x, flow_y, stripe, settings, stats):
    window_low = KEPT_COLS * stripe - WINDOW_LEFT
    window_high = window_low + WINDOW_COLS - 1
    low = max(0, window_low)
    high = min(settings.width - 1, window_high)
    x_raw = x + round4(flow_x)
    y_raw = y + round4(flow_y)
    if x_raw < low:
        stats.clamps["left window" if low == window_low else "left frame"] += 1
    if x_raw > high:
        stats.clamps["right window" if high == window_high else "right frame"] += 1
    if y_raw < 0:
        stats.clamps["top frame"] += 1
    if y_raw > settings.height - 1:
        stats.clamps["bottom frame"] += 1
    return clamp(x_raw, low, high), clamp(y_raw, 0, settings.height - 1)


# ROW PASSES
def forward(values, weights):
    result = [values[0]]
    for c in range(1, TILE_COLS):
        result.append(rec(values[c], result[c - 1], weights[c]))
    return result


def backward(values, weights):
    result = [0] * TILE_COLS
    result[-1] = values[-1]
    for c in range(TILE_COLS - 2, -1, -1):
        result[c] = rec(values[c], result[c + 1], weights[c + 1])
    return result


def row_filter(fused_n, fused_c, luma, stats):
    weights = [0] + [W_H[abs(luma[c] - luma[c - 1])] for c in range(1, TILE_COLS)]
    filtered = []
    for values in (fused_n, fused_c):
        stored = [store(v) for v in forward(values, weights)]
        stats.row_store_max = max(stats.row_store_max, max(stored))
        filtered.append(backward([expand(s) for s in stored], weights))
    return filtered


# COLUMN PASSES
def down(values, weights, group_rows, stats):
    result = [values[0]]
    for r in range(1, TILE_ROWS):
        previous = result[r - 1]
        if r % group_rows == 0:
            # Crossing a group boundary goes through the 13-bit column state.
            stored = store(previous)
            stats.state_store_max = max(stats.state_store_max, stored)
            previous = expand(stored)
        result.append(rec(values[r], previous, weights[r]))
    return result


def up(values, weights):
    result = [0] * TILE_ROWS
    result[-1] = values[-1]
    for r in range(TILE_ROWS - 2, MARGIN_ROWS - 1, -1):
        result[r] = rec(values[r], result[r + 1], weights[r + 1])
    return result


def column_filter(rows_n, rows_c, luma, group_rows, stats):
    weights = [0] + [W_V[abs(luma[r] - luma[r - 1])] for r in range(1, TILE_ROWS)]
    filtered = []
    for values in (rows_n, rows_c):
        filtered.append(up(down(values, weights, group_rows, stats), weights))
    return filtered


# STREAM DECODING
def tile_rows(beats, k, bits):
    rows = []
    for r in range(TILE_ROWS):
        first = k * BEATS_PER_TILE + r * BEATS_PER_ROW
        row = []
        for beat in beats[first:first + BEATS_PER_ROW]:
            row.extend(split_beat(beat, bits))
        rows.append(row)
    return rows


def previous_lines(beats, settings):
    lines = []
    for n in range(settings.stripes * settings.height):
        line = []
        for beat in beats[n * BEATS_PER_LINE:(n + 1) * BEATS_PER_LINE]:
            line.extend(split_match(pixel) for pixel in split_beat(beat, PIXEL_BITS))
        lines.append(line)
    return lines


# TILE
def fuse_row(stripe, y, match_row, flow_row, previous, settings, stats):
    fused_n = []
    fused_c = []
    luma = []
    for c in range(TILE_COLS):
        x = KEPT_COLS * stripe - MARGIN_COLS + c
        d_new, c_new = split_match(match_row[c])
        flow_x, flow_y, pixel_luma = split_flow(flow_row[c])
        if settings.first_frame:
            d_prev, c_prev = 0, 0
        else:
            x_warp, y_warp = warp(x, y, flow_x, flow_y, stripe, settings, stats)
            line = previous[stripe * settings.height + y_warp]
            d_prev, c_prev = line[x_warp - KEPT_COLS * stripe + WINDOW_LEFT]
            stats.rejected += c_prev > 0 and abs(d_prev - d_new) > settings.threshold
        n, conf = fuse(d_new, c_new, d_prev, c_prev, settings.decay, settings.threshold)
        fused_n.append(n)
        fused_c.append(conf)
        luma.append(pixel_luma)
    return fused_n, fused_c, luma


def refine_tile(stripe, tile, match_rows, flow_rows, previous, settings, lanes, stats):
    rows_n = []
    rows_c = []
    rows_luma = []
    for r in range(TILE_ROWS):
        y = KEPT_ROWS * tile - MARGIN_ROWS + r
        fused_n, fused_c, luma = fuse_row(stripe, y, match_rows[r], flow_rows[r], previous, settings, stats)
        filtered_n, filtered_c = row_filter(fused_n, fused_c, luma, stats)
        rows_n.append(filtered_n)
        rows_c.append(filtered_c)
        rows_luma.append(luma)

    # DIVIDE BY KEPT COLUMN
    result = [[None] * KEPT_COLS for _ in range(TILE_ROWS)]
    for k in range(KEPT_COLS):
        c = MARGIN_COLS + k
        column_n = [rows_n[r][c] for r in range(TILE_ROWS)]
        column_c = [rows_c[r][c] for r in range(TILE_ROWS)]
        column_luma = [rows_luma[r][c] for r in range(TILE_ROWS)]
        up_n, up_c = column_filter(column_n, column_c, column_luma, 2 * lanes, stats)
        for r in range(MARGIN_ROWS, MARGIN_ROWS + KEPT_ROWS):
            result[r][k] = divide(up_n[r], up_c[r])
    return result


# OUTPUT ORDER
def tile_beats(stripe, tile, result, settings):
    beats = []
    for strip in range(KEPT_COLS // 4):
        first_column = KEPT_COLS * stripe + 4 * strip
        if first_column >= settings.width:
            break
        j = first_column // 4
        for r in range(MARGIN_ROWS + KEPT_ROWS - 1, MARGIN_ROWS - 1, -1):
            pixels = [match_pixel(*result[r][4 * strip + i]) for i in range(4)]
            row = KEPT_ROWS * tile + r - MARGIN_ROWS
            beats.append((out_tag(row, j), join_beat(pixels, PIXEL_BITS)))
    return beats


# FRAME
def refine_frame(settings, match_beats, flow_beats, previous_beats, lanes=2, stats=None):
    tiles = settings.stripes * settings.tiles
    assert len(match_beats) == tiles * BEATS_PER_TILE
    assert len(flow_beats) == tiles * BEATS_PER_TILE
    if settings.first_frame:
        previous = None
    else:
        assert len(previous_beats) == settings.stripes * settings.height * BEATS_PER_LINE
        previous = previous_lines(previous_beats, settings)
    if stats is None:
        stats = Stats()

    out = []
    tile_last = []
    for k in range(tiles):
        stripe, tile = divmod(k, settings.tiles)
        match_rows = tile_rows(match_beats, k, PIXEL_BITS)
        flow_rows = tile_rows(flow_beats, k, GUIDE_BITS)
        result = refine_tile(stripe, tile, match_rows, flow_rows, previous, settings, lanes, stats)
        out.extend(tile_beats(stripe, tile, result, settings))
        tile_last.append(len(out) - 1)
    return out, tile_last
