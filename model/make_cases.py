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
CAPTURE_CONTROL = 0x0050
EQ_COEF = 0x0400
PARTITION = 0x0800
RAMP = 0x1000

FULL_SCALE = 32767
LINK_PHASES = (3, 7, 0, 10)


def raised_cosine(top, pedestal=0):
    """Gain by step, 0 at step 0, and from the pedestal at step 1 up to the top."""
    steps = np.arange(model.STEPS)
    if pedestal:
        rise = (1 - np.cos(np.pi * (steps - 1) / (model.STEPS - 2))) / 2
    else:
        rise = (1 - np.cos(np.pi * steps / (model.STEPS - 1))) / 2
    gains = np.round(pedestal + (top - pedestal) * rise).astype(int)
    gains[0] = 0
    return gains


def profiles(tops, pedestals=None):
    """Ramp words by partition and step, four lane fields each."""
    pedestals = pedestals or [0] * model.PARTITIONS
    return [
        [[int(raised_cosine(top, pedestals[partition] * top)[step]) for top in tops[partition]] for step in range(model.STEPS)]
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


def link_words(generator, count, peak, gaps=(), live=(0, 1, 2, 3)):
    # lanes that are not built carry data too, to show any read of their field, unless the
    # scenario names its live lanes, and then every other field is zero I and Q in valid words
    samples = {lane: carrier_signal(generator, count, peak) for lane in live}
    words = []
    for index in range(count):
        data = 0
        for lane, (i, q) in samples.items():
            data |= (((int(q[index]) & 0xFFFF) << 16) | (int(i[index]) & 0xFFFF)) << (32 * lane)
        words.append((0 if index in gaps else 1, data))
    return words


def nco_words(generator):
    """Spread frequencies over the built carriers, zero for the others."""
    count = len(model.BUILT)
    frequencies = np.linspace(-560.0, 560.0, count) + generator.uniform(-20.0, 20.0, count)
    generator.shuffle(frequencies)
    freq = [0] * model.LANES
    phase = [0] * model.LANES
    for carrier, frequency in zip(model.BUILT, frequencies):
        freq[carrier] = (int(round(frequency / coef.CORE_RATE * 2 ** 32)) | 1) & model.PHASE_MASK
        phase[carrier] = int(generator.integers(0, 1 << 32))
    return freq, phase


def base_scenario(name, seed, time_load, first, count, partitions=(0, 1, 2, 3), ramp_shift=3, gaps=None, peak=0.45, tops=(65535, 61000, 54000, 47000), live=(0, 1, 2, 3)):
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
        scenario.link_words[link] = link_words(generator, words, peak * FULL_SCALE, link_gaps, live)
    return scenario


def add(timestamp, carrier):
    return (timestamp & model.TIME_MASK, OPCODE_ADD, carrier, 0)


def drop(timestamp, carrier):
    return (timestamp & model.TIME_MASK, OPCODE_DROP, carrier, 0)


def zone(timestamp, value):
    return (timestamp & model.TIME_MASK, OPCODE_ZONE, 0, value)


def clear_of_ramp(scenario, counter, carrier, moving=True):
    """True when a commit at this counter value is away from all ramp ticks and reads of the lane.

    For a lane at rest only a read slot in the next cycle matters, where the
    read could follow either the old or the new state."""
    interval = 1 << max(3, scenario.ramp_shift)
    lane = model.lane_of(carrier)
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
    slot = 2 * model.lane_of(carrier)
    first = added + 1 + (slot - added - 1) % interval
    return first + (step - 2) * interval + 3


def next_clear(scenario, counter, carrier):
    while not clear_of_ramp(scenario, counter, carrier):
        counter += 1
    return counter


def next_rest(scenario, counter, carrier):
    """First counter value from this one at which a lane at rest or at the top can take an event."""
    while not clear_of_ramp(scenario, counter, carrier, moving=False):
        counter += 1
    return counter


def planning(time_load, ramp_shift):
    """A scenario without data, for placing events before the length is known."""
    return Scenario(name="plan", time_load=time_load, compare_first=time_load, compare_count=0, ramp_shift=ramp_shift)


def workload():
    load = 0x0000_1234_5678_9AB0
    load -= load % 12
    start = 200
    scenario = base_scenario("workload", 11, load, start - 20, 5640)
    base = load + start

    # a pedestal in partition 1 leaves carrier 5 a large last output when its gate closes,
    # which shows on the DAC which cycles the sum masks
    scenario.profiles = profiles([[65535, 61000, 54000, 47000]] * model.PARTITIONS, [0.5, 0.25, 0, 0])

    # carrier 0 steps by 135 degrees from 225 and meets all octant boundaries
    scenario.nco_freq[0] = 3 << 29
    scenario.nco_phase[0] = 5 << 29

    # full-scale bursts on link 0 to saturate carriers 0 and 1
    generator = np.random.default_rng(17)
    for first_word in (150, 380):
        for index in range(first_word, first_word + 40):
            valid, data = scenario.link_words[0][index]
            for lane in range(2):
                i, q = (int(value) for value in generator.choice([-FULL_SCALE - 1, FULL_SCALE], 2))
                data &= ~(0xFFFF_FFFF << (32 * lane))
                data |= (((q & 0xFFFF) << 16) | (i & 0xFFFF)) << (32 * lane)
            scenario.link_words[0][index] = (valid, data)

    # two missing words on link 0 hold the write pointers at both values of bit 1
    for index in (250, 253):
        scenario.link_words[0][index] = (0, scenario.link_words[0][index][1])

    # carrier 0 restarts on the pedestal gain, which shows any filter state left from
    # before its drop, and carrier 1 turns back in its ramps
    interval = 1 << max(3, scenario.ramp_shift)
    carrier_rest = next_rest(scenario, step_reached(scenario, base, 0, 255) + interval, 0)
    events = [add(base + 40 * index, carrier) for index, carrier in enumerate(model.BUILT)]
    events += [
        drop(carrier_rest, 0),
        add(next_rest(scenario, carrier_rest + (model.STEPS + 4) * interval, 0), 0),
        drop(next_clear(scenario, base + 1200, 1), 1),
        add(next_clear(scenario, base + 1700, 1), 1),
        drop(base + 2700, 5),
        drop(base + 2800, 4),
        zone(base + 3000, 2),
        add(next_clear(scenario, base + 3300, 4), 4),
        drop(base + 3400, 13),
        add(base + 4900, 5),
        zone(base + 5200, 1),
    ]
    absent = [carrier for carrier in range(model.LANES) if carrier not in model.BUILT]
    if absent:
        events.append(add(base + 1000, absent[-1]))
    scenario.events = sorted(events, key=lambda event: scenario.cycle(event[0]))
    scenario.peak_enable = True
    scenario.power_enable = True
    scenario.window_exponent = 6
    return scenario


def r1_same_timestamp():
    load = 0x0000_0000_0010_0000
    load -= load % 12
    start = 300
    moment = load + start
    plan = planning(load, 3)

    # all carrier numbers and the zone on one timestamp, absent carriers included
    events = [add(moment, carrier) for carrier in range(model.LANES)] + [zone(moment, 3), zone(moment + 1500, 1)]

    # one carrier dropped from the top and added again in its ramp-down, the others dropped
    # on the timestamp of that add, which none waits for because each target has two slots
    first, others = model.BUILT[0], model.BUILT[1:]
    falls = moment + 2100
    while not (
        clear_of_ramp(plan, falls, first, moving=False)
        and clear_of_ramp(plan, falls + 16, first)
        and all(clear_of_ramp(plan, falls + 16, carrier, moving=False) for carrier in others)
    ):
        falls += 1
    events += [drop(falls, first), add(falls + 16, first)] + [drop(falls + 16, carrier) for carrier in others]

    count = falls + 16 + 300 - (moment - 10)
    scenario = base_scenario("r1_same_timestamp", 12, load, start - 10, count, peak=0.95, tops=(65535,) * 4)
    scenario.events = sorted(events, key=lambda event: scenario.cycle(event[0]))
    scenario.peak_enable = True
    scenario.window_exponent = 4
    return scenario


def r8_reversal():
    load = 0x0000_0040_0000_0000
    load -= load % 12
    start = 200
    shift = 5
    plan = planning(load, shift)
    interval = 1 << shift
    base = load + start

    # at 32 cycles a step, step 1 lasts long enough for a drop 16 cycles after the add
    tick = base + 40 + (-(base + 40)) % interval
    events = [add(tick + 1, 0), drop(next_clear(plan, tick + 17, 0), 0)]
    events += [add(next_rest(plan, tick + 400, 0), 0)]

    # carrier 1 dropped at step 128, then added again on the way down
    events += [add(base + 100, 1)]
    turn = next_clear(plan, step_reached(plan, base + 100, 1, 128), 1)
    events += [drop(turn, 1), add(next_clear(plan, turn + 10 * interval, 1), 1)]

    # carrier 4 dropped at step 254, carrier 5 from the top
    late_turn = next_clear(plan, step_reached(plan, base, 4, 254), 4)
    events += [add(base, 4), drop(late_turn, 4)]
    top = next_rest(plan, step_reached(plan, base + 10, 5, 255) + interval, 5)
    events += [add(base + 10, 5), drop(top, 5)]

    count = top + 6 * interval - (base - 10)
    scenario = base_scenario("r8_reversal", 13, load, start - 10, count, partitions=(0, 1), ramp_shift=shift)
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
        zone(wrap - 1, 1),
        add(wrap - 1, 13),
        drop(wrap, 0),
        add(wrap + 4, 12),
        drop(next_rest(scenario, wrap + 300, 1), 1),
        zone(wrap + 1024, 3),
        drop(wrap + 2300, 12),
        add(next_rest(scenario, wrap + 2400, 0), 0),
    ]
    scenario.events = sorted(events, key=lambda event: scenario.cycle(event[0]))
    scenario.power_enable = True
    scenario.peak_enable = True
    scenario.window_exponent = 10
    return scenario


