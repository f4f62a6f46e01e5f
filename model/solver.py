import math

INVALID = 0xFFFF

GATE_A_BITS = 14
GATE_B_BITS = 14
BACKGROUND_BITS = 10
MOMENT_BITS = 26

REGISTERS = {
    "RLD_SCALE": 0x10,
    "BG_GATE_SCALE": 0x11,
    "BG_WINDOW_SCALE": 0x12,
    "WINDOW": 0x13,
    "IRF_CENTROID": 0x14,
}

REGISTER_MASKS = {
    "RLD_SCALE": 0xFFFF,
    "BG_GATE_SCALE": 0xFFFF,
    "BG_WINDOW_SCALE": 0xFFFF,
    "WINDOW": 0x0FFF,
    "IRF_CENTROID": 0xFFFF,
}

TABLE_INDEX_BITS = 6
TABLE_SIZE = 1 << TABLE_INDEX_BITS

LOG2E_CONSTANT = 23637
NEWTON_STEPS = 4


def default_config():
    return {
        "RLD_SCALE": 0x5C56,
        "BG_GATE_SCALE": 0x1000,
        "BG_WINDOW_SCALE": 0x2000,
        "WINDOW": 0x0800,
        "IRF_CENTROID": 0x0000,
    }


def config_for_windows(gate_a, gate_b, background, irf_centroid=0.0):
    """Register values for gate A [a0, a1), gate B [b0, b1) and background [g0, g1), in TDC steps."""
    gate_width = gate_a[1] - gate_a[0]
    background_width = background[1] - background[0]
    delta_t = gate_b[0] - gate_a[0]
    window = gate_b[1] - gate_a[0]
    centroid = int(math.floor(irf_centroid * 16 + 0.5)) & 0xFFFF
    return {
        "RLD_SCALE": min(0xFFFF, int(math.floor(16 * delta_t / math.log(2) + 0.5))),
        "BG_GATE_SCALE": min(0xFFFF, int(math.floor(4096 * gate_width / background_width + 0.5))),
        "BG_WINDOW_SCALE": min(0xFFFF, int(math.floor(4096 * window / background_width + 0.5))),
        "WINDOW": window & 0x0FFF,
        "IRF_CENTROID": centroid,
    }


def record(a, b, g, m):
    assert 0 <= a < 1 << GATE_A_BITS and 0 <= b < 1 << GATE_B_BITS
    assert 0 <= g < 1 << BACKGROUND_BITS and 0 <= m < 1 << MOMENT_BITS
    return a | b << 14 | g << 28 | m << 38


def fields(value):
    return value & 0x3FFF, value >> 14 & 0x3FFF, value >> 28 & 0x3FF, value >> 38 & 0x3FFFFFF


def _round(value):
    return int(math.floor(value + 0.5))


def _tables():
    reciprocal = [min(0xFFFF, _round(65536 * 64 / (64 + i))) for i in range(TABLE_SIZE)] + [32768]
    logarithm = [_round(65536 * math.log2(1 + i / 64)) for i in range(TABLE_SIZE)] + [65536]
    exponential = [_round(2 ** (20 - i / 64)) for i in range(TABLE_SIZE)] + [1 << 19]
    return (
        [(reciprocal[i], reciprocal[i] - reciprocal[i + 1]) for i in range(TABLE_SIZE)],
        [(logarithm[i], logarithm[i + 1] - logarithm[i]) for i in range(TABLE_SIZE)],
        [(exponential[i], exponential[i] - exponential[i + 1]) for i in range(TABLE_SIZE)],
    )


RECIPROCAL_TABLE, LOG2_TABLE, EXP2_TABLE = _tables()


def leading_zeros(value, width):
    return width - value.bit_length()


def reciprocal(value):
    """Unit RCP: mantissa R ~ 2^47 / (value << z) and shift z, for 0 < value < 2^32."""
    zeros = leading_zeros(value, 32)
    normal = value << zeros
    index = normal >> 25 & 0x3F
    fraction = normal >> 15 & 0x3FF
    base, slope = RECIPROCAL_TABLE[index]
    return (base * 1024 - slope * fraction) >> 10, zeros


def log2(value):
    """Unit LG2: log2(value) in Q5.16, for 0 < value < 2^26."""
    zeros = leading_zeros(value, 26)
    normal = value << zeros
    index = normal >> 19 & 0x3F
    fraction = normal >> 9 & 0x3FF
    base, slope = LOG2_TABLE[index]
    return (25 - zeros) << 16 | (base * 1024 + slope * fraction) >> 10


def exp_negative(x):
    """Unit EXP: e^-x in Q0.20 for x in Q7.13."""
    y = x * LOG2E_CONSTANT >> 11
    shift = y >> 16
    index = y >> 10 & 0x3F
    fraction = y & 0x3FF
    base, slope = EXP2_TABLE[index]
    mantissa = (base * 1024 - slope * fraction) >> 10
    if shift > 20:
        return 0
    return min(mantissa >> shift, (1 << 20) - 1)


def _round_lifetime(product, shift):
    """product * 2^-shift rounded half up, clipped at the reserved code."""
    if shift <= 0:
        value = product << -shift
    else:
        value = ((product >> (shift - 1)) + 1) >> 1
    return min(value, INVALID)


