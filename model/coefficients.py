import numpy as np

from remez import chebyshev_fit

# rates and band, MHz
INPUT_RATE = 122.88
CORE_RATE = 12 * INPUT_RATE
DAC_RATE = 8 * CORE_RATE
BAND_EDGE = 49.152

# tap counts
HB1_TAPS = 51
HB2_TAPS = 19
POLY_TAPS = 24
POLY_PHASES = 3
EQ_TAPS = 11

# coefficient formats, fraction bits
HB_FRACTION = 17
POLY_FRACTION = 17
EQ_FRACTION = 14
COEF_WIDTH = 18
EQ_WIDTH = 16

# equalizer design band, MHz either side of the band center
EQ_DESIGN_EDGE = 565.248

GRID = 4000


def best_rounding(scaled, response, offset, accept):
    """Floor or ceiling for each tap, taking the accepted choice with the lowest stopband peak."""
    floor = np.floor(scaled).astype(np.int64)
    count = len(scaled)
    choices = (np.arange(1 << count)[:, None] >> np.arange(count)) & 1
    candidates = floor + choices
    candidates = candidates[accept(candidates)]
    peaks = np.max(np.abs(offset + candidates @ response.T), axis=1)
    return candidates[np.argmin(peaks)]


def halfband(taps, rate):
    """Equiripple half-band with DC gain 1: center tap 1/2, zero even offsets."""
    sides = (taps + 1) // 4
    passband = np.linspace(0.0, BAND_EDGE / rate, GRID)
    basis = np.stack([2 * np.cos(2 * np.pi * passband * (2 * m + 1)) for m in range(sides)], axis=1)
    side_taps, _ = chebyshev_fit(basis, np.full(GRID, 0.5), np.ones(GRID))

    scale = 2 ** HB_FRACTION
    stopband = 0.5 - passband[::4]
    response = np.stack([2 * np.cos(2 * np.pi * stopband * (2 * m + 1)) for m in range(sides)], axis=1)
    # each polyphase branch must sum to 1/2 to keep the zero-stuffed DC free of images
    quantized = best_rounding(side_taps * scale, response, 0.5 * scale, lambda q: q.sum(axis=1) == scale // 4)

    center = (taps - 1) // 2
    coefficients = np.zeros(taps, dtype=np.int64)
    coefficients[center] = scale // 2
    for m in range(sides):
        coefficients[center - (2 * m + 1)] = quantized[m]
        coefficients[center + (2 * m + 1)] = quantized[m]
    return coefficients


def polyphase_prototype():
    """Linear-phase lowpass for interpolation by 3, DC gain 3."""
    rate = POLY_PHASES * 4 * INPUT_RATE
    half = POLY_TAPS // 2
    passband = np.linspace(0.0, BAND_EDGE / rate, GRID // 4)
    stopband = np.linspace((4 * INPUT_RATE - BAND_EDGE) / rate, 0.5, GRID)
    grid = np.concatenate((passband, stopband))
    offsets = np.arange(half) - half + 0.5
    basis = np.stack([2 * np.cos(2 * np.pi * grid * offset) for offset in offsets], axis=1)
    desired = np.concatenate((np.full(len(passband), float(POLY_PHASES)), np.zeros(len(stopband))))
    weight = np.concatenate((np.ones(len(passband)), np.full(len(stopband), 30.0)))
    half_taps, _ = chebyshev_fit(basis, desired, weight)

    scale = 2 ** POLY_FRACTION
    quantized = np.round(half_taps * scale).astype(np.int64)
    coefficients = np.concatenate((quantized, quantized[::-1]))

    # each phase must sum to 1 to keep the stuffed DC free of images
    for phase in range(POLY_PHASES):
        indices = np.arange(phase, POLY_TAPS, POLY_PHASES)
        error = coefficients[indices].sum() - scale
        if error == 0:
            continue
        peak = indices[np.argmax(np.abs(coefficients[indices]))]
        mirror = POLY_TAPS - 1 - peak
        if mirror % POLY_PHASES == phase:
            if error % 2:
                raise ValueError("odd phase-sum error on a self-mirrored phase")
            coefficients[peak] -= error // 2
            coefficients[mirror] -= error // 2
        else:
            coefficients[peak] -= error
            coefficients[mirror] -= error
    for phase in range(POLY_PHASES):
        if coefficients[phase::POLY_PHASES].sum() != scale:
            raise ValueError("polyphase branch sums differ")
    return coefficients


def dac_sinc(frequency):
    x = frequency / DAC_RATE
    return np.abs(np.sinc(x))


def zone_center(zone):
    return (2 * zone + 1) * DAC_RATE / 4


def equalizer_basis(frequency):
    """Columns hr[0..5] then hi[0..4]; frequency in MHz at the core rate."""
    theta = 2 * np.pi * frequency / CORE_RATE
    columns = []
    for k in range(6):
        m = 5 - k
        columns.append(np.ones_like(theta) if m == 0 else 2 * np.cos(theta * m))
    for k in range(5):
        m = 5 - k
        columns.append(-2 * np.sin(theta * m))
    return np.stack(columns, axis=1)


def equalizer_target(zone, frequency):
    center = zone_center(zone)
    return dac_sinc(center) / dac_sinc(center + frequency)


def equalizer_set(zone, edge=EQ_DESIGN_EDGE):
    frequency = np.linspace(-edge, edge, GRID)
    target = equalizer_target(zone, frequency)
    taps, _ = chebyshev_fit(equalizer_basis(frequency), target, 1.0 / target)
    return np.round(taps * 2 ** EQ_FRACTION).astype(np.int64)


def equalizer_response(taps, frequency):
    return equalizer_basis(frequency) @ (np.asarray(taps, dtype=float) / 2 ** EQ_FRACTION)


def corrected_ripple_db(zone, taps, edge):
    frequency = np.linspace(-edge, edge, GRID)
    level = 20 * np.log10(equalizer_response(taps, frequency) * dac_sinc(zone_center(zone) + frequency))
    return level.max() - level.min()


HB1_COEF = halfband(HB1_TAPS, 2 * INPUT_RATE)
HB2_COEF = halfband(HB2_TAPS, 4 * INPUT_RATE)
POLY_COEF = polyphase_prototype()
EQ_DEFAULT = [equalizer_set(zone) for zone in range(4)]


def fir_response(coefficients, frequency, rate):
    n = np.arange(len(coefficients))
    return np.exp(-2j * np.pi * np.outer(frequency / rate, n)) @ coefficients


def cascade_response(frequency):
    """Gain of the three interpolators at the output rate, 1.0 for a full-scale input."""
    hb1 = fir_response(HB1_COEF, frequency, 2 * INPUT_RATE) / 2 ** (HB_FRACTION - 1)
    hb2 = fir_response(HB2_COEF, frequency, 4 * INPUT_RATE) / 2 ** (HB_FRACTION - 1)
    poly = fir_response(POLY_COEF, frequency, CORE_RATE) / 2 ** POLY_FRACTION
    return hb1 * hb2 * poly / 12
