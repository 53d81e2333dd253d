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
REGISTER_LATE_COUNT = 5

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
OP_REPEAT = 9
OP_ZERO_ECHOES = 10
OP_HOST_DELAY = 11
OP_RESET_AT_LAST = 12
OP_RESET_AT_REPLY = 13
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
CROSSING_CYCLES = 5
PULSE_SPACING = 512
ECHO_START = 1024
ECHO_END = 1536
ZERO_CYCLES = 520
GATHER_CYCLES = 260
CFG_CREDITS = 8
REPLY_ENTRIES = 4
LINK_FIFO_WORDS = 16
MARGIN_NS = 30 * LINK_NS
LATE_LIMIT = 0xFFFF                 # LATE_COUNT holds here until core reset

# A reset pin asserted alone stays low for three periods of the other clock.
CORE_RESET_MIN = math.ceil(3 * LINK_NS / CORE_NS)
LINK_RESET_MIN = math.ceil(3 * CORE_NS / LINK_NS)

# ERROR BOUNDS OF THE ESTIMATES (ns)
HEAD_ZONE = 2 * CORE_NS             # either count is allowed this close to the end of a cause
FULL_SPREAD = 3 * LINK_NS           # the link side sees a pop through a synchronizer
GATHER_SPREAD = 160 * CORE_NS
ZERO_SPREAD = 12 * CORE_NS
READY_SPREAD = 2 * LINK_NS
CORE_RESET_SPREAD = 2 * CORE_NS + LINK_NS
LINK_RESET_SPREAD = 2 * LINK_NS
REPLY_EARLY = 2.5 * LINK_NS         # the serializer offers a reply 4 to 5 link edges after word 1
REPLY_LATE = 0.5 * LINK_NS
SPACE_LATE = 4 * CORE_NS            # the intake sees a free reply entry through a synchronizer
HOLD_SPREAD = LINK_NS
ECHO_WAIT_SPREAD = 10 * CORE_NS
REPLY_WAIT_SPREAD = 2 * LINK_NS
PULSE_WAIT_SPREAD = CORE_NS
UNBOUNDED = 1e12                    # a wait of unknown length


class Moment(float):
    """Estimated time in ns with bounds on its error.

    The error is the sum of the errors of the uncertain steps of the timeline
    that the moment follows from (steps, ranges of step numbers in its log),
    each between its own early and late bound, and an error of its own, at
    most early before and late after the estimate. excess(a, b) bounds how
    far a may pass b beyond the difference of the estimates.
    """

    def __new__(cls, value, steps=(), early=0.0, late=0.0, log=None):
        moment = super().__new__(cls, value)
        moment.steps = steps
        moment.early = early
        moment.late = late
        moment.log = log
        return moment

    def __add__(self, other):
        if isinstance(other, Moment):
            raise TypeError("two moments cannot be added")
        return Moment(float(self) + other, self.steps, self.early, self.late, self.log)

    __radd__ = __add__

    def __sub__(self, other):
        if isinstance(other, Moment):
            return float(self) - float(other)
        return Moment(float(self) - other, self.steps, self.early, self.late, self.log)

    def spread(self, early, late=None):
        """The same estimate with an own error added."""
        late = early if late is None else late
        return Moment(self, self.steps, self.early + early, self.late + late, self.log)

    def step(self, early, late=None):
        """The same estimate after an uncertain step that the moments following from it share."""
        late = early if late is None else late
        return Moment(self, with_step(self.steps, self.log.add(early, late)), self.early, self.late, self.log)


class StepLog:
    """Error bounds of the uncertain steps of one timeline, summed up to each step."""

    def __init__(self):
        self.early = [0.0]
        self.late = [0.0]

    def add(self, early, late):
        self.early.append(self.early[-1] + early)
        self.late.append(self.late[-1] + late)
        return len(self.early) - 2


def with_step(steps, step):
    if steps and steps[-1][1] == step - 1:
        return steps[:-1] + ((steps[-1][0], step),)
    return steps + ((step, step),)


def moment(value):
    return value if isinstance(value, Moment) else Moment(value)


def excess(a, b):
    """How far a may pass b beyond the difference of their estimates."""
    a, b = moment(a), moment(b)
    total = a.late + b.early
    if a.steps == b.steps:
        return total
    log = a.log or b.log
    edges = sorted([(first, 0, 1) for first, _ in a.steps] + [(last + 1, 0, -1) for _, last in a.steps]
                   + [(first, 1, 1) for first, _ in b.steps] + [(last + 1, 1, -1) for _, last in b.steps])
    inside = [0, 0]
    previous = None
    for point, side, change in edges:
        if previous is not None and point > previous:
            if inside[0] and not inside[1]:
                total += log.late[point] - log.late[previous]
            elif inside[1] and not inside[0]:
                total += log.early[point] - log.early[previous]
        inside[side] += change
        previous = point
    return total


