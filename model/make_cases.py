#!/usr/bin/env python3
import argparse
import os
import shutil
import sys

import numpy as np

import coefficients as coef
import duc_model as model
from duc_model import OPCODE_ADD, OPCODE_DROP, OPCODE_ZONE, Scenario

ROOT = os.path.normpath(os.path.join(os.path.dirname(os.path.abspath(__file__)), ".."))
CASES = os.path.join(ROOT, "tests", "cases")

# register map
CONTROL = 0x0004
TIME_LOAD_LO = 0x0008
TIME_LOAD_HI = 0x000C
OVR_CONTROL = 0x0040
OVR_PEAK_THRESHOLD = 0x0044
OVR_POWER_THRESHOLD = 0x0048
EQ_COEF = 0x0400
PARTITION = 0x0800
RAMP = 0x1000

FULL_SCALE = 32767
LINK_PHASES = (3, 7, 0, 10)


def raised_cosine(top):
    steps = np.arange(model.STEPS)
    return np.round(top * (1 - np.cos(np.pi * steps / (model.STEPS - 1))) / 2).astype(int)


def profiles(tops):
    """Ramp words by partition and step, four lanes each."""
    return [
        [[int(raised_cosine(top)[step]) for top in tops[partition]] for step in range(model.STEPS)]
        for partition in range(model.PARTITIONS)
    ]


def carrier_signal(generator, count, peak):
    """Random-phase multitone inside plus and minus 44 MHz at the input rate."""
    n = np.arange(count)
    signal = np.zeros(count, dtype=complex)
    for _ in range(7):
        frequency = generator.uniform(-44.0, 44.0) / coef.INPUT_RATE
        signal += np.exp(1j * (2 * np.pi * frequency * n + generator.uniform(0, 2 * np.pi)))
    signal *= peak / np.max(np.abs(signal))
    return np.round(signal.real).astype(int), np.round(signal.imag).astype(int)


def link_words(generator, count, peak, gaps=()):
    samples = [carrier_signal(generator, count, peak) for _ in range(model.CARRIERS)]
    words = []
    for index in range(count):
        data = 0
        for lane, (i, q) in enumerate(samples):
            data |= (((int(q[index]) & 0xFFFF) << 16) | (int(i[index]) & 0xFFFF)) << (32 * lane)
        words.append((0 if index in gaps else 1, data))
    return words


def nco_words(generator):
    frequencies = np.linspace(-560.0, 560.0, model.LANES) + generator.uniform(-20.0, 20.0, model.LANES)
    generator.shuffle(frequencies)
    freq = [(int(round(f / coef.CORE_RATE * 2 ** 32)) | 1) & model.PHASE_MASK for f in frequencies]
    phase = [int(generator.integers(0, 1 << 32)) for _ in range(model.LANES)]
    return freq, phase


def base_scenario(name, seed, time_load, first, count, partitions=(0, 1, 2, 3), ramp_shift=3, gaps=None, peak=0.45, tops=(65535, 61000, 54000, 47000)):
    generator = np.random.default_rng(seed)
    scenario = Scenario(name=name, time_load=time_load, compare_first=(time_load + first) & model.TIME_MASK, compare_count=count)
    scenario.ramp_shift = ramp_shift
    scenario.used_partitions = partitions
    scenario.nco_freq, scenario.nco_phase = nco_words(generator)
    scenario.profiles = profiles([list(tops)] * model.PARTITIONS)
    words = (first + count + 64) // model.FRAME + 2
    for link in range(model.PARTITIONS):
        start = 12 + LINK_PHASES[link]
        scenario.link_start[link] = (time_load + start) & model.TIME_MASK
        link_gaps = (gaps or {}).get(link, ())
        scenario.link_words[link] = link_words(generator, words, peak * FULL_SCALE, link_gaps)
    return scenario


def add(timestamp, carrier):
    return (timestamp & model.TIME_MASK, OPCODE_ADD, carrier, 0)


