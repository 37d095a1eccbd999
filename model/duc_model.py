import os
import re
from dataclasses import dataclass, field

import numpy as np

import coefficients as coef
import datapath

ROOT = os.path.normpath(os.path.join(os.path.dirname(os.path.abspath(__file__)), ".."))
PACKAGE = os.path.join(ROOT, "rtl", "duc_pkg.sv")
DATAPATH_DOC = os.path.join(ROOT, "doc", "datapath.rst")


def package_carriers(path=PACKAGE):
    """Lanes built in each partition, from CARRIERS of duc_pkg."""
    with open(path) as handle:
        match = re.search(r"localparam\s+int\s+CARRIERS\s*=\s*(\d+)\s*;", handle.read())
    if not match:
        raise RuntimeError(f"no CARRIERS value in {path}")
    value = int(match.group(1))
    if not 2 <= value <= 4:
        raise RuntimeError(f"CARRIERS = {value} in {path}, outside 2 to 4")
    return value


TIME_MASK = (1 << 48) - 1
PHASE_MASK = (1 << 32) - 1
PARTITIONS = 4
LINK_LANES = 4
CARRIERS = package_carriers()

# carrier k is lane k mod 4 of partition k div 4 whatever CARRIERS is, and only
# lanes below CARRIERS are built
LANES = PARTITIONS * LINK_LANES
BUILT = tuple(k for k in range(LANES) if k % LINK_LANES < CARRIERS)
FRAME = 12
STEPS = 256
FIFO_DEPTH = 8
FIFO_PRIME = 4

OPCODE_ADD = 1
OPCODE_DROP = 2
OPCODE_ZONE = 3
ZONE_TARGET = LANES

# top control, cycles
EVENT_TO_LANE = 1
LANE_TO_INPUT = 2
WRITE_TO_COUNT = 3
RAMP_SLOT_SPACING = 2
RAMP_READ_TO_LANE = 3
OVR_DELAY = 5

# a commit from READ_DISCARD[0] to READ_DISCARD[1] cycles around a lane's ramp read
# cancels the read and its step, which keeps the step and the gain together
READ_DISCARD = (-1, 2)

# queue timing inside the scheduler, left open by the interface, which only decides
# when a late event plays (no scenario has one)
QUEUE_FIRST_READ = 4
QUEUE_READ_INTERVAL = 2
QUEUE_TO_SLOT = 2

LOW, UP, HIGH, DOWN = range(4)

PIPELINE_NAMES = ("LP", "LM", "LN", "LG", "LS", "LT", "LZ")
PIPELINE_PLACEHOLDERS = {"LP": 30, "LM": 4, "LN": 22, "LG": 3, "LS": 2, "LT": 9, "LZ": 7}


def partition_of(carrier):
    return carrier // LINK_LANES


def lane_of(carrier):
    return carrier % LINK_LANES


def pipeline_constants(path=DATAPATH_DOC):
    """Values from the pipeline table of doc/datapath.rst, placeholders where it has none."""
    values = dict(PIPELINE_PLACEHOLDERS)
    sources = {name: "placeholder" for name in PIPELINE_NAMES}
    with open(path) as handle:
        text = handle.read()
    table = text[text.index("Pipeline constants") :]
    for row in re.split(r"\n\s*\* - ", table)[1:]:
        cells = [cell.strip() for cell in re.split(r"\n\s*- ", row)]
        if cells[0] in values and len(cells) >= 4:
            match = re.match(r"^\d+$", cells[3].split()[0] if cells[3] else "")
            if match:
                values[cells[0]] = int(match.group(0))
                sources[cells[0]] = "doc/datapath.rst"
    return values, sources


