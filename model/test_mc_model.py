import filecmp
import os

import pytest

import make_cases
import mc_model as model
from mc_model import MB_16X16, MB_8X8, MB_RESERVED, MB_SKIP, PLANE_CB, PLANE_CR, PLANE_Y

CASES_DIRECTORY = os.path.join(make_cases.REPOSITORY, "tests", "cases")


def flat_picture(width, height, ref_value, bg_value):
    reference = model.Picture(width, height)
    background = model.Picture(width, height)
    for plane in model.PLANES:
        reference.planes[plane][:] = bytes([ref_value]) * len(reference.planes[plane])
        background.planes[plane][:] = bytes([bg_value]) * len(background.planes[plane])
    return reference, background


# PHASE TABLE

def test_phase_rows_sum_to_128():
    for row in model.LUMA_PHASES:
        assert sum(row) == 128


def test_phase_rows_follow_from_half_and_quarter_filters():
    # half sample at +1/2 is (-1, 5, 5, -1) / 8 over taps -1..+2; the quarter
    # sample is (1, 7, 7, 1) / 16 over the half at -1/2, whole 0, half at +1/2, whole +1
    def half(centre):
        taps = [0] * 6
        for offset, weight in zip((-1, 0, 1, 2), (-1, 5, 5, -1)):
            taps[centre + offset + 2] += weight
        return taps

    quarter = [0] * 6
    for taps, weight in ((half(-1), 1), (half(0), 7)):
        for k in range(6):
            quarter[k] += weight * taps[k]
    quarter[2] += 7 * 8
    quarter[3] += 1 * 8
    assert tuple(quarter) == model.LUMA_PHASES[1]
    assert model.LUMA_PHASES[3] == tuple(reversed(model.LUMA_PHASES[1]))
    assert model.LUMA_PHASES[2] == tuple(16 * weight for weight in (0, -1, 5, 5, -1, 0))


def test_phase_windows_hold_every_tap():
    # every tap with a nonzero coefficient of outputs 0..7 lies in the 12-sample window
    for phase in range(4):
        left, _, size, fx, _ = model.unit_window(PLANE_Y, 0, 0, (phase, 0))
        assert fx == phase and size == 12
        used = [i + tap - 2 for i in range(8) for tap in range(6) if model.LUMA_PHASES[phase][tap]]
        assert min(used) >= left and max(used) <= left + 11
    assert model.unit_window(PLANE_Y, 0, 0, (3, 3))[:2] == (-1, -1)
    assert model.unit_window(PLANE_Y, 0, 0, (2, 1))[:2] == (-2, -2)


# FILTER OUTPUTS

def test_luma_constant_difference_passes_at_any_phase():
    reference, background = flat_picture(1, 1, 180, 100)
    for fx in range(4):
        for fy in range(4):
            pred = model.predict_luma(reference, background, 0, 0, (4 + fx, 8 + fy))
            assert pred == [[180] * 8 for _ in range(8)]


def test_luma_impulse_at_half_phase():
    # bg 100, d = +4 at (3, 5); vector (0, 2) is phase (0, 2), taps by row
    # offset -1, 0, +1, +2 are -16, 80, 80, -16 (times 128 for phase 0 in x)
    # j = 6: t = 128 * -16 * 4 = -8192, p = 0
    # j = 5 and 4: t = 128 * 80 * 4 = 40960, p = (40960 + 8192) >> 14 = 3
    # j = 3: t = -8192, p = 0
    reference, background = flat_picture(1, 1, 100, 100)
    reference.put(PLANE_Y, 3, 5, 104)
    pred = model.predict_luma(reference, background, 0, 0, (0, 2))
    assert [pred[j][3] for j in range(8)] == [100, 100, 100, 100, 103, 103, 100, 100]
    assert all(pred[j][i] == 100 for j in range(8) for i in range(8) if i != 3)

    # d = -4: t = +8192 rounds up to 1, t = -40960 gives -2
    reference.put(PLANE_Y, 3, 5, 96)
    pred = model.predict_luma(reference, background, 0, 0, (0, 2))
    assert [pred[j][3] for j in range(8)] == [100, 100, 100, 101, 98, 98, 101, 100]


