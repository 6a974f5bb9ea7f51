import os
import random
import sys

import pytest

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import dsc_model as model
import gen_cases

CASES = os.path.join(os.path.dirname(os.path.dirname(os.path.abspath(__file__))), "tests", "cases")


# HAND-MADE STREAMS
def field(value, size):
    return format(value & ((1 << size) - 1), "0%db" % size) if size else ""


def prefix(u):
    return "1" * u + "0"


def unit(u, size, residuals):
    return prefix(u) + "".join(field(q, size) for q in residuals)


def decode(bits, width, bpp=8, context=None, above=None):
    chunk_bits = model.chunk_beats(width, bpp) * model.BEAT_BITS
    assert len(bits) <= chunk_bits
    chunk = int(bits.ljust(chunk_bits, "0"), 2)
    context = context or model.Context()
    records = []
    recon = model.decode_slice_line(chunk, chunk_bits, width, bpp, context, above, records)
    return recon, records, context


def flat_above(width, pixel):
    return [pixel] * width


# COLOR SPACE
def test_color_transform_is_lossless():
    rnd = random.Random(1)
    corners = [(r, g, b) for r in (0, 4095) for g in (0, 4095) for b in (0, 4095)]
    for pixel in corners + [tuple(rnd.randrange(4096) for c in range(3)) for k in range(2000)]:
        y, co, cg = model.rgb_to_ycocg(pixel)
        assert 0 <= y <= 4095 and -4095 <= co <= 4095 and -4095 <= cg <= 4095
        assert model.ycocg_to_rgb((y, co, cg)) == pixel


def test_rgb_clamp():
    assert model.inverse_transform((4095, 4095, 4095)) == (4096, 6143, 1)
    assert model.ycocg_to_rgb((4095, 4095, 4095)) == (4095, 4095, 1)
    assert model.ycocg_to_rgb((0, -4095, -4095)) == (1, 0, 4095)


def test_pixel_packing():
    assert model.pack_pixel((4095, -1, 1)) == (4095 << 26) | (0x1FFF << 13) | 1
    assert model.pack_pixel((2048, 0, 0)) == 2048 << 26


# SIZES AND RATE CONTROL
def test_chunk_sizes():
    assert model.chunk_beats(480, 12) == 45
    assert model.chunk_words(480, 12) == 23
    assert model.chunk_beats(48, 8) == 3
    assert model.chunk_words(48, 8) == 2
    assert model.chunk_words(960, 12) == 45


def test_qp_rule():
    table = {-1024: 0, -1: 0, 0: 0, 1: 1, 32: 1, 33: 2, 64: 2, 65: 3, 288: 9, 289: 10, 320: 10, 321: 11,
             4095: 11}
    for fullness, qp in table.items():
        assert model.qp_of(fullness) == qp


def test_prefix_table():
    changes = [model.size_change(u) for u in range(16)]
    assert changes == [0, 1, -1, 2, -2, 3, -3, 4, -4, 5, -5, 6, -6, 7, -7, 8]
    for u in range(16):
        assert model.prefix_of(changes[u]) == u


# BIT-LEVEL DECODE
def test_mmap_first_line():
    bits = "00" + unit(1, 1, [-1, 0, -1]) + unit(0, 0, []) + unit(3, 2, [1, -2, -1])
    recon, records, context = decode(bits, 3)
    assert recon == [(2047, 0, 1), (2048, 0, -2), (2047, 0, -1)]
    assert context.sp == [1, 0, 2]
    assert records[0]["bits"] == len(bits) == 2 + 5 + 1 + 10
    assert context.fullness == len(bits) - 24
    assert context.ich[:4] == [(2047, 0, -1), (2048, 0, -2), (2047, 0, 1), (2048, 0, 0)]
    assert records[0]["rgb"][0] == model.ycocg_to_rgb((2047, 0, 1))


