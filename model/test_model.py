# Reference model self-checks

import os
import random
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import gen_pq_tables
import vpf_model as model


def small_config(width=128, height=8, segments=16):
    cfg = model.Config(segments=segments)
    cfg.enable = 1
    cfg.pipe_enable = [1, 1]
    cfg.plane_width = width
    cfg.plane_height = height
    cfg.stride = 8 * width
    cfg.luma_base = 0x1000
    cfg.chroma_base = 0x1000 + cfg.stride * (height // 4) + 0x800
    cfg.window_x = [0, 0]
    cfg.window_width = [width, width]
    cfg.check_geometry()
    return cfg


def random_planes(cfg, seed):
    generator = random.Random(seed)
    width = cfg.plane_width
    luma = [[generator.randrange(64, 941) for _ in range(width)] for _ in range(cfg.plane_height)]
    cb = [[generator.randrange(64, 961) for _ in range(width // 2)] for _ in range(cfg.chroma_height)]
    cr = [[generator.randrange(64, 961) for _ in range(width // 2)] for _ in range(cfg.chroma_height)]
    return luma, cb, cr


def model_memory(cfg, planes):
    memory = model.Memory()
    memory.write_planes(cfg, *planes)
    return memory


def test_tables_monotonic_with_endpoints():
    eotf = gen_pq_tables.eotf_table()
    knots = gen_pq_tables.oetf_knots()
    direct = gen_pq_tables.oetf_direct()
    assert len(eotf) == 65 and len(knots) == 121 and len(direct) == 8
    assert eotf[0] == 0 and eotf[64] == 262143
    assert knots[120] == 1023
    assert direct[0] == 0 and direct[7] <= knots[0]
    for table in (eotf, knots, direct):
        assert all(a <= b for a, b in zip(table, table[1:]))
    assert max(eotf) < 1 << 18 and max(knots) < 1 << 10


def test_package_matches_generator():
    with open(gen_pq_tables.PACKAGE_PATH) as package:
        assert package.read() == gen_pq_tables.package_text()


def test_transfer_functions_monotonic_and_inverse():
    linear = [model.eotf(code) for code in range(1024)]
    assert linear[0] == 0
    assert all(a <= b for a, b in zip(linear, linear[1:]))
    codes = [model.oetf(value) for value in range(0, 262144, 7)] + [model.oetf(262143)]
    assert all(a <= b for a, b in zip(codes, codes[1:]))
    assert model.oetf(0) == 0 and model.oetf(262143) == 1023

    # Above code 128 both tables are fine enough that a round trip stays within 3 codes.
    assert max(abs(model.oetf(model.eotf(code)) - code) for code in range(128, 1024)) <= 3


def test_identity_curve_has_unity_gain():
    for segments in (12, 13, 16, 31, 32):
        curve = model.Curve.identity(segments)
        assert curve.x[0] == 0 and curve.level[segments] == 1023
        assert all(a < b for a, b in zip(curve.x, curve.x[1:]))
        assert all(model.curve_gain(m, curve) == 4096 for m in range(1024))


def test_segment_search_skips_zero_width():
    curve = model.Curve.identity(16)
    curve.x = [0, 100, 100, 100] + [200 + 4 * i for i in range(12)]
    assert model.segment_index(99, curve) == 0
    assert model.segment_index(100, curve) == 3
    assert model.segment_index(1023, curve) == 15


def test_uniform_histogram_regenerates_identity():
    for segments in (16, 32):
        cfg = model.Config(segments=segments)
        identity = model.Curve.identity(segments)
        curve = model.generate_curve([100] * 256, [37] * 256, cfg, identity)
        assert curve == identity


def test_single_bin_gives_coinciding_breakpoints():
    cfg = model.Config()
    identity = model.Curve.identity(16)
    for bin_index in (0, 100, 255):
        histogram = [0] * 256
        histogram[bin_index] = 16588800
        curve = model.generate_curve(histogram, histogram, cfg, identity)
        assert curve.x[1:] == [min(4 * (bin_index + 1), 1024)] * 15
        assert curve.slope[1:15] == [0] * 14
        assert curve.gain[0] == curve.gain[1]
        assert all(0 <= gain <= 65535 for gain in curve.gain)
        assert all(-(1 << 24) <= slope < 1 << 24 for slope in curve.slope)
        assert all(0 <= model.curve_gain(m, curve) <= 65535 for m in range(1024))


def test_empty_histograms_give_no_curve():
    curve = model.generate_curve([0] * 256, [0] * 256, model.Config(), model.Curve.identity(16))
    assert curve is None


def test_black_frame_keeps_unity_gain():
    histogram = [0] * 256
    histogram[0] = 500
    curve = model.generate_curve(histogram, histogram, model.Config(), model.Curve.identity(16))
    assert curve.x[1:] == [4] * 15
    assert curve.gain[1] == 4096


def test_levels_follow_limits():
    cfg = model.Config()
    cfg.brighten_step = 5
    cfg.darken_step = 9
    cfg.blend = 300
    previous = model.Curve.identity(16)
    histogram = [0] * 256
    for bin_index in range(40, 60):
        histogram[bin_index] = 1000
    for _ in range(4):
        curve = model.generate_curve(histogram, histogram, cfg, previous)
        for new, old in zip(curve.level, previous.level):
            assert old - 9 <= new <= old + 5
        previous = curve


def test_matrix_reset_values():
    cfg = model.Config()
    assert model.csc(64, 512, 512, cfg) == (0, 0, 0)
    assert all(channel >= 1020 for channel in model.csc(940, 512, 512, cfg))


def test_chroma_filters():
    assert model.chroma_vertical(400, 400) == 400
    assert model.chroma_vertical(100, 101) == 100
    assert model.chroma_vertical(100, 102) == 101
    assert model.chroma_horizontal([300, 300, 300, 300]) == 300
    assert model.chroma_horizontal([1023, 0, 0, 1023]) == 0
    assert model.chroma_horizontal([0, 1023, 1023, 0]) == 1023


def test_register_programming_round_trip():
    for segments in (12, 16, 32):
        reset = model.reset_register_values(segments)
        assert reset[model.ID] == 0x56460100 | segments
        assert reset[model.PLANE_SIZE] == 0x08700F00 and reset[model.STRIDE] == 0x7800
        assert reset[model.WINDOW[1]] == 0x0F000000 and reset[model.LIMITS] == 0x00100010
        assert reset[model.CSC_IN_OFFSET] == 0x7C0 and reset[model.ANCHOR + 32] == 1023
        assert reset[model.QUANTILE + 4 * (segments - 2)] == 65536 * (segments - 1) // segments
    cfg = small_config(segments=20)
    cfg.csc_out_offset = [-3, 0, 1023]
    cfg.luma_base = 0xAB_1234_5600
    decoded = model.config_from_registers(dict(model.register_writes(cfg)), 20)
    assert decoded == cfg


def test_plane_layout():
    cfg = small_config()
    luma, cb, cr = random_planes(cfg, 1)
    memory = model.Memory()
    memory.write_planes(cfg, luma, cb, cr, low_bits=0x2A)

    # container 21 of luma line 6 lies in tile row 1, tile column 1, line 2
    address = cfg.luma_base + cfg.stride + 128 + 64 + 10
    assert memory.read_container(address) == luma[6][21] << 6 | 0x2A

    # chroma beat holds Cb, Cr of four sites, Cb in the low container
    beat = memory.read_beat(cfg.chroma_base + 128 + 32 + 16)
    assert (beat >> 6) & 0x3FF == cb[1][12]
    assert (beat >> 22) & 0x3FF == cr[1][12]


def test_fetch_order_and_extensions():
    cfg = small_config(width=256, height=8)
    cfg.window_x = [0, 128]
    cfg.window_width = [128, 128]
    luma, chroma = model.fetch_requests(cfg, 0)
    assert len(luma) == 8 and all(len(line) == 8 for line in luma)
    assert all(len(line) == 18 for line in chroma)
    assert luma[5][0] == cfg.luma_base + cfg.stride + 32
    assert chroma[0][0] == chroma[0][1] == cfg.chroma_base
    assert chroma[3][0] == cfg.chroma_base + 32 and chroma[3][1] == cfg.chroma_base + 64
    luma, chroma = model.fetch_requests(cfg, 1)
    assert luma[0][0] == cfg.luma_base + 8 * 128
    assert chroma[0][0] == cfg.chroma_base + 7 * 128
    assert model.stream_requests(cfg, 3)[-1] == cfg.chroma_base + 15 * 128 + 96
    assert len(model.stream_requests(cfg, 2)) == 8 * 8


def test_split_plane_matches_full_width():
    full = small_config(width=128, height=8)
    split = small_config(width=128, height=8)
    split.window_x = [0, 64]
    split.window_width = [64, 64]
    luma, cb, cr = random_planes(full, 2)

    # put a chroma step at the split
    for line in cb:
        for site in range(64):
            line[site] = 200 if site < 32 else 800
    memory = model.Memory()
    memory.write_planes(full, luma, cb, cr, low_bits=lambda plane, line, column: (line + column) & 0x3F)
    curve = model.Curve.identity(16)
    whole, whole_histogram = model.process_frame(full, memory, curve, 0)
    left, left_histogram = model.process_frame(split, memory, curve, 0)
    right, right_histogram = model.process_frame(split, memory, curve, 1)
    assert [a + b for a, b in zip(left, right)] == whole
    assert [a + b for a, b in zip(left_histogram, right_histogram)] == whole_histogram
    assert sum(whole_histogram) == 128 * 8


def test_curve_swap_and_late_curve():
    cfg = small_config(width=64, height=8)
    planes = random_planes(cfg, 3)
    frames = [model.Frame(cfg, planes=planes), model.Frame(cfg, planes=planes, curve_late=True),
              model.Frame(cfg, planes=planes), model.Frame(cfg, planes=planes)]
    results = model.run_frames(frames, 16)
    assert results[0].active_curve == model.Curve.identity(16)
    assert results[1].active_curve == results[0].generated_curve
    assert results[2].active_curve == results[1].active_curve
    assert results[3].active_curve == results[2].generated_curve
    assert results[0].generated_curve != results[0].active_curve
    assert results[1].pixels[0] != results[0].pixels[0]


def test_flush_drops_pixels_from_the_second_edge():
    # line starts at edges 40, 144 and 216, frame start sampled at schedule cycle 36 of the last line
    flush_edge = 216 + 2 + 36
    assert model.pixels_before_flush(216, 64, flush_edge) == 10
    assert model.pixels_before_flush(216 + 9, 64, flush_edge) == 1
    assert model.pixels_before_flush(216 + 10, 64, flush_edge) == 0
    assert model.pixels_before_flush(144, 64, 216 + 2) == 46
    assert model.pixels_before_flush(40, 64, flush_edge) == 64

    cfg = small_config(width=64, height=8)
    cfg.window_width = [64, 32]
    planes = random_planes(cfg, 5)
    frames = [model.Frame(cfg, planes=planes), model.Frame(cfg, planes=planes, flush=([40, 144, 216], flush_edge)),
              model.Frame(cfg, planes=planes)]
    results = model.run_frames(frames, 16)
    flushed = results[1]
    assert [len(line) for line in flushed.pixels[0]] == [64, 64, 10, 0, 0, 0, 0, 0]
    assert [len(line) for line in flushed.pixels[1]] == [32, 32, 10, 0, 0, 0, 0, 0]
    assert sum(flushed.histograms[0]) == 138 and sum(flushed.histograms[1]) == 74
    whole, _ = model.process_frame(cfg, model_memory(cfg, planes), results[0].generated_curve, 0)
    assert flushed.pixels[0][2] == whole[2][:10]

    # the flushed frame starts no generator run, so the frame after it keeps the curve
    assert flushed.generated_curve is None
    assert results[2].active_curve == flushed.active_curve == results[0].generated_curve
    assert sum(results[2].histograms[0]) == 64 * 8


def test_frame_start_while_the_last_line_drains():
    cfg = small_config(width=64, height=8)
    planes = random_planes(cfg, 6)
    frames = [model.Frame(cfg, planes=planes), model.Frame(cfg, planes=planes, drained=True),
              model.Frame(cfg, planes=planes), model.Frame(cfg, planes=planes)]
    results = model.run_frames(frames, 16)
    drained = results[1]

    # every pixel of the drained frame leaves with its own curve
    whole, histogram = model.process_frame(cfg, model_memory(cfg, planes), results[0].generated_curve, 0)
    assert drained.pixels[0] == whole and drained.histograms[0] == histogram

    # no curve run follows it, and the frame after counts only its own pixels
    assert drained.generated_curve is None
    assert results[2].active_curve == drained.active_curve == results[0].generated_curve
    assert results[2].histograms[0] == histogram
    assert results[3].active_curve == results[2].generated_curve != results[2].active_curve


def test_disabled_pipe_counts_nothing():
    cfg = small_config(width=64, height=8)
    cfg.pipe_enable = [0, 1]
    results = model.run_frames([model.Frame(cfg, planes=random_planes(cfg, 4))], 16)
    assert results[0].pixels[0] is None and sum(results[0].histograms[0]) == 0
    assert sum(results[0].histograms[1]) == 64 * 8


def main():
    tests = [(name, value) for name, value in globals().items() if name.startswith("test_") and callable(value)]
    passed = 0
    failed = 0
    for name, test in tests:
        try:
            test()
        except Exception as error:
            failed += 1
            print(f"FAIL {name}: {type(error).__name__} {error}")
        else:
            passed += 1
            print(f"ok   {name}")
    print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