def test_luma_impulse_two_dimensional():
    # phase (1, 3), d = 100 at (4, 4): output (2, 1) sees it at tap x +2 (-7)
    # and tap y +3 (-1), so t = 700 and p = 0; output (4, 3) at taps 0 (96)
    # and +1 (96): t = 921600, p = (921600 + 8192) >> 14 = 56
    reference, background = flat_picture(1, 1, 50, 50)
    reference.put(PLANE_Y, 4, 4, 150)
    pred = model.predict_luma(reference, background, 0, 0, (1, 3))
    assert pred[3][4] == 50 + 56
    assert pred[1][2] == 50
    # output (3, 3): tap x +1 (42), tap y +1 (96): t = 403200, p = 25
    assert pred[3][3] == 50 + 25
    # output (4, 4): tap x 0 (96), tap y 0 (42): t = 403200, p = 25
    assert pred[4][4] == 50 + 25


def test_luma_equals_two_dimensional_sum():
    # the spec's sum over a, b in 0..5, taken literally from clamped samples
    rng = make_cases.Random(7)
    reference = model.Picture(2, 2)
    background = model.Picture(2, 2)
    for picture in (reference, background):
        for index in range(len(picture.planes[PLANE_Y])):
            picture.planes[PLANE_Y][index] = rng.below(256)

    def sample(picture, x, y):
        return picture.get(PLANE_Y, model.clamp(x, 0, 31), model.clamp(y, 0, 31))

    for _ in range(40):
        x0 = 8 * rng.below(4)
        y0 = 8 * rng.below(4)
        vector = (rng.between(-60, 60) & 0xFFFF, rng.between(-60, 60) & 0xFFFF)
        ix, iy, fx, fy = model.unit_position(PLANE_Y, x0, y0, vector)
        pred = model.predict_luma(reference, background, x0, y0, vector)
        for j in range(8):
            for i in range(8):
                t = 0
                for b in range(6):
                    for a in range(6):
                        x = ix - 2 + i + a
                        y = iy - 2 + j + b
                        d = sample(reference, x, y) - sample(background, x, y)
                        t += model.LUMA_PHASES[fy][b] * model.LUMA_PHASES[fx][a] * d
                assert pred[j][i] == sample(background, ix + i, iy + j) + ((t + 8192) >> 14)


def test_luma_adds_background_at_integer_position():
    reference, background = flat_picture(1, 1, 100, 100)
    background.put(PLANE_Y, 6, 2, 30)
    reference.put(PLANE_Y, 6, 2, 30)
    # vector (7, 5): integer (1, 1), phase (3, 1); d = 0 everywhere
    pred = model.predict_luma(reference, background, 0, 0, (7, 5))
    assert pred[1][5] == 30
    assert sum(value != 100 for row in pred for value in row) == 1


def test_chroma_bilinear():
    # phase (3, 5), d = 10 at window (1, 1), bg 77 everywhere:
    # output (0, 0) weight fx fy = 15, t = 150, p = (150 + 32) >> 6 = 2
    # output (1, 0) weight (8 - fx) fy = 25, t = 250, p = 4
    # output (0, 1) weight fx (8 - fy) = 9, t = 90, p = 1
    # output (1, 1) weight (8 - fx)(8 - fy) = 15, p = 2
    reference, background = flat_picture(1, 1, 77, 77)
    reference.put(PLANE_CB, 5, 5, 87)
    pred = model.predict_chroma(reference, background, PLANE_CB, 4, 4, (3, 5))
    assert [pred[0][0], pred[0][1], pred[1][0], pred[1][1]] == [79, 81, 78, 79]
    assert pred[2] == [77] * 4


def test_chroma_half_rounding():
    # phase (4, 0): weights 32 and 32; d = 1 gives t = 32, p = 1; d = -1 gives t = -32, p = 0
    reference, background = flat_picture(1, 1, 60, 60)
    reference.put(PLANE_CR, 2, 0, 61)
    pred = model.predict_chroma(reference, background, PLANE_CR, 0, 0, (4, 0))
    assert pred[0] == [60, 61, 61, 60]
    reference.put(PLANE_CR, 2, 0, 59)
    pred = model.predict_chroma(reference, background, PLANE_CR, 0, 0, (4, 0))
    assert pred[0] == [60, 60, 60, 60]