def test_mmap_median_and_left_neighbour():
    # Group 1 takes L from pixel 2 of group 0 for all three pixels.
    above = [(100, 0, 0), (100, 0, 0), (100, 0, 0), (400, 0, 0), (100, 0, 0), (900, 0, 0)]
    zero = unit(0, 0, [])
    bits = "00" + unit(15, 8, [50, 60, 70]) + zero + zero + "00" + zero + zero + zero
    recon, records, context = decode(bits, 6, bpp=12, above=above)
    assert [p[0] for p in recon[:3]] == [150, 160, 170]
    # x=3: median(170, 400, 470), x=4: median(170, 100, -130), x=5: median(170, 900, 970)
    assert [p[0] for p in recon[3:]] == [400, 100, 900]


def test_gradient_clamp_is_flagged():
    above = [(4095, 0, 0), (4095, 0, 0), (4095, 0, 0), (0, 0, 0), (4095, 0, 0), (4095, 0, 0)]
    zero = unit(0, 0, [])
    bits = "00" + zero * 3 + "00" + zero * 3
    recon, records, context = decode(bits, 6, bpp=12, above=above)
    assert ("gradient", 0, "high") in records[1]["clamps"]
    assert recon[4][0] == 4095


def test_result_clamp():
    # Y predicts 4095 and adds 127; Co predicts 0 and adds -128 << qp in the second line.
    context = model.Context()
    context.fullness = 321
    above = flat_above(3, (4095, -4000, 0))
    bits = "00" + unit(15, 8, [127, 0, 0]) + unit(15, 8, [-128, 0, 0]) + unit(0, 0, [])
    recon, records, context = decode(bits, 3, bpp=12, context=context, above=above)
    assert records[0]["qp"] == 11
    assert recon[0] == (4095, -4095, 0)
    assert ("result", 0, "high") in records[0]["clamps"]
    assert ("result", 1, "low") in records[0]["clamps"]


def test_bp_left_edge_and_distance():
    above = [(1000 + x, 0, 0) for x in range(9)]
    zero = unit(0, 0, [])
    group0 = "01" + "00" + unit(15, 8, [1, 2, 3]) + zero + zero
    group1 = "01" + "11" + unit(0, 8, [0, 0, 0]) + zero + zero
    group2 = "01" + "00" + unit(0, 8, [10, 20, 30]) + zero + zero
    recon, records, context = decode(group0 + group1 + group2, 9, bpp=20, above=above)
    # Group 0 and group 1 (d = 6) reach left of the slice and read A[x].
    assert [p[0] for p in recon[:3]] == [1001, 1003, 1005]
    assert [p[0] for p in recon[3:6]] == [1003, 1004, 1005]
    # Group 2 (d = 3) reads R[x - 3].
    assert [p[0] for p in recon[6:]] == [1013, 1024, 1035]
    assert [r["v"] for r in records] == [0, 3, 0]
    assert records[0]["bits"] == 4 + 16 + 24 + 2
    assert max(r["qp"] for r in records) == 0


@pytest.mark.parametrize("v", range(4))
def test_bp_each_distance(v):
    # Three MMAP groups over a zero line give Y = 10 to 90, then BP copies from x - 3 - v.
    width = 12
    above = [(0, 0, 0)] * width
    zero = unit(0, 0, [])
    values = [10 * (x + 1) for x in range(9)]
    bits = "00" + unit(15, 8, values[0:3]) + zero + zero
    bits += "00" + unit(0, 8, [v - 30 for v in values[3:6]]) + zero + zero
    bits += "00" + unit(0, 8, [v - 60 for v in values[6:9]]) + zero + zero
    bits += "01" + field(v, 2) + unit(0, 8, [0, 0, 0]) + zero + zero
    recon, records, context = decode(bits, width, bpp=16, above=above)
    assert [p[0] for p in recon[:9]] == values
    distance = 3 + v
    assert [p[0] for p in recon[9:]] == [values[x - distance] for x in range(9, 12)]


