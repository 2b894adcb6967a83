import math
from dataclasses import dataclass, field

LANES = 8
BANKS = 4
PIXELS = 1024
TILE_COLUMNS = 32
WINDOW_SAMPLES = 256
WINDOW_WORDS = 128

COORD_BITS = 22
COORD_MAX = (1 << (COORD_BITS - 1)) - 1
COORD_MIN = -(1 << (COORD_BITS - 1))
RANGE_LIMIT = 1 << 20
ACC_MASK = (1 << 32) - 1

EMPTY = "EMPTY"
LOADING = "LOADING"
FULL = "FULL"

QUARTER_WAVE = tuple(
    math.floor(32767 * math.sin(math.pi * (2 * j + 1) / 256) + 0.5) for j in range(64)
)


def signed(value, bits):
    value &= (1 << bits) - 1
    if value >> (bits - 1):
        value -= 1 << bits
    return value


def sat22(value):
    return max(COORD_MIN, min(COORD_MAX, value))


def rotation(phase):
    quadrant = (phase >> 14) & 3
    index = (phase >> 8) & 63
    low = QUARTER_WAVE[index]
    high = QUARTER_WAVE[63 - index]
    if quadrant == 0:
        return high, low
    if quadrant == 1:
        return -low, high
    if quadrant == 2:
        return -high, -low
    return low, -high


# lane operation

@dataclass(frozen=True)
class Operation:
    pixel: int = 0
    window: int = 0
    active: bool = False
    last_use: bool = False

    def encode(self):
        return (
            (self.pixel & 0x3FF)
            | (self.window & 1) << 10
            | int(self.active) << 11
            | int(self.last_use) << 12
        )

    @classmethod
    def decode(cls, word):
        return cls(
            pixel=word & 0x3FF,
            window=(word >> 10) & 1,
            active=bool((word >> 11) & 1),
            last_use=bool((word >> 12) & 1),
        )


INACTIVE = Operation()


def encode_bundle(operations):
    data = 0
    for lane, operation in enumerate(operations):
        data |= operation.encode() << (16 * lane)
    return data


def decode_bundle(data):
    return [Operation.decode((data >> (16 * lane)) & 0xFFFF) for lane in range(LANES)]


# pulse record beats

def encode_header(lane, window, first_word, beats):
    return (lane & 7) | (window & 1) << 3 | (first_word & 0x7F) << 4 | (beats & 0x7F) << 11


def encode_geometry0(ax, ay, k):
    return (ax & 0xFFFFFF) | (ay & 0xFFFFFF) << 24 | (k & 0xFFFF) << 48


def encode_geometry1(az, r0):
    return (az & 0xFFFFFF) | (r0 & 0xFFFFFF) << 24


def encode_sample(i, q):
    return (i & 0xFFFF) | (q & 0xFFFF) << 16


def encode_sample_beat(even, odd):
    return encode_sample(*even) | encode_sample(*odd) << 32


def record_beats(lane, window, first_word, ax, ay, az, k, r0, samples):
    words = len(samples) // 2
    beats = [
        encode_header(lane, window, first_word, words),
        encode_geometry0(ax, ay, k),
        encode_geometry1(az, r0),
    ]
    for j in range(words):
        beats.append(encode_sample_beat(samples[2 * j], samples[2 * j + 1]))
    return [(data, index == len(beats) - 1) for index, data in enumerate(beats)]


# window contents

@dataclass
class Window:
    bx: int = 0
    by: int = 0
    bz: int = 0
    r0: int = 0
    k: int = 0
    first: int = 0
    last: int = 0
    empty: bool = True
    samples: list = field(default_factory=lambda: [None] * WINDOW_SAMPLES)

    def holds(self, n):
        return not self.empty and self.first <= n and n + 1 <= self.last

    def sample(self, m):
        if self.empty or not self.first <= m <= self.last:
            raise IndexError(f"sample {m} outside {self.first}..{self.last}")
        return self.samples[m]


# lane arithmetic