def test_reconstruction_clips():
    reference, background = flat_picture(1, 1, 250, 250)
    block = model.Block(PLANE_Y, 0, 0, True, True, [(0, 0)] * 4)
    residual = [[20] * 8 for _ in range(4)] + [[-255] * 8 for _ in range(4)]
    output = model.Picture(1, 1)
    model.reconstruct_block(block, reference, background, residual, output)
    assert output.get(PLANE_Y, 0, 0) == 255
    assert output.get(PLANE_Y, 7, 7) == 0


# MOTION-VECTOR PREDICTION

def test_distance_rule():
    assert model.distance_rule((1, 1), (1, 1), (1, 1)) == "C"
    # VAB = 10, VBC = 3, VCA = 7: median 7 = VCA, so B
    assert model.distance_rule((0, 0), (10, 0), (7, 0)) == "B"
    # VAB = 4, VBC = 6, VCA = 10: median 6 = VBC, so A
    assert model.distance_rule((0, 0), (4, 0), (10, 0)) == "A"
    # VAB = 5, VBC = 5, VCA = 10: median 5 = VAB first, so C
    assert model.distance_rule((0, 0), (5, 0), (10, 0)) == "C"
    # 17-bit sums: 131070, 65536, 65534; 16-bit sums would pick C
    assert model.distance_rule((32767, 32767), (-32768, -32768), (0, 0)) == "A"


def test_vector_sum_wraps():
    assert model.vector_add((0x7FFF, 0x0000), (0x0001, 0xFFFF)) == (0x8000, 0xFFFF)
    assert model.signed16(0x8000) == -32768


def decode_vectors(width, height, plans):
    words = make_cases.syntax_words(width, height, plans)
    macroblocks, _ = model.parse_syntax(words, width * height)
    predictor = model.VectorPredictor(width, height)
    vectors = []
    for index, macroblock in enumerate(macroblocks):
        vectors.append(predictor.decode(index % width, index // width, macroblock.mb_type,
                                        macroblock.differences))
    return vectors, predictor.log


def test_neighbour_table_on_two_by_two_picture():
    # every block of every macroblock has its own vector (10 * column + block, row)
    plans = []
    for index in range(4):
        plans.append((MB_8X8, 0, [(10 * index + block, index) for block in range(4)]))
    plans[3] = (MB_16X16, 0, [(99, 99)])
    _, log = decode_vectors(2, 2, plans)

    def entry(column, row, block):
        return [p for p in log if (p.column, p.row, p.block) == (column, row, block)][0]

    # top row: B, C and D unavailable
    first = entry(0, 0, 0)
    assert (first.a, first.b, first.c, first.c_source) == ((0, 0), (0, 0), (0, 0), "none")
    # macroblock (1, 0) block 2: A is block 3 of (0, 0), B block 0, C block 1
    second = entry(1, 0, 2)
    assert (second.a, second.b, second.c) == ((3, 0), (10, 1), (11, 1))
    # macroblock (0, 1) block 0: no left neighbour, even though (1, 0) came just before
    third = entry(0, 1, 0)
    assert (third.a, third.b, third.c, third.c_source) == ((0, 0), (2, 0), (3, 0), "C")
    # macroblock (0, 1) block 1: C is block 2 of (1, 0)
    assert (entry(0, 1, 1).c, entry(0, 1, 1).c_source) == ((12, 1), "C")
    # block 3: C never available, D is block 0 of the macroblock
    fourth = entry(0, 1, 3)
    assert (fourth.a, fourth.b, fourth.c, fourth.c_source) == ((22, 2), (21, 2), (20, 2), "D")
    # P_16x16 in the last column: C outside, D is block 3 of (0, 0)
    last = entry(1, 1, None)
    assert (last.a, last.b, last.c, last.c_source) == ((21, 2), (12, 1), (3, 0), "D")