def test_mpp():
    above = flat_above(3, (100, 50, -50))
    bits = "10" + unit(1, 1, [-1, 0, 0]) + unit(0, 0, []) + unit(3, 2, [1, 1, 1])
    recon, records, context = decode(bits, 3, above=above)
    assert recon == [(2047, 0, 1), (2048, 0, 1), (2048, 0, 1)]


def test_ich_indices_and_history():
    context = model.Context()
    context.ich = [(k * 100, k, -k) for k in range(32)]
    above = flat_above(6, (0, 0, 0))
    zero = unit(0, 0, [])
    bits = "11" + field(5, 5) + field(0, 5) + field(31, 5) + "11" + field(0, 5) + field(3, 5) + field(2, 5)
    recon, records, context = decode(bits, 6, context=context, above=above)
    assert recon[:3] == [(500, 5, -5), (0, 0, 0), (3100, 31, -31)]
    # The second group sees the first group's pixels as entries 0 to 2 and the old entry 0 as entry 3.
    assert recon[3:] == [(3100, 31, -31), (0, 0, 0), (500, 5, -5)]
    assert records[0]["bits"] == 17
    assert context.ich[:6] == [(500, 5, -5), (0, 0, 0), (3100, 31, -31), (3100, 31, -31), (0, 0, 0),
                               (500, 5, -5)]
    assert context.ich[6] == (0, 0, 0) and context.ich[31] == (2500, 25, -25)
    assert context.sp == [0, 0, 0]


@pytest.mark.parametrize("u", range(16))
def test_each_prefix_change(u):
    # Every change from -7 to +8 is reachable from 7, except +8, which needs 6.
    start = 6 if u == 15 else 7
    context = model.Context()
    context.sp = [start, 7, 7]
    size = start + model.size_change(u)
    residuals = [-(1 << (size - 1)), 0, (1 << (size - 1)) - 1] if size else []
    bits = "10" + unit(u, size, residuals) + unit(0, 7, [0, 0, 0]) + unit(0, 7, [0, 0, 0])
    recon, records, context = decode(bits, 3, bpp=31, context=context, above=flat_above(3, (0, 0, 0)))
    assert context.sp == [size, 7, 7]
    assert records[0]["units"][0]["residuals"] == (residuals or [0, 0, 0])
    assert records[0]["bits"] == len(bits)


def test_size_zero_and_fourteen():
    context = model.Context()
    context.sp = [0, 6, 0]
    bits = "10" + unit(0, 0, []) + unit(15, 14, [-8192, 8191, 0]) + unit(0, 0, [])
    recon, records, context = decode(bits, 3, bpp=31, context=context, above=flat_above(3, (0, 0, 0)))
    assert records[0]["units"][1]["residuals"] == [-8192, 8191, 0]
    assert recon == [(2048, -4095, 0), (2048, 4095, 0), (2048, 0, 0)]
    assert records[0]["bits"] == 2 + 1 + 16 + 42 + 1


def test_invalid_streams_raise():
    high = model.Context()
    high.sp = [14, 14, 14]
    zeros = flat_above(6, (0, 0, 0))
    with pytest.raises(model.DecodeError, match="prefix"):
        decode("00" + "1" * 16 + "0", 6, bpp=31, context=high.copy(), above=zeros)
    with pytest.raises(model.DecodeError, match="size -1"):
        decode("00" + prefix(2), 6, bpp=31)
    with pytest.raises(model.DecodeError, match="size 15"):
        decode("00" + prefix(1), 6, bpp=31, context=high.copy(), above=zeros)
    with pytest.raises(model.DecodeError, match="past the end"):
        decode("00" + (prefix(15) + "1" * 24) * 3, 6, bpp=8)