def drop(timestamp, carrier):
    return (timestamp & model.TIME_MASK, OPCODE_DROP, carrier, 0)


def zone(timestamp, value):
    return (timestamp & model.TIME_MASK, OPCODE_ZONE, 0, value)


def clear_of_ramp(scenario, counter, carrier, moving=True):
    """True when a commit at this counter value is away from every ramp tick and read of the lane.

    For a lane at rest only a read slot in the next cycle matters, where the
    read could follow either the old or the new state."""
    interval = 1 << max(3, scenario.ramp_shift)
    lane = carrier % model.CARRIERS
    for offset in range(-2 * interval, 2 * interval):
        tick = counter + offset
        if tick % interval:
            continue
        read = tick + 2 * lane
        if not moving:
            if counter - read == -1:
                return False
        elif tick <= counter <= read or -1 <= counter - read <= 4:
            return False
    return True


def step_reached(scenario, added, carrier, step):
    """Counter value from which a carrier added at rest in counter value added is at the given step."""
    interval = 1 << max(3, scenario.ramp_shift)
    slot = 2 * (carrier % model.CARRIERS)
    first = added + 1 + (slot - added - 1) % interval
    return first + (step - 2) * interval + 3


def next_clear(scenario, counter, carrier):
    while not clear_of_ramp(scenario, counter, carrier):
        counter += 1
    return counter


def workload():
    load = 0x0000_1234_5678_9AB0
    load -= load % 12
    start = 200
    scenario = base_scenario("workload", 11, load, start - 20, 5640)
    base = load + start
    events = [add(base + 40 * k, k) for k in range(model.LANES)]
    events += [
        drop(next_clear(scenario, base + 1200, 0), 0),
        drop(base + 2700, 5),
        drop(base + 2800, 4),
        zone(base + 3000, 2),
        add(next_clear(scenario, base + 3300, 4), 4),
        drop(base + 3400, 15),
        add(next_clear(scenario, base + 1700, 0), 0),
        add(base + 4900, 5),
        zone(base + 5200, 1),
    ]
    scenario.events = sorted(events, key=lambda event: scenario.cycle(event[0]))
    scenario.peak_enable = True
    scenario.power_enable = True
    scenario.window_exponent = 6
    return scenario


def r1_same_timestamp():
    load = 0x0000_0000_0010_0000
    load -= load % 12
    start = 300
    scenario = base_scenario("r1_same_timestamp", 12, load, start - 10, 3000, peak=0.95, tops=(65535,) * 4)
    moment = load + start
    events = [add(moment, k) for k in range(model.LANES)] + [zone(moment, 3), zone(moment + 1500, 1)]
    scenario.events = events
    scenario.peak_enable = True
    scenario.window_exponent = 4
    return scenario


def r8_reversal():
    load = 0x0000_0040_0000_0000
    load -= load % 12
    start = 200
    scenario = base_scenario("r8_reversal", 13, load, start - 10, 2700, partitions=(0, 1))
    base = load + start
    interval = 1 << scenario.ramp_shift

    # carrier 0 at rest on its read slot, then a drop at step 1 five cycles later
    step_one = base + 40 - (base + 40) % interval
    events = [add(step_one, 0), drop(step_one + 5, 0), add(step_one + 300, 0)]

    # carrier 1 dropped at step 128, then added again on the way down
    events += [add(base + 100, 1)]
    events += [drop(next_clear(scenario, step_reached(scenario, base + 100, 1, 128), 1), 1)]
    events += [add(next_clear(scenario, base + 1500, 1), 1)]

    # carrier 4 dropped at step 254, carrier 5 from the top
    events += [add(base, 4), drop(next_clear(scenario, step_reached(scenario, base, 4, 254), 4), 4)]
    events += [add(base + 10, 5), drop(base + 2300, 5)]
    scenario.events = sorted(events, key=lambda event: scenario.cycle(event[0]))
    scenario.peak_enable = True
    scenario.window_exponent = 5
    return scenario


