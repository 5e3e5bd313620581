"""Gislaved-BTF reference model"""

import math

BUCKETS = 1280
MASK32 = 0xFFFFFFFF
QUARTER = 1 << 30

IDLE = 0
ARMED = 1
SETTLE = 2
DWELL = 3
DRAIN = 4

MODE_NONE = 0
MODE_WRITE = 1
MODE_ADD = 2

FLAG_SHORT = 1
FLAG_LONG = 2
FLAG_DRIFT = 4
FLAG_ABORTED = 8

# Flags that the packet header carries
HEADER_FLAGS = FLAG_SHORT | FLAG_LONG | FLAG_DRIFT

DEFAULT_COEFFS = (4, 8, 4, -31752, 15385)

# Register offsets
CTRL = 0x00
STATUS = 0x04
START_INC = 0x08
STEP_INC = 0x0C
NUM_STEPS = 0x10
DWELL_REG = 0x14
SETTLE_REG = 0x18
AMPLITUDE = 0x1C
B0 = 0x20
B1 = 0x24
B2 = 0x28
A1 = 0x2C
A2 = 0x30
ERRORS = 0x34
STEP = 0x38
ID = 0x3C
REVISION = 0x40

OKAY = 0
SLVERR = 2


class Ambiguous(Exception):
    """Raised when the stimulus falls in a window that the specification leaves free."""


def unmapped_from(revision):
    """First unmapped offset: REVISION at 0x40 exists from revision A1 on."""
    return REVISION + 4 if revision else REVISION


