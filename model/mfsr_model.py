# ------------------------------------------------------------------
# mfsr_model.py : Python reference model of the merger
# ------------------------------------------------------------------
import math

FRAMES = 4
UNIT_COLUMNS = 256
TILE = 32
FRAME_WIDTH = 3840
FRAME_HEIGHT = 2160
TILE_COLUMNS = 120
TILE_ROWS = 68

RECORDS_TYPICAL = 0
RECORDS_CLAMP = 1
RECORDS_ZERO = 2
RECORDS_WIDE = 3

MASK32 = 0xFFFFFFFF

# ==================================================================
# Arithmetic
# ==================================================================
COLOURS = [
    [0, 1, 1, 2],
    [1, 0, 2, 1],
    [1, 2, 0, 1],
    [2, 1, 1, 0],
]

EXP = [math.floor(255.0 * math.exp(-k / 64.0) + 0.5) for k in range(256)]


def clamp(value, low, high):
    return max(low, min(high, value))


def sign_extend(value, width):
    value &= (1 << width) - 1
    return value - (1 << width) if value >> (width - 1) else value


def colour(pattern, px, py, x, y):
    return COLOURS[pattern & 3][2 * ((y ^ py) & 1) + ((x ^ px) & 1)]


def motion(dx, dy):
    dx = clamp(dx, -496, 511)
    dy = clamp(dy, -32, 47)
    ix = dx // 16
    iy = dy // 16
    return ix, dx - 16 * ix, iy, dy - 16 * iy


def left_tile(position):
    return (position - 16) // TILE


def tile_factor(position):
    return 2 * ((position - 16) - TILE * left_tile(position)) + 1


def bilinear(p00, p01, p10, p11, ax, ay):
    h0 = (p00 * (64 - ax) + p01 * ax + 32) >> 6
    h1 = (p10 * (64 - ax) + p11 * ax + 32) >> 6
    return (h0 * (64 - ay) + h1 * ay + 32) >> 6


def quadratic(a, b, c, u, v):
    return a * u * u + 2 * b * u * v + c * v * v


def kernel(q):
    k = 0 if q < 0 else q >> 9
    return EXP[k] if k <= 255 else 0


def weight(e, rob):
    return (e * rob) >> 6


def normalize(total, weight_sum):
    if weight_sum == 0:
        return 0, True
    return min(4095, (2 * total + weight_sum) // (2 * weight_sum)), False


def pixel_from_sums(sums):
    zero = False
    channels = []
    for k in range(3):
        value, channel_zero = normalize((sums >> (28 * k)) & 0xFFFFFFF, (sums >> (84 + 16 * k)) & 0xFFFF)
        channels.append(value)
        zero |= channel_zero
    return (channels[0] << 24) | (channels[1] << 12) | channels[2], zero


def pack_beat(p0, p1, p2):
    return p0 | (p1 << 36) | (p2 << 72)


# ==================================================================
# Test data hash
# ==================================================================
def mix(value):
    value &= MASK32
    value ^= value >> 16
    value = (value * 0x7FEB352D) & MASK32
    value ^= value >> 15
    value = (value * 0x846CA68B) & MASK32
    value ^= value >> 16
    return value


def hash_of(seed, salt, a, b, c):
    value = mix(seed ^ 0x9E3779B9)
    for part in (salt, a, b, c):
        value = mix(value ^ (part & MASK32))
    return value


def pick(value, low, high):
    return low + value % (high - low + 1)


def record_word(dx, dy, a, b, c, rob):
    return ((dx & 0x7FF) | ((dy & 0x1FF) << 11) | ((a & 0x3FF) << 20) | ((b & 0x3FF) << 30)
            | ((c & 0x3FF) << 40) | ((rob & 0xFF) << 50))


# ==================================================================
# Work unit with its frame data
# ==================================================================
class Unit:
    def __init__(self, x0, y0, n, px, py, pattern, mode, seed):
        self.x0, self.y0, self.n = x0, y0, n
        self.px, self.py, self.pattern = px, py, pattern
        self.mode, self.seed = mode, seed & MASK32

    def sample(self, f, x, y):
        return hash_of(self.seed, 1, f, clamp(x, 0, FRAME_WIDTH - 1), clamp(y, 0, FRAME_HEIGHT - 1)) & 0xFFF

    def record(self, f, tile_row, tile_column):
        row = clamp(tile_row, 0, TILE_ROWS - 1)
        column = clamp(tile_column, 0, TILE_COLUMNS - 1)
        h = [hash_of(self.seed, 16 + k, f, row, column) for k in range(6)]
        dx = pick(h[0], -128, 128)
        dy = pick(h[1], -32, 32)
        a = pick(h[2], 8, 255)
        c = pick(h[4], 8, 255)
        b = pick(h[3], -(min(a, c) // 2), min(a, c) // 2)
        rob = pick(h[5], 0, 255)
        if self.mode == RECORDS_CLAMP:
            dx = {0: -1024, 1: -497, 2: -496, 3: 511, 4: 512, 5: 1023}.get((h[0] >> 24) & 7,
                                                                         pick(h[0] >> 8, -1024, 1023))
            dy = {0: -256, 1: -33, 2: -32, 3: 47, 4: 48, 5: 255}.get((h[1] >> 24) & 7,
                                                                    pick(h[1] >> 8, -256, 255))
            a = {0: 0, 1: 1023}.get(h[2] >> 28, a)
            b = {0: -512, 1: 511, 2: 0}.get(h[3] >> 28, b)
            c = {0: 0, 1: 1023}.get(h[4] >> 28, c)
            rob = 255 if (h[5] >> 28) < 3 else 0 if (h[5] >> 28) == 3 else rob
        elif self.mode == RECORDS_ZERO:
            rob = 0
        elif self.mode == RECORDS_WIDE:
            dx = pick(h[0] >> 4, -1024, 1023)
            dy = pick(h[1] >> 4, -256, 255)
        return record_word(dx, dy, a, b, c, rob) | (((h[0] ^ h[5]) & 0x3F) << 58)

    def terms(self, f, tile_row, tile_column):
        word = self.record(f, tile_row, tile_column)
        return ((word >> 20) & 0x3FF, sign_extend(word >> 30, 10), (word >> 40) & 0x3FF, (word >> 50) & 0xFF)

    def pixel_sums(self, x, y):
        total = [0, 0, 0]
        weight_sum = [0, 0, 0]
        kl, kt = left_tile(x), left_tile(y)
        ax, ay = tile_factor(x), tile_factor(y)
        for f in range(FRAMES):
            word = self.record(f, y // TILE, x // TILE)
            ix, fx, iy, fy = motion(sign_extend(word, 11), sign_extend(word >> 11, 9))
            corners = [self.terms(f, kt, kl), self.terms(f, kt, kl + 1),
                       self.terms(f, kt + 1, kl), self.terms(f, kt + 1, kl + 1)]
            a, b, c, rob = (bilinear(*(t[k] for t in corners), ax, ay) for k in range(4))
            for j in (-1, 0, 1):
                for i in (-1, 0, 1):
                    sx, sy = x + ix + i, y + iy + j
                    w = weight(kernel(quadratic(a, b, c, 16 * i - fx, 16 * j - fy)), rob)
                    col = colour(self.pattern, self.px, self.py, sx, sy)
                    total[col] += w * self.sample(f, sx, sy)
                    weight_sum[col] += w
        result = 0
        for k in range(3):
            assert total[k] < (1 << 28) and weight_sum[k] < (1 << 16)
            result |= total[k] << (28 * k)
            result |= weight_sum[k] << (84 + 16 * k)
        return result
