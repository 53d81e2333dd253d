import functools
import math
from collections import deque

# SIZES AND CODES

GRID_X = 64
GRID_Y = 32
GRID_SAMPLES = GRID_X * GRID_Y
WINDOW_SAMPLES = 512
TARGETS = 4
MOTION_REGISTERS = 5
DEFAULT_POINTS = 32
ID_BASE = 0x15A2_0000
MASK32 = 0xFFFF_FFFF

KIND_DESCRIPTOR = 1
KIND_GRID = 2
KIND_MOTION = 3
KIND_READ = 4

REPLY_DATA = 0x8
REPLY_ERROR = 0xE

ERROR_KIND = 1
ERROR_SHORT = 2
ERROR_LONG = 3
ERROR_RANGE = 4

REGISTER_ID = 0
REGISTER_STATUS = 1
REGISTER_PULSE_COUNT = 2
REGISTER_ERROR_COUNT = 3
REGISTER_TARGET_ENABLE = 4

CONTROL = 0
ASPECT = 1
RANGE = 2
RANGE_RATE = 3
PHASE = 4

OP_WORD = 0
OP_CORE_RESET = 1
OP_LINK_RESET = 2
OP_IDLE = 3
OP_HOLD_REPLY = 4
OP_WAIT_ECHOES = 5
OP_WAIT_REPLIES = 6
OP_AT_READY = 7
OP_RESET_IN_PULSE = 8
OP_END = 15


class GeneratorError(Exception):
    """A script whose outcome the specification leaves open."""


# ARITHMETIC

def clamp(value, low, high):
    return max(low, min(high, value))


def sat16(value):
    return clamp(value, -32768, 32767)


def sat32(value):
    return clamp(value, -(1 << 31), (1 << 31) - 1)


def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def pack_sample(sample):
    real, imag = sample
    return ((real & 0xFFFF) << 16) | (imag & 0xFFFF)


def unpack_sample(word):
    return signed(word >> 16, 16), signed(word, 16)


def cmul(a, b):
    real = (a[0] * b[0] - a[1] * b[1] + 16384) >> 15
    imag = (a[0] * b[1] + a[1] * b[0] + 16384) >> 15
    return sat16(real), sat16(imag)


def lerp(a, b, weight):
    return a + ((weight * (b - a) + 16384) >> 15)


def half(value):
    return sat16((value + 1) >> 1)


def bit_reverse(value, bits):
    result = 0
    for _ in range(bits):
        result = (result << 1) | (value & 1)
        value >>= 1
    return result


# CORDIC

CORDIC_STEPS = (131072, 77376, 40884, 20753, 10417, 5213, 2607, 1304,
                652, 326, 163, 81, 41, 20, 10, 5)
CORDIC_START = 159183
CORDIC_LIMIT = 1 << 19


def cordic(angle):
    angle &= 0xFFFF
    quadrant = ((angle + 8192) & 0xFFFF) >> 14
    residue = signed(angle - 16384 * quadrant, 16)
    x, y, z = CORDIC_START, 0, residue * 16

    for i, step in enumerate(CORDIC_STEPS):
        if z >= 0:
            x, y, z = x - (y >> i), y + (x >> i), z - step
        else:
            x, y, z = x + (y >> i), y - (x >> i), z + step
        assert all(-CORDIC_LIMIT <= v < CORDIC_LIMIT for v in (x, y, z))

    c, s = ((x, y), (-y, x), (-x, -y), (y, -x))[quadrant]
    return clamp((c + 4) >> 3, -32767, 32767), clamp((s + 4) >> 3, -32767, 32767)


# TILE BANKS

def bank_place(x, y):
    """Bank, macro, word address and word half of grid sample (x, y)."""
    return (x + y) & 1, y >> 4, ((y & 15) << 4) | (x >> 2), (x >> 1) & 1


def bank_sample(bank, macro, word, word_half):
    y = (macro << 4) | (word >> 4)
    x = ((word & 15) << 2) | (word_half << 1) | ((bank ^ y) & 1)
    return x, y


