#!/usr/bin/env python3
import argparse
import filecmp
import os
import re
import sys
import tempfile

import numpy as np

import coefficients as coef
import datapath
import duc_model as model
import make_cases
import quality
import write_coef_pkg

ROOT = os.path.normpath(os.path.join(os.path.dirname(os.path.abspath(__file__)), ".."))
PACKAGE = os.path.join(ROOT, "rtl", "duc_coef_pkg.sv")

results = []


def check(name, ok, detail=""):
    results.append((name, bool(ok)))
    print(f"{'pass' if ok else 'FAIL'}  {name}{'  (' + detail + ')' if detail else ''}")


def parse_package(path):
    with open(path) as handle:
        text = handle.read()
    values = {}
    for name, body in re.findall(r"localparam\s+[^=]*?\b(\w+)\s*(?:\[[^\]]*\])+\s*=\s*'\{(.*?)\};", text, re.S):
        numbers = re.findall(r"(-?)\s*(?:\d+'s?d)?(\d+)", body)
        values[name] = np.array([int(sign + digits) for sign, digits in numbers], dtype=np.int64)
    for name, value in re.findall(r"localparam\s+int\s+(\w+)\s*=\s*(-?\d+)\s*;", text):
        values[name] = int(value)
    return values


def check_package(path):
    package = parse_package(path)
    hb1, hb2, poly = package["HB1_COEF"], package["HB2_COEF"], package["POLY_COEF"]
    eq = package["EQ_DEFAULT"].reshape(4, coef.EQ_TAPS)
    limit = 1 << (coef.COEF_WIDTH - 1)

    check("package: tap counts", (len(hb1), len(hb2), len(poly)) == (coef.HB1_TAPS, coef.HB2_TAPS, coef.POLY_TAPS))
    for name, taps in (("HB1", hb1), ("HB2", hb2), ("polyphase", poly)):
        check(f"package: {name} symmetric and 18-bit", np.array_equal(taps, taps[::-1]) and np.all((taps >= -limit) & (taps < limit)))
    for name, taps in (("HB1", hb1), ("HB2", hb2)):
        center = len(taps) // 2
        offsets = np.abs(np.arange(len(taps)) - center)
        half_band = taps[center] == 1 << 16 and np.all(taps[(offsets % 2 == 0) & (offsets > 0)] == 0)
        check(f"package: {name} half-band form, branch sum 2^16", half_band and taps[::2].sum() == 1 << 16)
    check("package: polyphase branch sums 2^17", all(poly[phase::3].sum() == 1 << 17 for phase in range(3)))

    # quality from the parsed integers
    passband = np.linspace(-coef.BAND_EDGE, coef.BAND_EDGE, 2001)

    def cascade(frequency):
        return (
            coef.fir_response(hb1, frequency, 2 * coef.INPUT_RATE) / 2 ** 16
            * coef.fir_response(hb2, frequency, 4 * coef.INPUT_RATE) / 2 ** 16
            * coef.fir_response(poly, frequency, coef.CORE_RATE) / 2 ** 17 / 12
        )

    level = 20 * np.log10(np.abs(cascade(passband)))
    ripple = level.max() - level.min()
    check("package: cascade passband ripple <= 0.05 dB", ripple <= quality.PASSBAND_RIPPLE_LIMIT, f"{ripple:.4f} dB")
    worst = max(
        np.max(np.abs(cascade(np.linspace(k * coef.INPUT_RATE - coef.BAND_EDGE, k * coef.INPUT_RATE + coef.BAND_EDGE, 2001))))
        for k in range(1, 12)
    )
    rejection = 20 * np.log10(np.min(np.abs(cascade(passband))) / worst)
    check("package: image rejection >= 80 dB", rejection >= quality.IMAGE_LIMIT, f"{rejection:.2f} dB")

    for zone in range(4):
        narrow = coef.corrected_ripple_db(zone, eq[zone], coef.BAND_EDGE)
        wide = coef.corrected_ripple_db(zone, eq[zone], coef.EQ_DESIGN_EDGE)
        check(f"package: equalizer set {zone} residual <= 0.05 dB", max(narrow, wide) <= quality.EQ_RIPPLE_LIMIT, f"{narrow:.4f}, {wide:.4f} dB")

    angles = package["CORDIC_ANGLE"]
    expected = [int(round(np.arctan(2.0 ** -i) * 2 ** 23 / (2 * np.pi))) for i in range(package["CORDIC_STAGES"])]
    check("package: CORDIC angles and start value", list(angles) == expected and package["CORDIC_START"] == datapath.CORDIC_START)

    generated = write_coef_pkg.package_text()
    with open(path) as handle:
        check("package: matches its generator", handle.read() == generated)