def _signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def rld_lifetime(a, b, g, config):
    scale = config["RLD_SCALE"] & 0xFFFF
    gate_background = (config["BG_GATE_SCALE"] & 0xFFFF) * g
    a_corrected = (a << 12) - gate_background
    b_corrected = (b << 12) - gate_background
    if b_corrected <= 0 or a <= b:
        return INVALID
    difference = log2(a_corrected) - log2(b_corrected)
    mantissa, zeros = reciprocal(difference)
    return _round_lifetime(scale * mantissa, 31 - zeros)


def com_start(a, b, g, m, config):
    """Returns (r21, x13) or None when the corrected mean gives no lifetime."""
    window = config["WINDOW"] & 0x0FFF
    centroid = _signed(config["IRF_CENTROID"], 16)
    background = ((config["BG_WINDOW_SCALE"] & 0xFFFF) * g) >> 8
    photons = ((a + b) << 4) - background
    if photons <= 0:
        return None
    denominator = photons * window
    background_moment = background * window
    centroid_moment = (photons * abs(centroid)) >> 3
    if centroid < 0:
        centroid_moment = -centroid_moment
    numerator = (m << 5) - background_moment - centroid_moment
    if numerator <= 0 or numerator >= denominator:
        return None
    mantissa, zeros = reciprocal(denominator)
    numerator_top = (numerator << zeros) >> 12
    r21 = min((numerator_top * mantissa) >> 15, (1 << 20) - 1)
    if r21 == 0:
        return None
    mantissa, zeros = reciprocal(r21)
    if zeros > 17:
        return None
    if zeros < 13:
        inverse = mantissa >> (13 - zeros)
    else:
        inverse = mantissa << (zeros - 13)
    x13 = inverse - ((r21 * (r21 >> 5)) >> 21)
    return r21, x13


def newton_step(x13, r21):
    """One Newton step on k(x) = (1 - q)(1 - r x) - x q, q = e^-x; None when x leaves Q7.13."""
    q = exp_negative(x13)
    p = (1 << 20) - 1 - q
    x_complement = (x13 * ((1 << 21) - r21 >> 5)) >> 16
    rp = (r21 * (p >> 4)) >> 17
    w = (x_complement * (q >> 4)) >> 9
    slope = rp - w
    t = q + rp
    xt = (x13 * (t >> 4)) >> 16
    k = (p >> 7) - xt
    if slope <= 0:
        return None
    mantissa, zeros = reciprocal(slope)
    product = abs(k) * mantissa
    if zeros < 27:
        step = product >> (27 - zeros)
    else:
        step = product << (zeros - 27)
    x13 = x13 + step if k >= 0 else x13 - step
    if x13 <= 0 or x13 >= 1 << 20:
        return None
    return x13


def com_lifetime(a, b, g, m, config):
    start = com_start(a, b, g, m, config)
    if start is None:
        return INVALID
    r21, x13 = start
    for _ in range(NEWTON_STEPS):
        x13 = newton_step(x13, r21)
        if x13 is None:
            return INVALID
    mantissa, zeros = reciprocal(x13)
    window = config["WINDOW"] & 0x0FFF
    return _round_lifetime(window * mantissa, 30 - zeros)


def solve(value, config):
    """Returns (rld, com, count) for a 64-bit pixel record."""
    a, b, g, m = fields(value)
    if value == (1 << 64) - 1:
        return INVALID, INVALID, INVALID
    count = a + b + g
    if a == 0 and b == 0 and g == 0:
        return INVALID, INVALID, count
    return rld_lifetime(a, b, g, config), com_lifetime(a, b, g, m, config), count


def truncated_mean(x):
    """Mean of a decay truncated to the window, over the window, for x = T / tau."""
    if x < 1e-6:
        return 0.5 - x / 12
    return 1 / x - 1 / math.expm1(x)


def reference(value, config):
    """Real-valued (rld, com) in 1/16 TDC steps, or None where no lifetime exists."""
    a, b, g, m = fields(value)
    gate_scale = (config["BG_GATE_SCALE"] & 0xFFFF) / 4096
    window_scale = (config["BG_WINDOW_SCALE"] & 0xFFFF) / 4096
    window = config["WINDOW"] & 0x0FFF
    centroid = _signed(config["IRF_CENTROID"], 16) / 16
    rld = None
    a_corrected = a - gate_scale * g
    b_corrected = b - gate_scale * g
    if b_corrected > 0 and a_corrected > b_corrected:
        rld = (config["RLD_SCALE"] & 0xFFFF) / math.log2(a_corrected / b_corrected)
    com = None
    background = window_scale * g
    photons = a + b - background
    if photons > 0 and window > 0:
        mean = (m - background * window / 2) / photons - centroid
        ratio = mean / window
        if 0 < ratio < 0.5:
            low, high = 1e-9, 1e4
            for _ in range(200):
                middle = math.sqrt(low * high)
                if truncated_mean(middle) > ratio:
                    low = middle
                else:
                    high = middle
            com = 16 * window / math.sqrt(low * high)
    return rld, com