@dataclass
class LaneResult:
    dx: int
    dy: int
    dz: int
    in_range: bool
    square: int
    R: int
    D: int
    n: int
    f: int
    valid: bool
    phase: int
    quadrant: int
    index: int
    vI: int = 0
    vQ: int = 0
    c: int = 0
    s: int = 0
    cI: int = 0
    cQ: int = 0


class LaneArithmetic:
    def __init__(self, pitch=16):
        self.pitch = pitch

    def distance(self, window, pixel):
        row = (pixel >> 5) & 31
        column = pixel & 31
        return (
            window.bx + column * self.pitch,
            window.by + row * self.pitch,
            window.bz,
        )

    def range_of(self, window, pixel):
        dx, dy, dz = self.distance(window, pixel)
        return math.isqrt(dx * dx + dy * dy + dz * dz)

    def evaluate(self, window, pixel):
        dx, dy, dz = self.distance(window, pixel)
        in_range = abs(dx) < RANGE_LIMIT and abs(dy) < RANGE_LIMIT and abs(dz) < RANGE_LIMIT
        square = dx * dx + dy * dy + dz * dz
        R = math.isqrt(square)

        D = R - window.r0
        n = D >> 4
        f = D & 15
        valid = in_range and D >= 0 and window.holds(n)

        phase = (R * window.k) & 0xFFFF
        result = LaneResult(
            dx=dx, dy=dy, dz=dz, in_range=in_range, square=square, R=R, D=D, n=n, f=f,
            valid=valid, phase=phase, quadrant=phase >> 14, index=(phase >> 8) & 63,
        )
        if not valid:
            return result

        # interpolation
        i0, q0 = window.sample(n)
        i1, q1 = window.sample(n + 1)
        result.vI = i0 + (((i1 - i0) * f) >> 4)
        result.vQ = q0 + (((q1 - q0) * f) >> 4)

        # rotation
        c, s = rotation(phase)
        result.c = c
        result.s = s
        result.cI = (result.vI * c - result.vQ * s) >> 15
        result.cQ = (result.vI * s + result.vQ * c) >> 15
        return result


# pulse record parser

class RecordParser:
    IDLE = "idle"
    RECORD = "record"
    DISCARD = "discard"

    def __init__(self):
        self.state = self.IDLE
        self.error = False
        self.count = 0

    def header_window(self, data):
        lane = data & 7
        if lane >= LANES:
            return None
        return lane, (data >> 3) & 1

    def start(self, data, tile_x0, tile_y0):
        self.lane = data & 7
        self.window_index = (data >> 3) & 1
        self.first_word = (data >> 4) & 0x7F
        self.beats = (data >> 11) & 0x7F
        self.tile_x0 = tile_x0
        self.tile_y0 = tile_y0
        self.window = Window()
        self.written = 0
        self.count = 1

    def take(self, data, last, tile_x0, tile_y0):
        if self.state == self.DISCARD:
            if last:
                self.state = self.IDLE
            return None

        if self.state == self.IDLE:
            if self.header_window(data) is None:
                self.error = True
                self.state = self.IDLE if last else self.DISCARD
                return None
            self.start(data, tile_x0, tile_y0)
            self.state = self.RECORD
            return self.finish_early() if last else None

        self.count += 1
        window = self.window
        if self.count == 2:
            window.bx = sat22(tile_x0 - signed(data, 24))
            window.by = sat22(tile_y0 - signed(data >> 24, 24))
            window.k = (data >> 48) & 0xFFFF
        elif self.count == 3:
            window.bz = sat22(-signed(data, 24))
            window.r0 = (data >> 24) & 0xFFFFFF
        else:
            word = self.first_word + self.written
            self.written += 1
            if word < WINDOW_WORDS:
                for half in range(2):
                    sample = (data >> (32 * half)) & 0xFFFFFFFF
                    window.samples[2 * word + half] = (signed(sample, 16), signed(sample >> 16, 16))
            else:
                self.error = True

        expected = 3 + self.beats
        if self.count == expected:
            if not last:
                self.error = True
                self.state = self.DISCARD
            else:
                self.state = self.IDLE
            return self.complete()
        if last:
            return self.finish_early()
        return None

    def finish_early(self):
        self.error = True
        self.state = self.IDLE
        return self.complete()

    def complete(self):
        window = self.window
        if self.written:
            window.empty = False
            window.first = 2 * self.first_word
            window.last = min(2 * (self.first_word + self.written) - 1, WINDOW_SAMPLES - 1)
        return self.lane, self.window_index, window


