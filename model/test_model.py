import random
import sys

import gen_cases
import monitor
import tdr_model as model
from tdr_model import Settings, Stats


def output_pixels(out):
    for tag, data in out:
        for pixel in model.split_beat(data, model.PIXEL_BITS):
            yield tag, model.split_match(pixel)


def run_scene(scene, stats=None):
    match, flow = gen_cases.west_streams(scene.settings, scene)
    previous = gen_cases.previous_stream(scene.settings, scene)
    return model.refine_frame(scene.settings, match, flow, previous, stats=stats)


def uniform_scene(settings, disparity, confidence, previous_confidence):
    scene = gen_cases.Scene(settings)
    for x, y in scene.cells():
        scene.disparity[y][x] = disparity
        scene.confidence[y][x] = confidence
        scene.luma[y][x] = 90
        scene.previous_disparity[y][x] = disparity
        scene.previous_confidence[y][x] = previous_confidence
    return scene


# FLAT PATCHES
def test_flat_case_keeps_disparity():
    settings, match, flow, previous = gen_cases.frame_case("flat")
    out, _ = model.refine_frame(settings, match, flow, previous)
    disparities = {disparity for _, (disparity, _) in output_pixels(out)}
    assert min(disparities) >= 1999 and max(disparities) <= 2001, sorted(disparities)


def test_full_scale_patch_does_not_wrap():
    # c_n = 1 and c_w = (2 * 255 + 128) >> 8 = 2
    settings = Settings(width=224, stripes=1, tiles=1, decay=255, threshold=0)
    out, _ = run_scene(uniform_scene(settings, 4095, 1, 2))
    assert {pixel for _, pixel in output_pixels(out)} == {(4095, 2)}


# DIVIDE
def test_divide_limits():
    assert model.divide(0, 0) == (0, 0)
    assert model.divide(5000, 0) == (0, 0)
    assert model.divide(8192, 8192) == (4095, 1)
    assert model.divide(8200, 8192) == (4095, 1)
    assert model.divide(8191, 8192) == (4095, 1)
    assert model.divide(0, 8191) == (0, 0)
    assert model.divide(1, 8192 * 127 * 2) == (0, 127)

    n, c = model.fuse(4095, 1, 4095, 2, 255, 0)
    assert (n, c) == (24570, 24576)
    assert model.divide(n, c) == (4095, 2)
    assert model.divide(model.expand(model.store(n)), model.expand(model.store(c))) == (4095, 2)


def test_divide_rounds_to_nearest():
    for confidence in (1, 3, 64, 127):
        for disparity in (0, 1, 2, 1000, 2047, 4094):
            n, c = model.fuse(disparity, confidence, 0, 0, 224, 48)
            assert model.divide(n, c) == (disparity, (confidence + 1) // 2), (confidence, disparity)


# WARP
def test_round4_negative_quarters():
    expected = {
        -2: -1, -6: -2, -1: 0, -3: -1, -5: -1, -7: -2, -256: -64, -254: -64, -64: -16, -62: -16,
        2: 1, 6: 2, 1: 0, 3: 1, 5: 1, 7: 2, 255: 64, 254: 64, 63: 16, 62: 16, 0: 0,
    }
    for flow, pixels in expected.items():
        assert model.round4(flow) == pixels, (flow, model.round4(flow))


def test_flow_fields_are_signed():
    for flow_x in (-256, -1, 0, 255):
        for flow_y in (-64, -1, 0, 63):
            assert model.split_flow(model.flow_pixel(flow_x, flow_y, 77)) == (flow_x, flow_y, 77)


# MONITOR
def test_monitor_band():
    for temperature in range(-128, 45):
        assert monitor.band(temperature) == 0, temperature
    for temperature in range(115, 128):
        assert monitor.band(temperature) == 15, temperature
    assert [monitor.band(t) for t in (45, 49, 50, 62, 110, 114)] == [1, 1, 2, 4, 14, 14]


def test_monitor_correction():
    lambdas = [0] * 16
    lambdas[4] = -3222
    assert monitor.corrected(448, lambdas, 62, 27) == 448 - 441
    assert monitor.corrected(432, lambdas, 62, 27) == 0
    lambdas[0] = 32767
    assert monitor.corrected(65000, lambdas, 0, -128) == 65535
    assert monitor.raw_count(0, 0) == 384
    assert monitor.raw_count(7, 15) == 65535


# STORAGE
def test_stores_never_overflow():
    rng = random.Random(7)
    settings = Settings(width=224, stripes=1, tiles=2, decay=255, threshold=4095)
    scene = gen_cases.Scene(settings)
    for x, y in scene.cells():
        scene.disparity[y][x] = rng.choice([4095, rng.randrange(4096)])
        scene.confidence[y][x] = rng.choice([127, rng.randrange(128)])
        scene.luma[y][x] = rng.randrange(256)
        scene.flow_x[y][x] = rng.randrange(-256, 256)
        scene.flow_y[y][x] = rng.randrange(-64, 64)
        scene.previous_disparity[y][x] = rng.choice([4095, rng.randrange(4096)])
        scene.previous_confidence[y][x] = rng.choice([127, rng.randrange(128)])
    stats = Stats()
    run_scene(scene, stats)
    assert 0 < stats.row_store_max < model.STORE_LIMIT, stats.row_store_max
    assert 0 < stats.state_store_max < model.STORE_LIMIT, stats.state_store_max

    stats = Stats()
    run_scene(uniform_scene(Settings(width=224, stripes=1, tiles=1, decay=255, threshold=0), 4095, 127, 127), stats)
    assert stats.row_store_max == stats.state_store_max == 8128, stats


# OUTPUT ORDER
def test_output_order_and_width():
    settings = Settings(width=300, stripes=2, tiles=2)
    out, tile_last = run_scene(uniform_scene(settings, 10, 40, 0))
    assert len(out) == settings.tiles * 16 * settings.width // 4
    assert tile_last == [895, 1791, 2095, 2399], tile_last
    tags = [(tag >> 10, tag & 0x3FF) for tag, _ in out]
    assert tags[:17] == [(15 - r, 0) for r in range(16)] + [(15, 1)]
    assert tags[tile_last[0] + 1] == (31, 0)
    assert tags[tile_last[1] + 1] == (15, 56)
    assert max(j for _, j in tags) == settings.width // 4 - 1


def main():
    tests = [(name, test) for name, test in globals().items() if name.startswith("test_")]
    failed = 0
    for name, test in tests:
        try:
            test()
        except Exception as error:
            failed += 1
            print(f"FAIL {name}: {type(error).__name__} {error}")
    print(f"{len(tests) - failed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