def half_carriers():
    load = 0x0000_0200_0000_0000
    load -= load % 12
    start = 200
    base = load + start
    plan = planning(load, 3)
    carriers = [carrier for carrier in model.BUILT if model.lane_of(carrier) == 0]

    # compared until 4,096 cycles after the last live carrier reaches the top
    top = max(step_reached(plan, base, carrier, model.STEPS - 1) for carrier in carriers)
    count = top + 4096 - (base - 20)
    scenario = base_scenario("half_carriers", 15, load, start - 20, count, live=(0,))
    scenario.events = [add(base, carrier) for carrier in carriers]
    scenario.peak_enable = True
    scenario.power_enable = True
    scenario.window_exponent = 6
    return scenario


def all_dropped():
    load = 0x0000_0300_0000_0000
    load -= load % 12
    start = 200

    # configured as for half_carriers with no event queued, and detection stays off because
    # thresholds taken from an all-zero run would be zero and flag every sample
    return base_scenario("all_dropped", 16, load, start - 20, 4200, live=())


def full_load(name="full_load", seed=18, top_gain=65535, band_edge=False, zone_set=2):
    load = 0x0000_0400_0000_0000
    load -= load % 12
    start = 200
    base = load + start
    plan = planning(load, 3)

    # every built carrier is added on one timestamp, so that all eight ramp together and the
    # gain broadcast changes on every tick of the fastest ramp (RAMP_SHIFT 3, 8 cycles a step);
    # the zone changes half way up, which the interface allows at any time
    top = max(step_reached(plan, base, carrier, model.STEPS - 1) for carrier in model.BUILT)
    count = top + 4096 - (base - 20)

    # The DAC full scale is the sum of four carriers at full scale, so the eight built carriers
    # reach it together at 6 dB of back-off each (chapter Datapath): every field of every link
    # carries the multitone at half of full scale, and every lane ramps to the top gain 65535.
    scenario = base_scenario(name, seed, load, start - 20, count, peak=0.5, tops=(top_gain,) * 4)
    scenario.events = [add(base, carrier) for carrier in model.BUILT] + [zone(base + 1024, zone_set)]

    # NCOs near the band edges, plus and minus 565 MHz, where the phase and the mixer's upper bits
    # change on almost every cycle
    if band_edge:
        for index, carrier in enumerate(model.BUILT):
            frequency = (565.0 - 2.0 * index) * (1 if index % 2 else -1)
            scenario.nco_freq[carrier] = (int(round(frequency / coef.CORE_RATE * 2 ** 32)) | 1) & model.PHASE_MASK

    # The monitor runs with both detectors at the DAC's full scale, I^2 + Q^2 = 32767^2, and the
    # capture ring is armed, so it writes every sample while no overrange comes.
    scenario.peak_enable = True
    scenario.power_enable = True
    scenario.window_exponent = 6
    scenario.full_scale_thresholds = True
    scenario.capture_armed = True
    return scenario


