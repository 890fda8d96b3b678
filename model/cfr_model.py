"""Bit- and cycle-exact reference model of cfr_top at its ports.

The model steps once per clock cycle. It keeps only the state that decides
what the top ports show, and places every event in the cycle that the
specification and the interface specification give for it.
"""

import re
from pathlib import Path

PACKAGE_PATH = Path(__file__).resolve().parent.parent / "rtl" / "cfr_pkg.sv"


def package_constant(name, path=PACKAGE_PATH):
    match = re.search(rf"localparam\s+int\s+{name}\s*=\s*(\d+)\s*;", Path(path).read_text())
    if match is None:
        raise ValueError(f"{name} not found in {path}")
    return int(match.group(1))


# array shape
PARTITIONS = 8
ANTENNAS_PER_PARTITION = 8
ANTENNAS = PARTITIONS * ANTENNAS_PER_PARTITION
GENERATORS = package_constant("GENERATORS")

# pipeline stages, counted from the top input pins
READ_PORT_STAGE = 56
SUBTRACT_STAGE = 63
CLIP_STAGE = 70
LATENCY = 72
RESET_DELAY = 5

# pulses
TAPS = 64
START_OFFSET = 32
PULSE_TIMEOUT = 96
INDEX_MODULUS = 128

# reset values
THRESHOLD_RESET = 0xFFFF
HOLDOFF_RESET = 4

# configuration targets and addresses
TARGET_TOP = 8
TARGET_BROADCAST = 15
ADDRESS_CTRL = 0x000
ADDRESS_CANCEL_THRESHOLD = 0x001
ADDRESS_CLIP_THRESHOLD = 0x002
ADDRESS_HOLDOFF = 0x003
ADDRESS_PEAK_COUNT = 0x010
ADDRESS_GRANT_COUNT = 0x011
ADDRESS_DROP_COUNT = 0x012
ADDRESS_CLIP_COUNT = 0x013
ADDRESS_BUDGET = 0x000
ADDRESS_ACTIVE = 0x001
ADDRESS_CONFIG = 0x002
ADDRESS_KERNEL = 0x100

# configuration lane, cycles after the cycle c in which a packet's data word is taken
REGISTER_WRITE_CYCLE = 5
BUDGET_WRITE_CYCLE = 2
KERNEL_PENDING_CYCLE = 5
READ_SAMPLE_CYCLE = 4
RESPONSE_CYCLE = 8
# ctl_done is 1 in y + 1 for a last copy written in y, and counted by y + 4
DONE_COUNT_DELAY = 4


# arithmetic

