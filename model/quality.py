#!/usr/bin/env python3
import sys

import numpy as np

import coefficients as coef
import datapath

PASSBAND_RIPPLE_LIMIT = 0.05
IMAGE_LIMIT = 80.0
NCO_SPUR_LIMIT = 90.0
EQ_RIPPLE_LIMIT = 0.05


def passband_ripple():
    frequency = np.linspace(-coef.BAND_EDGE, coef.BAND_EDGE, 2001)
    level = 20 * np.log10(np.abs(coef.cascade_response(frequency)))
    return level.max() - level.min()


def image_rejection():
    """Worst image below the lowest passband gain, dB, from the integer coefficients."""
    passband = np.linspace(-coef.BAND_EDGE, coef.BAND_EDGE, 2001)
    reference = np.min(np.abs(coef.cascade_response(passband)))
    worst = 0.0
    for image in range(1, 12):
        center = image * coef.INPUT_RATE
        band = np.linspace(center - coef.BAND_EDGE, center + coef.BAND_EDGE, 4001)
        worst = max(worst, np.max(np.abs(coef.cascade_response(band))))
    return 20 * np.log10(reference / worst)


def stage_stopbands():
    """Stopband peak of each stage alone, dB below its DC gain."""
    rows = []
    stages = [
        ("HB1", coef.HB1_COEF, 2 * coef.INPUT_RATE, coef.INPUT_RATE - coef.BAND_EDGE),
        ("HB2", coef.HB2_COEF, 4 * coef.INPUT_RATE, 2 * coef.INPUT_RATE - coef.BAND_EDGE),
        ("polyphase", coef.POLY_COEF, coef.CORE_RATE, 4 * coef.INPUT_RATE - coef.BAND_EDGE),
    ]
    for name, taps, rate, edge in stages:
        stop = np.linspace(edge, rate / 2, 8001)
        peak = np.max(np.abs(coef.fir_response(taps, stop, rate)))
        rows.append((name, len(taps), 20 * np.log10(np.sum(taps) / peak)))
    return rows


def simulated_images(samples=2048):
    """Bit-exact cascade on full-rate tones; worst spur outside the tone, dBc."""
    worst = 0.0
    for tone_bin in (-800, -337, 91, 812):
        n = np.arange(samples)
        angle = 2 * np.pi * tone_bin * n / samples
        amplitude = 0.89 * 32767
        i = np.round(amplitude * np.cos(angle)).astype(np.int64)
        q = np.round(amplitude * np.sin(angle)).astype(np.int64)
        i_out = datapath.interpolate(np.concatenate((i, i)))[12 * samples :]
        q_out = datapath.interpolate(np.concatenate((q, q)))[12 * samples :]
        spectrum = np.abs(np.fft.fft(i_out + 1j * q_out))
        carrier = tone_bin % (12 * samples)
        level = spectrum[carrier]
        spectrum[carrier] = 0
        worst = max(worst, spectrum.max() / level)
    return -20 * np.log10(worst)


def nco_spur_free_range(count=64, length=1 << 14):
    window = np.kaiser(length, 38)
    generator = np.random.default_rng(2024)
    words = list(generator.integers(1, 1 << 32, count)) + [
        (1 << 32) // 3,
        (1 << 32) // 7 + 1,
        (1 << 32) // 12,
        0x00012345,
        0x10000001,
        0x40000001,
        0x075BCD15,
    ]
    worst = np.inf
    for word in words:
        phase = (np.arange(length, dtype=np.int64) * int(word)) & 0xFFFFFFFF
        cosine, sine = datapath.cordic(phase)
        spectrum = np.abs(np.fft.fft((cosine + 1j * sine) * window))
        carrier = int(np.argmax(spectrum))
        distance = (np.arange(length) - carrier) % length
        spurs = np.where((distance < 24) | (distance > length - 24), 0.0, spectrum)
        worst = min(worst, 20 * np.log10(spectrum[carrier] / spurs.max()))
    return worst, len(words)


def equalizer_residuals():
    rows = []
    for zone in range(4):
        taps = coef.EQ_DEFAULT[zone]
        rows.append((
            zone,
            coef.zone_center(zone),
            coef.corrected_ripple_db(zone, taps, coef.BAND_EDGE),
            coef.corrected_ripple_db(zone, taps, coef.EQ_DESIGN_EDGE),
            20 * np.log10(coef.dac_sinc(coef.zone_center(zone) + coef.EQ_DESIGN_EDGE) / coef.dac_sinc(coef.zone_center(zone) - coef.EQ_DESIGN_EDGE)),
        ))
    return rows


def figures():
    nco, words = nco_spur_free_range()
    return {
        "passband_ripple_db": passband_ripple(),
        "image_rejection_db": image_rejection(),
        "simulated_spur_dbc": simulated_images(),
        "nco_spur_dbc": nco,
        "nco_words": words,
        "stages": stage_stopbands(),
        "equalizer": equalizer_residuals(),
    }


def main():
    result = figures()
    failures = []

    print("stage       taps  stopband (dB below DC)")
    for name, taps, level in result["stages"]:
        print(f"{name:<10} {taps:5d}  {level:8.2f}")
    print()
    print("figure                                   value    limit")
    rows = [
        ("cascade passband ripple, dB p-p", result["passband_ripple_db"], PASSBAND_RIPPLE_LIMIT, "max"),
        ("cascade image rejection, dB", result["image_rejection_db"], IMAGE_LIMIT, "min"),
        ("bit-exact tone test, worst spur, dBc", result["simulated_spur_dbc"], IMAGE_LIMIT, "min"),
        (f"NCO worst spur over {result['nco_words']} words, dBc", result["nco_spur_dbc"], NCO_SPUR_LIMIT, "min"),
    ]
    for label, value, limit, kind in rows:
        ok = value <= limit if kind == "max" else value >= limit
        print(f"{label:<40} {value:8.3f} {'<=' if kind == 'max' else '>='} {limit:6.2f}  {'pass' if ok else 'FAIL'}")
        if not ok:
            failures.append(label)
    print()
    print(f"zone  center (MHz)  ripple +/-{coef.BAND_EDGE:.3f}  ripple +/-{coef.EQ_DESIGN_EDGE:.3f}  sinc slope over band (dB)")
    for zone, center, narrow, wide, slope in result["equalizer"]:
        ok = narrow <= EQ_RIPPLE_LIMIT and wide <= EQ_RIPPLE_LIMIT
        print(f"{zone:4d}  {center:12.2f}  {narrow:17.4f}  {wide:18.4f}  {slope:10.3f}  {'pass' if ok else 'FAIL'}")
        if not ok:
            failures.append(f"equalizer zone {zone}")

    if failures:
        print("quality FAIL: " + ", ".join(failures))
        return 1
    print("quality pass")
    return 0


if __name__ == "__main__":
    sys.exit(main())
