import pathlib
import random
import subprocess
import sys

import numpy as np
import pytest

import dof_model as model

HERE = pathlib.Path(__file__).resolve().parent
CASES = HERE.parent / "tests" / "cases"


def flat_tile(value, disparity=1000):
    return [[value(r, c) + (disparity,) for c in range(32)] for r in range(32)]


def random_tile(rng, disparity=None):
    return [[(rng.randrange(1024), rng.randrange(1024), rng.randrange(1024),
              rng.randrange(4096) if disparity is None else disparity(r, c))
             for c in range(32)] for r in range(32)]


# arithmetic

def test_single_rounding():
    assert model.step(1, 1, 128, False) == 1
    # rounding each product on its own would give 2
    assert ((128 * 1 + 128) >> 8) + ((128 * 1 + 128) >> 8) == 2


def test_no_overflow_at_full_scale():
    for a in range(256):
        assert model.step(4095, 4095, a, False) == 4095
    # per-product rounding would carry out of 12 bits here
    assert 2 * ((128 * 4095 + 128) >> 8) == 4096


def test_step_stays_between_inputs_exhaustive():
    # every a, x and y of 12 bits; the result between x and y bounds the state by 4092
    x = np.arange(4096, dtype=np.int32)[:, None]
    y = np.arange(4096, dtype=np.int32)[None, :]
    low = np.minimum(x, y)
    high = np.maximum(x, y)
    for a in range(256):
        result = model.step(y, x, a, False)
        assert (result >= low).all(), a
        assert (result <= high).all(), a


def test_restart_takes_input():
    for a in (0, 1, 128, 255):
        assert model.step(4000, 12, a, True) == 12


def test_output_rounds_and_never_saturates():
    for y in range(4093):
        assert model.output(y) == (y + 2) >> 2
        assert model.output(y) <= 1023
    assert model.output(4092) == 1023
    assert model.output(5) == 1
    assert model.output(6) == 2
    # the saturation branch acts only above the reachable state
    assert (4094 + 2) >> 2 == 1024
    assert model.output(4094) == 1023


def test_radius():
    assert model.radius(100, 100, 4095) == 0
    assert model.radius(356, 100, 1) == 1
    assert model.radius(355, 100, 1) == 0
    assert model.radius(0, 256, 63) == 63
    assert model.radius(0, 256, 62) == 62
    assert model.radius(4095, 0, 4095) == 63
    assert model.radius(0, 4095, 4095) == 63
    assert model.radius(1000, 1100, 40) == 15


def test_edges_are_strict_and_start_each_pass():
    disparity = [[c * 10 + r * 7 for c in range(32)] for r in range(32)]
    for r in range(32):
        for c in range(32):
            assert model.row_edge(disparity, 10, r, c) == (c == 0)
            assert model.row_edge(disparity, 9, r, c) == 1
            assert model.column_edge(disparity, 7, r, c) == (r == 0)
            assert model.column_edge(disparity, 6, r, c) == 1


# passes

def test_zero_table_passes_pixels_through():
    rng = random.Random(1)
    zero = model.Params(focus=rng.randrange(4096), gain=rng.randrange(4096), threshold=rng.randrange(4096))
    for _ in range(4):
        tile = random_tile(rng)
        core = model.filter_tile(tile, zero)
        for r in range(16):
            for c in range(16):
                assert core[r][c] == tile[r + 8][c + 8][:3]


def test_flat_tile_stays_flat():
    tile = flat_tile(lambda r, c: (1023, 0, 517))
    for a in (0, 1, 128, 255):
        core = model.filter_tile(tile, model.Params(table=[a] * 64))
        assert all(p == (1023, 0, 517) for row in core for p in row)


def direction_params():
    return model.Params(threshold=4095, table=[240] * 64)


def test_direction_example():
    # a column of zeros with state 4000 in row 31
    tile = flat_tile(lambda r, c: (1000, 0, 0) if r == 31 else (0, 0, 0))
    core = model.filter_tile(tile, direction_params())
    assert all(core[0][c][0] == 14 for c in range(16))

    column = [0] * 31 + [4000]

    def run(values, order):
        result = {}
        y = 0
        for n, r in enumerate(order):
            y = model.step(y, values[r], 240, n == 0)
            result[r] = y
        return result

    # the specified order: forward top to bottom, backward bottom to top
    forward = run(column, range(32))
    backward = run(forward, range(31, -1, -1))
    assert model.output(backward[8]) == 14

    # the reversed order gives a different core row 8
    forward = run(column, range(31, -1, -1))
    backward = run(forward, range(32))
    assert model.output(backward[8]) == 156


def test_bright_apron_rows_tell_the_direction():
    # the forward pass runs first, so a bright top row is the reversed case mirrored
    top = model.filter_tile(flat_tile(lambda r, c: (1000, 0, 0) if r == 0 else (0, 0, 0)), direction_params())
    bottom = model.filter_tile(flat_tile(lambda r, c: (1000, 0, 0) if r == 31 else (0, 0, 0)), direction_params())
    assert all(bottom[0][c][0] == 14 for c in range(16))
    assert all(top[15][c][0] == 156 for c in range(16))