def test_fullness_counts_every_bit_and_clamps():
    zero = unit(0, 0, [])
    bits = ("01" + "10" + zero * 3) * 12
    recon, records, context = decode(bits, 36, bpp=31)
    assert records[0]["bits"] == 7
    assert [r["fullness"] for r in records[:3]] == [-86, -172, -258]
    assert records[-1]["fullness"] == -1024
    context = model.Context()
    context.fullness = 4090
    bits = "00" + unit(15, 8, [0, 0, 0]) * 3
    recon, records, context = decode(bits, 3, bpp=6, context=context, above=flat_above(3, (0, 0, 0)))
    assert records[0]["fullness"] == 4095


def test_first_line_resets_context():
    context = model.Context()
    context.sp = [5, 5, 5]
    context.fullness = 900
    context.ich = [(0, 0, 0)] * 32
    bits = "11" + field(0, 5) * 3
    recon, records, context = decode(bits, 3, context=context, above=None)
    assert recon == [(2048, 0, 0)] * 3
    assert records[0]["qp"] == 0 and records[0]["sp_in"] == [0, 0, 0]


def test_context_carry_and_picture_reset():
    # Line 0 leaves sp, fullness and history, line 1 uses them, and line 2 starts a new picture.
    params = model.StreamParams(1, 3, 1, 6, 2, 0, 0, 3)
    line0 = "00" + unit(15, 8, [10, 0, 0]) + unit(0, 0, []) + unit(0, 0, [])
    line1 = "00" + unit(0, 8, [1, 1, 1]) + unit(0, 0, []) + unit(0, 0, [])
    line2 = "00" + unit(0, 0, []) + unit(0, 0, []) + unit(0, 0, [])
    chunks = [[int(bits.ljust(128, "0"), 2)] for bits in (line0, line1, line2)]
    records = []
    recon = model.decode_stream(params, chunks, records)
    fullness = 2 + 16 + 24 + 1 + 1 - 18
    assert records[0][0][0]["fullness"] == fullness
    assert records[0][1][0]["qp"] == model.qp_of(fullness) == 1
    assert records[0][1][0]["units"][0]["size"] == 8
    # MMAP on line 1 with L = A[0] = 2058 and A = 2058, 2048, 2048 predicts 2058, 2048, 2058.
    assert [p[0] for p in recon[0][1]] == [2060, 2050, 2060]
    assert records[0][2][0]["qp"] == 0 and records[0][2][0]["sp_in"] == [0, 0, 0]
    assert recon[0][2] == [(2048, 0, 0)] * 3


def test_context_words():
    context = model.Context()
    context.ich[0] = (4095, -1, 1)
    context.ich[31] = (1, 2, 3)
    context.fullness = -2
    context.sp = [14, 1, 2]
    vector = context.pack()
    assert vector & ((1 << 38) - 1) == model.pack_pixel((4095, -1, 1))
    assert (vector >> (31 * 38)) & ((1 << 38) - 1) == model.pack_pixel((1, 2, 3))
    assert (vector >> 1216) & 0x1FFF == 0x1FFE
    assert (vector >> 1229) & 0xFFF == 0xE12
    assert (vector >> 1241) == 0
    words = context.words()
    assert len(words) == 13 and words[0] & ((1 << 38) - 1) == model.pack_pixel((4095, -1, 1))


def test_beat_order():
    params = model.StreamParams(1, 48, 1, 8, 1, 0, 0, 1)
    chunk = (1 << 383) | 5
    beats = model.chunk_to_beats(params, chunk)
    assert beats == [1 << 127, 0, 5]
    assert model.beats_to_chunk(beats) == chunk


# ENCODER
def random_picture(rnd, width, lines):
    return gen_cases.picture("segments", rnd, width, lines, seed=1)


@pytest.mark.parametrize("bpp, slice_width, height, lines", [(6, 48, 3, 5), (8, 96, 6, 6), (12, 48, 2, 4),
                                                             (20, 30, 4, 4)])
