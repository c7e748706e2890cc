"""Bit-exact reference model of the Twinspot-DOF tile filter."""

TILE = 32
APRON = 8
CORE = 16
CORE_FIRST = APRON
CORE_LAST = APRON + CORE - 1
INPUT_BEATS = TILE * TILE // 2
OUTPUT_BEATS = CORE * CORE // 2
TABLE_ENTRIES = 64
STATE_BITS = 12
PIXEL_MAX = 1023


class Params:
    def __init__(self, focus=0, gain=0, threshold=0, table=None):
        self.focus = focus
        self.gain = gain
        self.threshold = threshold
        self.table = list(table) if table is not None else [0] * TABLE_ENTRIES
        assert len(self.table) == TABLE_ENTRIES
        assert all(0 <= v <= 255 for v in self.table)
        assert all(0 <= v <= 4095 for v in (focus, gain, threshold))

    def table_words(self):
        return [sum(self.table[4 * k + b] << (8 * b) for b in range(4)) for k in range(16)]

    def registers(self):
        words = {0x004: self.focus, 0x008: self.gain, 0x00C: self.threshold}
        for k, word in enumerate(self.table_words()):
            words[0x100 + 4 * k] = word
        return words

    def key(self):
        return (self.focus, self.gain, self.threshold, tuple(self.table))


# arithmetic

def radius(d, focus, gain):
    return min(63, (abs(d - focus) * gain) >> 8)


def coefficient(d, params):
    return params.table[radius(d, params.focus, params.gain)]


def step(y, x, a, restart):
    # both products are summed exactly and rounded half-up once
    if restart:
        return x
    return (a * y + (256 - a) * x + 128) >> 8


def output(y):
    return min(PIXEL_MAX, (y + 2) >> 2)


def row_edge(disparity, threshold, r, c):
    if c == 0:
        return 1
    return int(abs(disparity[r][c] - disparity[r][c - 1]) > threshold)


def column_edge(disparity, threshold, r, c):
    if r == 0:
        return 1
    return int(abs(disparity[r][c] - disparity[r - 1][c]) > threshold)


# passes

def filter_channel(pixels, coef, e_r, e_c):
    """Runs the four passes over one channel and returns the 32 x 32 state, valid in the core."""
    forward = [[0] * TILE for _ in range(TILE)]
    rows = [[0] * TILE for _ in range(TILE)]
    for r in range(TILE):
        y = 0
        for c in range(TILE):
            y = step(y, pixels[r][c] << 2, coef[r][c], e_r[r][c])
            forward[r][c] = y
        y = 0
        for c in range(TILE - 1, CORE_FIRST - 1, -1):
            restart = c == TILE - 1 or e_r[r][c + 1]
            y = step(y, forward[r][c], coef[r][c], restart)
            rows[r][c] = y

    down = [[0] * TILE for _ in range(TILE)]
    result = [[0] * TILE for _ in range(TILE)]
    for c in range(CORE_FIRST, CORE_LAST + 1):
        y = 0
        for r in range(TILE):
            y = step(y, rows[r][c], coef[r][c], e_c[r][c])
            down[r][c] = y
        y = 0
        for r in range(TILE - 1, CORE_FIRST - 1, -1):
            restart = r == TILE - 1 or e_c[r + 1][c]
            y = step(y, down[r][c], coef[r][c], restart)
            result[r][c] = y
    return result


def filter_tile(tile, params):
    """tile[r][c] = (r, g, b, d); returns core[r - 8][c - 8] = (r, g, b) output pixels."""
    disparity = [[tile[r][c][3] for c in range(TILE)] for r in range(TILE)]
    coef = [[coefficient(disparity[r][c], params) for c in range(TILE)] for r in range(TILE)]
    e_r = [[row_edge(disparity, params.threshold, r, c) for c in range(TILE)] for r in range(TILE)]
    e_c = [[column_edge(disparity, params.threshold, r, c) for c in range(TILE)] for r in range(TILE)]

    channels = []
    for channel in range(3):
        pixels = [[tile[r][c][channel] for c in range(TILE)] for r in range(TILE)]
        state = filter_channel(pixels, coef, e_r, e_c)
        channels.append([[output(state[r][c]) for c in range(CORE_FIRST, CORE_LAST + 1)]
                         for r in range(CORE_FIRST, CORE_LAST + 1)])
    return [[tuple(channels[ch][r][c] for ch in range(3)) for c in range(CORE)] for r in range(CORE)]


# beats

def pack_input_pixel(pixel):
    red, green, blue, d = pixel
    return red | (green << 10) | (blue << 20) | (d << 30)


def pack_output_pixel(pixel):
    red, green, blue = pixel
    return red | (green << 10) | (blue << 20)


def input_beats(tile):
    beats = []
    for i in range(TILE // 2):
        for c in range(TILE):
            beats.append(pack_input_pixel(tile[2 * i][c]) | (pack_input_pixel(tile[2 * i + 1][c]) << 42))
    return beats


def output_beats(core):
    beats = []
    for k in range(OUTPUT_BEATS):
        c = k // 8
        r = 2 * (k % 8)
        beats.append(pack_output_pixel(core[r][c]) | (pack_output_pixel(core[r + 1][c]) << 30))
    return beats


def unpack_input_beats(beats):
    assert len(beats) == INPUT_BEATS
    tile = [[None] * TILE for _ in range(TILE)]
    for n, beat in enumerate(beats):
        i, c = divmod(n, TILE)
        for half in range(2):
            word = (beat >> (42 * half)) & ((1 << 42) - 1)
            tile[2 * i + half][c] = (word & 1023, (word >> 10) & 1023, (word >> 20) & 1023, word >> 30)
    return tile