RECIPROCAL = [(1 << 20) // (258 + 2 * i) for i in range(128)]


def magnitude(i, q):
    a = abs(i)
    b = abs(q)
    return max(a, b) + ((3 * min(a, b)) >> 3)


def reciprocal(value):
    """Return (k, R[i]) for a 16-bit value above zero."""
    k = value.bit_length() - 1
    i = ((value << (15 - k)) >> 8) & 127
    return k, RECIPROCAL[i]


def cancel_factor(peak_magnitude, threshold):
    k, r = reciprocal(peak_magnitude)
    p = (threshold * r) >> (2 + k)
    return min(1023, 1024 - p)


def coefficient(peak_magnitude, threshold, i, q):
    f = cancel_factor(peak_magnitude, threshold)
    return (f * i) >> 10, (f * q) >> 10


def signed(value, width):
    value &= (1 << width) - 1
    return value - (1 << width) if value >> (width - 1) else value


def pulse_product(coef_i, coef_q, word):
    kernel_i = signed(word >> 12, 12)
    kernel_q = signed(word, 12)
    product_i = (coef_i * kernel_i - coef_q * kernel_q) >> 11
    product_q = (coef_i * kernel_q + coef_q * kernel_i) >> 11
    return product_i, product_q


def sat16(value):
    return max(-32768, min(32767, value))


def clip_threshold_estimate(threshold):
    return (threshold * 995) >> 10


def hard_clip(i, q, enable, threshold):
    """Return (i, q, scaled) after the hard clip."""
    limit = clip_threshold_estimate(threshold)
    m = magnitude(i, q)
    if not enable or m <= limit:
        return i, q, False
    k, r = reciprocal(m)
    g = min(1023, (limit * r) >> (2 + k))
    clipped_i = (abs(i) * g) >> 10
    clipped_q = (abs(q) * g) >> 10
    return (-clipped_i if i < 0 else clipped_i), (-clipped_q if q < 0 else clipped_q), True


# partition units

FREE, RESERVED, ARMED, ACTIVE = range(4)


class Peak:
    __slots__ = ("antenna", "magnitude", "i", "q", "index", "threshold")

    def __init__(self, antenna, peak_magnitude, i, q, index, threshold):
        self.antenna = antenna
        self.magnitude = peak_magnitude
        self.i = i
        self.q = q
        self.index = index
        self.threshold = threshold


class Detector:
    """Peak detector of one antenna, stepped by its valid samples."""

    def __init__(self):
        self.count = 0
        self.previous = None
        self.before_previous = None
        self.last_detected = None

    def sample(self, antenna, i, q, cancel_en, threshold, holdoff):
        m = magnitude(i, q)
        peak = None
        n = self.count - 1
        if n >= 1:
            peak_magnitude, peak_i, peak_q = self.previous
            local_maximum = (peak_magnitude > self.before_previous[0]
                             and peak_magnitude >= m
                             and peak_magnitude > threshold)
            clear = self.last_detected is None or n - self.last_detected > holdoff
            if local_maximum and cancel_en and clear:
                self.last_detected = n
                peak = Peak(antenna, peak_magnitude, peak_i, peak_q, n % INDEX_MODULUS, threshold)
        self.before_previous = self.previous
        self.previous = (m, i, q)
        self.count += 1
        return peak


class Generator:
    def __init__(self, memory):
        self.memory = memory
        self.pending = None
        self.state = FREE
        self.request_cycle = None
        self.arm_cycle = None
        self.peak = None
        self.coef = None
        self.antenna = None
        self.start = None
        self.carrier = None
        self.tap = 0
        self.start_cycle = None
        self.starts = []

    def clear(self):
        self.pending = None
        self.state = FREE
        self.peak = None


class Partition:
    def __init__(self, number, generators):
        self.number = number
        self.first_antenna = number * ANTENNAS_PER_PARTITION
        self.memories = [[None] * 256 for _ in range(generators)]
        self.generators = [Generator(memory) for memory in self.memories]
        self.reset()

    def reset(self):
        self.cancel_en = 0
        self.clip_en = 0
        self.carrier = 0
        self.cancel_threshold = THRESHOLD_RESET
        self.clip_threshold = THRESHOLD_RESET
        self.holdoff = HOLDOFF_RESET
        self.peak_count = 0
        self.grant_count = 0
        self.drop_count = 0
        self.clip_count = 0
        self.detectors = [Detector() for _ in range(ANTENNAS_PER_PARTITION)]
        self.read_index = [0] * ANTENNAS_PER_PARTITION
        self.detections = []
        self.candidate = None
        self.kernel_busy = False
        for generator in self.generators:
            generator.clear()

    # registers

    def write_register(self, address, value):
        if address == ADDRESS_CTRL:
            self.cancel_en = value & 1
            self.clip_en = (value >> 1) & 1
            self.carrier = (value >> 2) & 3
        elif address == ADDRESS_CANCEL_THRESHOLD:
            self.cancel_threshold = value & 0xFFFF
        elif address == ADDRESS_CLIP_THRESHOLD:
            self.clip_threshold = value & 0xFFFF
        elif address == ADDRESS_HOLDOFF:
            self.holdoff = value & 0xF

    def read_register(self, address):
        values = {
            ADDRESS_CTRL: self.cancel_en | (self.clip_en << 1) | (self.carrier << 2),
            ADDRESS_CANCEL_THRESHOLD: self.cancel_threshold,
            ADDRESS_CLIP_THRESHOLD: self.clip_threshold,
            ADDRESS_HOLDOFF: self.holdoff,
            ADDRESS_PEAK_COUNT: self.peak_count,
            ADDRESS_GRANT_COUNT: self.grant_count,
            ADDRESS_DROP_COUNT: self.drop_count,
            ADDRESS_CLIP_COUNT: self.clip_count,
        }
        return values.get(address, 0) & 0xFFFFFFFF

    def start_kernel_write(self, address, word):
        for generator in self.generators:
            generator.pending = (address, word)
        self.kernel_busy = True


class CfrModel:
    """cfr_top with its eight partitions, one call of step() per cycle."""

    def __init__(self, generators=GENERATORS):
        self.generators = generators
        self.max_budget = PARTITIONS * generators
        self.partitions = [Partition(p, generators) for p in range(PARTITIONS)]
        self.cycle = 0
        self.reset_seen = False
        self.last_reset_edge = 0
        self.reset_history = []
        self.kernel_writes = []
        self.sample_valid = []
        self.sample_i = []
        self.sample_q = []
        self.product_sum = {}
        self.output_i = {}
        self.output_q = {}
        self.output_clipped = {}
        self.statistics = dict.fromkeys(
            ("peaks", "requests", "grants", "drops", "pulses", "timeouts", "kernel_writes", "saturated",
             "clipped"), 0)
        self._reset_control()

    def _reset_control(self):
        for partition in self.partitions:
            partition.reset()
        self.budget = self.max_budget
        self.active_count = 0
        self.rotation = 0
        self.arbiter_requests = {}
        self.rank_registers = {}
        self.grant_arrivals = {}
        self.releases = {}
        self.scheduled = {}
        self.read_captures = {}
        self.header = None
        self.ready_enable = False
        self.kernel_wait = False
        self.read_wait = False
        self.done_count = 0
        self.rsp_valid = 0
        self.rsp_data = 0

    def _at(self, cycle, action):
        self.scheduled.setdefault(cycle, []).append(action)

    # ports

    @property
    def cfg_ready(self):
        return int(self.ready_enable and not self.kernel_wait and not self.read_wait)

    def outputs(self):
        """Top outputs during the current cycle."""
        cycle = self.cycle
        t = cycle - LATENCY
        valid = 0
        data_i = [0] * ANTENNAS
        data_q = [0] * ANTENNAS
        if t >= self.last_reset_edge and t >= 0 and self.reset_seen:
            flags = self.sample_valid[t]
            out_i = self.output_i.get(t)
            out_q = self.output_q.get(t)
            for antenna in range(ANTENNAS):
                if flags[antenna]:
                    valid |= 1 << antenna
                    data_i[antenna] = out_i[antenna]
                    data_q[antenna] = out_q[antenna]
        return {
            "check": int(self.reset_seen),
            "dpd_valid": valid,
            "dpd_i": data_i,
            "dpd_q": data_q,
            "cfg_ready": self.cfg_ready,
            "rsp_valid": self.rsp_valid,
            "rsp_data": self.rsp_data if self.rsp_valid else 0,
        }

    def step(self, rst_n, valid, data_i, data_q, cfg_valid=0, cfg_data=0, rsp_ready=0):
        """Drive the inputs of the current cycle and return its outputs."""
        cycle = self.cycle
        result = self.outputs()
        self.reset_history.append(rst_n)
        self.sample_valid.append(list(valid))
        self.sample_i.append(list(data_i))
        self.sample_q.append(list(data_q))

        for target, address in self.read_captures.pop(cycle, []):
            value = self._read(target, address)
            self._at(cycle + RESPONSE_CYCLE - READ_SAMPLE_CYCLE, lambda value=value: self._respond(value))

        self._configuration_lane(cycle, cfg_valid, cfg_data, rsp_ready)
        for partition in self.partitions:
            self._partition_cycle(partition, cycle)
        self._arbiter_cycle(cycle)

        # Kernel words written in the cycle before a reset edge are kept, because the
        # macro has no reset. Everything else scheduled is lost.
        self._retire(cycle)
        if cycle >= RESET_DELAY and self.reset_history[cycle - RESET_DELAY] == 0:
            self._reset_control()
            self.reset_seen = True
            self.last_reset_edge = cycle + 1
        else:
            self.ready_enable = self.reset_seen
            for action in self.scheduled.pop(cycle + 1, []):
                action()
        self.cycle = cycle + 1
        return result

    # configuration lane

    def _configuration_lane(self, cycle, cfg_valid, cfg_data, rsp_ready):
        ready = self.cfg_ready
        if self.rsp_valid and rsp_ready:
            self.rsp_valid = 0
            self.read_wait = False

        if self.kernel_wait and self.done_count == PARTITIONS:
            self.kernel_wait = False

        if not (cfg_valid and ready):
            return
        if self.header is None:
            self.header = cfg_data & 0xFFFFFFFF
            return
        header = self.header
        self.header = None
        self._command(cycle, header, cfg_data & 0xFFFFFFFF)

    def _command(self, cycle, header, data):
        read = (header >> 31) & 1
        target = (header >> 24) & 0xF
        address = header & 0xFFF

        if read:
            self.read_wait = True
            self.read_captures.setdefault(cycle + READ_SAMPLE_CYCLE, []).append((target, address))
            return

        if target < PARTITIONS or target == TARGET_BROADCAST:
            if address > ADDRESS_HOLDOFF:
                return
            chosen = self.partitions if target == TARGET_BROADCAST else [self.partitions[target]]
            for partition in chosen:
                self._at(cycle + REGISTER_WRITE_CYCLE, lambda p=partition: p.write_register(address, data))
        elif target == TARGET_TOP:
            if address == ADDRESS_BUDGET:
                value = min(data, self.max_budget)
                self._at(cycle + BUDGET_WRITE_CYCLE, lambda: setattr(self, "budget", value))
            elif ADDRESS_KERNEL <= address < ADDRESS_KERNEL + 0x100:
                self.kernel_wait = True
                self.done_count = 0
                word = data & 0xFFFFFF
                for partition in self.partitions:
                    self._at(cycle + KERNEL_PENDING_CYCLE,
                             lambda p=partition: p.start_kernel_write(address & 0xFF, word))

    def _read(self, target, address):
        if target < PARTITIONS:
            return self.partitions[target].read_register(address)
        if target == TARGET_BROADCAST:
            return self.partitions[0].read_register(address)
        if target == TARGET_TOP:
            if address == ADDRESS_BUDGET:
                return self.budget
            if address == ADDRESS_ACTIVE:
                return self.active_count
            if address == ADDRESS_CONFIG:
                return self.generators | (PARTITIONS << 8)
        return 0

    def _respond(self, value):
        self.rsp_valid = 1
        self.rsp_data = value

    def _kernel_done(self):
        self.done_count += 1

    # partition

    def _partition_cycle(self, partition, cycle):
        first = partition.first_antenna
        alive_from = self.last_reset_edge

        # peaks in the detection registers
        partition.peak_count += len(partition.detections)
        self.statistics["peaks"] += len(partition.detections)

        # detector compare for the sample at stage 4
        t = cycle - 4
        detections = []
        if t >= alive_from:
            flags = self.sample_valid[t]
            row_i = self.sample_i[t]
            row_q = self.sample_q[t]
            for lane in range(ANTENNAS_PER_PARTITION):
                antenna = first + lane
                if flags[antenna]:
                    peak = partition.detectors[lane].sample(
                        lane, row_i[antenna], row_q[antenna], partition.cancel_en,
                        partition.cancel_threshold, partition.holdoff)
                    if peak is not None:
                        detections.append(peak)

        # states as held in this cycle
        generators = partition.generators
        free_now = [g.state == FREE for g in generators]

        # request select and reservation
        candidate = partition.candidate
        if candidate is not None:
            for generator, free in zip(generators, free_now):
                if free and generator.pending is None:
                    generator.state = RESERVED
                    generator.request_cycle = cycle + 1
                    generator.peak = candidate
                    self.arbiter_requests.setdefault(cycle + 2, []).append(
                        (partition.number, candidate.magnitude))
                    self.statistics["requests"] += 1
                    break
        best = None
        for peak in partition.detections:
            if best is None or peak.magnitude > best.magnitude:
                best = peak
        partition.candidate = best
        partition.detections = detections

        # sample at the read port
        t = cycle - READ_PORT_STAGE
        read_valid = [0] * ANTENNAS_PER_PARTITION
        if t >= alive_from:
            flags = self.sample_valid[t]
            read_valid = flags[first:first + ANTENNAS_PER_PARTITION]
        sums = None

        # generators
        granted = partition.number in self.grant_arrivals.get(cycle, ())
        ended = 0
        for number, generator in enumerate(generators):
            if free_now[number]:
                if generator.pending is not None:
                    address, word = generator.pending
                    generator.memory[address] = word
                    generator.pending = None
                    self.statistics["kernel_writes"] += 1
                    self.kernel_writes.append((cycle, partition.number, number, address))
                continue

            if generator.state == RESERVED:
                if cycle == generator.request_cycle + 5:
                    if granted:
                        partition.grant_count += 1
                        self.statistics["grants"] += 1
                        peak = generator.peak
                        generator.state = ARMED
                        generator.arm_cycle = cycle + 1
                        generator.antenna = peak.antenna
                        generator.start = (peak.index - START_OFFSET) % INDEX_MODULUS
                        generator.coef = coefficient(peak.magnitude, peak.threshold, peak.i, peak.q)
                        generator.carrier = partition.carrier
                    else:
                        generator.state = FREE
                continue

            # The read-port index is that of the sample held in this cycle, so a start
            # sample read in the arming cycle itself is still taken.
            lane = generator.antenna
            if generator.state == ARMED and cycle == generator.arm_cycle:
                if (generator.start - partition.read_index[lane]) % INDEX_MODULUS >= TAPS:
                    partition.drop_count += 1
                    self.statistics["drops"] += 1
                    generator.state = FREE
                    ended += 1
                    continue

            applied = False
            if read_valid[lane]:
                if generator.state == ARMED:
                    if partition.read_index[lane] == generator.start:
                        generator.state = ACTIVE
                        generator.tap = 0
                        generator.start_cycle = cycle
                        generator.starts.append(cycle)
                        self.statistics["pulses"] += 1
                        applied = True
                else:
                    applied = True
            if applied:
                word = generator.memory[generator.carrier * TAPS + generator.tap]
                if word is None:
                    raise RuntimeError(
                        f"cycle {cycle}: partition {partition.number} generator {number} "
                        f"reads kernel word {generator.carrier * TAPS + generator.tap} before it was written")
                product_i, product_q = pulse_product(generator.coef[0], generator.coef[1], word)
                if sums is None:
                    sums = self.product_sum.setdefault(t, [[0, 0] for _ in range(ANTENNAS)])
                total = sums[first + lane]
                total[0] += product_i
                total[1] += product_q
                generator.tap += 1
            # a sample in the timeout cycle still gets its tap
            if generator.state == ACTIVE:
                if generator.tap == TAPS or cycle == generator.start_cycle + PULSE_TIMEOUT - 1:
                    if generator.tap < TAPS:
                        self.statistics["timeouts"] += 1
                    generator.state = FREE
                    ended += 1
        if ended:
            self.releases[cycle + 3] = self.releases.get(cycle + 3, 0) + ended

        # kernel word in every copy
        if partition.kernel_busy and all(g.pending is None for g in generators):
            partition.kernel_busy = False
            self._at(cycle + DONE_COUNT_DELAY, self._kernel_done)

        # read-port indices
        for lane in range(ANTENNAS_PER_PARTITION):
            if read_valid[lane]:
                partition.read_index[lane] = (partition.read_index[lane] + 1) % INDEX_MODULUS

        # subtract, saturate and clip at stage 63
        t = cycle - SUBTRACT_STAGE
        if t >= alive_from:
            flags = self.sample_valid[t]
            row_i = self.sample_i[t]
            row_q = self.sample_q[t]
            sums = self.product_sum.get(t)
            out_i = self.output_i.setdefault(t, [0] * ANTENNAS)
            out_q = self.output_q.setdefault(t, [0] * ANTENNAS)
            clipped = self.output_clipped.setdefault(t, [False] * ANTENNAS)
            for antenna in range(first, first + ANTENNAS_PER_PARTITION):
                if not flags[antenna]:
                    continue
                y_i = row_i[antenna]
                y_q = row_q[antenna]
                if sums is not None:
                    y_i = sat16(y_i - sums[antenna][0])
                    y_q = sat16(y_q - sums[antenna][1])
                    if y_i != row_i[antenna] - sums[antenna][0] or y_q != row_q[antenna] - sums[antenna][1]:
                        self.statistics["saturated"] += 1
                out_i[antenna], out_q[antenna], clipped[antenna] = hard_clip(
                    y_i, y_q, partition.clip_en, partition.clip_threshold)

        # clipped samples at stage 70
        t = cycle - CLIP_STAGE
        if t >= alive_from:
            flags = self.sample_valid[t]
            clipped = self.output_clipped[t]
            for antenna in range(first, first + ANTENNAS_PER_PARTITION):
                if flags[antenna] and clipped[antenna]:
                    partition.clip_count += 1
                    self.statistics["clipped"] += 1

        partition.peak_count &= 0xFFFFFFFF
        partition.clip_count &= 0xFFFFFFFF

    # peak arbiter

    def _arbiter_cycle(self, cycle):
        requests = self.arbiter_requests.pop(cycle, [])
        if requests:
            rotation = self.rotation
            requests.sort(key=lambda request: (-request[1], (request[0] - rotation) % PARTITIONS))
            self.rank_registers[cycle + 1] = [number for number, _ in requests[:2]]

        ranked = self.rank_registers.pop(cycle, [])
        avail = max(0, self.budget - self.active_count)
        granted = min(avail, len(ranked), 2)
        if granted:
            self.grant_arrivals[cycle + 3] = set(ranked[:granted])
        released = self.releases.pop(cycle, 0)
        self.active_count += granted - released
        if self.active_count < 0:
            raise RuntimeError(f"cycle {cycle}: active-pulse count below zero")
        self.rotation = (self.rotation + 1) % PARTITIONS

    # history

    def _retire(self, cycle):
        old = cycle - LATENCY - 1
        for table in (self.product_sum, self.output_i, self.output_q, self.output_clipped):
            table.pop(old, None)
        self.grant_arrivals.pop(cycle, None)