def test_round_trip_and_chunk_fit(bpp, slice_width, height, lines):
    rnd = random.Random(bpp)
    params = model.StreamParams(1, slice_width, 2, bpp, height, 0, 0, lines)
    picture = random_picture(rnd, 2 * slice_width, lines)
    chunks, recon = model.encode_stream(params, picture)
    records = []
    assert model.decode_stream(params, chunks, records) == recon
    for slice_records in records:
        for line_records in slice_records:
            used = sum(r["bits"] for r in line_records)
            assert used <= params.chunk_bits
            for r in line_records:
                for u in r.get("units", []):
                    assert 0 <= u["size"] <= model.MAX_SIZE and 0 <= u["prefix"] <= model.MAX_PREFIX
    for row in chunks:
        for chunk in row:
            assert 0 <= chunk < 1 << params.chunk_bits


def test_encoder_fits_noise_at_six_bpp():
    rnd = random.Random(6)
    params = model.StreamParams(1, 480, 1, 6, 2, 0, 0, 2)
    picture = [[tuple(rnd.randrange(4096) for c in range(3)) for x in range(480)] for n in range(2)]
    chunks, recon = model.encode_stream(params, picture)
    assert model.decode_stream(params, chunks) == recon


def test_reserve_values():
    assert model.RESERVE.bits([0, 0, 0], 10) == 10 * 5
    assert model.RESERVE.bits([14, 14, 14], 1) == 17
    assert model.RESERVE.bits([3, 0, 14], 2) == 34
    # From 14: down to 7 with 7-bit residuals (36 bits), down to 0 (15 bits), then one bit a group.
    assert model.RESERVE.bits([14, 14, 14], 40) == 2 * 40 + 3 * (36 + 15 + 38)


def test_encoder_fits_from_any_state():
    for seed in range(40):
        rnd = random.Random(seed)
        context = model.Context()
        context.sp = [rnd.randrange(15) for c in range(3)]
        context.fullness = rnd.randrange(-1024, 4096)
        start = context.copy()
        width = 3 * rnd.randrange(2, 20)
        above = [model.rgb_to_ycocg(tuple(rnd.randrange(4096) for c in range(3))) for x in range(width)]
        line = [model.rgb_to_ycocg(tuple(rnd.randrange(4096) for c in range(3))) for x in range(width)]
        chunk, recon = model.encode_slice_line(line, 6, context, above)
        bits = model.chunk_beats(width, 6) * model.BEAT_BITS
        assert model.decode_slice_line(chunk, bits, width, 6, start, above) == recon
        assert start.fullness == context.fullness and start.ich == context.ich


def test_encoder_refuses_unfit_budget():
    context = model.Context()
    context.sp = [14, 14, 14]
    with pytest.raises(model.EncodeError, match="no coding"):
        model.encode_slice_line([(0, 0, 0)] * 30, 4, context, [(0, 0, 0)] * 30)


def modes_of(params, picture):
    chunks, recon = model.encode_stream(params, picture)
    records = []
    model.decode_stream(params, chunks, records)
    return [(r["mode"], r.get("v")) for r in records[0][-1]]