SCENARIOS = {
    "workload": workload,
    "r1_same_timestamp": r1_same_timestamp,
    "r8_reversal": r8_reversal,
    "r9_wrap": r9_wrap,
    "half_carriers": half_carriers,
    "all_dropped": all_dropped,
    "full_load": full_load,
    # review variants of the full load: a gain word with many non-zero Booth digits, and every
    # carrier near a band edge with the zone set of the largest taps
    "full_load_gain": lambda: full_load("full_load_gain", 19, top_gain=0xAAAA),
    "full_load_edge": lambda: full_load("full_load_edge", 20, band_edge=True, zone_set=1),
}


def set_thresholds(run):
    """Peak and power thresholds that a few samples and windows of the run reach."""
    scenario = run.scenario
    if getattr(scenario, "full_scale_thresholds", False):
        scenario.peak_threshold = scenario.power_threshold = FULL_SCALE * FULL_SCALE
        run._overrange()
        return
    first = scenario.cycle(scenario.compare_first)
    power = (run.dac_i * run.dac_i + run.dac_q * run.dac_q)[first : first + scenario.compare_count]
    scenario.peak_threshold = int(np.quantile(power, 0.998)) if scenario.peak_enable else 0xFFFFFFFF
    exponent = min(10, max(4, scenario.window_exponent))
    usable = len(power) // (1 << exponent) * (1 << exponent)
    means = power[:usable].reshape(-1, 1 << exponent).sum(axis=1) >> exponent
    scenario.power_threshold = int(np.quantile(means, 0.7)) if scenario.power_enable else 0xFFFFFFFF
    run._overrange()