def half_mask(word_half):
    return sum(1 << (2 * j + word_half) for j in range(32))


def merge_into_word(word, sample_word, word_half):
    spread = sum(((sample_word >> j) & 1) << (2 * j + word_half) for j in range(32))
    return (word & ~half_mask(word_half)) | spread


def sample_from_word(word, word_half):
    return sum(((word >> (2 * j + word_half)) & 1) << j for j in range(32))


# PARTITION

class Target:
    def __init__(self, points=DEFAULT_POINTS):
        self.points = points
        self.coverage = set()
        self.reset()

    def reset(self):
        self.grid = [None] * GRID_SAMPLES
        self.registers = [0] * MOTION_REGISTERS

    def grid_defined(self):
        return None not in self.grid

    def sample(self, x, y):
        if not (0 <= x < GRID_X and 0 <= y < GRID_Y):
            self.coverage.add(edge_name(x, y))
            return 0, 0
        value = self.grid[y * GRID_X + x]
        if value is None:
            raise GeneratorError("enabled target reads an undefined grid sample (%d, %d)" % (x, y))
        return value

    def enabled(self):
        control = self.registers[CONTROL]
        if control is None:
            raise GeneratorError("pulse with an undefined CONTROL register")
        return bool(control & 1)

    def pulse(self):
        """Line and line_delay of one pulse, then the motion advance."""
        enabled = self.enabled()
        if enabled and None in self.registers:
            raise GeneratorError("enabled target with an undefined motion register")
        if enabled and not self.grid_defined():
            raise GeneratorError("enabled target with an undefined grid")

        range_word = self.registers[RANGE]
        delay = None if range_word is None else clamp(signed(range_word, 32) >> 8, -1024, 1023)
        if enabled:
            line = self.line()
        else:
            line = [(0, 0)] * self.points

        self.advance()
        return line, delay

    def line(self):
        aspect = self.registers[ASPECT] & 0xFFFF
        fraction = self.registers[RANGE] & 0xFF
        phase = self.registers[PHASE] & 0xFFFF
        ca, sa = cordic(aspect)
        phasor = cordic(phase + 128 * fraction)
        step = cordic(-(256 // self.points) * fraction)

        line = []
        for k in range(self.points):
            t = k - self.points // 2
            xt = 32 * 32768 + t * ca
            yt = 16 * 32768 + t * sa
            ix, fx = xt >> 15, xt & 32767
            iy, fy = yt >> 15, yt & 32767

            s00 = self.sample(ix, iy)
            s10 = self.sample(ix + 1, iy)
            s01 = self.sample(ix, iy + 1)
            s11 = self.sample(ix + 1, iy + 1)
            value = tuple(lerp(lerp(s00[c], s10[c], fx), lerp(s01[c], s11[c], fx), fy)
                          for c in (0, 1))
            assert all(-32768 <= v <= 32767 for v in value)

            line.append(cmul(value, phasor))
            phasor = cmul(phasor, step)
        return line

    def advance(self):
        aspect, range_word, rate, phase = (self.registers[r] for r in (ASPECT, RANGE, RANGE_RATE, PHASE))
        if aspect is not None:
            self.registers[ASPECT] = (aspect & 0xFFFF0000) | ((aspect + (aspect >> 16)) & 0xFFFF)
        if phase is not None:
            self.registers[PHASE] = (phase & 0xFFFF0000) | ((phase + (phase >> 16)) & 0xFFFF)
        if range_word is None or rate is None:
            self.registers[RANGE] = None
        else:
            self.registers[RANGE] = sat32(signed(range_word, 32) + signed(rate, 32)) & MASK32


def edge_name(x, y):
    if x < 0:
        return "left"
    if x >= GRID_X:
        return "right"
    return "bottom" if y < 0 else "top"


# TOP DATAPATH

TWIDDLE_ORDER = (0, 2, 1, 3)


@functools.lru_cache(maxsize=None)
def twiddle(length, exponent):
    angle = 2.0 * math.pi * exponent / length
    return (math.floor(32767 * math.cos(angle) + 0.5), math.floor(32767 * math.sin(angle) + 0.5))


def butterfly(values, i, j):
    a, b = values[i], values[j]
    values[i] = (half(a[0] + b[0]), half(a[1] + b[1]))
    values[j] = (half(a[0] - b[0]), half(a[1] - b[1]))


def ifft(line):
    """Flow graph of the radix-2^2 delay-feedback IFFT, in output (bit-reversed) order."""
    points = len(line)
    values = list(line)
    length = points
    while length >= 4:
        quarter = length // 4
        for base in range(0, points, length):
            for j in range(2 * quarter):
                butterfly(values, base + j, base + j + 2 * quarter)
            for j in range(3 * quarter, length):
                real, imag = values[base + j]
                values[base + j] = (sat16(-imag), real)
            for start in (base, base + 2 * quarter):
                for j in range(quarter):
                    butterfly(values, start + j, start + j + quarter)
            if length > 4:
                for q in range(4):
                    for r in range(quarter):
                        index = base + q * quarter + r
                        values[index] = cmul(values[index], twiddle(length, r * TWIDDLE_ORDER[q]))
        length //= 4

    if length == 2:
        for m in range(points // 2):
            butterfly(values, 2 * m, 2 * m + 1)
    return values


def range_profile(line):
    """Profile by bin n, odd bins negated."""
    points = len(line)
    bits = points.bit_length() - 1
    output = ifft(line)
    profile = [None] * points
    for p, value in enumerate(output):
        n = bit_reverse(p, bits)
        profile[n] = (sat16(-value[0]), sat16(-value[1])) if n & 1 else value
    return profile


def accumulate(window, profile, delay):
    for n, value in enumerate(profile):
        address = delay + n
        if 0 <= address < WINDOW_SAMPLES:
            old = window[address]
            window[address] = (sat16(old[0] + value[0]), sat16(old[1] + value[1]))


# TIMELINE

LINK_NS = 16.0
CORE_NS = 8.51
CROSSING_CYCLES = 4
PULSE_SPACING = 512
ECHO_START = 1024
ECHO_END = 1536
ZERO_CYCLES = 520
GATHER_CYCLES = 260
CFG_CREDITS = 8
REPLY_ENTRIES = 4
LINK_FIFO_ESTIMATE = 4
MARGIN_NS = 30 * LINK_NS


class Timeline:
    """Estimated times of the link driver and the intake.

    Only used to keep a script deterministic: reset placement, STATUS
    values and the idle rule of timed descriptors. Times are in ns from
    the release of the testbench's first reset.
    """

    def __init__(self, stall=False):
        self.stall = stall
        self.now = 0.0
        self.link_ready = 4 * LINK_NS
        self.last_transfer = 0.0
        self.intake_free = 0.0
        self.zero_done = ZERO_CYCLES * CORE_NS
        self.last_take = None
        self.processed = deque(maxlen=LINK_FIFO_ESTIMATE)
        self.cfg_words = [0] * TARGETS
        self.holds = []
        self.replies = []             # per entry: [produced, serializer take, delivered]
        self.reply_free = 0.0
        self.busy = []                # per pulse: [take, end of busy]
        self.echo_takes = []          # take of every expected echo

    # link driver
    def transfer(self, idle):
        time = max(self.now + idle * LINK_NS, self.link_ready)
        if len(self.processed) == LINK_FIFO_ESTIMATE:
            time = max(time, self.processed[0])
        time += LINK_NS
        self.now = self.last_transfer = time
        return time

    def gap_cycles(self, previous):
        return (self.now - previous) / LINK_NS

    # intake
    def process(self, role, target=None):
        time = max(self.now + CROSSING_CYCLES * CORE_NS, self.intake_free + CORE_NS)
        if role in ("header", "descriptor"):
            time = self.reply_space(time)
        if role == "descriptor":
            if self.last_take is not None:
                time = max(time, self.last_take + PULSE_SPACING * CORE_NS)
            time = max(time, self.zero_done)
            self.last_take = time
            self.cfg_words = [0] * TARGETS
            self.busy.append([time, time + (ECHO_END + 4) * CORE_NS])
            self.echo_takes.append(time)
        if role == "cfg":
            self.cfg_words[target] += 1
            if self.cfg_words[target] > CFG_CREDITS and self.last_take is not None:
                time = max(time, self.last_take + GATHER_CYCLES * CORE_NS)
        self.intake_free = time
        self.processed.append(time)
        return time

    def reply_space(self, time):
        while True:
            waiting = [entry[1] for entry in self.replies if entry[0] <= time < entry[1]]
            if len(waiting) < REPLY_ENTRIES:
                return time
            time = min(waiting)

    def hold_end(self, time):
        moved = True
        while moved:
            moved = False
            for start, end in self.holds:
                if start <= time < end:
                    time, moved = end, True
        return time

    def reply(self, produced):
        take = max(produced + 3 * LINK_NS, self.reply_free)
        first = self.hold_end(take)
        second = self.hold_end(first + LINK_NS)
        delivered = second + LINK_NS
        self.reply_free = delivered
        self.replies.append([produced, take, delivered])

    def hold(self, cycles):
        self.holds.append((self.now, self.now + cycles * LINK_NS))

    def held_through(self, start, end):
        return any(s <= start and end < e for s, e in self.holds)

    # sync points
    def idle(self, cycles):
        self.now += cycles * LINK_NS

    def wait_echo(self, index):
        take = self.echo_takes[index]
        self.now = max(self.now, take + (ECHO_END + 8) * CORE_NS)

    def wait_reply(self, entry):
        self.now = max(self.now, self.replies[entry][2] + LINK_NS)

    # resets
    def core_reset(self, cycles):
        start = self.now
        release = start + cycles * CORE_NS
        for pulse in self.busy:
            pulse[1] = min(pulse[1], start)
        self.now = release
        self.link_ready = release + 3 * CORE_NS + 3 * LINK_NS
        self.intake_free = release + 3 * CORE_NS
        self.zero_done = release + ZERO_CYCLES * CORE_NS
        self.last_take = None
        self.processed.clear()
        self.cfg_words = [0] * TARGETS

    def link_reset(self, cycles):
        start = self.now
        release = start + cycles * LINK_NS
        self.now = release
        self.link_ready = release + 3 * LINK_NS + 3 * CORE_NS
        self.intake_free = max(self.intake_free, release + 3 * CORE_NS)
        self.processed.clear()
        self.reply_free = release

    def cancel_replies(self, keep):
        del self.replies[keep:]
        if self.replies:
            self.reply_free = max(self.reply_free, self.replies[-1][2])

    # STATUS
    def status(self, time):
        edges = [self.zero_done]
        for take, end in self.busy:
            edges += [take, end]
        late = float("inf") if self.stall else 200 * CORE_NS
        for edge in edges:
            if time - 100 * CORE_NS <= edge <= time + 100 * CORE_NS + late:
                raise GeneratorError("STATUS read too close to a change of state")
        ready = time >= self.zero_done
        busy = any(take <= time < end for take, end in self.busy)
        return int(ready) | (int(busy) << 1)


# ENGINE

class EchoModel:
    """Transaction-level model of isar_echo: link words and events in, echoes and replies out."""

    def __init__(self, points=DEFAULT_POINTS, stall=False):
        if points not in (32, 64):
            raise ValueError("LINE_POINTS must be 32 or 64")
        self.points = points
        self.targets = [Target(points) for _ in range(TARGETS)]
        self.timeline = Timeline(stall)
        self.echoes = []
        self.replies = []
        self.pulse_info = []
        self.echoes_awaited = 0
        self.replies_awaited = 0
        self.inside_packet = False
        self.link_dropping = False
        self.previous_transfer = 0.0
        self.descriptor_take = None
        self.clear_core()

    def clear_core(self):
        for target in self.targets:
            target.reset()
        self.pulse_count = 0
        self.error_count = 0
        self.enable_bits = [0] * TARGETS
        self.clear_intake()

    def clear_intake(self):
        self.state = "header"
        self.header = 0
        self.cut = None
        self.packet_done = 0.0

    def finish(self, time):
        self.packet_done = time

    # link words
    def word(self, data, last, idle=0, timed=False):
        data &= MASK32
        previous = self.previous_transfer
        self.timeline.transfer(idle)
        self.previous_transfer = self.timeline.now
        self.inside_packet = not last
        self.descriptor_take = None

        if self.link_dropping:
            if timed:
                raise GeneratorError("timed descriptor dropped after a core reset")
            self.link_dropping = not last
            return
        if timed:
            self.check_timed(data, last, previous)
        self.intake(data, bool(last))

    def check_timed(self, data, last, previous):
        if data >> 28 != KIND_DESCRIPTOR or data & 0xFFF or not last or self.state != "header":
            raise GeneratorError("timed word is not a well-formed descriptor")
        line = self.timeline
        if line.gap_cycles(previous) < 401:
            raise GeneratorError("timed descriptor less than 400 idle link cycles after a word")
        if line.last_take is not None and line.now - line.last_take < 720 * CORE_NS:
            raise GeneratorError("timed descriptor less than 700 cycles after the previous one")
        if line.now < line.zero_done + 20 * CORE_NS or line.now < line.intake_free + MARGIN_NS:
            raise GeneratorError("timed descriptor while the engine is not idle")
        if line.stall and len(self.replies) > self.replies_awaited:
            raise GeneratorError("timed descriptor behind unawaited replies in a stall run")
        if sum(1 for entry in line.replies if entry[1] > line.now) >= REPLY_ENTRIES:
            raise GeneratorError("timed descriptor while the reply FIFO is full")

    def intake(self, data, last):
        handler = getattr(self, "on_" + self.state)
        handler(data, last)

    def on_drop(self, data, last):
        time = self.timeline.process("word")
        if last:
            self.state = "header"
            self.finish(time)

    def on_header(self, data, last):
        self.header = data
        self.cut = None
        kind = data >> 28
        self.tag = (data >> 20) & 0xFF
        self.target = (data >> 18) & 3
        self.length = data & 0xFFF

        if kind == KIND_DESCRIPTOR and self.length == 0 and last:
            time = self.timeline.process("descriptor")
            self.take_pulse(time)
            return
        time = self.timeline.process("header")

        # header checks in order: kind, length, link_last
        if kind not in (KIND_DESCRIPTOR, KIND_GRID, KIND_MOTION, KIND_READ):
            self.error(ERROR_KIND, last, time)
        elif kind == KIND_DESCRIPTOR:
            self.error(ERROR_RANGE if self.length else ERROR_LONG, last, time)
        elif kind == KIND_READ and self.length != 1:
            self.error(ERROR_RANGE, last, time)
        elif kind in (KIND_GRID, KIND_MOTION) and self.length < 2:
            self.error(ERROR_RANGE, last, time)
        elif last:
            self.error(ERROR_SHORT, last, time)
        else:
            self.kind = kind
            self.remaining = self.length
            self.state = {KIND_GRID: "grid_start", KIND_MOTION: "motion_first", KIND_READ: "read_address"}[kind]

    def on_grid_start(self, data, last):
        time = self.timeline.process("word")
        self.remaining -= 1
        self.index = data & 0x7FF
        # range before link_last
        if self.index + self.remaining > GRID_SAMPLES:
            self.error(ERROR_RANGE, last, time)
        elif last:
            self.error(ERROR_SHORT, last, time)
        else:
            self.cut = (self.target, "grid", [])
            self.state = "grid_data"

    def on_motion_first(self, data, last):
        time = self.timeline.process("word")
        self.remaining -= 1
        self.index = data & 7
        # range before link_last
        if self.index + self.remaining > MOTION_REGISTERS:
            self.error(ERROR_RANGE, last, time)
        elif last:
            self.error(ERROR_SHORT, last, time)
        else:
            self.cut = (self.target, "motion", [])
            self.state = "motion_data"

    def on_grid_data(self, data, last):
        self.payload(data, last, self.write_sample)

    def on_motion_data(self, data, last):
        self.payload(data, last, self.write_register)

    def payload(self, data, last, write):
        # The intake forwards every payload word before it compares link_last with the
        # length, so the word that ends a short packet and the last stated word of a long
        # one are written too. Range was settled at word 1, so only one fault is possible here.
        time = self.timeline.process("cfg", self.target)
        write(data)
        self.cut[2].append(self.index)
        self.index += 1
        self.remaining -= 1
        if last and self.remaining:
            self.error(ERROR_SHORT, last, time)
        elif not last and not self.remaining:
            self.error(ERROR_LONG, last, time)
        elif last:
            self.state = "header"
            self.cut = None
            self.finish(time)

    def write_sample(self, data):
        self.targets[self.target].grid[self.index] = unpack_sample(data)

    def write_register(self, data):
        self.targets[self.target].registers[self.index] = data
        if self.index == CONTROL:
            self.enable_bits[self.target] = data & 1

    def on_read_address(self, data, last):
        time = self.timeline.process("word")
        address = data & 0xFF
        # range before link_last
        if address > REGISTER_TARGET_ENABLE:
            self.error(ERROR_RANGE, last, time)
        elif not last:
            self.error(ERROR_LONG, last, time)
        else:
            self.reply(REPLY_DATA, 0, self.read_register(address, time), time)
            self.state = "header"
            self.finish(time)

    def read_register(self, address, time):
        if address == REGISTER_ID:
            return ID_BASE + self.points
        if address == REGISTER_STATUS:
            return self.timeline.status(time)
        if address == REGISTER_PULSE_COUNT:
            return self.pulse_count
        if address == REGISTER_ERROR_COUNT:
            return self.error_count
        if None in self.enable_bits:
            raise GeneratorError("TARGET_ENABLE read after a cut CONTROL write")
        return sum(bit << i for i, bit in enumerate(self.enable_bits))

    def error(self, code, last, time):
        self.error_count = (self.error_count + 1) & MASK32
        self.reply(REPLY_ERROR, code, self.header, time)
        self.state = "header" if last else "drop"
        self.cut = None
        if last:
            self.finish(time)

    def reply(self, kind, code, data, time):
        self.replies.append((0, (kind << 28) | (self.tag << 20) | code))
        self.replies.append((1, data & MASK32))
        self.timeline.reply(time)

    # pulses
    def take_pulse(self, time):
        self.pulse_count = (self.pulse_count + 1) & MASK32
        window = [(0, 0)] * WINDOW_SAMPLES
        info = []
        for target in self.targets:
            enabled = target.enabled()
            line, delay = target.pulse()
            if enabled:
                accumulate(window, range_profile(line), delay)
            info.append((enabled, delay))
        self.echoes.append([pack_sample(sample) for sample in window])
        self.pulse_info.append(info)
        self.descriptor_take = time
        self.finish(time)

    # events
    def core_reset(self, cycles):
        line = self.timeline
        start = line.now

        # Echoes not yet awaited are cancelled, so none of them may have started.
        for take in line.echo_takes[self.echoes_awaited:]:
            if take + ECHO_START * CORE_NS < start + 100 * CORE_NS:
                raise GeneratorError("core reset near an echo that is not awaited")
        del self.echoes[self.echoes_awaited:]
        del self.pulse_info[self.echoes_awaited:]
        del line.echo_takes[self.echoes_awaited:]

        # serializer entry kept, reply FIFO entries lost
        awaited_entries = self.replies_awaited // 2
        pending = line.replies[awaited_entries:]
        for entry in pending:
            if entry[0] > start - MARGIN_NS:
                raise GeneratorError("core reset too close to a reply")
        if len(pending) > 1 and not line.held_through(pending[0][0], start + MARGIN_NS):
            raise GeneratorError("core reset with several replies that reply_ready does not hold")
        keep = min(len(self.replies), 2 * (awaited_entries + 1))
        del self.replies[keep:]
        line.cancel_replies(keep // 2)

        line.core_reset(cycles)
        self.link_dropping = self.inside_packet
        self.clear_core()

    def reset_in_pulse(self, cycles, cycle):
        # The testbench counts the cycle from the echo_mark of the descriptor just sent.
        if self.descriptor_take is None:
            raise GeneratorError("reset in a pulse that does not follow its descriptor")
        if cycle < 3:
            raise GeneratorError("reset in a pulse before its cycle 3")
        line = self.timeline
        line.now = max(line.now, self.descriptor_take + cycle * CORE_NS)
        self.descriptor_take = None
        self.core_reset(cycles)

    def link_reset(self, cycles):
        line = self.timeline
        start = line.now
        if self.packet_done > start - MARGIN_NS:
            raise GeneratorError("link reset too close to the end of a packet")

        if self.replies_awaited & 1:
            raise GeneratorError("link reset between the two words of a reply")
        for entry in line.replies[self.replies_awaited // 2:]:
            if not line.held_through(entry[0], start + MARGIN_NS):
                raise GeneratorError("link reset with a reply that reply_ready does not hold")
        del self.replies[self.replies_awaited:]
        line.cancel_replies(self.replies_awaited // 2)

        # cut packet contents undefined
        if self.cut is not None:
            target, kind, indices = self.cut
            for index in indices:
                if kind == "grid":
                    self.targets[target].grid[index] = None
                else:
                    self.targets[target].registers[index] = None
                    if index == CONTROL:
                        self.enable_bits[target] = None

        line.link_reset(cycles)
        self.clear_intake()
        self.inside_packet = False
        self.link_dropping = False

    def idle(self, cycles):
        self.timeline.idle(cycles)

    def hold_replies(self, cycles):
        self.timeline.hold(cycles)

    def wait_echoes(self, count):
        if count > len(self.echoes):
            raise GeneratorError("wait for more echoes than expected")
        if count:
            self.timeline.wait_echo(count - 1)
        self.echoes_awaited = max(self.echoes_awaited, count)

    def wait_replies(self, count):
        if count > len(self.replies):
            raise GeneratorError("wait for more reply words than expected")
        if count:
            self.timeline.wait_reply((count - 1) // 2)
        self.replies_awaited = max(self.replies_awaited, count)

    def status_known(self):
        """STATUS value a read sent now would return, or None where timing decides it."""
        time = self.timeline.now + 3 * LINK_NS + CROSSING_CYCLES * CORE_NS
        try:
            return self.timeline.status(max(time, self.timeline.intake_free))
        except GeneratorError:
            return None

    # scripts
    def run(self, entries):
        for entry in entries:
            op, arg, timed, last, data = split_entry(entry)
            if op == OP_WORD:
                self.word(data, last, arg, timed)
            elif op == OP_CORE_RESET:
                self.core_reset(arg)
            elif op == OP_LINK_RESET:
                self.link_reset(arg)
            elif op == OP_IDLE:
                self.idle(arg)
            elif op == OP_HOLD_REPLY:
                self.hold_replies(arg)
            elif op == OP_WAIT_ECHOES:
                self.wait_echoes(data)
            elif op == OP_WAIT_REPLIES:
                self.wait_replies(data)
            elif op == OP_AT_READY:
                pass
            elif op == OP_RESET_IN_PULSE:
                self.reset_in_pulse(arg, data)
            elif op == OP_END:
                break
            else:
                raise ValueError("unknown script op %d" % op)
        return self.echoes, self.replies


# SCRIPT ENTRIES

def script_entry(op, arg=0, data=0, last=0, timed=0):
    assert 0 <= arg < 1 << 16 and 0 <= data <= MASK32
    return (op << 60) | (arg << 44) | (int(timed) << 40) | (int(last) << 32) | data


def split_entry(entry):
    return entry >> 60, (entry >> 44) & 0xFFFF, (entry >> 40) & 1, (entry >> 32) & 1, entry & MASK32


def header(kind, tag=0, target=0, length=0):
    return (kind << 28) | ((tag & 0xFF) << 20) | ((target & 3) << 18) | (length & 0xFFF)


def read_hex(path):
    values = []
    with open(path) as handle:
        for text in handle:
            text = text.split("//")[0].strip()
            if text:
                values.append(int(text, 16))
    return values