def r9_wrap():
    load = (1 << 48) - 4 - 12 * 200
    start = 150
    scenario = base_scenario("r9_wrap", 14, load, start - 10, 5000, partitions=(0, 3), gaps={3: (150,)})
    wrap = 1 << 48
    events = [
        add(load + start + 50, 0),
        add(wrap - 2000, 1),
        add(wrap - 12, 12),
        zone(wrap - 1, 1),
        add(wrap - 1, 2),
        add(wrap, 3),
        add(wrap + 4, 13),
        drop(next_clear(scenario, wrap + 300, 1), 1),
        drop(wrap + 600, 0),
        zone(wrap + 1024, 3),
        drop(wrap + 2300, 12),
    ]
    scenario.events = sorted(events, key=lambda event: scenario.cycle(event[0]))
    scenario.power_enable = True
    scenario.peak_enable = True
    scenario.window_exponent = 10
    return scenario


SCENARIOS = {
    "workload": workload,
    "r1_same_timestamp": r1_same_timestamp,
    "r8_reversal": r8_reversal,
    "r9_wrap": r9_wrap,
}


def set_thresholds(run):
    """Peak and power thresholds that a few samples and windows of the run reach."""
    scenario = run.scenario
    first = scenario.cycle(scenario.compare_first)
    power = (run.dac_i * run.dac_i + run.dac_q * run.dac_q)[first : first + scenario.compare_count]
    scenario.peak_threshold = int(np.quantile(power, 0.998)) if scenario.peak_enable else 0xFFFFFFFF
    exponent = min(10, max(4, scenario.window_exponent))
    usable = len(power) // (1 << exponent) * (1 << exponent)
    means = power[:usable].reshape(-1, 1 << exponent).sum(axis=1) >> exponent
    scenario.power_threshold = int(np.quantile(means, 0.7)) if scenario.power_enable else 0xFFFFFFFF
    run._overrange()