def test_skip_takes_prediction_and_ignores_fields():
    plans = [(MB_16X16, 0, [(8, -4)]), (MB_SKIP, 0x3F, [(100, 100)]), (MB_RESERVED, 0x11, [(5, 5)])]
    words = make_cases.syntax_words(3, 1, plans)
    assert len(words) == 3
    macroblocks, used = model.parse_syntax(words, 3)
    assert used == 3
    assert [mb.mb_type for mb in macroblocks] == [MB_16X16, MB_SKIP, MB_SKIP]
    assert [mb.cbp for mb in macroblocks] == [0, 0, 0]
    vectors, _ = decode_vectors(3, 1, plans)
    # top row: prediction is C = (0, 0) whenever A differs from B and C
    assert vectors[1] == [(0, 0)] * 4


# FORMATS

def test_syntax_word_layout():
    words = model.encode_macroblock(MB_8X8, 0x2B, [(1, 0xFFFF), (2, 3), (4, 5), (6, 7)])
    assert words == [0x000000AE_FFFF0001, 0x00050004_00030002, 0x00070006]


def test_residual_row_layout():
    samples = [-256, 255, -1, 0, 1, 2, -3, 100]
    word = model.pack_residual_row(samples)
    assert word & 0x1FF == 0x100
    assert (word >> 9) & 0x1FF == 0xFF
    assert model.unpack_residual_row(word) == samples
    assert word < 1 << 72


def test_block_descriptor_layout():
    block = model.Block(PLANE_CR, 5, 6, True, False, [(1, 2), (3, 4), (5, 6), (0xFFFF, 0x8000)])
    word = model.pack_block(block, 128, 68)
    assert word & 3 == PLANE_CR
    assert (word >> 2) & 0xFF == 5 and (word >> 10) & 0xFF == 6
    assert (word >> 18) & 0xFF == 128 and (word >> 26) & 0xFF == 68
    assert (word >> 34) & 3 == 1
    assert (word >> 36) & 0xFFFFFFFF == 0x00020001
    assert word >> 132 == 0x8000FFFF


def test_tile_addresses():
    base = 0x12 * model.BASE_UNIT
    assert model.tile_address(base, PLANE_Y, 3, 3, 2, 1) == base + 32 * (3 * 4 + 3)
    assert model.tile_address(base, PLANE_CB, 1, 1, 2, 1) == base + 512 + 32 * 3
    assert model.tile_address(base, PLANE_CR, 0, 0, 2, 1) == base + 640
    assert model.tile_address(0, PLANE_CR, 1, 1, 2, 1) + 32 == model.picture_bytes(2, 1)
    assert model.tile_address(0, PLANE_Y, 0, 1, 120, 68) == 32 * 240


def test_tiled_memory_layout():
    picture = model.Picture(2, 1)
    picture.put(PLANE_Y, 9, 5, 0xA5)
    picture.put(PLANE_CB, 15, 7, 0x5A)
    data = picture.to_memory()
    # Y tile (1, 1), row 1, column 1
    assert data[32 * 5 + 8 + 1] == 0xA5
    # Cb tile (1, 1), row 3, column 7
    assert data[512 + 32 * 3 + 24 + 7] == 0x5A
    assert sum(1 for value in data if value) == 2
    assert model.Picture.from_memory(2, 1, data) == picture


# CLAMPING

def test_far_vectors_read_the_corner_sample():
    reference, background = flat_picture(2, 1, 90, 90)
    reference.put(PLANE_Y, 0, 0, 200)
    reference.put(PLANE_Y, 31, 15, 10)
    pred = model.predict_luma(reference, background, 16, 8, (-32768, -32768))
    assert pred == [[200] * 8 for _ in range(8)]
    # 32767 is phase 3; d is constant over the clamped window, so p = d
    pred = model.predict_luma(reference, background, 0, 0, (32767, 32767))
    assert pred == [[10] * 8 for _ in range(8)]
    assert model.window_tiles(PLANE_Y, -8194, -8194, 12, 2, 1) == [(PLANE_Y, 0, 0)]


def test_partial_clamp_repeats_edge_column():
    reference, background = flat_picture(1, 1, 0, 0)
    for y in range(16):
        for x in range(16):
            reference.put(PLANE_Y, x, y, 10 * x)
    # vector -12: ix = -3, so output columns 0..2 read column 0, then 0, 10, ...
    pred = model.predict_luma(reference, background, 0, 0, (-12, 0))
    assert pred[0] == [0, 0, 0, 0, 10, 20, 30, 40]
    for y in range(8):
        for x in range(8):
            reference.put(PLANE_CB, x, y, 10 * x)
    # chroma vector 40 is five samples: columns 9 to 13 all clamp to 7
    pred = model.predict_chroma(reference, background, PLANE_CB, 4, 4, (40, 40))
    assert pred == [[70] * 4 for _ in range(4)]


