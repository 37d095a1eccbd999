import numpy as np

from coefficients import HB1_COEF, HB2_COEF, POLY_COEF, POLY_PHASES

# sample widths
DATA_WIDTH = 18
DAC_WIDTH = 16

# filter output shifts
HB1_SHIFT = 14
HB2_SHIFT = 16
POLY_SHIFT = 17

# nco
PHASE_WIDTH = 32
CORDIC_PHASE_BITS = 20
CORDIC_STAGES = 18
CORDIC_GUARD = 4
CORDIC_ANGLE_GUARD = 3
NCO_AMPLITUDE = 32767

# mixer, gain and equalizer shifts
MIX_SHIFT = 15
GAIN_SHIFT = 16
EQ_SHIFT = 18


def round_shift(value, shift):
    """Round half up: add half an output LSB, then shift right arithmetically."""
    return (value + (1 << (shift - 1))) >> shift


def saturate(value, width):
    high = (1 << (width - 1)) - 1
    return np.clip(value, -high - 1, high)


def _stuff(samples, factor):
    stuffed = np.zeros(len(samples) * factor, dtype=np.int64)
    stuffed[::factor] = samples
    return stuffed


def _causal_fir(samples, coefficients):
    return np.convolve(samples, coefficients)[: len(samples)]


def hb1(x):
    return saturate(round_shift(_causal_fir(_stuff(x, 2), HB1_COEF), HB1_SHIFT), DATA_WIDTH)


def hb2(y1):
    return saturate(round_shift(_causal_fir(_stuff(y1, 2), HB2_COEF), HB2_SHIFT), DATA_WIDTH)


def poly3(y2):
    return saturate(round_shift(_causal_fir(_stuff(y2, POLY_PHASES), POLY_COEF), POLY_SHIFT), DATA_WIDTH)


def interpolate(x):
    """Input samples x[0..n-1] (16-bit) to y3[0..12n-1] (18-bit); I and Q alike."""
    return poly3(hb2(hb1(np.asarray(x, dtype=np.int64))))


def _cordic_constants():
    gain = np.prod([1.0 / np.sqrt(1.0 + 2.0 ** (-2 * i)) for i in range(CORDIC_STAGES)])
    start = int(round(gain * NCO_AMPLITUDE * 2 ** CORDIC_GUARD))
    scale = 2 ** (CORDIC_PHASE_BITS + CORDIC_ANGLE_GUARD) / (2 * np.pi)
    angles = [int(round(np.arctan(2.0 ** -i) * scale)) for i in range(CORDIC_STAGES)]
    return start, angles


CORDIC_START, CORDIC_ANGLES = _cordic_constants()


def cordic(phase):
    """Cosine and sine (16-bit) of the top bits of a 32-bit phase."""
    phase = np.asarray(phase, dtype=np.int64) & ((1 << PHASE_WIDTH) - 1)
    bits = CORDIC_PHASE_BITS
    top = (phase >> (PHASE_WIDTH - bits)) + (1 << (bits - 3))
    quadrant = (top >> (bits - 2)) & 3
    z = ((top & ((1 << (bits - 2)) - 1)) - (1 << (bits - 3))) << CORDIC_ANGLE_GUARD
    x = np.full(phase.shape, CORDIC_START, dtype=np.int64)
    y = np.zeros(phase.shape, dtype=np.int64)

    for stage in range(CORDIC_STAGES):
        x_shifted = x >> stage
        y_shifted = y >> stage
        positive = z >= 0
        x, y = np.where(positive, x - y_shifted, x + y_shifted), np.where(positive, y + x_shifted, y - x_shifted)
        z = np.where(positive, z - CORDIC_ANGLES[stage], z + CORDIC_ANGLES[stage])

    cos_octant = np.clip(round_shift(x, CORDIC_GUARD), -NCO_AMPLITUDE, NCO_AMPLITUDE)
    sin_octant = np.clip(round_shift(y, CORDIC_GUARD), -NCO_AMPLITUDE, NCO_AMPLITUDE)
    cosine = np.select([quadrant == 0, quadrant == 1, quadrant == 2], [cos_octant, -sin_octant, -cos_octant], sin_octant)
    sine = np.select([quadrant == 0, quadrant == 1, quadrant == 2], [sin_octant, cos_octant, -sin_octant], -cos_octant)
    return cosine, sine


def mix(i, q, cosine, sine):
    i = np.asarray(i, dtype=np.int64)
    q = np.asarray(q, dtype=np.int64)
    i_out = saturate(round_shift(i * cosine - q * sine, MIX_SHIFT), DATA_WIDTH)
    q_out = saturate(round_shift(i * sine + q * cosine, MIX_SHIFT), DATA_WIDTH)
    return i_out, q_out


def gain(value, level):
    return round_shift(np.asarray(value, dtype=np.int64) * level, GAIN_SHIFT)


def equalize(i_history, q_history, taps):
    """Taps hr[0..5], hi[0..4]; histories are [s(t), s(t-1), ..., s(t-10)]."""
    hr = taps[:6]
    hi = taps[6:]
    i_sum = hr[5] * i_history[5]
    q_sum = hr[5] * q_history[5]
    for k in range(5):
        i_pair = i_history[k] + i_history[10 - k]
        q_pair = q_history[k] + q_history[10 - k]
        i_diff = i_history[k] - i_history[10 - k]
        q_diff = q_history[k] - q_history[10 - k]
        i_sum = i_sum + hr[k] * i_pair - hi[k] * q_diff
        q_sum = q_sum + hr[k] * q_pair + hi[k] * i_diff
    return saturate(round_shift(i_sum, EQ_SHIFT), DAC_WIDTH), saturate(round_shift(q_sum, EQ_SHIFT), DAC_WIDTH)