def check(run):
    scenario = run.scenario
    problems = []
    if run.status["late"]:
        problems.append(f"{run.status['late']} late events")
    if run.status["ignored"] or run.status["bad_opcode"]:
        problems.append("ignored or bad events")
    if run.pending_left:
        problems.append(f"{run.pending_left} events never played")
    for kind in ("underflow", "overflow"):
        if run.fifo_errors[kind]:
            lanes = sorted({lane for lane, _ in run.fifo_errors[kind]})
            if kind == "overflow" or any(lane // model.CARRIERS in scenario.used_partitions for lane in lanes):
                problems.append(f"fifo {kind} on lanes {lanes}")
    for entry in run.log:
        if entry[1] == "read dropped":
            problems.append(f"ramp read dropped at cycle {entry[0]}, lane {entry[2]}")
        if entry[1] == "state":
            counter = scenario.counter(entry[0])
            moving = entry[3] in (model.UP, model.DOWN)
            if not clear_of_ramp(scenario, counter, entry[2], moving):
                problems.append(f"commit next to a ramp read, cycle {entry[0]}, lane {entry[2]}")
    commits = [entry for entry in run.log if entry[1] == "commit"]
    if len(commits) != len(scenario.events):
        problems.append("event count mismatch")
    if len(scenario.events) > 64:
        problems.append("more than 64 events")
    return problems


def setup_writes(scenario):
    writes = [
        (CONTROL, scenario.ramp_shift << 8),
        (TIME_LOAD_LO, scenario.time_load & 0xFFFFFFFF),
        (TIME_LOAD_HI, scenario.time_load >> 32),
        (OVR_CONTROL, int(scenario.peak_enable) | int(scenario.power_enable) << 1 | scenario.window_exponent << 8),
        (OVR_PEAK_THRESHOLD, scenario.peak_threshold & 0xFFFFFFFF),
        (OVR_POWER_THRESHOLD, scenario.power_threshold & 0xFFFFFFFF),
    ]
    for zone_set in range(4):
        if list(scenario.equalizer[zone_set]) != [int(tap) for tap in coef.EQ_DEFAULT[zone_set]]:
            for word, tap in zip(list(range(6)) + list(range(8, 13)), scenario.equalizer[zone_set]):
                writes.append((EQ_COEF + 0x40 * zone_set + 4 * word, tap & 0xFFFF))
    for lane in range(model.LANES):
        partition, lane_in_partition = divmod(lane, model.CARRIERS)
        if partition in scenario.used_partitions:
            address = PARTITION + 0x100 * partition + 4 * (4 * lane_in_partition)
            writes.append((address, scenario.nco_freq[lane]))
            writes.append((address + 4, scenario.nco_phase[lane]))
    for partition in scenario.used_partitions:
        for step in range(model.STEPS):
            gains = scenario.profiles[partition][step]
            address = RAMP + 0x800 * partition + 8 * step
            writes.append((address, gains[0] | gains[1] << 16))
            writes.append((address + 4, gains[2] | gains[3] << 16))
    writes.append((CONTROL, scenario.ramp_shift << 8 | 1))
    return writes


def write_lines(path, lines):
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


def write_case(run, folder):
    scenario = run.scenario
    temporary = folder + ".tmp"
    if os.path.exists(temporary):
        shutil.rmtree(temporary)
    os.makedirs(temporary)

    write_lines(os.path.join(temporary, "setup.hex"), [f"{address:04x}{data & 0xFFFFFFFF:08x}" for address, data in setup_writes(scenario)])
    write_lines(
        os.path.join(temporary, "events.hex"),
        [f"{opcode << 60 | target << 52 | argument << 48 | timestamp:016x}" for timestamp, opcode, target, argument in scenario.events],
    )
    for link in range(model.PARTITIONS):
        write_lines(os.path.join(temporary, f"link{link}.hex"), [f"{valid:01x}{data:032x}" for valid, data in scenario.link_words[link]])
    phases = [scenario.cycle(start) % model.FRAME for start in scenario.link_start]
    values = [scenario.time_load, scenario.compare_count, scenario.compare_first] + list(scenario.link_start) + phases
    write_lines(os.path.join(temporary, "scenario.hex"), [f"{value:016x}" for value in values])

    dac_i, dac_q, ovr = run.window()
    write_lines(os.path.join(temporary, "dac.hex"), [f"{q & 0xFFFF:04x}{i & 0xFFFF:04x}" for i, q in zip(dac_i, dac_q)])
    write_lines(os.path.join(temporary, "ovr.hex"), [f"{int(flag):x}" for flag in ovr])

    if os.path.exists(folder):
        shutil.rmtree(folder)
    os.replace(temporary, folder)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("names", nargs="*", default=list(SCENARIOS))
    parser.add_argument("--output", default=CASES)
    options = parser.parse_args()

    constants, sources = model.pipeline_constants()
    print("pipeline constants: " + ", ".join(f"{name} {constants[name]} ({sources[name]})" for name in model.PIPELINE_NAMES))
    failed = False
    for name in options.names:
        scenario = SCENARIOS[name]()
        run = model.Model(scenario, constants)
        run.run()
        set_thresholds(run)
        problems = check(run)
        dac_i, dac_q, ovr = run.window()
        active = int(np.count_nonzero(dac_i | dac_q))
        clipped = int(np.count_nonzero((np.abs(dac_i) >= 32767) | (dac_q <= -32768) | (dac_q >= 32767)))
        print(
            f"{name}: {len(dac_i)} compared cycles from cycle {scenario.cycle(scenario.compare_first)} after the load, "
            f"{active} nonzero, {clipped} at full scale, {int(ovr.sum())} overrange flags, "
            f"{len(scenario.events)} events, {len(setup_writes(scenario))} setup writes"
        )
        for problem in problems:
            print(f"  problem: {problem}")
        failed |= bool(problems)
        write_case(run, os.path.join(options.output, name))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