def test_window_tiles_count():
    # a luma window spans at most 3 x 4 tiles and a chroma unit 2 x 2
    assert len(model.window_tiles(PLANE_Y, 5, 1, 12, 4, 4)) == 12
    assert len(model.window_tiles(PLANE_Y, 8, 0, 12, 4, 4)) == 6
    assert len(model.window_tiles(PLANE_CB, 6, 3, 5, 4, 4)) == 4


# GENERATED CASES

@pytest.fixture(scope="module")
def built_cases():
    built = {}
    for name in make_cases.CASES:
        statistics = model.Statistics()
        results, _, _ = make_cases.build_case(name, statistics)
        built[name] = (results, statistics)
    return built


def test_cases_regenerate_identically(tmp_path):
    for name in make_cases.CASES:
        make_cases.write_case(str(tmp_path), name)
        stored = os.path.join(CASES_DIRECTORY, name)
        files = sorted(os.listdir(tmp_path / name))
        assert files == sorted(os.listdir(stored)), name
        match, mismatch, errors = filecmp.cmpfiles(stored, str(tmp_path / name), files, shallow=False)
        assert not mismatch and not errors, (name, mismatch, errors)


def test_lane_cases_regenerate_identically(tmp_path):
    for name in make_cases.LANE_CASES:
        make_cases.write_lane_workload(str(tmp_path), name)
        stored = os.path.join(CASES_DIRECTORY, name)
        files = sorted(os.listdir(tmp_path / name))
        assert files == sorted(os.listdir(stored)), name
        match, mismatch, errors = filecmp.cmpfiles(stored, str(tmp_path / name), files, shallow=False)
        assert not mismatch and not errors, (name, mismatch, errors)


def test_paced_lane_case_extends_lane_workload():
    # The same blocks, rows and words, only more of them and at another pace
    short = os.path.join(CASES_DIRECTORY, "lane_workload")
    paced = os.path.join(CASES_DIRECTORY, "lane_workload_paced")
    for file_name in ("blocks.hex", "rows.hex", "expect.hex"):
        head = read_hex(os.path.join(short, file_name))
        assert read_hex(os.path.join(paced, file_name))[:len(head)] == head, file_name
    meta = [int(word, 16) for word in read_hex(os.path.join(paced, "meta.hex"))]
    assert meta[0] == 6 * 240 and meta[7] == 540


def read_hex(path):
    with open(path) as handle:
        return [line.strip() for line in handle if line.strip()]


def read_memory(path, memory):
    address = 0
    for line in read_hex(path):
        if line.startswith("@"):
            address = int(line[1:], 16) * model.WORD_BYTES
            continue
        memory[address:address + 16] = int(line, 16).to_bytes(16, "little")
        address += 16


def test_case_files_decode_back():
    # decode every case from its files alone, as the testbench sees them
    for name in make_cases.CASES:
        folder = os.path.join(CASES_DIRECTORY, name)
        meta = [int(word, 16) for word in read_hex(os.path.join(folder, "meta.hex"))]
        syntax = [int(word, 16) for word in read_hex(os.path.join(folder, "syn.hex"))]
        residual = [int(word, 16) for word in read_hex(os.path.join(folder, "res.hex"))]
        memory = bytearray(1 << 24)
        read_memory(os.path.join(folder, "mem_in.hex"), memory)
        expected = bytearray(1 << 24)
        read_memory(os.path.join(folder, "expect.hex"), expected)

        count = meta[0]
        assert len(meta) == 1 + 8 * count
        total_syntax = sum(meta[1 + 8 * k + 6] for k in range(count))
        total_residual = sum(meta[1 + 8 * k + 7] for k in range(count))
        assert len(syntax) == total_syntax
        assert len(residual) == max(1, total_residual)

        syntax_position = 0
        residual_position = 0
        for k in range(count):
            width, height, ref_base, bgin_base, dec_base, bgout_base, words, rows = meta[1 + 8 * k:9 + 8 * k]
            size = model.picture_bytes(width, height)

            def load(base):
                start = base * model.BASE_UNIT
                return model.Picture.from_memory(width, height, bytes(memory[start:start + size]))

            decoded = model.decode_picture(width, height, syntax[syntax_position:syntax_position + words],
                                           residual[residual_position:residual_position + rows],
                                           load(ref_base), load(bgin_base))
            assert decoded.syntax_words == words and decoded.residual_rows == rows
            syntax_position += words
            residual_position += rows
            data = decoded.picture.to_memory()
            start = dec_base * model.BASE_UNIT
            assert bytes(expected[start:start + size]) == data, name
            for base in (dec_base, bgout_base):
                memory[base * model.BASE_UNIT:base * model.BASE_UNIT + size] = data

        with open(os.path.join(folder, "README.txt")) as handle:
            assert len(handle.read().splitlines()) == 1