def check_arithmetic():
    generator = np.random.default_rng(7)

    # polyphase forms of the document against the stuffed-sequence filters
    x = generator.integers(-32768, 32768, 400)
    y1 = datapath.hb1(x)
    y2 = datapath.hb2(y1)
    y3 = datapath.poly3(y2)
    padded = np.concatenate((np.zeros(25, dtype=np.int64), x))
    even1 = [datapath.saturate(datapath.round_shift(int(np.dot(coef.HB1_COEF[::2], padded[n + 25 - np.arange(26)])), 14), 18) for n in range(len(x))]
    odd1 = [4 * int(padded[n + 25 - 12]) for n in range(len(x))]
    check("arithmetic: HB1 polyphase form", np.array_equal(y1[0::2], even1) and np.array_equal(y1[1::2], odd1))
    padded = np.concatenate((np.zeros(9, dtype=np.int64), y1))
    even2 = [datapath.saturate(datapath.round_shift(int(np.dot(coef.HB2_COEF[::2], padded[n + 9 - np.arange(10)])), 16), 18) for n in range(len(y1))]
    check("arithmetic: HB2 polyphase form", np.array_equal(y2[0::2], even2) and np.array_equal(y2[1::2], padded[9 - 4 : 9 - 4 + len(y1)]))
    padded = np.concatenate((np.zeros(7, dtype=np.int64), y2))
    same = True
    for j in range(3):
        branch = [datapath.saturate(datapath.round_shift(int(np.dot(coef.POLY_COEF[j::3], padded[n + 7 - np.arange(8)])), 17), 18) for n in range(len(y2))]
        same &= np.array_equal(y3[j::3], branch)
    check("arithmetic: polyphase branches", same)
    check("arithmetic: causality, y3[12n+j] from x[0..n]", np.array_equal(datapath.interpolate(x[:10]), y3[:120]))

    # cordic over all phases the converter sees
    phase = np.arange(1 << 20, dtype=np.int64) << 12
    cosine, sine = datapath.cordic(phase)
    angle = 2 * np.pi * phase / 2 ** 32
    error = max(np.max(np.abs(cosine - 32767 * np.cos(angle))), np.max(np.abs(sine - 32767 * np.sin(angle))))
    check("arithmetic: CORDIC within 1.5 LSB of 32767 cos and sin", error <= 1.5, f"{error:.3f} LSB")
    top = (phase >> 12) + (1 << 17)
    z = ((top & ((1 << 18) - 1)) - (1 << 17)) << 3
    x_value = np.full(phase.shape, datapath.CORDIC_START, dtype=np.int64)
    y_value = np.zeros_like(x_value)
    fits = np.all((z >= -(1 << 20)) & (z < 1 << 20))
    for stage in range(datapath.CORDIC_STAGES):
        positive = z >= 0
        x_value, y_value = (
            np.where(positive, x_value - (y_value >> stage), x_value + (y_value >> stage)),
            np.where(positive, y_value + (x_value >> stage), y_value - (x_value >> stage)),
        )
        z = np.where(positive, z - datapath.CORDIC_ANGLES[stage], z + datapath.CORDIC_ANGLES[stage])
        fits &= np.all(np.abs(x_value) < 1 << 19) and np.all(np.abs(y_value) < 1 << 19) and np.all((z >= -(1 << 20)) & (z < 1 << 20))
    check("arithmetic: CORDIC x, y in 20 bits and z in 21 bits", fits)

    # mixer moves a constant up by the NCO frequency
    count = 1024
    word = 37 * (1 << 32) // count
    cosine, sine = datapath.cordic((np.arange(count) * word) & 0xFFFFFFFF)
    i_out, q_out = datapath.mix(np.full(count, 60000), np.zeros(count, dtype=np.int64), cosine, sine)
    check("arithmetic: positive NCO word moves the carrier up", int(np.argmax(np.abs(np.fft.fft(i_out + 1j * q_out)))) == 37)

    # ramp gain does not grow the sample
    values = generator.integers(-(1 << 17), 1 << 17, 10000)
    levels = generator.integers(0, 1 << 16, 10000)
    check("arithmetic: gain output within its input", np.all(np.abs(datapath.gain(values, levels)) <= np.abs(values)))

    # equalizer taps against the complex FIR and its response
    taps = coef.EQ_DEFAULT[3]
    complex_taps = np.array(
        [taps[n] + 1j * taps[6 + n] for n in range(5)] + [taps[5]] + [taps[10 - n] - 1j * taps[16 - n] for n in range(6, 11)]
    )
    signal_i = generator.integers(-(1 << 21), 1 << 21, 64)
    signal_q = generator.integers(-(1 << 21), 1 << 21, 64)
    t = 40
    history_i = [signal_i[t - k] for k in range(11)]
    history_q = [signal_q[t - k] for k in range(11)]
    direct = sum(complex_taps[n] * (signal_i[t - n] + 1j * signal_q[t - n]) for n in range(11))
    dac_i, dac_q = datapath.equalize(history_i, history_q, taps)
    expected_i = datapath.saturate(datapath.round_shift(int(round(direct.real)), 18), 16)
    expected_q = datapath.saturate(datapath.round_shift(int(round(direct.imag)), 18), 16)
    check("arithmetic: equalizer tap mapping", (dac_i, dac_q) == (expected_i, expected_q))
    frequency = 400.0
    n = np.arange(200)
    tone = 300000 * np.exp(2j * np.pi * frequency / coef.CORE_RATE * n)
    tone_i = np.round(tone.real).astype(np.int64)
    tone_q = np.round(tone.imag).astype(np.int64)
    out_i, out_q = datapath.equalize([tone_i[100 - k : 200 - k] for k in range(11)], [tone_q[100 - k : 200 - k] for k in range(11)], [np.int64(v) for v in taps])
    measured = np.mean(np.abs(out_i + 1j * out_q)) * 2 ** 4 / 300000
    predicted = coef.equalizer_response(taps, np.array([frequency]))[0]
    check("arithmetic: equalizer gain at +400 MHz", abs(measured - predicted) < 2e-4, f"{measured:.5f} against {predicted:.5f}")