def test_encoder_picks_each_mode():
    params = model.StreamParams(1, 48, 1, 16, 8, 0, 0, 2)
    smooth = [[(1000 + 4 * x + n, 2000 + 2 * x, 1500) for x in range(48)] for n in range(2)]
    assert modes_of(params, smooth)[4:].count((model.MMAP, None)) >= 8
    # Noise of one code keeps ICH from matching exactly, so BP at a multiple of the period wins.
    for period in range(3, 7):
        rnd = random.Random(period)
        colours = [tuple(rnd.randrange(100, 4000) for c in range(3)) for k in range(period)]
        stripes = [[tuple(v + rnd.randrange(-1, 2) for v in colours[x % period]) for x in range(48)]
                   for n in range(2)]
        chosen = modes_of(params, stripes)[4:]
        assert all(mode == model.BP and (3 + v) % period == 0 for mode, v in chosen)
        assert chosen.count((model.BP, period - 3)) >= 6
    grey = [[(2048, 2048, 2048) if (x // 3) % 2 else (0, 0, 0) for x in range(48)], [(0, 0, 0)] * 48]
    grey[1] = [(2048, 2048, 2048) if (x // 3) % 2 == 0 and x >= 24 else (0, 0, 0) for x in range(48)]
    assert (model.MPP, None) in modes_of(params, grey)
    rnd = random.Random(9)
    palette = [(4000, 10, 10), (10, 4000, 10), (10, 10, 4000), (3000, 3000, 100)]
    text = [[palette[rnd.randrange(4)] for x in range(48)] for n in range(2)]
    assert modes_of(params, text)[4:].count((model.ICH, None)) >= 8


# CASE FILES
@pytest.mark.parametrize("case", [c.name for c in gen_cases.CASES] +
                         [gen_cases.INFLIGHT_DIRECTORY + "/" + c.name for c in gen_cases.INFLIGHT_CASES])
def test_case_files_decode_to_expect(case):
    directory = os.path.join(CASES, case)
    streams, values = model.read_case_params(directory)
    expect = model.read_hex(os.path.join(directory, "expect.hex"))
    index = model.read_hex(os.path.join(directory, "index.hex"))
    beats = model.read_hex(os.path.join(directory, "beats.hex"))
    assert len(values) == 40
    assert values[32] == (len(beats) if values[32] else 0)
    assert values[33] == (len(expect) if values[33] else 0)
    for t, params in enumerate(streams):
        if not params.enable or not params.lines or not values[34 + t]:
            continue
        params_read, chunks = model.read_case_chunks(directory, t)
        assert len(chunks) == params.lines
        recon = model.decode_stream(params, chunks)
        for i in range(params.slices):
            start, count = index[2 * (8 * t + i)], index[2 * (8 * t + i) + 1]
            pixels = [model.pack_rgb(model.ycocg_to_rgb(p)) for line in recon[i] for p in line]
            assert count == len(pixels)
            assert [word & ((1 << 36) - 1) for word in expect[start:start + count]] == pixels
            tags = [word >> 36 for word in expect[start:start + count]]
            for position, tag in enumerate(tags):
                sequence, x = divmod(position, params.slice_width)
                first = x == 0
                last = x == params.slice_width - 1
                top = model.is_first_line(params, sequence)
                assert tag == t | (i << 2) | (first << 5) | (last << 6) | (top << 7)

        # SOF AND INTERLEAVE
        own = [word for word in beats if (word >> 128) & 3 == t]
        starts = [k for k, word in enumerate(own) if (word >> 130) & 1]
        per_picture = params.beats * params.slices * params.height
        assert starts == list(range(0, params.beats * params.slices * params.lines, per_picture))
    if values[38] == 1 and len(beats) > 1:
        streams_in_order = [(word >> 128) & 3 for word in beats]
        remaining = {t: streams_in_order.count(t) for t in set(streams_in_order)}
        round_robin = []
        while any(remaining.values()):
            for t in sorted(remaining):
                if remaining[t]:
                    round_robin.append(t)
                    remaining[t] -= 1
        assert streams_in_order == round_robin


def case_named(name):
    return next(case for case in gen_cases.CASES if case.name == name)


def test_enable_causes():
    taken = [model.StreamParams(1, 480, 8, 12, 10, 0, 0, 0)]
    wide = model.StreamParams(1, 642, 2, 12, 4, 8, 640, 0)
    assert gen_cases.refusal_cause(wide, taken) == 0
    assert gen_cases.refusal_cause(model.StreamParams(1, 640, 2, 12, 4, 8, 640, 0), taken) == 1
    assert gen_cases.refusal_cause(model.StreamParams(1, 642, 2, 12, 0, 8, 640, 0), taken) == 1
    assert gen_cases.refusal_cause(model.StreamParams(1, 642, 9, 12, 4, 8, 640, 0), taken) == 2
    assert gen_cases.refusal_cause(model.StreamParams(1, 684, 2, 12, 4, 8, 640, 0), taken) == 3
    assert gen_cases.refusal_cause(model.StreamParams(1, 642, 2, 12, 4, 7, 640, 0), taken) == 4
    assert gen_cases.refusal_cause(model.StreamParams(1, 642, 2, 12, 4, 15, 640, 0), taken) == 4
    assert gen_cases.refusal_cause(model.StreamParams(1, 642, 2, 12, 4, 8, 639, 0), taken) == 5
    assert gen_cases.refusal_cause(model.StreamParams(1, 642, 2, 12, 4, 8, 1100, 0), taken) == 5


def test_every_case_stream_meets_the_enable_checks():
    for case in gen_cases.CASES:
        taken = []
        for t, params in enumerate(case.streams):
            if not params.enable:
                continue
            cause = gen_cases.refusal_cause(params, taken)
            assert (cause == 0) == bool(case.accepted[t]), (case.name, t, cause)
            if cause == 0:
                taken.append(params)


def test_linestore_case_limit():
    streams, values = model.read_case_params(os.path.join(CASES, "linestore"))
    words = [p.slices * model.line_store_words(p.slice_width) for p in streams[:2]]
    assert [p.slice_width % 3 for p in streams[:2]] == [0, 0]
    assert words == [856, 428] and sum(words) == 1284
    assert values[34:38] == [1, 0, 0, 0]
    assert gen_cases.refusal_cause(streams[0], []) == 0
    assert gen_cases.refusal_cause(streams[1], [streams[0]]) == 5
    assert streams[0].words <= model.SLOT_WORDS


def test_pictures_case_has_two_pictures_per_stream():
    directory = os.path.join(CASES, "pictures")
    streams, values = model.read_case_params(directory)
    beats = model.read_hex(os.path.join(directory, "beats.hex"))
    assert values[38] == 1
    for t in (0, 1):
        params = streams[t]
        assert params.lines == 2 * params.height
        sof = [word for word in beats if (word >> 128) & 3 == t and (word >> 130) & 1]
        assert len(sof) == 2
    assert [streams[0].bpp, streams[1].bpp] == [12, 8]


def test_pictures_case_second_picture_starts_from_reset():
    params, chunks = model.read_case_chunks(os.path.join(CASES, "pictures"), 1)
    whole = model.decode_stream(params, chunks)
    second = model.StreamParams(*params.values())
    second.lines = params.height
    alone = model.decode_stream(second, chunks[params.height:])
    assert [lines[params.height:] for lines in whole] == alone


def test_oneslice_case():
    streams, values = model.read_case_params(os.path.join(CASES, "oneslice"))
    used = [t for t in range(4) if streams[t].enable]
    assert used == [1]
    assert streams[1].slices == 1 and streams[1].lines > 1
    index = model.read_hex(os.path.join(CASES, "oneslice", "index.hex"))
    assert index[2 * 8 + 1] == streams[1].slice_width * streams[1].lines
    assert index[2 * 9 + 1] == 0


def test_history_case_opens_lines_from_the_restored_history():
    params, chunks = model.read_case_chunks(os.path.join(CASES, "history"), 2)
    records = []
    model.decode_stream(params, chunks, records)
    assert params.slices >= 4 and params.lines > 2
    assert gen_cases.history_opens_lines(params, records)

    # The opening pixels come from the slice's own previous line, and from no other slice's line and
    # no reset entry, so a lane that keeps another history or the reset one decodes them wrongly.
    recon = model.decode_stream(params, chunks)
    for i in range(params.slices):
        for sequence in range(1, params.lines):
            opening = recon[i][sequence][:9]
            assert all(pixel in recon[i][sequence - 1][-32:] for pixel in opening)
            others = {pixel for j in range(params.slices) if j != i for line in recon[j] for pixel in line[-32:]}
            assert model.MIDPOINT not in opening
            assert any(pixel not in others for pixel in opening)


def test_trace_runs(capsys):
    model.trace(os.path.join(CASES, "modes"), 1, 2, 7)
    text = capsys.readouterr().out
    assert "group 31 x 93" in text and "context at start" in text