@dataclass
class Scenario:
    name: str
    time_load: int
    compare_first: int
    compare_count: int
    ramp_shift: int = 3
    nco_freq: list = field(default_factory=lambda: [0] * LANES)
    nco_phase: list = field(default_factory=lambda: [0] * LANES)
    profiles: list = field(default_factory=list)
    equalizer: list = field(default_factory=lambda: [list(map(int, s)) for s in coef.EQ_DEFAULT])
    peak_enable: bool = False
    power_enable: bool = False
    window_exponent: int = 4
    peak_threshold: int = 0
    power_threshold: int = 0
    events: list = field(default_factory=list)
    link_start: list = field(default_factory=lambda: [0] * PARTITIONS)
    link_words: list = field(default_factory=lambda: [[] for _ in range(PARTITIONS)])
    used_partitions: tuple = (0, 1, 2, 3)

    def cycle(self, counter):
        """Cycles since the load for a counter value, across the wrap."""
        return (counter - self.time_load) & TIME_MASK

    def counter(self, cycle):
        return (self.time_load + cycle) & TIME_MASK


class Lane:
    def __init__(self):
        self.mode = LOW
        self.step = 0
        self.gain_now = 0
        self.gain_previous = 0


def _effective_ramp_shift(value):
    return max(3, value)


def _effective_window(value):
    return min(10, max(4, value))