def latest(*times):
    """The latest of times. The real value is never below the chosen one's, and its own late error
    covers each other time by as much as that one may pass the chosen one."""
    times = [moment(t) for t in times]
    first = max(times)
    late = first.late
    for time in times:
        late = max(late, excess(time, first) - first.early - float(first - time))
    return Moment(first, first.steps, first.early, late, first.log)


def earliest(*times):
    times = [moment(t) for t in times]
    first = min(times)
    early = first.early
    for time in times:
        early = max(early, excess(first, time) - first.late - float(time - first))
    return Moment(first, first.steps, early, first.late, first.log)


def either(chosen, other):
    """One of two outcomes that the timing does not settle, estimated as chosen."""
    chosen, other = moment(chosen), moment(other)
    gap = float(other - chosen)
    late = max(chosen.late, gap + excess(other, chosen) - chosen.early)
    early = max(chosen.early, -gap + excess(chosen, other) - chosen.late)
    return Moment(chosen, chosen.steps, early, late, chosen.log)


def before(a, b, zone=0.0):
    """a is surely earlier than b, by more than zone."""
    return float(b - a) > excess(a, b) + zone


class Timeline:
    """Estimated times of the link driver and the intake.

    Used to keep a script deterministic: reset placement, STATUS values, the
    idle rule of timed descriptors and the descriptors that LATE_COUNT
    counts. Times are in ns from the release of the testbench's first reset,
    each with bounds on its error, and only what holds within the bounds is
    taken as known.
    """

    def __init__(self, stall=False):
        self.stall = stall
        self.log = StepLog()
        self.now = Moment(0.0, log=self.log)
        self.link_ready = Moment(4 * LINK_NS, log=self.log)
        self.last_transfer = self.now
        self.intake_free = Moment(0.0, log=self.log)
        self.zero_done = Moment(ZERO_CYCLES * CORE_NS, log=self.log).step(ZERO_SPREAD)
        self.last_take = None
        self.gather_end = None        # end of the hold of configuration words behind the last take
        self.processed = deque(maxlen=LINK_FIFO_WORDS)
        self.cfg_words = [0] * TARGETS
        self.holds = []
        self.replies = []             # per entry: [produced, serializer take, delivered]
        self.reply_free = Moment(0.0, log=self.log)
        self.busy = []                # per pulse: [take, end of busy]
        self.echo_takes = []          # take of every expected echo
        self.head = None              # earliest take of the last descriptor, at the end of its first cycle at the head
        self.verdict = None           # "held", "free", or None where the bounds leave it open

    # link driver
    def settle(self, time, shared=True):
        """Move now to a time that the link driver reaches by waiting for it. Its own error
        becomes a step, which every later time shares, except where the intake paces the link
        driver, because those steps would add up."""
        steps = time.steps
        if shared and (time.early or time.late):
            self.now = Moment(time, with_step(steps, self.log.add(time.early, time.late)), 0.0, 0.0, self.log)
        else:
            self.now = Moment(time, steps, time.early, time.late, self.log)

    def transfer(self, idle):
        time = latest(self.now + idle * LINK_NS, self.link_ready)
        paced = len(self.processed) == LINK_FIFO_WORDS and self.processed[0] + FULL_SPREAD > time
        if len(self.processed) == LINK_FIFO_WORDS:
            time = latest(time, self.processed[0].spread(FULL_SPREAD))
        self.settle(time + LINK_NS, shared=not paced)
        self.last_transfer = self.now

        # once a word has gone, the link was ready earlier
        self.link_ready = self.now
        return self.now

    def gap_cycles(self, previous):
        return (self.now - previous) / LINK_NS

    # intake
    def process(self, role, target=None):
        # The crossing takes 4 or 5 edges, estimated as 5 cycles.
        arrival = (self.now + CROSSING_CYCLES * CORE_NS).spread(2 * CORE_NS, 0.0)
        time = latest(arrival, self.intake_free + CORE_NS)
        if role == "descriptor":
            self.head = time
        if role in ("header", "descriptor"):
            time, space = self.reply_space(time)
        if role == "descriptor":
            verdicts = [space, self.cause_verdict(self.zero_done)]
            if self.last_take is not None:
                spacing = self.last_take + PULSE_SPACING * CORE_NS
                verdicts.append(self.cause_verdict(spacing))
                time = latest(time, spacing)
            time = latest(time, self.zero_done)
            if "held" in verdicts:
                self.verdict = "held"
            elif all(v == "free" for v in verdicts):
                self.verdict = "free"
            else:
                self.verdict = None
            self.last_take = time
            self.gather_end = None
            self.cfg_words = [0] * TARGETS
            self.busy.append([time, time + (ECHO_END + 4) * CORE_NS])
            self.echo_takes.append(time)
        if role == "cfg":
            self.cfg_words[target] += 1
            if self.cfg_words[target] > CFG_CREDITS and self.last_take is not None:
                if self.gather_end is None:
                    self.gather_end = (self.last_take + GATHER_CYCLES * CORE_NS).step(GATHER_SPREAD)
                time = latest(time, self.gather_end)
        self.intake_free = time
        self.processed.append(time)
        return time

    def cause_verdict(self, end):
        """Whether a cause that lasts until end holds the descriptor at the head."""
        if before(self.head, end, HEAD_ZONE):
            return "held"
        if before(end, self.head, HEAD_ZONE):
            return "free"
        return None

    def reply_space(self, time):
        start = time
        while True:
            waiting = [entry[1] for entry in self.replies if entry[0] <= time < entry[1]]
            if len(waiting) < REPLY_ENTRIES:
                break
            time = earliest(*waiting).spread(0.0, SPACE_LATE)

        # entries surely and possibly in the reply FIFO at start
        surely = 0
        possibly = []
        for produced, take, _ in self.replies:
            if before(start, produced, HEAD_ZONE) or before(take.spread(0.0, SPACE_LATE), start, HEAD_ZONE):
                continue
            possibly.append(take)
            if before(produced, start, HEAD_ZONE) and before(start, take, HEAD_ZONE):
                surely += 1
        if surely >= REPLY_ENTRIES:
            space = "held"
        elif len(possibly) < REPLY_ENTRIES:
            space = "free"
        else:
            # The wait may be anything from none to the take that leaves a free entry
            # when every entry that may be waiting is there.
            space = None
            longest = sorted(possibly, key=float)[len(possibly) - REPLY_ENTRIES]
            time = either(either(time, start), latest(start, longest))
        return time, space

    def reply(self, produced):
        take = latest((produced + 4 * LINK_NS).spread(REPLY_EARLY, REPLY_LATE), self.reply_free)
        first = self.hold_end(take)
        second = self.hold_end(first + LINK_NS)
        delivered = second + LINK_NS
        if self.stall:
            # random reply_ready stalls in these runs
            delivered = delivered.spread(0.0, UNBOUNDED)
        self.reply_free = delivered
        self.replies.append([produced, take, delivered])

    def hold_end(self, time):
        moved = True
        while moved:
            moved = False
            for start, end in self.holds:
                settled = before(time, start) or before(end, time) or (before(start, time) and before(time, end))
                if start <= time < end:
                    time, moved = end if settled else either(end, time), True
                elif not settled:
                    time = either(time, end)
        return time

    def hold(self, cycles):
        # reply_ready falls at the next rising link edge
        start = self.now.step(HOLD_SPREAD)
        if any(not before(delivered, self.now + 0.5 * LINK_NS) for _, _, delivered in self.replies):
            raise GeneratorError("reply_ready held while a reply may still be on its way")
        self.holds.append((start, start + cycles * LINK_NS))

    def held_through(self, start, end):
        return any(s <= start and end < e for s, e in self.holds)

    # sync points
    def idle(self, cycles):
        self.now += cycles * LINK_NS

    # The testbench ends every wait at a falling link edge, a cycle later when it need not wait.
    def wait_echo(self, index):
        take = self.echo_takes[index]
        self.settle(latest(self.now.step(LINK_NS), self.seen(take, take + (ECHO_END + 8) * CORE_NS, ECHO_WAIT_SPREAD)))

    def wait_reply(self, entry):
        delivered = self.replies[entry][2]
        self.settle(latest(self.now.step(LINK_NS), self.seen(delivered, delivered + LINK_NS, REPLY_WAIT_SPREAD)))

        # Every awaited reply has left by now, which also bounds those that random stalls left open.
        for item in self.replies[:entry + 1]:
            for k in (1, 2):
                item[k] = Moment(item[k], self.now.steps, UNBOUNDED, max(0.0, self.now - item[k]), self.log)
        if entry == len(self.replies) - 1:
            self.reply_free = self.replies[entry][2]

    @staticmethod
    def seen(event, end, spread):
        """Time at which the testbench sees an event, the same for every wait on it."""
        if getattr(event, "seen_at", None) is None:
            event.seen_at = end.step(spread)
        return event.seen_at

    def wait_none(self):
        self.now = self.now.step(LINK_NS)

    def wait_pulse(self, take, cycle):
        self.settle(latest(self.now, (take + cycle * CORE_NS).step(PULSE_WAIT_SPREAD)))

    # resets
    def core_reset(self, cycles):
        start = self.now
        for pulse in self.busy:
            pulse[1] = min(pulse[1], start)
        self.settle((self.now + cycles * CORE_NS).step(CORE_RESET_SPREAD))
        release = self.now
        self.link_ready = (release + 3 * CORE_NS + 3 * LINK_NS).spread(READY_SPREAD)
        self.intake_free = (release + 3 * CORE_NS).spread(2 * CORE_NS)
        self.zero_done = (release + ZERO_CYCLES * CORE_NS).step(ZERO_SPREAD)
        self.last_take = None
        self.processed.clear()
        self.cfg_words = [0] * TARGETS

    def link_reset(self, cycles):
        self.settle((self.now + cycles * LINK_NS).step(LINK_RESET_SPREAD))
        release = self.now
        self.link_ready = (release + 3 * LINK_NS + 3 * CORE_NS).spread(READY_SPREAD)
        self.intake_free = latest(self.intake_free, (release + 3 * CORE_NS).spread(2 * CORE_NS))
        self.processed.clear()
        self.reply_free = release

    def cancel_replies(self, keep):
        del self.replies[keep:]
        if self.replies:
            self.reply_free = latest(self.reply_free, self.replies[-1][2])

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
        self.zero_echoes = []
        self.host_words = []          # the packet that the host is sending, as it sends it
        self.host_open = False
        self.resend = False
        self.armed = None             # cycles of a core reset armed at the next link_last
        self.armed_stage = None       # "last", then "next" for the word after it
        self.clear_core()

    def clear_core(self):
        for target in self.targets:
            target.reset()
        self.pulse_count = 0
        self.error_count = 0
        self.late_count = 0
        self.late_known = True
        self.enable_bits = [0] * TARGETS
        self.clear_intake()

    def clear_intake(self):
        self.state = "header"
        self.header = 0
        self.cut = None
        self.packet_done = 0.0
        self.packet_pulse = False
        self.pending = None

    def finish(self, time, pulse=False):
        self.packet_done = time
        self.packet_pulse = pulse

    # link words
    def word(self, data, last, idle=0, timed=False):
        data &= MASK32
        if self.armed is not None:
            self.armed_word(data, last, idle, timed)
            return
        self.move(data, last, idle, timed)
        if self.resend and last:
            # The rest of the cut packet has gone, and the host sends the whole packet again.
            self.resend = False
            if len(self.host_words) < 3:
                raise GeneratorError("a packet cut by an armed core reset needs three words or more, "
                                     "so that it is open also when the synchronizer is late")
            for data, last in list(self.host_words):
                self.move(data, last)

    def host_word(self, data, last, idle):
        if not self.host_open:
            self.host_words = []
        self.host_words.append((data, last))
        self.host_open = not last
        self.timeline.transfer(idle)
        self.previous_transfer = self.timeline.now
        self.inside_packet = not last

    def armed_word(self, data, last, idle, timed):
        # The armed reset falls just before the edge that takes the next link_last word. That
        # word and the one at the next edge still move, into a link FIFO that the reset empties.
        if timed:
            raise GeneratorError("timed descriptor while a core reset is armed")
        if self.armed_stage == "last" and not last:
            self.move(data, last, idle, timed)
            return
        self.host_word(data, last, idle)
        if self.armed_stage == "last":
            self.armed_stage = "next"
            return
        if idle or last:
            raise GeneratorError("the word after an armed link_last must follow at once and open a packet")
        cycles = self.armed
        self.armed = None
        self.armed_stage = None
        self.core_reset(cycles)
        self.resend = True

    def move(self, data, last, idle=0, timed=False):
        previous = self.previous_transfer
        self.host_word(data, last, idle)
        self.pending = None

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
            snapshot = self.snapshot()
            line = self.timeline
            time = line.process("descriptor")
            count = self.late_count
            if line.verdict == "held":
                self.late_count = min(count + 1, LATE_LIMIT)
            elif line.verdict is None and count != LATE_LIMIT:
                self.late_known = False
            self.take_pulse(time)
            self.pending = (snapshot, line.head, time, line.verdict, count)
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
        if address > REGISTER_LATE_COUNT:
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
        if address == REGISTER_LATE_COUNT:
            if not self.late_known:
                raise GeneratorError("LATE_COUNT read after a descriptor that the timing may or may not count")
            return self.late_count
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
        self.finish(time, pulse=True)

    def snapshot(self):
        line = self.timeline
        return dict(registers=[list(target.registers) for target in self.targets],
                    pulse_count=self.pulse_count, echoes=len(self.echoes), packet_done=self.packet_done,
                    packet_pulse=self.packet_pulse, last_take=line.last_take, cfg_words=list(line.cfg_words),
                    busy=len(line.busy), intake_free=line.intake_free, processed=list(line.processed))

    def restore(self, snapshot):
        """Undo the pulse of a descriptor that a link reset cuts before it is taken."""
        line = self.timeline
        for target, registers in zip(self.targets, snapshot["registers"]):
            target.registers = registers
        self.pulse_count = snapshot["pulse_count"]
        del self.echoes[snapshot["echoes"]:]
        del self.pulse_info[snapshot["echoes"]:]
        del line.echo_takes[snapshot["echoes"]:]
        del line.busy[snapshot["busy"]:]
        self.packet_done = snapshot["packet_done"]
        self.packet_pulse = snapshot["packet_pulse"]
        line.last_take = snapshot["last_take"]
        line.cfg_words = snapshot["cfg_words"]
        line.intake_free = snapshot["intake_free"]
        line.processed.clear()
        line.processed.extend(snapshot["processed"])

    def cut_descriptor(self, start):
        """A link reset with a descriptor as the last word sent."""
        snapshot, head, take, verdict, count = self.pending
        self.pending = None
        assertion = self.reset_assertion(start)
        if before(take, assertion, HEAD_ZONE):
            return
        if not before(assertion, take, HEAD_ZONE):
            raise GeneratorError("link reset too close to the take of a descriptor")

        # Cut before it was taken, so no pulse. It counts if it was held before the reset.
        self.restore(snapshot)
        if verdict == "held":
            if before(assertion, head - CORE_NS, HEAD_ZONE):
                self.late_count = count
            elif not before(head, assertion, HEAD_ZONE) and self.late_count != count:
                self.late_known = False

    @staticmethod
    def reset_assertion(start):
        # The testbench asserts a link reset a quarter period after the next rising link edge,
        # and the core side takes it just after the 2nd or 3rd core edge.
        return (start + 1.25 * LINK_NS + 2 * CORE_NS).spread(0.5 * LINK_NS + CORE_NS)

    # events
    def check_not_armed(self):
        if self.armed is not None:
            raise GeneratorError("another event while a core reset is armed")

    def check_not_next(self):
        if self.armed_stage == "next":
            raise GeneratorError("an event right after an armed link_last, where a word must follow")

    def host_delay(self):
        # The testbench idles one link cycle when it changes how it samples link_ready.
        self.idle(1)

    def arm_core_reset(self, cycles):
        self.check_not_armed()
        self.armed = cycles
        self.armed_stage = "last"

    def reset_at_reply(self, cycles):
        """Core reset just before the edge that takes word 1 of the reply on offer. The reply behind
        it leaves the reply FIFO at that edge or the next, before the reset reaches the link side."""
        self.check_not_armed()
        line = self.timeline
        pending = line.replies[self.replies_awaited // 2:]
        if self.replies_awaited & 1 or len(pending) != 2:
            raise GeneratorError("a core reset at a reply needs the reply on offer and exactly one behind it")
        line.settle(latest(line.now, pending[0][2] - LINK_NS))
        self.core_reset(cycles, kept=2)

    def core_reset(self, cycles, kept=1):
        self.check_not_armed()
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
        if kept == 1 and len(pending) > 1 and not line.held_through(pending[0][0], start + MARGIN_NS):
            raise GeneratorError("core reset with several replies that reply_ready does not hold")
        keep = min(len(self.replies), 2 * (awaited_entries + kept))
        del self.replies[keep:]
        line.cancel_replies(keep // 2)

        line.core_reset(cycles)
        self.link_dropping = self.inside_packet
        self.clear_core()

    def reset_in_pulse(self, cycles, cycle):
        self.check_not_armed()
        # The testbench counts the cycle from the next echo_mark, in cycle 2 of its pulse, and
        # starts to wait for it at the falling link edge after the last step.
        if cycle < 3:
            raise GeneratorError("reset in a pulse before its cycle 3")
        line = self.timeline
        start = line.now + 0.5 * LINK_NS
        coming = [take for take in line.echo_takes if not before(take + 2 * CORE_NS, start)]
        if not coming:
            raise GeneratorError("reset in a pulse with no pulse to come")
        if not before(start, coming[0] + 2 * CORE_NS):
            raise GeneratorError("reset in a pulse whose echo_mark may come before the testbench waits for it")
        line.wait_pulse(coming[0], cycle)
        self.core_reset(cycles)

    def link_reset(self, cycles):
        self.check_not_armed()
        line = self.timeline
        start = line.now
        if self.pending is not None:
            self.cut_descriptor(start)
        if self.packet_pulse:
            # a descriptor needs only to be taken before the reset
            if not before(self.packet_done, self.reset_assertion(start), HEAD_ZONE):
                raise GeneratorError("link reset too close to the take of a descriptor")
        elif self.packet_done > start - MARGIN_NS:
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
        self.host_open = False
        self.resend = False

    def idle(self, cycles):
        self.check_not_next()
        self.timeline.idle(cycles)

    def hold_replies(self, cycles):
        self.check_not_next()
        self.timeline.hold(cycles)

    def wait_echoes(self, count):
        self.check_not_next()
        if count > len(self.echoes):
            raise GeneratorError("wait for more echoes than expected")
        if count:
            self.timeline.wait_echo(count - 1)
        else:
            self.timeline.wait_none()
        self.echoes_awaited = max(self.echoes_awaited, count)

    def wait_replies(self, count):
        self.check_not_next()
        if count > len(self.replies):
            raise GeneratorError("wait for more reply words than expected")
        if count:
            self.timeline.wait_reply((count - 1) // 2)
        else:
            self.timeline.wait_none()
        self.replies_awaited = max(self.replies_awaited, count)

    def status_known(self):
        """STATUS value a read sent now would return, or None where timing decides it."""
        time = self.timeline.now + 3 * LINK_NS + CROSSING_CYCLES * CORE_NS
        try:
            return self.timeline.status(max(time, self.timeline.intake_free))
        except GeneratorError:
            return None

    def late_known_value(self):
        """LATE_COUNT that a read sent now would return, or None where timing decides it."""
        return self.late_count if self.late_known else None

    # zero echoes
    def declare_zero_echoes(self, first, count):
        self.zero_echoes.append((first, count))

    def listed_echoes(self):
        """Echoes that echo.hex lists with their numbers, all but those declared zero, which must be zero."""
        zero = set()
        for first, count in self.zero_echoes:
            if first + count > len(self.echoes):
                raise GeneratorError("zero echoes declared past the last echo")
            for index in range(first, first + count):
                if any(self.echoes[index]) or index in zero:
                    raise GeneratorError("echo %d declared zero twice or not zero" % index)
                zero.add(index)
        return [(index, echo) for index, echo in enumerate(self.echoes) if index not in zero]

    # scripts
    def run(self, entries):
        for entry in expand(entries):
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
            elif op == OP_ZERO_ECHOES:
                self.declare_zero_echoes(data, arg)
            elif op == OP_HOST_DELAY:
                self.host_delay()
            elif op == OP_RESET_AT_LAST:
                self.arm_core_reset(arg)
            elif op == OP_RESET_AT_REPLY:
                self.reset_at_reply(arg)
            elif op == OP_END:
                self.check_not_armed()
                break
            else:
                raise ValueError("unknown script op %d" % op)
        return self.echoes, self.replies


# SCRIPT ENTRIES

def expand(entries):
    """Script entries with every repeated block written out."""
    position = 0
    while position < len(entries):
        op, arg, _, _, data = split_entry(entries[position])
        if op != OP_REPEAT:
            yield entries[position]
            position += 1
            continue
        block = entries[position + 1:position + 1 + arg]
        if not arg or len(block) != arg or split_entry(block[-1])[0] == OP_AT_READY:
            raise ValueError("repeated block at entry %d is cut" % position)
        if any(split_entry(e)[0] in (OP_REPEAT, OP_ZERO_ECHOES, OP_END) for e in block):
            raise ValueError("repeated block at entry %d holds op 9, 10 or 15" % position)
        for _ in range(data):
            yield from block
        position += 1 + arg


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