def test_row_edge_restarts_both_passes():
    tile_pixels = [[((0, 0, 0) if c < 16 else (1000, 1000, 1000)) + (0 if c < 16 else 1000,)
                    for c in range(32)] for r in range(32)]
    cut = model.Params(threshold=999, table=[255] * 64)
    joined = model.Params(threshold=1000, table=[255] * 64)

    core = model.filter_tile(tile_pixels, cut)
    for r in range(16):
        assert [core[r][c][0] for c in range(16)] == [0] * 8 + [1000] * 8

    core = model.filter_tile(tile_pixels, joined)
    assert core[0][7][0] > 0
    assert core[0][8][0] < 1000


def test_column_edge_restarts_both_passes():
    split = [[0 if r < 16 else 2000 for c in range(32)] for r in range(32)]
    pixels = [[((0, 0, 0) if r < 16 else (700, 700, 700)) + (split[r][c],) for c in range(32)] for r in range(32)]
    core = model.filter_tile(pixels, model.Params(threshold=1999, table=[250] * 64))
    for c in range(16):
        assert [core[r][c][1] for r in range(16)] == [0] * 8 + [700] * 8
    core = model.filter_tile(pixels, model.Params(threshold=2000, table=[250] * 64))
    assert core[7][0][1] > 0
    assert core[8][0][1] < 700


def test_passes_use_the_coefficient_of_the_pixel_produced():
    # only one pixel has a nonzero coefficient, so only it may differ from its input
    rng = random.Random(5)
    disparity = [[0] * 32 for _ in range(32)]
    disparity[12][13] = 100
    tile = [[(rng.randrange(1024), rng.randrange(1024), rng.randrange(1024), disparity[r][c])
             for c in range(32)] for r in range(32)]
    table = [0] * 64
    table[50] = 200
    params = model.Params(focus=0, gain=128, threshold=4095, table=table)
    assert model.coefficient(100, params) == 200
    core = model.filter_tile(tile, params)
    for r in range(16):
        for c in range(16):
            if (r + 8, c + 8) != (12, 13):
                assert core[r][c] == tile[r + 8][c + 8][:3]
    assert core[4][5] != tile[12][13][:3]


# beats and registers

def test_input_beat_order():
    rng = random.Random(2)
    tile = random_tile(rng)
    beats = model.input_beats(tile)
    assert len(beats) == 512
    for n in (0, 1, 31, 32, 511):
        i, c = divmod(n, 32)
        low = beats[n] & ((1 << 42) - 1)
        high = beats[n] >> 42
        assert low == model.pack_input_pixel(tile[2 * i][c])
        assert high == model.pack_input_pixel(tile[2 * i + 1][c])
    assert model.pack_input_pixel((1, 2, 3, 4)) == 1 | (2 << 10) | (3 << 20) | (4 << 30)
    assert model.unpack_input_beats(beats) == tile


def test_output_beat_order():
    core = [[(r, c, 7) for c in range(16)] for r in range(16)]
    beats = model.output_beats(core)
    assert len(beats) == 128
    for k in range(128):
        c = k // 8
        r = 2 * (k % 8)
        assert beats[k] & ((1 << 30) - 1) == model.pack_output_pixel((r, c, 7))
        assert beats[k] >> 30 == model.pack_output_pixel((r + 1, c, 7))


def test_table_words():
    params = model.Params(table=list(range(64)))
    words = params.table_words()
    assert words[0] == 0x03020100
    assert words[15] == 0x3F3E3D3C
    registers = params.registers()
    assert registers[0x100] == 0x03020100
    assert registers[0x13C] == 0x3F3E3D3C


# generated cases

def read_hex(path):
    return [int(line, 16) for line in path.read_text().splitlines() if line and not line.startswith("//")]


def test_committed_cases_match_the_generator(tmp_path):
    subprocess.run([sys.executable, str(HERE / "make_cases.py"), "--out", str(tmp_path)], check=True)
    for name in ("sets.hex", "tiles.hex", "expected.hex", "manifest.hex"):
        assert (tmp_path / name).read_text() == (CASES / name).read_text(), name


def test_cases_hold_the_direction_example():
    manifest = read_hex(CASES / "manifest.hex")
    tiles, sets = manifest[1], manifest[2]
    names = [line.split()[3] for line in (CASES / "tiles.hex").read_text().splitlines() if line.startswith("// tile")]
    set_names = [line.split()[3] for line in (CASES / "sets.hex").read_text().splitlines() if line.startswith("// set")]
    assert len(names) == tiles and len(set_names) == sets
    expected = read_hex(CASES / "expected.hex")
    bottom = names.index("bottom_row")
    direction = set_names.index("direction")
    first = (bottom * sets + direction) * 128
    assert expected[first] & 1023 == 14


@pytest.mark.parametrize("name", ["sets.hex", "tiles.hex", "expected.hex", "manifest.hex"])
def test_cases_say_they_are_generated(name):
    assert (CASES / name).read_text().splitlines()[0].startswith("// generated by model/make_cases.py")