def spacing_problems(scenario):
    """Events of one target at least 16 cycles apart, and its events n and n+2 at least 256."""
    problems = []
    times = {}
    for timestamp, opcode, target, _ in scenario.events:
        key = "zone" if opcode == OPCODE_ZONE else f"carrier {target}"
        times.setdefault(key, []).append(scenario.cycle(timestamp))
    for key, cycles in times.items():
        if any(later - earlier < 16 for earlier, later in zip(cycles, cycles[1:])):
            problems.append(f"{key}: two events less than 16 cycles apart")
        if any(later - earlier < 256 for earlier, later in zip(cycles, cycles[2:])):
            problems.append(f"{key}: events n and n+2 less than 256 cycles apart")
    return problems


def check(run):
    scenario = run.scenario
    problems = spacing_problems(scenario)
    absent = sum(1 for _, opcode, target, _ in scenario.events if opcode != OPCODE_ZONE and target not in model.BUILT)
    order = [scenario.cycle(event[0]) for event in scenario.events]
    if order != sorted(order):
        problems.append("events out of timestamp order")
    if run.status["late"]:
        problems.append(f"{run.status['late']} late events")
    if run.status["ignored"] != absent or run.status["absent"] != absent or run.status["bad_opcode"]:
        problems.append("ignored or bad events")
    if run.pending_left:
        problems.append(f"{run.pending_left} events never played")
    for kind in ("underflow", "overflow"):
        if run.fifo_errors[kind]:
            lanes = sorted({lane for lane, _ in run.fifo_errors[kind]})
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
    for carrier in model.BUILT:
        partition, lane = model.partition_of(carrier), model.lane_of(carrier)
        if partition in scenario.used_partitions:
            address = PARTITION + 0x100 * partition + 4 * (4 * lane)
            writes.append((address, scenario.nco_freq[carrier]))
            writes.append((address + 4, scenario.nco_phase[carrier]))
    for partition in scenario.used_partitions:
        for step in range(model.STEPS):
            gains = scenario.profiles[partition][step]
            address = RAMP + 0x800 * partition + 8 * step
            writes.append((address, gains[0] | gains[1] << 16))
            writes.append((address + 4, gains[2] | gains[3] << 16))
    writes.append((CONTROL, scenario.ramp_shift << 8 | 1))
    if getattr(scenario, "capture_armed", False):
        writes.append((CAPTURE_CONTROL, 1))
    return writes


def write_lines(path, lines):
    with open(path, "w") as handle:
        handle.writelines(line + "\n" for line in lines)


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
    print(f"CARRIERS {model.CARRIERS} (rtl/duc_pkg.sv), carriers built: {', '.join(map(str, model.BUILT))}")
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
            f"{run.length} modeled, {active} nonzero, {clipped} at full scale, {int(ovr.sum())} overrange flags, "
            f"{len(scenario.events)} events, {len(setup_writes(scenario))} setup writes, RAMP_SHIFT {scenario.ramp_shift}"
        )
        late = "no event late" if run.status["late"] == 0 else f"{run.status['late']} events late"
        print(f"  {late}, events for carriers that are not built (IGNORED): {run.status['absent']}")
        for problem in problems:
            print(f"  problem: {problem}")
        failed |= bool(problems)
        write_case(run, os.path.join(options.output, name))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