def gain_changes(run, lane):
    return [int(cycle) + 1 for cycle in np.nonzero(np.diff(run.lane_gain[lane]))[0]]


def check_model():
    with open(model.PACKAGE) as handle:
        declared = int(re.search(r"localparam\s+int\s+CARRIERS\s*=\s*(\d+)", handle.read()).group(1))
    expected = tuple(4 * partition + lane for partition in range(4) for lane in range(declared))
    check("model: CARRIERS from rtl/duc_pkg.sv, carriers k = 4p + l", model.CARRIERS == declared and model.BUILT == expected, f"CARRIERS {declared}")

    scenario = make_cases.r1_same_timestamp()
    run = model.Model(scenario)
    run.run()
    commit = scenario.cycle(scenario.events[0][0])
    check("model: every built lane gain changes in cycle C + 1", all(gain_changes(run, lane)[0] == commit + 1 for lane in model.BUILT))
    absent = [lane for lane in range(model.LANES) if lane not in model.BUILT]
    check("model: events for carriers not built are discarded and set IGNORED", run.status["absent"] == len(absent) and not run.lane_gain[absent].any() and not run.lane_enable[absent].any())
    check("model: zone register from cycle C + 1", run.zone[commit] == 0 and run.zone[commit + 1] == 3)
    check("model: carrier enable input register from C + 3", all(not run.carrier_enable[lane, commit + 2] and run.carrier_enable[lane, commit + 3] for lane in model.BUILT))
    check("model: no late event", run.status["late"] == 0)

    # drop and add of one carrier, with the others' drops on the add's timestamp
    later = [event for event in scenario.events if event[1] != model.OPCODE_ZONE and scenario.cycle(event[0]) > commit]
    on_time = True
    for timestamp, _, carrier, _ in later:
        on_time &= scenario.cycle(timestamp) + 1 in gain_changes(run, carrier)
    falls = scenario.cycle(later[0][0])
    check("model: r1 drop, add 16 cycles later and every other drop change gains on their own timestamps", on_time and len(later) == len(model.BUILT) + 1, f"{len(later)} events")

    good = True
    for lane in model.BUILT:
        steps = [cycle for cycle in gain_changes(run, lane)[1:] if cycle < falls]
        good &= all((scenario.counter(cycle) - 2 * model.lane_of(lane) - 3) % 8 == 0 for cycle in steps)
    check("model: ramp steps reach lane l in cycle R + 2l + 3", good)

    # the sum counts an output register only after an edge that its gate passed
    scenario = make_cases.workload()
    run = model.Model(scenario)
    run.run()
    lane = 5
    enable = run.carrier_enable[lane]
    falls = [int(cycle) + 1 for cycle in np.nonzero(enable[:-1] & ~enable[1:])[0]]
    rises = [int(cycle) + 1 for cycle in np.nonzero(~enable[:-1] & enable[1:])[0]]
    last_counted = all(run.sum_mask[lane, cycle] and run.carrier_i[lane, cycle] != 0 and not run.sum_mask[lane, cycle + 1] for cycle in falls)
    stale_left_out = all(not run.sum_mask[lane, cycle] and run.carrier_i[lane, cycle] != 0 and run.sum_mask[lane, cycle + 1] for cycle in rises[1:])
    check("model: sum mask is the enable input register of the cycle before", np.array_equal(run.sum_mask[:, 1:], run.carrier_enable[:, :-1]) and not run.sum_mask[:, 0].any())
    check("model: last output before the gate closes counts, stale output at a re-add doesn't", last_counted and stale_left_out and len(falls) == 1 and len(rises) == 2)

    # register and link layout by carrier number
    writes = dict(make_cases.setup_writes(scenario))
    nco = sorted(address for address in writes if 0x0800 <= address < 0x0C00)
    wanted = sorted(0x0800 + 0x100 * model.partition_of(k) + 4 * (4 * model.lane_of(k) + word) for k in model.BUILT for word in (0, 1))
    check("model: NCO registers at 0x0800 + 0x100p + 4(4l + w)", nco == wanted)
    fields = all(all((data >> (32 * lane)) & 0xFFFFFFFF for lane in range(4)) for link in scenario.link_words for _, data in link[:50])
    check("model: link words carry four fields", fields)

    scenario = make_cases.r8_reversal()
    run = model.Model(scenario)
    run.run()
    profile = np.array(scenario.profiles[0])[:, 1]
    gains = run.lane_gain[1][run.lane_gain[1] > 0]
    sequence = [int(g) for g, previous in zip(gains[1:], gains[:-1]) if g != previous]
    positions = [int(np.nonzero(profile == g)[0][0]) for g in [int(gains[0])] + sequence]
    check("model: a reversal moves one step, never jumps", all(abs(b - a) == 1 for a, b in zip(positions, positions[1:])))
    drops = [(entry[3], entry[4]) for entry in run.log if entry[1] == "state" and entry[3] == model.UP and entry[0] in {scenario.cycle(event[0]) for event in scenario.events if event[1] == model.OPCODE_DROP}]
    check("model: r8 drops at steps 1, 128 and 254 of a ramp-up", sorted(step for _, step in drops) == [1, 128, 254])
    check("model: r8 ramp interval of 32 cycles or more", scenario.ramp_shift >= 5)

    for name, build in make_cases.SCENARIOS.items():
        problems = make_cases.spacing_problems(build())
        check(f"model: {name} keeps the event spacing rules", not problems, "; ".join(problems))

    with tempfile.TemporaryDirectory() as folder:
        current = True
        for name, build in make_cases.SCENARIOS.items():
            scenario = build()
            run = model.Model(scenario)
            run.run()
            make_cases.set_thresholds(run)
            check(f"model: {name} scenario is clean", not make_cases.check(run))
            make_cases.write_case(run, os.path.join(folder, name))
            committed = os.path.join(ROOT, "tests", "cases", name)
            names = sorted(os.listdir(os.path.join(folder, name)))
            current &= os.path.isdir(committed) and sorted(os.listdir(committed)) == names
            current &= all(filecmp.cmp(os.path.join(folder, name, file), os.path.join(committed, file), shallow=False) for file in names if os.path.isdir(committed) and os.path.exists(os.path.join(committed, file)))
        check("model: tests/cases match the generator", current)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--package", default=PACKAGE)
    options = parser.parse_args()

    check_package(options.package)
    figures = quality.figures()
    check("quality: cascade ripple", figures["passband_ripple_db"] <= quality.PASSBAND_RIPPLE_LIMIT, f"{figures['passband_ripple_db']:.4f} dB")
    check("quality: image rejection", figures["image_rejection_db"] >= quality.IMAGE_LIMIT, f"{figures['image_rejection_db']:.2f} dB")
    check("quality: bit-exact tone spurs", figures["simulated_spur_dbc"] >= quality.IMAGE_LIMIT, f"{figures['simulated_spur_dbc']:.2f} dBc")
    check("quality: NCO spurs", figures["nco_spur_dbc"] >= quality.NCO_SPUR_LIMIT, f"{figures['nco_spur_dbc']:.2f} dBc")
    check_arithmetic()
    check_model()

    passed = sum(ok for _, ok in results)
    failed = len(results) - passed
    print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