def test_phases_case_covers_every_phase(built_cases):
    _, statistics = built_cases["phases"]
    assert len(statistics.luma_phases) == 16
    assert len(statistics.chroma_phases) == 64
    assert statistics.counts["luma_half"] > 0 and statistics.counts["chroma_half"] > 0
    assert statistics.counts["clip_low"] > 0 and statistics.counts["clip_high"] > 0


def test_mvpred_case_covers_neighbour_table(built_cases):
    results, _ = built_cases["mvpred"]
    log = results[0][3].predictions
    seen = {(p.block, p.choice) for p in log}
    for block in range(4):
        for choice in "ABC":
            assert (block, choice) in seen
    width = results[0][0].width
    assert any(p.block == 1 and p.column == width - 1 and p.row > 0 and p.c_source == "D" for p in log)
    assert any(p.block in (0, 1) and p.row == 0 and p.c_source == "none" for p in log)

    # P_16x16 and P_Skip in the last column that pick D, while the block-3 vector
    # of the macroblock above, which a stale D register would hold, differs from it
    vectors = results[0][3].vectors
    stale_d = [p for p in log if p.block is None and p.column == width - 1 and p.row > 0
               and p.c_source == "D" and p.choice == "C"
               and p.vector != vectors[(p.row - 1) * width + p.column][3]]
    assert len(stale_d) >= 2

    # a choice that 16-bit distance sums would get wrong
    def truncated_rule(a, b, c):
        sums = [(abs(p[0] - q[0]) + abs(p[1] - q[1])) & 0xFFFF for p, q in ((a, b), (b, c), (c, a))]
        median = sorted(sums)[1]
        return "C" if median == sums[0] else "A" if median == sums[1] else "B"
    assert any(truncated_rule(p.a, p.b, p.c) != p.choice for p in log)


def test_workload_case_shape(built_cases):
    results, statistics = built_cases["workload"]
    picture, _, _, decoded = results[0]
    assert (picture.width, picture.height) == (120, 2)
    types = [plan[0] for plan in picture.plans]
    assert types.count(MB_SKIP) + types.count(MB_16X16) > 0.7 * len(types)
    assert types.count(MB_8X8) > 0
    assert picture.plans[119][0] == MB_16X16 and picture.plans[239][0] == MB_16X16
    assert any(p.block is None and p.c_source == "D" for p in decoded.predictions)
    for side in ("left", "right", "top", "bottom"):
        assert statistics.counts["clamp_" + side] > 0


def test_edges_case_clamps_every_side(built_cases):
    _, statistics = built_cases["edges"]
    for side in ("left", "right", "top", "bottom"):
        assert statistics.counts["clamp_" + side] > 0
    assert statistics.counts["window_outside"] > 0


def test_skip_uncoded_case_mixes_blocks(built_cases):
    results, _ = built_cases["skip_uncoded"]
    plans = results[0][0].plans
    assert any(plan[0] == MB_SKIP and plan[1] for plan in plans)
    assert any(plan[0] == MB_RESERVED for plan in plans)
    coded = [block.coded for block in results[0][3].blocks]
    assert any(coded) and not all(coded)


def test_two_pictures_case_chains(built_cases):
    results, _ = built_cases["two_pictures"]
    first, second = results[0][0], results[1][0]
    assert second.bases[0] == first.bases[2] and second.bases[1] == first.bases[3]