class Model:
    def __init__(self, scenario, constants=None):
        self.scenario = scenario
        self.constants = constants or pipeline_constants()[0]
        self.length = scenario.cycle(scenario.compare_first) + scenario.compare_count + 16
        self.log = []
        self.status = {"late": 0, "ignored": 0, "absent": 0, "bad_opcode": 0}

    # queue, pending slots, commits, ramps
    def run_control(self):
        scenario = self.scenario
        length = self.length
        shift = _effective_ramp_shift(scenario.ramp_shift)

        self.lane_gain = np.zeros((LANES, length), dtype=np.int64)
        self.lane_enable = np.zeros((LANES, length), dtype=bool)
        self.lane_sync = np.zeros((LANES, length), dtype=bool)
        self.zone = np.zeros(length, dtype=np.int64)
        lanes = [Lane() for _ in range(LANES)]
        gain_updates = {}
        enable_updates = {}

        queue = list(scenario.events)
        pending = [[] for _ in range(LANES + 1)]
        next_read = QUEUE_FIRST_READ
        zone = 0
        in_flight = {}
        last_applied = {}

        for cycle in range(length):
            counter = scenario.counter(cycle)

            # queue head into a pending slot
            if queue and cycle >= next_read:
                timestamp, opcode, target, argument = queue[0]
                if opcode not in (OPCODE_ADD, OPCODE_DROP, OPCODE_ZONE):
                    queue.pop(0)
                    self.status["bad_opcode"] += 1
                    next_read = cycle + QUEUE_READ_INTERVAL
                else:
                    slot = ZONE_TARGET if opcode == OPCODE_ZONE else target
                    if len(pending[slot]) < 2:
                        queue.pop(0)
                        pending[slot].append((timestamp, opcode, argument, cycle + QUEUE_TO_SLOT))
                        next_read = cycle + QUEUE_READ_INTERVAL

            # due and late fronts
            commits = {}
            for slot in range(LANES + 1):
                if not pending[slot] or pending[slot][0][3] > cycle:
                    continue
                timestamp, opcode, argument, _ = pending[slot][0]
                difference = (timestamp - counter) & TIME_MASK
                if difference == 0 or difference >> 47:
                    pending[slot].pop(0)
                    commits[slot] = (opcode, argument)
                    if difference:
                        self.status["late"] += 1
                    self.log.append((cycle, "commit", slot, opcode, argument, bool(difference)))

            # ramp read slots
            for lane_index in BUILT:
                lane = lanes[lane_index]
                slot_cycle = cycle - RAMP_SLOT_SPACING * lane_of(lane_index)
                if slot_cycle < 0 or scenario.counter(slot_cycle) & ((1 << shift) - 1):
                    continue
                if lane.mode not in (UP, DOWN):
                    continue
                if READ_DISCARD[0] < 0 and last_applied.get(lane_index, -99) - cycle >= READ_DISCARD[0]:
                    self.log.append((cycle, "read dropped", lane_index, lane.step))
                    continue
                step = lane.step + (1 if lane.mode == UP else -1)
                in_flight[lane_index] = (cycle, step)

            # commits take effect at the next edge
            for slot, (opcode, argument) in commits.items():
                if slot == ZONE_TARGET:
                    zone = argument & 3
                    self.zone[cycle + 1 :] = zone
                    continue
                if self._apply(lanes[slot], slot, opcode, cycle, gain_updates, enable_updates):
                    last_applied[slot] = cycle
                    read = in_flight.get(slot)
                    if read and 0 <= cycle - read[0] <= READ_DISCARD[1]:
                        del in_flight[slot]
                        self.log.append((cycle, "read dropped", slot, lanes[slot].step))

            # reads land at the lane gain register
            for lane_index, (issued, step) in list(in_flight.items()):
                if cycle - issued < RAMP_READ_TO_LANE - 1:
                    continue
                del in_flight[lane_index]
                lane = lanes[lane_index]
                level = scenario.profiles[partition_of(lane_index)][step][lane_of(lane_index)]
                lane.gain_previous = lane.gain_now
                lane.gain_now = level
                lane.step = step
                if step == STEPS - 1:
                    lane.mode = HIGH
                elif step == 0:
                    lane.mode = LOW
                    enable_updates.setdefault(issued + RAMP_READ_TO_LANE, {})[lane_index] = False
                gain_updates.setdefault(issued + RAMP_READ_TO_LANE, {})[lane_index] = level

            for lane_index, level in gain_updates.pop(cycle, {}).items():
                self.lane_gain[lane_index, cycle:] = level
            for lane_index, enabled in enable_updates.pop(cycle, {}).items():
                self.lane_enable[lane_index, cycle:] = enabled

        self.pending_left = sum(len(slot) for slot in pending) + len(queue)

    def _apply(self, lane, lane_index, opcode, cycle, gain_updates, enable_updates):
        scenario = self.scenario
        if lane_index not in BUILT:
            self.status["ignored"] += 1
            self.status["absent"] += 1
            self.log.append((cycle, "absent", lane_index, opcode))
            return False
        profile = scenario.profiles[partition_of(lane_index)]
        lane_in_partition = lane_of(lane_index)
        update = cycle + EVENT_TO_LANE
        self.log.append((cycle, "state", lane_index, lane.mode, lane.step))
        if opcode == OPCODE_ADD and lane.mode == LOW:
            lane.mode, lane.step = UP, 1
            lane.gain_previous, lane.gain_now = lane.gain_now, profile[1][lane_in_partition]
            if update < self.length:
                self.lane_sync[lane_index, update] = True
            enable_updates.setdefault(update, {})[lane_index] = True
        elif opcode == OPCODE_DROP and lane.mode == HIGH:
            lane.mode, lane.step = DOWN, STEPS - 2
            lane.gain_previous, lane.gain_now = lane.gain_now, profile[STEPS - 2][lane_in_partition]
        elif opcode == OPCODE_DROP and lane.mode == UP:
            lane.step -= 1
            lane.gain_previous, lane.gain_now = lane.gain_now, lane.gain_previous
            if lane.step == 0:
                lane.mode = LOW
                enable_updates.setdefault(update, {})[lane_index] = False
            else:
                lane.mode = DOWN
        elif opcode == OPCODE_ADD and lane.mode == DOWN:
            lane.step += 1
            lane.gain_previous, lane.gain_now = lane.gain_now, lane.gain_previous
            lane.mode = HIGH if lane.step == STEPS - 1 else UP
        else:
            self.status["ignored"] += 1
            self.log.append((cycle, "ignored", lane_index, opcode))
            return False
        gain_updates.setdefault(update, {})[lane_index] = lane.gain_now
        return True

    # ingest fifo read sides
    def run_fifos(self):
        scenario = self.scenario
        length = self.length
        ticks = np.arange(0, length, FRAME)
        self.ticks = ticks
        self.fifo_words = np.zeros((LANES, len(ticks), 2), dtype=np.int64)
        self.fifo_errors = {"underflow": [], "overflow": []}

        for partition in range(PARTITIONS):
            start = scenario.cycle(scenario.link_start[partition])
            words = scenario.link_words[partition]
            for lane_in_partition in range(CARRIERS):
                lane_index = partition * LINK_LANES + lane_in_partition
                written = []
                for index, (valid, data) in enumerate(words):
                    if valid:
                        sample = (data >> (32 * lane_in_partition)) & 0xFFFFFFFF
                        written.append((start + FRAME * index, sample))
                read = 0
                running = False
                read_cycles = []
                for tick_index, tick in enumerate(ticks):
                    counted = 0
                    while read + counted < len(written) and written[read + counted][0] + WRITE_TO_COUNT <= tick:
                        counted += 1
                    if not running and counted >= FIFO_PRIME:
                        running = True
                    if not running:
                        continue
                    if counted == 0:
                        running = False
                        self.fifo_errors["underflow"].append((lane_index, int(tick)))
                        continue
                    sample = written[read][1]
                    read += 1
                    read_cycles.append(int(tick))
                    self.fifo_words[lane_index, tick_index] = (_signed16(sample & 0xFFFF), _signed16(sample >> 16))

                # the write side sees reads late and must keep clear of full
                read_array = np.array(read_cycles, dtype=np.int64)
                for index, (write_cycle, _) in enumerate(written):
                    if write_cycle > length - 2 * FRAME:
                        break
                    seen = int(np.searchsorted(read_array, write_cycle - 8, side="right"))
                    if index - seen >= FIFO_DEPTH - 1:
                        self.fifo_errors["overflow"].append((lane_index, write_cycle))

    # carriers, sums, equalizer, overrange
    def run_datapath(self):
        constants = self.constants
        length = self.length
        span = length + 64
        enable = np.zeros((LANES, span), dtype=bool)
        sync = np.zeros((LANES, span), dtype=bool)
        gain_input = np.zeros((LANES, span), dtype=np.int64)
        enable[:, LANE_TO_INPUT : LANE_TO_INPUT + length] = self.lane_enable
        sync[:, LANE_TO_INPUT : LANE_TO_INPUT + length] = self.lane_sync
        gain_input[:, LANE_TO_INPUT : LANE_TO_INPUT + length] = self.lane_gain
        enable[:, LANE_TO_INPUT + length :] = self.lane_enable[:, -1:]
        gain_input[:, LANE_TO_INPUT + length :] = self.lane_gain[:, -1:]
        self.carrier_enable = enable[:, :length]

        out_i = np.zeros((LANES, length), dtype=np.int64)
        out_q = np.zeros((LANES, length), dtype=np.int64)
        for lane_index in BUILT:
            frozen = (0, 0)
            cycle = 0
            restarts = [int(c) for c in np.nonzero(sync[lane_index, :length] & enable[lane_index, :length])[0]]
            for restart in restarts:
                out_i[lane_index, cycle : restart + 1] = frozen[0]
                out_q[lane_index, cycle : restart + 1] = frozen[1]
                first = restart + 1
                closed = np.nonzero(~enable[lane_index, first:span])[0]
                last = first + int(closed[0]) if len(closed) else span - 1
                self._segment(lane_index, first, min(last, length - 1), gain_input[lane_index], enable[lane_index], out_i, out_q)
                stop = min(last, length - 1)
                frozen = (out_i[lane_index, stop], out_q[lane_index, stop])
                cycle = stop + 1
            out_i[lane_index, cycle:] = frozen[0]
            out_q[lane_index, cycle:] = frozen[1]

        # an output register is new only after an edge that the gate passed, and the sum
        # masks it by the enable input register of the cycle before
        masked = np.zeros_like(self.carrier_enable)
        masked[:, 1:] = self.carrier_enable[:, :-1]
        self.sum_mask = masked
        self.carrier_i = out_i
        self.carrier_q = out_q
        partition_i = np.zeros((PARTITIONS, length), dtype=np.int64)
        partition_q = np.zeros((PARTITIONS, length), dtype=np.int64)
        delay = constants["LS"]
        for partition in range(PARTITIONS):
            rows = [partition * LINK_LANES + lane for lane in range(CARRIERS)]
            partition_i[partition, delay:] = np.sum(out_i[rows] * masked[rows], axis=0)[: length - delay]
            partition_q[partition, delay:] = np.sum(out_q[rows] * masked[rows], axis=0)[: length - delay]
        self.partition_i = partition_i
        self.partition_q = partition_q
        top_i = partition_i.sum(axis=0)
        top_q = partition_q.sum(axis=0)
        assert np.all(np.abs(partition_i) < 1 << 19) and np.all(np.abs(top_i) < 1 << 21)

        latency = constants["LT"]
        zone_delay = constants["LZ"]
        padded_i = np.concatenate((np.zeros(latency + 10, dtype=np.int64), top_i))
        padded_q = np.concatenate((np.zeros(latency + 10, dtype=np.int64), top_q))
        zone = np.concatenate((np.zeros(zone_delay, dtype=np.int64), self.zone))[:length]
        history_i = [padded_i[10 - k : 10 - k + length] for k in range(11)]
        history_q = [padded_q[10 - k : 10 - k + length] for k in range(11)]
        taps = np.array(self.scenario.equalizer, dtype=np.int64)[zone].T
        self.dac_i, self.dac_q = datapath.equalize(history_i, history_q, taps)

        self._overrange()

    def _segment(self, lane_index, first, last, gain_input, enable, out_i, out_q):
        """Carrier from its restart (registers clear in cycle first) to the cycle last."""
        constants = self.constants
        scenario = self.scenario
        ticks = self.ticks
        taken = np.nonzero((ticks >= first) & (ticks <= last) & enable[np.minimum(ticks, len(enable) - 1)])[0]
        cycles = np.arange(first, last + 1)
        if len(taken):
            words = self.fifo_words[lane_index, taken]
            y_i = datapath.interpolate(words[:, 0])
            y_q = datapath.interpolate(words[:, 1])
            index = cycles - int(ticks[taken[0]]) - constants["LP"]
            valid = (index >= 0) & (index < len(y_i))
            poly_i = np.where(valid, y_i[np.clip(index, 0, len(y_i) - 1)], 0)
            poly_q = np.where(valid, y_q[np.clip(index, 0, len(y_q) - 1)], 0)
        else:
            poly_i = np.zeros(len(cycles), dtype=np.int64)
            poly_q = np.zeros(len(cycles), dtype=np.int64)

        def delayed(values, delay):
            return np.concatenate((np.zeros(delay, dtype=np.int64), values))[: len(values)]

        phase = (scenario.nco_phase[lane_index] + (cycles - first) * scenario.nco_freq[lane_index]) & PHASE_MASK
        cosine, sine = datapath.cordic(phase)
        level = gain_input[cycles - 1]
        mixed_i, mixed_q = datapath.mix(
            delayed(poly_i, constants["LM"]),
            delayed(poly_q, constants["LM"]),
            delayed(cosine, constants["LN"]),
            delayed(sine, constants["LN"]),
        )
        out_i[lane_index, first : last + 1] = datapath.gain(mixed_i, delayed(level, constants["LG"]))
        out_q[lane_index, first : last + 1] = datapath.gain(mixed_q, delayed(level, constants["LG"]))

    def _overrange(self):
        scenario = self.scenario
        length = self.length
        power = self.dac_i * self.dac_i + self.dac_q * self.dac_q
        detect = np.zeros(length, dtype=bool)
        if scenario.peak_enable:
            detect |= power >= scenario.peak_threshold
        if scenario.power_enable:
            exponent = _effective_window(scenario.window_exponent)
            mask = (1 << exponent) - 1
            total = 0
            whole = False
            for cycle in range(length):
                if scenario.counter(cycle) & mask == 0:
                    whole = True
                total += int(power[cycle])
                if scenario.counter(cycle) & mask == mask:
                    # the window in which the load fell gives no detection
                    if whole and total >= scenario.power_threshold << exponent:
                        detect[cycle] = True
                    total = 0
        self.detect = detect
        self.ovr = np.zeros(length, dtype=bool)
        self.ovr[OVR_DELAY:] = detect[: length - OVR_DELAY]

    def run(self):
        self.run_control()
        self.run_fifos()
        self.run_datapath()
        return self.window()

    def window(self):
        first = self.scenario.cycle(self.scenario.compare_first)
        window = slice(first, first + self.scenario.compare_count)
        return self.dac_i[window], self.dac_q[window], self.ovr[window]


def _signed16(value):
    return value - (1 << 16) if value & 0x8000 else value