# slot

class Deadlock(Exception):
    pass


class Slot:
    def __init__(self, tile_x0=0, tile_y0=0, pitch=16):
        self.tile_x0 = signed(tile_x0, 24)
        self.tile_y0 = signed(tile_y0, 24)
        self.pitch = pitch & 0xFFF
        self.parser = RecordParser()
        self.states = [[EMPTY, EMPTY] for _ in range(LANES)]
        self.windows = [[Window(), Window()] for _ in range(LANES)]
        self.image = [[0, 0] for _ in range(PIXELS)]
        self.updates = 0
        self.bundles = 0
        self.bank_writes = 0
        self.records = 0
        self.trace = []

    @property
    def pulse_error(self):
        return self.parser.error

    # pulse port

    def beat_waits(self, data):
        if self.parser.state != RecordParser.IDLE:
            return False
        target = self.parser.header_window(data)
        if target is None:
            return False
        lane, window = target
        return self.states[lane][window] != EMPTY

    def take_beat(self, data, last):
        if self.beat_waits(data):
            raise Deadlock("record header taken while its window is not EMPTY")
        if self.parser.state == RecordParser.IDLE:
            target = self.parser.header_window(data)
            if target is not None:
                self.states[target[0]][target[1]] = LOADING
        done = self.parser.take(data, last, self.tile_x0, self.tile_y0)
        if done is not None:
            lane, window, contents = done
            self.windows[lane][window] = contents
            self.states[lane][window] = FULL
            self.records += 1

    # bundle port

    def bundle_waits(self, operations):
        return any(
            operation.active and self.states[lane][operation.window] != FULL
            for lane, operation in enumerate(operations)
        )

    def admit(self, operations):
        if self.bundle_waits(operations):
            raise Deadlock("bundle admitted while a window is not FULL")
        self.bundles += 1
        arithmetic = LaneArithmetic(self.pitch)
        sums = {}
        for lane, operation in enumerate(operations):
            if not operation.active:
                continue
            window = self.windows[lane][operation.window]
            result = arithmetic.evaluate(window, operation.pixel)
            self.trace.append((lane, operation, result))
            total = sums.setdefault(operation.pixel, [0, 0])
            total[0] += result.cI
            total[1] += result.cQ
            self.updates += 1
            if operation.last_use:
                # the read passes after a fixed delay, so the window is taken as EMPTY at once
                self.states[lane][operation.window] = EMPTY

        for pixel, (total_i, total_q) in sums.items():
            accumulator = self.image[pixel]
            accumulator[0] = (accumulator[0] + total_i) & ACC_MASK
            accumulator[1] = (accumulator[1] + total_q) & ACC_MASK
            self.bank_writes += 1
        return sums

    def run(self, bundles, beats):
        operations = [decode_bundle(data) for data in bundles]
        bundle_index = 0
        beat_index = 0
        while bundle_index < len(operations) or beat_index < len(beats):
            moved = False
            while beat_index < len(beats) and not self.beat_waits(beats[beat_index][0]):
                self.take_beat(*beats[beat_index])
                beat_index += 1
                moved = True
            while bundle_index < len(operations) and not self.bundle_waits(operations[bundle_index]):
                self.admit(operations[bundle_index])
                bundle_index += 1
                moved = True
            if not moved:
                raise Deadlock(f"streams stop at bundle {bundle_index} and beat {beat_index}")

    # tile port

    def unload(self):
        beats = [(q << 32) | i for i, q in self.image]
        self.image = [[0, 0] for _ in range(PIXELS)]
        return beats