def slots_for(lanes):
    return -(-BUCKETS // lanes)


def signed(value, bits):
    value &= (1 << bits) - 1
    if value >> (bits - 1):
        value -= 1 << bits
    return value


def saturate(value, bits):
    high = (1 << (bits - 1)) - 1
    low = -(1 << (bits - 1))
    return min(max(value, low), high)


def sat16(value):
    return saturate(value, 16)


def sat24(value):
    return saturate(value, 24)


# Quarter-wave table
SINE_TABLE = [round(32767 * math.sin(math.pi * i / 128)) for i in range(64)] + [32767]


def sine(phase):
    quadrant = (phase >> 30) & 3
    fraction = phase & (QUARTER - 1)
    if quadrant in (1, 3):
        fraction ^= QUARTER - 1
    index = fraction >> 24
    remainder = (fraction >> 8) & 0xFFFF
    step = SINE_TABLE[index + 1] - SINE_TABLE[index]
    value = SINE_TABLE[index] + ((step * remainder + (1 << 15)) >> 16)
    return value if quadrant < 2 else -value


def cosine(phase):
    return sine((phase + QUARTER) & MASK32)


def excitation(amplitude, phase):
    return sat16((amplitude * sine(phase) + (1 << 14)) >> 15)


def product(sample, trig):
    return (sample * trig + (1 << 7)) >> 8


def beat_buckets(slot, lanes):
    """Buckets that the beat at this slot carries (the phase advance in units of f)."""
    slots = slots_for(lanes)
    if slot == slots - 1:
        return BUCKETS - lanes * (slots - 1)
    return lanes


def step_increment(start, step, index):
    return (start + signed(step, 32) * index) & MASK32


class DriftFilter:
    """Turn-mean low-pass recursion in Q16.8 with Q2.14 coefficients."""

    def __init__(self, coeffs=DEFAULT_COEFFS):
        self.coeffs = tuple(coeffs)
        self.x1 = 0
        self.x2 = 0
        self.state1 = 0
        self.state2 = 0
        self.y = 0

    @staticmethod
    def mean(total):
        return (total + 640) // BUCKETS

    def update(self, total):
        b0, b1, b2, a1, a2 = self.coeffs
        x = self.mean(total)
        acc = 256 * (b0 * x + b1 * self.x1 + b2 * self.x2) - a1 * self.state1 - a2 * self.state2
        raw = (acc + (1 << 13)) >> 14
        state = sat24(raw)
        self.x2 = self.x1
        self.x1 = x
        self.state2 = self.state1
        self.state1 = state
        self.y = sat16((state + 128) >> 8)
        return state != raw


class Config:
    """Register-file snapshot taken at start."""

    def __init__(self, regs):
        self.start_inc = regs[START_INC]
        self.step_inc = regs[STEP_INC]
        self.num_steps = regs[NUM_STEPS]
        self.dwell = regs[DWELL_REG]
        self.settle = regs[SETTLE_REG]
        self.amplitude = signed(regs[AMPLITUDE], 16)
        self.coeffs = tuple(signed(regs[offset], 16) for offset in (B0, B1, B2, A1, A2))


REGISTER_RESET = {
    START_INC: 0,
    STEP_INC: 0,
    NUM_STEPS: 1,
    DWELL_REG: 1,
    SETTLE_REG: 0,
    AMPLITUDE: 0,
    B0: 0x0004,
    B1: 0x0008,
    B2: 0x0004,
    A1: 0x83F8,
    A2: 0x3C19,
}

REGISTER_MASK = {
    START_INC: MASK32,
    STEP_INC: MASK32,
    NUM_STEPS: 0x1FFF,
    DWELL_REG: 0x1FF,
    SETTLE_REG: 0xFF,
    AMPLITUDE: 0xFFFF,
    B0: 0xFFFF,
    B1: 0xFFFF,
    B2: 0xFFFF,
    A1: 0xFFFF,
    A2: 0xFFFF,
}

REGISTER_RANGE = {
    NUM_STEPS: (1, 4096),
    DWELL_REG: (1, 256),
    SETTLE_REG: (0, 255),
}


def merge_strobes(old, data, strobe):
    value = old
    for byte in range(4):
        if strobe >> byte & 1:
            value &= ~(0xFF << (8 * byte))
            value |= data & (0xFF << (8 * byte))
    return value & MASK32


class BusOp:
    """One AXI4-Lite transfer with the master's own delays, in bus cycles."""

    def __init__(self, issue, address, data=0, strobe=0xF, write=True,
                 address_delay=0, data_delay=0, response_delay=1, note=""):
        self.issue = issue
        self.address = address
        self.data = data & MASK32
        self.strobe = strobe
        self.write = write
        self.address_delay = address_delay
        self.data_delay = data_delay
        self.response_delay = response_delay
        self.note = note
        self.start = None
        self.take = None
        self.done = None
        self.cut = False
        self.taken = True
        self.tolerant = False
        self.response = OKAY
        self.alternate = None
        self.read_data = 0
        self.read_mask = MASK32
        self.optional = not write
        self.dropped = None


def schedule_op(op, start):
    """Exact handshake lines of one transfer once the master starts it at an even line."""
    op.start = start
    if op.write:
        op.take = start + 2 * max(op.address_delay, op.data_delay)
    else:
        op.take = start + 2 * op.address_delay
    op.done = max(op.take + 4, op.take + 2 + 2 * op.response_delay)


class Packet:
    def __init__(self, hop, step, beats, defined, lanes):
        self.hop = hop
        self.step = step
        self.beats = beats
        self.defined = defined
        self.lanes = lanes
        self.first = None
        self.last_min = None
        self.last_max = None
        self.cut = False
        self.ready_held = False


class Timeline:
    """A register value seen by the bus, with the window in which each change may land."""

    def __init__(self, value):
        self.initial = value
        self.records = []
        self.value = value

    def change(self, low, high, value):
        if value != self.value:
            self.records.append((low, high, value))
            self.value = value

    def possible(self, low, high):
        value = self.initial
        values = []
        for record_low, record_high, record_value in self.records:
            if record_high < low:
                value = record_value
            elif record_low <= high:
                if not values:
                    values.append(value)
                value = record_value
                values.append(value)
        if not values:
            values.append(value)
        unique = []
        for item in values:
            if item not in unique:
                unique.append(item)
        return unique


class Stimulus:
    """Port inputs per clk cycle (line) and the bus transfers."""

    def __init__(self, lanes=4):
        self.lanes = lanes
        self.rst_n = []
        self.aresetn = []
        self.valid = []
        self.turn = []
        self.ready = []
        self.data = []
        self.writes = []
        self.reads = []

    @property
    def lines(self):
        return len(self.valid)

    def add(self, valid=0, turn=0, samples=None, ready=1, rst_n=1, aresetn=1):
        self.valid.append(valid)
        self.turn.append(turn)
        self.data.append(tuple(samples) if samples is not None else None)
        self.ready.append(ready)
        self.rst_n.append(rst_n)
        self.aresetn.append(aresetn)


def reset_windows(levels, first_low=0):
    """(low, high) pairs: first line sampled low and first line sampled high again."""
    windows = []
    low = None
    for line, level in enumerate(levels):
        if level == 0 and low is None:
            low = line
        elif level == 1 and low is not None:
            windows.append((low, line))
            low = None
    if low is not None:
        windows.append((low, len(levels) + 1000))
    return windows


class Block:
    """Port-level model of btf at one LANES setting and revision (0 for A0, 1 for A1)."""

    def __init__(self, stimulus, revision=0):
        self.stim = stimulus
        self.revision = revision
        self.unmapped = unmapped_from(revision)
        self.lanes = stimulus.lanes
        self.slots = slots_for(self.lanes)
        lines = stimulus.lines
        self.exc_valid = [0] * (lines + 16)
        self.exc_data = [None] * (lines + 16)
        self.core_quiet = [0] * (lines + 16)
        self.bus_unchecked = [0] * (lines + 16)
        self.taken = [0] * lines
        self.packets = []
        self.status = Timeline(0)
        self.busy_view = Timeline(0)
        self.errors_view = Timeline(0)
        self.step_view = Timeline(0)
        self.register_history = {offset: [(-1, value)] for offset, value in REGISTER_RESET.items()}
        self.core_resets = reset_windows(stimulus.rst_n)
        self.bus_resets = [(low + (low & 1), high + (high & 1)) for low, high in reset_windows(stimulus.aresetn)]
        self.markers = []
        self.phase_log = []
        self.drift_log = []
        self.start_lines = []
        self.forbidden = []
        self.commands = {}
        self.idle_windows = []
        self.blind_windows = []
        self.blind_open = None
        self.regs = dict(REGISTER_RESET)
        self.pending_start = False
        self.reset_core()

    # core state
    def reset_core(self):
        self.state = IDLE
        self.drift = DriftFilter()
        self.y = 0
        self.slot = self.slots
        self.turn_open = False
        self.turn_count = 0
        self.turn_sum = 0
        self.turn_in_sweep = False
        self.long_seen = False
        self.flags = 0
        self.flags_live = False
        self.config = None
        self.step = 0
        self.never_swept = True
        self.increment = 0
        self.base = 0
        self.turns = 0
        self.dwell_done = 0
        self.mode = MODE_NONE
        self.excite = False
        self.abort_pending = False
        self.drain = None
        self.memory_i = [[None] * self.slots for _ in range(self.lanes)]
        self.memory_q = [[None] * self.slots for _ in range(self.lanes)]

    def status_value(self):
        busy = 1 if self.state != IDLE else 0
        return busy | (self.state << 4)

    def note_status(self, low, high):
        self.status.change(low, high, self.status_value())
        self.busy_view.change(low, high, self.status_value() & 1)
        self.errors_view.change(low, high, self.flags)
        known = self.state in (SETTLE, DWELL) or self.never_swept
        self.step_view.change(low, high, self.step if known else None)

    def forbid(self, low, high, reason):
        self.forbidden.append((low, high, reason))

    def in_core_reset(self, line):
        for low, high in self.core_resets:
            if low <= line <= high + 1:
                return True
        return False

    # drain link
    def drain_window(self, hop):
        """Earliest and latest line of the drn_last acceptance for a packet hopped at this line."""
        ready = self.stim.ready
        results = []
        for header in (hop + 1, hop + 32):
            count = 0
            line = header
            found = None
            while line < len(ready):
                if ready[line] and not self.in_core_reset(line):
                    count += 1
                    if count == self.slots + 1:
                        found = line
                        break
                line += 1
            results.append(found)
        return results

    def drain_done_for(self, marker):
        if self.drain is None:
            return True
        packet = self.drain
        if packet.last_max is not None and packet.last_max <= marker - 8:
            self.drain = None
            return True
        if packet.last_min is None or packet.last_min >= marker:
            return False
        raise Ambiguous("drain done window at marker line %d (drn_last between %s and %s)"
                        % (marker, packet.last_min, packet.last_max))

    def make_packet(self, line):
        config = self.config
        increment = step_increment(config.start_inc, config.step_inc, self.step)
        header = increment | (self.step << 32) | (config.dwell << 48) | (self.slots << 64)
        header |= (self.lanes << 80) | ((self.flags & HEADER_FLAGS) << 88)
        beats = [header]
        defined = [True]
        for slot in range(self.slots):
            word = 0
            known = True
            for lane in range(self.lanes):
                value_i = self.memory_i[lane][slot]
                value_q = self.memory_q[lane][slot]
                if self.lanes == 3 and lane == 2 and slot == self.slots - 1:
                    value_i = 0
                    value_q = 0
                if value_i is None or value_q is None:
                    known = False
                    continue
                word |= ((value_i & MASK32) | ((value_q & MASK32) << 32)) << (64 * lane)
            beats.append(word)
            defined.append(known)
        packet = Packet(line, self.step, beats, defined, self.lanes)
        packet.last_min, packet.last_max = self.drain_window(line)
        end = min(line + self.slots + 41, len(self.stim.ready))
        packet.ready_held = all(self.stim.ready[t] for t in range(line, end))
        self.packets.append(packet)
        self.drain = packet

    # sequencer
    def close_turn(self, line):
        if not self.turn_open:
            return
        if self.turn_in_sweep and self.turn_count < self.slots:
            self.flags |= FLAG_SHORT
        if self.turn_count >= 16:
            clamped = self.drift.update(self.turn_sum)
            self.y = self.drift.y
            self.drift_log.append((line, self.drift.y, clamped))
            if clamped and self.flags_live:
                self.flags |= FLAG_DRIFT

    def finish(self, low, high):
        self.state = IDLE
        self.config = None
        self.increment = 0
        self.base = 0
        self.note_status(low, high)
        self.idle_windows.append((low, high))
        if self.blind_open is not None:
            self.blind_windows.append((self.blind_open, high + 12))
            self.blind_open = None

    def note_abort(self):
        if self.revision:
            self.flags |= FLAG_ABORTED

    def enter_drain(self, line):
        self.state = DRAIN
        self.flags_live = False
        self.excite = False
        self.mode = MODE_NONE
        if self.drain is None:
            self.finish(line, line + 10)

    def begin_dwell(self):
        self.state = DWELL
        self.dwell_done = 0
        self.mode = MODE_WRITE

        # Slots missing from a short first dwell turn keep stale SRAM words, so every word
        # stays unknown until the step writes it.
        self.memory_i = [[None] * self.slots for _ in range(self.lanes)]
        self.memory_q = [[None] * self.slots for _ in range(self.lanes)]

    def marker(self, line):
        self.markers.append(line)
        self.close_turn(line)
        if self.state == ARMED:
            config = self.config
            self.state = SETTLE
            self.step = 0
            self.never_swept = False
            self.increment = config.start_inc
            self.base = 0
            self.flags_live = True
            self.drift.coeffs = config.coeffs
            self.turns = 0
            self.excite = True
            self.mode = MODE_NONE
            if config.settle == 0 and self.drain_done_for(line):
                self.begin_dwell()
        elif self.state in (SETTLE, DWELL) and self.abort_pending:
            self.abort_pending = False
            self.note_abort()
            self.enter_drain(line)
        elif self.state == SETTLE:
            self.turns += 1
            if self.turns >= self.config.settle and self.drain_done_for(line):
                self.begin_dwell()
        elif self.state == DWELL:
            self.dwell_done += 1
            self.mode = MODE_ADD
            if self.dwell_done == self.config.dwell:
                self.make_packet(line)
                if self.step < self.config.num_steps - 1:
                    self.step += 1
                    self.increment = step_increment(self.config.start_inc, self.config.step_inc, self.step)
                    self.state = SETTLE
                    self.turns = 0
                    self.mode = MODE_NONE
                else:
                    self.enter_drain(line)
        self.turn_open = True
        self.turn_count = 0
        self.turn_sum = 0
        self.long_seen = False
        self.turn_in_sweep = self.flags_live
        self.note_status(line, line + 16)

    def beat(self, line, marker, samples):
        if marker:
            self.marker(line)
            self.slot = 0
        elif self.slot < self.slots:
            self.slot += 1
        self.turn_count += 1
        slot = self.slot
        if slot == self.slots and not self.long_seen and self.turn_open:
            self.long_seen = True
            if self.turn_in_sweep:
                self.flags |= FLAG_LONG
                self.note_status(line, line + 12)

        carried = self.lanes
        if slot == self.slots - 1:
            carried = BUCKETS - self.lanes * (self.slots - 1)

        # excitation and phase
        phases = [0] * self.lanes
        exc = [0] * self.lanes
        if self.excite:
            for lane in range(self.lanes):
                phases[lane] = (self.base + lane * self.increment) & MASK32
                exc[lane] = excitation(self.config.amplitude, phases[lane])
            advance = beat_buckets(slot, self.lanes) if slot < self.slots else self.lanes
            self.base = (self.base + advance * self.increment) & MASK32
            self.phase_log.append((line, slot, self.step, tuple(phases)))
        self.exc_valid[line + 8] = 1
        self.exc_data[line + 8] = tuple(exc) if self.excite else None
        self.taken[line] = 1

        # turn sum
        if slot < self.slots:
            for lane in range(carried):
                self.turn_sum += samples[lane]

        # demodulator and accumulator
        if self.mode != MODE_NONE and slot < self.slots:
            for lane in range(carried):
                compensated = sat16(samples[lane] - self.y)
                value_i = product(compensated, cosine(phases[lane]))
                value_q = product(compensated, sine(phases[lane]))
                if self.mode == MODE_WRITE:
                    self.memory_i[lane][slot] = value_i
                    self.memory_q[lane][slot] = value_q
                else:
                    old_i = self.memory_i[lane][slot]
                    old_q = self.memory_q[lane][slot]
                    self.memory_i[lane][slot] = None if old_i is None else old_i + value_i
                    self.memory_q[lane][slot] = None if old_q is None else old_q + value_q

    # bus side
    def register_value(self, offset, line):
        value = None
        for take, item in self.register_history[offset]:
            if take < line:
                value = item
        return value

    def bus_write(self, op):
        line = op.take
        offset = op.address & 0xFC
        # REVISION is read-only on A1 and unmapped on A0, so both refuse the write
        if offset >= REVISION or offset in (STATUS, ERRORS, STEP, ID):
            return SLVERR
        if offset == CTRL:
            if not op.strobe & 1:
                return OKAY
            start = op.data & 1
            abort = op.data >> 1 & 1
            if start and abort:
                return SLVERR
            if start:
                return self.bus_start(op)
            if abort:
                self.commands.setdefault(line + 1, []).append(("abort", None))
                if self.state in (ARMED, SETTLE, DWELL) or self.pending_start:
                    self.forbid(line - 2, line + 14, "abort window")
            return OKAY
        merged = merge_strobes(self.regs[offset], op.data, op.strobe) & REGISTER_MASK[offset]
        if offset in REGISTER_RANGE:
            low, high = REGISTER_RANGE[offset]
            if not low <= merged <= high:
                return SLVERR
        self.regs[offset] = merged
        self.register_history[offset].append((line, merged))
        return OKAY

    def core_reset_view(self, line):
        """1 when the bus surely sees the core in reset, 0 when surely not, None in between."""
        for low, high in self.core_resets:
            if high <= line < high + 10:
                raise Ambiguous("start at line %d while the bus may still see the core in reset" % line)
            if low <= line < low + 10:
                return None
            if low + 10 <= line < high:
                return 1
        return 0

    def bus_start(self, op):
        line = op.take
        view = self.core_reset_view(line)
        busy = self.state != IDLE or self.pending_start
        for low, high in self.idle_windows:
            if low - 2 <= line <= high + 12:
                raise Ambiguous("start at line %d meets the end of busy" % line)
        if view is None:
            if not busy:
                op.alternate = OKAY
            return SLVERR
        if view == 1 or busy:
            return SLVERR
        self.pending_start = True
        self.commands.setdefault(line + 1, []).append(("start", Config(self.regs)))
        self.start_lines.append(line)
        self.forbid(line - 2, line + 14, "start window")
        self.status.change(line, line + 2, 1)
        # Busy rises at the start's own handshake edge, as a register write lands
        self.busy_view.change(line, line, 1)
        return OKAY

    def core_command(self, line, command, argument):
        if command == "abort":
            if self.state == ARMED:
                self.note_abort()
                self.finish(line - 1, line + 10)
            elif self.state in (SETTLE, DWELL):
                self.abort_pending = True
            return
        self.pending_start = False
        if self.state != IDLE:
            return
        self.config = argument
        self.state = ARMED
        self.flags = 0
        self.note_status(line - 1, line + 10)

    def run(self):
        stim = self.stim
        self.schedule_bus()
        writes = {op.take: op for op in stim.writes if op.taken}
        reset_low = {low: high for low, high in self.core_resets}
        bus_low = {low: high for low, high in self.bus_resets}
        for line in range(stim.lines):
            if line in bus_low:
                self.bus_reset(line, bus_low[line])
            op = writes.get(line)
            if op is not None:
                op.response = self.bus_write(op)
                if op.cut:
                    op.alternate = None

            if line in reset_low:
                self.core_reset(line, reset_low[line])
            in_reset = self.in_core_reset(line)
            for command, argument in self.commands.pop(line, []):
                if not in_reset:
                    self.core_command(line, command, argument)
                elif command == "start":
                    self.pending_start = False

            if self.state == DRAIN and self.drain is not None and self.drain.last_max is not None \
                    and line > self.drain.last_max:
                packet = self.drain
                self.drain = None
                self.finish(packet.last_min, packet.last_max + 10)

            if in_reset:
                continue
            if stim.valid[line]:
                self.beat(line, stim.turn[line], stim.data[line])
        self.check_forbidden()
        self.evaluate_reads()
        return self

    def core_reset(self, low, high):
        for packet in self.packets:
            if packet.cut:
                continue
            if packet.last_max is not None and packet.last_max <= low + 1:
                continue
            if packet.last_min is not None and packet.last_min <= low + 2:
                raise Ambiguous("core reset at line %d meets the end of the packet of step %d"
                                % (low, packet.step))
            packet.cut = True
        for line in range(low + 2, min(high + 10, len(self.exc_valid))):
            self.exc_valid[line] = 0
            self.exc_data[line] = None
        for line in range(low + 2, min(high + 2, len(self.core_quiet))):
            self.core_quiet[line] = 1
        self.reset_core()
        self.pending_start = False
        self.status.change(low, low + 10, 0x2)
        self.busy_view.change(low, low + 10, 0)
        self.errors_view.change(low, low + 10, 0)
        self.step_view.change(low, low + 10, 0)
        self.status.change(high, high + 10, 0)
        if self.blind_open is not None:
            self.blind_windows.append((self.blind_open, low + 10))
            self.blind_open = None

    def bus_reset(self, low, high):
        self.regs = dict(REGISTER_RESET)
        for offset, value in REGISTER_RESET.items():
            self.register_history[offset].append((low, value))
        for line in range(low, min(low + 4, len(self.bus_unchecked))):
            self.bus_unchecked[line] = 1
        if self.state != IDLE or self.pending_start:
            self.forbid(low - 2, low + 24, "bus reset abort")
        # Every start taken before the reset has reached the core by now, since a write whose
        # handshake edge falls in the reset is never taken (schedule_bus).
        self.pending_start = False
        self.commands.setdefault(low + 2, []).append(("abort", None))
        if self.state != IDLE:
            self.blind_open = low

    def schedule_bus(self):
        for ops in (self.stim.writes, self.stim.reads):
            previous = None
            for op in ops:
                start = op.issue + (op.issue & 1)
                if previous is not None:
                    start = max(start, previous + 2)
                schedule_op(op, start)
                op.taken = True
                for low, high in self.bus_resets:
                    if op.start <= low <= op.done:
                        op.cut = True
                        op.done = low

                        # The master drops its valids in the bus cycle in which it sees its reset, so a
                        # reset seen in the ready cycle leaves the handshake edge with no transfer.
                        op.taken = low > op.take + 2
                    elif low < op.start < high + 4:
                        raise Ambiguous("bus transfer at line %d inside the bus reset" % op.start)
                previous = op.done

    def evaluate_reads(self):
        for op in self.stim.reads:
            if op.cut:
                continue
            take = op.take
            offset = op.address & 0xFC
            if offset >= self.unmapped:
                op.response = SLVERR
                op.read_data = 0
                continue
            if offset in (STATUS, ERRORS, STEP):
                for low, high in self.blind_windows + ([(self.blind_open, 1 << 30)] if self.blind_open else []):
                    if low <= take <= high and op.optional:
                        op.dropped = "read of 0x%02x at line %d follows a bus reset" % (offset, take)
                    elif low <= take <= high:
                        raise Ambiguous("read of 0x%02x at line %d while the bus state follows a bus reset"
                                        % (offset, take))
            if op.dropped:
                continue
            if offset == CTRL:
                values = [0]
            elif offset == STATUS and op.read_mask == 1:
                values = self.busy_view.possible(take - 2, take + 2)
            elif offset == STATUS:
                values = self.status.possible(take - 2, take + 2)
            elif offset == ERRORS:
                values = self.errors_view.possible(take - 2, take + 2)
            elif offset == STEP:
                values = self.step_view.possible(take - 2, take + 2)
            elif offset == ID:
                values = [0x42544600 | self.lanes]
            elif offset == REVISION:
                values = [self.revision]
            else:
                # A write lands at its handshake edge, and a read returns the value
                # from before its own handshake edge
                values = [self.register_value(offset, take)]
            if len(values) > 2 or None in values:
                if op.optional:
                    op.dropped = "read of 0x%02x at line %d can return %s" % (offset, take, values)
                    continue
                raise Ambiguous("read of 0x%02x at line %d can return %s" % (offset, take, values))
            op.response = OKAY
            op.read_data = values[0]
            if len(values) == 2:
                op.alternate = values[1]

    def check_forbidden(self):
        for low, high, reason in self.forbidden:
            for line in self.markers:
                if low <= line <= high:
                    raise Ambiguous("marker at line %d in the %s (%d to %d)" % (line, reason, low, high))
